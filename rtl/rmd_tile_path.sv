// Source tile path
//
// The tile path owns read port 1 of the source banks: each 32x32 or 16x16
// operation reads its tile in the cycle after issue, and the reference fetch
// gets the cycles the tile stream leaves free. Bank words are rotated into
// row order, and horizontal modes take the transposed view by wiring. The 4x4
// PUs of the 8x8 phase (two per slot with eight banks, one with four) are read
// into idle source registers during the step before and copied over when their
// own step starts.
module rmd_tile_path
  import rmd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Operations
  input  logic                          op_valid,
  input  logic                          op_held,
  input  logic [5:0]                    op_mode,
  input  logic                          op_pass,
  input  logic [4:0]                    op_pu,
  input  logic                          tile_read,
  input  logic                          tile_column_read,
  input  logic [3:0]                    tile_row,
  input  logic [1:0]                    tile_word,
  input  logic [SLOT_BITS-1:0]          cur_slot,

  // Reads for the reference fetch
  input  logic                          fetch_valid,
  output logic                          fetch_grant,
  input  logic [1:0]                    fetch_kind,
  input  logic [SLOT_BITS-1:0]          fetch_slot,
  input  logic [3:0]                    fetch_row,
  input  logic [1:0]                    fetch_word,
  input  logic                          fetch_source,
  input  logic                          fetch_half,
  output logic [SOURCE_BANKS-1:0][31:0] rot_words,

  // Bottom row of the CTU, one word at a time from the 4x4 source registers
  output logic                          bottom_valid,
  output logic [1:0]                    bottom_word,
  output logic [3:0][7:0]               bottom_bytes,

  // Source banks, read port
  output logic [SOURCE_BANKS-1:0]       bank_rd_en,
  output logic [SOURCE_BANKS-1:0][7:0]  bank_rd_addr,
  input  logic [SOURCE_BANKS-1:0][31:0] bank_rd_data,

  output logic [PRED_LANES-1:0][7:0]    src_tile,
  output logic                          busy
);

  // Read shapes
  localparam logic [1:0] KIND_COL8   = 2'd0;  // eight rows of one word, eight banks only
  localparam logic [1:0] KIND_BLOCK4 = 2'd1;  // four rows of one word
  localparam logic [1:0] KIND_TILE   = 2'd2;  // four rows of two words, eight banks only
  localparam logic [1:0] KIND_ROW    = 2'd3;  // one row (odd with eight banks), all four words

  // ---------------------------------------------------------------------
  // Read request

  logic                 horizontal;
  logic                 read;
  logic [1:0]           kind;
  logic [SLOT_BITS-1:0] slot;
  logic [3:0]           row;
  logic [1:0]           word;
  logic [2:0]           rotation;

  assign horizontal  = (op_mode >= 6'd2) && (op_mode <= 6'd17);
  assign fetch_grant = !tile_read;

  always_comb begin
    read = tile_read || fetch_valid;
    if (tile_read) begin
      kind = (SATD_LANES == 1) ? KIND_BLOCK4 : (tile_column_read ? KIND_COL8 : KIND_TILE);
      slot = cur_slot;
      row  = tile_row;
      word = tile_word;
    end else begin
      kind = fetch_kind;
      slot = fetch_slot;
      row  = fetch_row;
      word = fetch_word;
    end
  end

  // Per-bank enable and address
  logic [SOURCE_BANKS-1:0]      bank_en;
  logic [SOURCE_BANKS-1:0][7:0] bank_addr;

  if (SATD_LANES == 1) begin : g_request
    // Row r of word column c sits in bank (r + c) mod 4 at slot*16 + r. A row
    // and a 4x4 block each hit every bank once.
    always_comb begin
      if (kind == KIND_ROW) rotation = {1'b0, row[1:0]};
      else                  rotation = {1'b0, row[1:0] + word};

      for (int bank = 0; bank < 4; bank++) begin
        logic [1:0] index;
        index = 2'(bank) - rotation[1:0];
        bank_en[bank] = read;
        if (kind == KIND_ROW) bank_addr[bank] = {slot, row};
        else                  bank_addr[bank] = {slot, row + {2'b00, index}};
      end
    end
  end else begin : g_request
    // Row 0 of the request lands in rotated word 0 (word 1 for a row read)
    always_comb begin
      if (kind == KIND_ROW) rotation = row[2:0] - 3'd1;
      else                  rotation = row[2:0] + {word[0], word[1], 1'b0};

      for (int bank = 0; bank < 8; bank++) begin
        logic [2:0] index;
        logic       bank_half;
        logic [1:0] bank_word;
        index = 3'(bank) - rotation;
        case (kind)
          KIND_COL8: begin
            bank_en[bank] = 1'b1;
            bank_half     = (row + {1'b0, index}) > 4'd7;
            bank_word     = word;
          end
          KIND_BLOCK4: begin
            bank_en[bank] = !index[2];
            bank_half     = (row + {1'b0, index}) > 4'd7;
            bank_word     = word;
          end
          KIND_TILE: begin
            bank_en[bank] = 1'b1;
            bank_half     = row[3];
            bank_word     = {word[1], index[2]};
          end
          default: begin
            bank_en[bank] = index[0];
            bank_half     = row[3];
            bank_word     = {index[1], index[2]};
          end
        endcase
        bank_en[bank]   = bank_en[bank] && read;
        bank_addr[bank] = {slot, bank_half, bank_word};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) bank_rd_en <= '0;
    else        bank_rd_en <= bank_en;
  end

  always_ff @(posedge clk) begin
    if (read) bank_rd_addr <= bank_addr;
  end

  // ---------------------------------------------------------------------
  // Pipeline to the data cycle, three cycles after the request

  typedef struct packed {
    logic       read;       // bank data arrives
    logic [1:0] rotation;   // rotation in banks, or in steps of two banks with eight
    logic       source;     // 4x4 block for the idle source half
    logic       half;
    logic       tile;       // operation with output
    logic       held;
    logic       horizontal;
    logic       slot_start; // first operation of a wavefront slot
    logic       bottom;     // slot holds a PU of map row 3
    logic [1:0] bottom_word;
  } stage_t;

  stage_t stage_in;
  stage_t stage1;
  stage_t stage2;
  stage_t stage3;

  always_comb begin
    stage_in.read        = read;
    stage_in.rotation    = (SATD_LANES == 1) ? rotation[1:0] : rotation[2:1];
    stage_in.source      = !tile_read && fetch_valid && fetch_source;
    stage_in.half        = fetch_half;
    stage_in.tile        = op_valid && ((op_mode != MODE_PLANAR) || op_pass);
    stage_in.held        = op_held;
    stage_in.horizontal  = horizontal;
    stage_in.slot_start  = op_valid && op_held && (op_mode == MODE_PLANAR) && !op_pass;
    stage_in.bottom      = (op_pu == 5'd15) || (op_pu == 5'd16)
                         || (op_pu == 5'd19) || (op_pu == 5'd20);
    case (op_pu)
      5'd15:   stage_in.bottom_word = 2'd0;
      5'd16:   stage_in.bottom_word = 2'd1;
      5'd19:   stage_in.bottom_word = 2'd2;
      default: stage_in.bottom_word = 2'd3;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1 <= stage_in;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  // ---------------------------------------------------------------------
  // Rotation and source registers

  logic [SOURCE_BANKS-1:0][31:0]    rotated;
  logic [PRED_LANES-1:0][7:0]       rotated_lanes;
  logic [SATD_LANES-1:0][15:0][7:0] idle_source;
  logic [PRED_LANES-1:0][7:0]       active_source;
  logic [PRED_LANES-1:0][7:0]       source_q;

  if (SATD_LANES == 1) begin : g_rotate
    always_comb begin
      for (int position = 0; position < 4; position++) begin
        rotated[position] = bank_rd_data[2'(position) + stage3.rotation];
      end
    end

    always_ff @(posedge clk) begin
      if (stage3.source) idle_source[0] <= rotated_lanes;
    end
  end else begin : g_rotate
    always_comb begin
      for (int position = 0; position < 8; position++) begin
        rotated[position] = bank_rd_data[3'(position) + {stage3.rotation, 1'b0}];
      end
    end

    always_ff @(posedge clk) begin
      if (stage3.source) idle_source[stage3.half] <= rotated_lanes[15:0];
    end
  end

  assign rotated_lanes = rotated;
  assign rot_words     = rotated;

  // The copy waits until the slot's first operation is two stages in, so
  // that the slot before still finds its own samples in the last stage.
  always_ff @(posedge clk) begin
    if (stage2.slot_start) active_source <= idle_source;
  end

  always_ff @(posedge clk) begin
    if (stage3.tile) begin
      for (int half = 0; half < SATD_LANES; half++) begin
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            case ({stage3.held, stage3.horizontal})
              2'b00:   source_q[16*half + 4*r + c] <= rotated_lanes[16*half + 4*r + c];
              2'b01:   source_q[16*half + 4*r + c] <= rotated_lanes[16*half + 4*c + r];
              2'b10:   source_q[16*half + 4*r + c] <= active_source[16*half + 4*r + c];
              default: source_q[16*half + 4*r + c] <= active_source[16*half + 4*c + r];
            endcase
          end
        end
      end
    end
  end

  // Further alignment, should the predictor ever take longer than the bank path
  logic [PRED_LATENCY-4:0][PRED_LANES-1:0][7:0] source_delay;

  assign source_delay[0] = source_q;
  for (genvar stage = 1; stage <= PRED_LATENCY - 4; stage++) begin : g_delay
    always_ff @(posedge clk) source_delay[stage] <= source_delay[stage - 1];
  end

  assign src_tile = source_delay[PRED_LATENCY-4];

  // Row 3 of half 0 is row 15 of the CTU while a map-row-3 PU is loaded
  assign bottom_valid = stage3.slot_start && stage3.bottom;
  assign bottom_word  = stage3.bottom_word;
  assign bottom_bytes = active_source[15:12];

  assign busy = stage1.read || stage2.read || stage3.read
              || stage1.tile || stage2.tile || stage3.tile
              || stage1.slot_start || stage2.slot_start || stage3.slot_start;

endmodule
