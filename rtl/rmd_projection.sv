// Projection network of the predictor. The first stage builds the reference
// array of the vertical procedure (exchanged for horizontal modes, extended
// by projection for negative angles) and cuts the tile's window out of it,
// eight entries per half of 16 lanes, with the DC partial sums beside it. The
// second stage gives each window entry a its second tap b, the third turns b
// into the difference b - a, and in the lanes' cycle the entries are spread
// over the lanes by row offset. The 720p30 part has half 0 only, and its
// tile is one 4x4 block anywhere in the PU.
module rmd_projection
  import rmd_pkg::*;
(
  input  logic                       clk,
  input  logic                       load_extend,
  input  logic                       load_tap,
  input  logic                       load_slope,

  input  op_t                        op,
  input  logic [64:0][7:0]           ref_a,
  input  logic [16:0][7:0]           ref_b,

  // Lane operands, in the cycle after load_slope
  output logic [PRED_LANES-1:0][7:0] lane_a,
  output logic [PRED_LANES-1:0][8:0] lane_slope,
  output logic [PRED_LANES-1:0][4:0] lane_weight,
  output logic                       lane_planar,
  output logic                       lane_accumulate
);

  // The array holds ref[-15] to ref[32] at ref index + ORIGIN. ref[-16] is
  // never read, because the lowest tap of a block is one above it.
  localparam int ORIGIN = 15;
  localparam int ENTRIES = 48;

  // Negative angles
  localparam int STEEP_COUNT = 8;
  localparam int STEEP [STEEP_COUNT] = '{-2, -5, -9, -13, -17, -21, -26, -32};

  function automatic logic signed [6:0] angle_of(logic [5:0] mode);
    case (mode)
      6'd2, 6'd34:  return 7'sd32;
      6'd3, 6'd33:  return 7'sd26;
      6'd4, 6'd32:  return 7'sd21;
      6'd5, 6'd31:  return 7'sd17;
      6'd6, 6'd30:  return 7'sd13;
      6'd7, 6'd29:  return 7'sd9;
      6'd8, 6'd28:  return 7'sd5;
      6'd9, 6'd27:  return 7'sd2;
      6'd11, 6'd25: return -7'sd2;
      6'd12, 6'd24: return -7'sd5;
      6'd13, 6'd23: return -7'sd9;
      6'd14, 6'd22: return -7'sd13;
      6'd15, 6'd21: return -7'sd17;
      6'd16, 6'd20: return -7'sd21;
      6'd17, 6'd19: return -7'sd26;
      6'd18:        return -7'sd32;
      default:      return 7'sd0;
    endcase
  endfunction

  function automatic int inverse_of(int angle);
    case (angle)
      -2:      return -4096;
      -5:      return -1638;
      -9:      return -910;
      -13:     return -630;
      -17:     return -482;
      -21:     return -390;
      -26:     return -315;
      default: return -256;
    endcase
  endfunction

  // Side-line position m of the projected entry ref[-i]
  function automatic int projected(int angle, int i);
    if (i == 0) return 0;
    return (i * -inverse_of(angle) + 128) >>> 8;
  endfunction

  // Whether ref[-i] exists for N = 16 (it then exists for every smaller N
  // that reads it)
  function automatic bit extended(int angle, int i);
    return -i >= ((16 * angle) >>> 5);
  endfunction

  function automatic int clamp(int index, int last);
    if (index < 0) return 0;
    if (index > last) return last;
    return index;
  endfunction

  // Stage 1: operation decode
  logic signed [6:0] angle;
  logic              angular;
  logic              planar;
  logic              across;
  logic              dc;
  logic              exchange;
  logic [2:0]        log_size;
  logic [3:0]        row0;
  logic [1:0]        column;

  always_comb begin
    angle = angle_of(op.mode);
    angular = op.mode >= 6'd2;
    planar = op.mode == MODE_PLANAR;
    dc = op.mode == MODE_DC;

    // Planar's first pass runs across the rows, so it reads the left column
    // as the main line and the above-right sample as the side entry
    across = planar && !op.pass;
    exchange = (op.mode >= 6'd2 && op.mode <= 6'd17) || across;

    case (op.size)
      SIZE_16: log_size = 3'd4;
      SIZE_8:  log_size = 3'd3;
      default: log_size = 3'd2;
    endcase
  end

  // Tile origin, as a row and a group of four columns
  if (SATD_LANES == 1) begin : g_block_origin
    always_comb begin
      case (op.size)
        SIZE_16: begin
          row0 = {op.tile[3:2], 2'b00};
          column = op.tile[1:0];
        end
        SIZE_8: begin
          row0 = {1'b0, op.tile[1], 2'b00};
          column = {1'b0, op.tile[0]};
        end
        default: begin
          row0 = 4'd0;
          column = 2'd0;
        end
      endcase
    end
  end else begin : g_tile_origin
    // Right tiles hold columns 8 to 15
    always_comb begin
      if (op.split) begin
        row0 = 4'd0;
        column = 2'd0;
      end else if (op.size == SIZE_16) begin
        row0 = {op.tile[2:1], 2'b00};
        column = {op.tile[0], 1'b0};
      end else begin
        row0 = {1'b0, op.tile[0], 2'b00};
        column = 2'd0;
      end
    end
  end

  // Row steps, fractions and offsets
  logic [3:0][4:0]            row_weight_next;
  logic [3:0][1:0]            row_offset_next;
  logic [SATD_LANES-1:0][1:0] column_next;

  always_comb begin
    logic signed [5:0]  step [4];
    logic signed [5:0]  lowest;
    logic signed [6:0]  slope_angle;
    logic signed [10:0] product;

    slope_angle = angular ? angle : 7'sd0;
    for (int r = 0; r < 4; r++) begin
      product = 11'(signed'({2'b00, row0} + 6'(r + 1))) * 11'(slope_angle);
      step[r] = 6'(product >>> 5);
      row_weight_next[r] = product[4:0];
      // Planar runs at the scale of N = 16 for every size, so that all
      // modes leave the lanes with the same shift
      if (planar)
        row_weight_next[r] = (5'(row0) + 5'(r + 1)) << (3'd4 - log_size);
      if (dc)
        row_weight_next[r] = '0;
    end

    lowest = slope_angle < 0 ? step[3] : step[0];
    for (int r = 0; r < 4; r++)
      row_offset_next[r] = 2'(step[r] - lowest);

    // Column groups for planar's first pass
    column_next[0] = column;
    for (int h = 1; h < SATD_LANES; h++)
      column_next[h] = op.split ? 2'd0 : column + 2'(h);
  end

  // The shift that cuts the window out of the array comes from a table of
  // mode and tile rather than from the row arithmetic, because it selects
  // the shifter in the cycle the references arrive. A split pair's second PU
  // starts its window at the same ref index in pair_line.
  logic [5:0]        shift;
  logic [6:1]        pair_start;

  always_comb begin
    logic signed [6:0] mode_angle;
    int                lowest;

    shift = across ? 6'(row0) + 6'd16 : {2'b00, column, 2'b00} + 6'd16;
    pair_start = 6'b010000;
    for (int m = 2; m <= 34; m++) begin
      mode_angle = angle_of(6'(m));
      for (int g = 0; g < 4; g++) begin
        lowest = ((4 * g + (mode_angle < 0 ? 4 : 1)) * int'(mode_angle)) >>> 5;
        if (op.mode == 6'(m) && row0[3:2] == 2'(g))
          shift = 6'(lowest + 16 + 4 * int'(column));
      end
      lowest = ((mode_angle < 0 ? 4 : 1) * int'(mode_angle)) >>> 5;
      if (op.mode == 6'(m))
        pair_start = 6'(1 << (lowest + 4));
    end
  end

  // Stage 1: reference array
  logic [31:0][7:0] main_line;
  logic [31:0][7:0] side_line;
  logic [7:0][7:0]  main_pair;
  logic [7:0][7:0]  side_pair;

  always_comb begin
    for (int x = 0; x < 32; x++) begin
      main_line[x] = exchange ? ref_a[33 + x] : ref_a[1 + x];
      side_line[x] = exchange ? ref_a[1 + x] : ref_a[33 + x];
    end
    for (int x = 0; x < 8; x++) begin
      main_pair[x] = exchange ? ref_b[9 + x] : ref_b[1 + x];
      side_pair[x] = exchange ? ref_b[1 + x] : ref_b[9 + x];
    end
  end

  // The array of a split operation's second PU holds ref[-4] to ref[9]
  logic [ENTRIES-1:0][7:0] line;
  logic [13:0][7:0]        pair_line;

  always_comb begin
    line[ORIGIN] = ref_a[0];
    for (int i = 1; i <= 32; i++)
      line[ORIGIN + i] = main_line[i - 1];

    // Projection onto the side line, by default for angle -32 (m = i)
    for (int i = 1; i <= ORIGIN; i++)
      line[ORIGIN - i] = side_line[i - 1];
    for (int k = 0; k < STEEP_COUNT - 1; k++)
      if (angle == 7'(STEEP[k]))
        for (int i = 1; i <= ORIGIN; i++)
          if (extended(STEEP[k], i))
            line[ORIGIN - i] = side_line[clamp(projected(STEEP[k], i) - 1, 31)];

    pair_line[4] = ref_b[0];
    for (int i = 1; i <= 8; i++)
      pair_line[4 + i] = main_pair[i - 1];
    // ref[9] is read only as b of angle 32, which takes b = a
    pair_line[13] = main_pair[7];
    for (int i = 1; i <= 4; i++)
      pair_line[4 - i] = side_pair[i - 1];
    for (int k = 0; k < STEEP_COUNT - 1; k++)
      if (angle == 7'(STEEP[k]))
        for (int i = 1; i <= 4; i++)
          if (-i >= ((4 * STEEP[k]) >>> 5))
            pair_line[4 - i] = side_pair[clamp(projected(STEEP[k], i) - 1, 7)];
  end

  // Planar's side entry p[-1][N] (p[N][-1] in the first pass)
  logic [SATD_LANES-1:0][7:0] side_next;

  always_comb begin
    case (op.size)
      SIZE_16: side_next[0] = side_line[16];
      SIZE_8:  side_next[0] = side_line[8];
      default: side_next[0] = side_line[4];
    endcase
    for (int h = 1; h < SATD_LANES; h++)
      side_next[h] = op.split ? side_pair[4] : side_next[0];
  end

  // Stage 1: window. Half 1 of a joint operation starts four entries above
  // half 0, except in planar's first pass, where both halves take the rows.
  logic [SATD_LANES-1:0][7:0][7:0] window_next;

  always_comb begin
    logic [ENTRIES-1:0][7:0] level;

    level = line;
    for (int b = 5; b >= 0; b--)
      if (shift[b])
        for (int e = 0; e < ENTRIES - (1 << b); e++)
          level[e] = level[e + (1 << b)];

    for (int j = 0; j < 8; j++) begin
      window_next[0][j] = level[j];
      for (int h = 1; h < SATD_LANES; h++) begin
        window_next[h][j] = across && j < 4 ? level[j] : level[j + 4];
        for (int b = 1; b <= 6; b++)
          if (op.split && pair_start[b])
            window_next[h][j] = pair_line[j + b];
      end
    end
  end

  // DC partial sums, four of the main references and one of a split pair's
  localparam int DC_PARTS = SATD_LANES == 1 ? 4 : 5;

  logic [DC_PARTS-1:0][10:0] dc_part_next;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      dc_part_next[g] = '0;
      for (int x = 0; x < 4; x++)
        dc_part_next[g] += 11'(ref_a[1 + 4 * g + x]) + 11'(ref_a[33 + 4 * g + x]);
    end
    for (int g = 4; g < DC_PARTS; g++) begin
      dc_part_next[g] = '0;
      for (int x = 0; x < 4; x++)
        dc_part_next[g] += 11'(ref_b[1 + x]) + 11'(ref_b[9 + x]);
    end
  end

  logic [SATD_LANES-1:0][7:0][7:0] window;
  logic [SATD_LANES-1:0][7:0]      side;
  logic [DC_PARTS-1:0][10:0]       dc_part;
  logic [3:0][4:0]                 ext_row_weight;
  logic [3:0][1:0]                 ext_row_offset;
  logic [SATD_LANES-1:0][1:0]      ext_column;
  logic [2:0]                      ext_log_size;
  logic                            ext_split;
  logic                            ext_planar;
  logic                            ext_pass;
  logic                            ext_dc;
  logic                            ext_past_end;

  // Only the 2-lane part has split operations
  if (SATD_LANES == 1) begin : g_no_split
    assign ext_split = 1'b0;
  end else begin : g_split
    always_ff @(posedge clk) begin
      if (load_extend)
        ext_split <= op.split;
    end
  end

  always_ff @(posedge clk) begin
    if (load_extend) begin
      window <= window_next;
      side <= side_next;
      dc_part <= dc_part_next;
      ext_row_weight <= row_weight_next;
      ext_row_offset <= row_offset_next;
      ext_column <= column_next;
      ext_log_size <= log_size;
      ext_planar <= planar;
      ext_pass <= op.pass;
      ext_dc <= dc;
      // Angle 32 has no fraction, and its b can lie past 2N, where the
      // references are don't-care. b is taken as a to keep it defined.
      ext_past_end <= angle == 7'sd32;
    end
  end

  // Stage 2: taps
  logic [SATD_LANES-1:0][7:0] dc_value;

  always_comb begin
    logic [12:0] total;
    total = 13'(dc_part[0]) + 13'(dc_part[1]) + 13'(dc_part[2]) + 13'(dc_part[3]);
    case (ext_log_size)
      3'd4:    dc_value[0] = 8'((total + 13'd16) >> 5);
      3'd3:    dc_value[0] = 8'((13'(dc_part[0]) + 13'(dc_part[1]) + 13'd8) >> 4);
      default: dc_value[0] = 8'((dc_part[0] + 11'd4) >> 3);
    endcase
    for (int h = 1; h < SATD_LANES; h++)
      dc_value[h] = ext_split ? 8'((dc_part[DC_PARTS - 1] + 11'd4) >> 3) : dc_value[0];
  end

  // Planar's first pass keeps row (e + 1) mod 4 in entry e. Four neighbouring
  // entries then hold every row once, so each lane finds its row through the
  // ordinary row-offset choice (offset (r - 1 - c) mod 4 for column c).
  logic [SATD_LANES-1:0][6:0][7:0] tap_next;
  logic [SATD_LANES-1:0][6:0][7:0] second_next;

  always_comb begin
    for (int h = 0; h < SATD_LANES; h++) begin
      for (int j = 0; j < 7; j++) begin
        if (ext_dc && j < 4)
          tap_next[h][j] = dc_value[h];
        else if (ext_planar && !ext_pass)
          tap_next[h][j] = window[h][(j + 1) % 4];
        else
          tap_next[h][j] = window[h][j];

        second_next[h][j] = window[h][j + 1];
        if (ext_planar)
          second_next[h][j] = side[h];
        if (ext_past_end)
          second_next[h][j] = tap_next[h][j];
      end
    end
  end

  logic [SATD_LANES-1:0][6:0][7:0] tap;
  logic [SATD_LANES-1:0][6:0][7:0] second;
  logic [3:0][4:0]                 tap_row_weight;
  logic [3:0][1:0]                 tap_row_offset;
  logic [SATD_LANES-1:0][1:0]      tap_column;
  logic [2:0]                      tap_log_size;
  logic                            tap_planar;
  logic                            tap_pass;

  always_ff @(posedge clk) begin
    if (load_tap) begin
      tap <= tap_next;
      second <= second_next;
      tap_row_weight <= ext_row_weight;
      tap_row_offset <= ext_row_offset;
      tap_column <= ext_column;
      tap_log_size <= ext_log_size;
      tap_planar <= ext_planar;
      tap_pass <= ext_pass;
    end
  end

  // Stage 3: slopes
  logic [SATD_LANES-1:0][6:0][7:0] slope_tap;
  logic [SATD_LANES-1:0][6:0][8:0] slope;
  logic [3:0][4:0]                 slope_row_weight;
  logic [3:0][1:0]                 slope_row_offset;
  logic [SATD_LANES-1:0][1:0]      slope_column;
  logic [2:0]                      slope_log_size;
  logic                            slope_planar;
  logic                            slope_pass;

  always_ff @(posedge clk) begin
    if (load_slope) begin
      slope_tap <= tap;
      for (int h = 0; h < SATD_LANES; h++)
        for (int j = 0; j < 7; j++)
          slope[h][j] <= 9'({1'b0, second[h][j]}) - 9'({1'b0, tap[h][j]});
      slope_row_weight <= tap_row_weight;
      slope_row_offset <= tap_row_offset;
      slope_column <= tap_column;
      slope_log_size <= tap_log_size;
      slope_planar <= tap_planar;
      slope_pass <= tap_pass;
    end
  end

  // Spread to the lanes
  logic across_lanes;

  assign across_lanes = slope_planar && !slope_pass;

  always_comb begin
    int         lane;
    logic [1:0] offset;
    for (int h = 0; h < SATD_LANES; h++)
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 4; c++) begin
          lane = 16 * h + 4 * r + c;
          offset = across_lanes ? 2'(r - 1 - c) : slope_row_offset[r];
          lane_a[lane] = slope_tap[h][3'(offset) + 3'(c)];
          lane_slope[lane] = slope[h][3'(offset) + 3'(c)];
          if (across_lanes)
            lane_weight[lane] = (5'({slope_column[h], 2'(c)}) + 5'd1) << (3'd4 - slope_log_size);
          else
            lane_weight[lane] = slope_row_weight[r];
        end
  end

  assign lane_planar = slope_planar;
  assign lane_accumulate = slope_planar && slope_pass;

endmodule
