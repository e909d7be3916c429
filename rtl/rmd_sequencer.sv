// Front-end sequencer
//
// The sequencer takes CTUs one ahead from the loader's queue, does the
// configuration handshake at tagged CTUs and tracks the CTU position. A CTU
// runs as a list of steps: the 32x32 PU, the first 16x16 PU, the 8x8 PUs by
// anti-diagonal (ten slots of up to two PUs with two lanes, sixteen single
// PUs swept x descending with one) and the other three 16x16 PUs. A step
// starts once the reference fetch has its references and sources loaded, and
// idle cycles go before the steps whose map entries would otherwise not be
// final in time.
module rmd_sequencer
  import rmd_pkg::*;
#(
  parameter int STEP_BITS = (SATD_LANES == 1) ? 5 : 4
)
(
  input  logic                 clk,
  input  logic                 rst_n,

  // CTU queue
  input  logic                 ctu_valid,
  output logic                 ctu_pop,
  input  logic [SLOT_BITS-1:0] ctu_slot,
  input  logic                 ctu_sof,
  input  logic [5:0]           ctu_qp,
  input  logic                 ctu_cfg_tag,
  output logic                 slot_release,

  // Configuration handshake
  input  logic                 cfg_req,
  output logic                 cfg_ack,
  output logic [5:0]           cfg_qp,
  input  logic [11:0]          cfg_lambda,
  input  logic [5:0]           cfg_width,

  // Result slots
  input  logic [1:0]           res_slot_busy,
  output logic                 ctu_start,
  output logic                 ctu_start_slot,

  // Reference fetch
  input  logic                 prep_done,
  input  logic [3:0][5:0]      line_modes,
  output logic                 step_advance,
  output logic [STEP_BITS-1:0] advance_step,
  output logic                 next_valid,
  output logic                 next_left_avail,
  output logic                 next_above_avail,
  output logic                 next_right_avail,
  output logic [9:0]           next_column_base,
  output logic [SLOT_BITS-1:0] cur_slot,
  output logic [SLOT_BITS-1:0] cur_left_slot,
  output logic                 cur_left_avail,
  output logic                 cur_above_avail,
  output logic                 cur_right_avail,
  output logic [9:0]           cur_column_base,

  // Operations, and the tile each one reads
  output logic                 op_valid,
  output op_t                  op,
  output tag_t                 op_tag,
  output ctx_t                 ctx,
  output logic                 tile_read,
  output logic                 tile_column_read,
  output logic [3:0]           tile_row,
  output logic [1:0]           tile_word,

  output logic                 busy
);

  localparam logic [STEP_BITS-1:0] STEP_LAST = STEP_BITS'((SATD_LANES == 1) ? 20 : 14);
  localparam logic [STEP_BITS-1:0] STEP_SMALL_LAST = STEP_BITS'((SATD_LANES == 1) ? 17 : 11);
  localparam logic [STEP_BITS-1:0] STEP_LEFT_LAST = STEP_BITS'((SATD_LANES == 1) ? 19 : 13);
  localparam logic [5:0] MODE_LAST = 6'd34;
  localparam logic [2:0] GAP_CYCLES = 3'(DEP_GAP);
  localparam logic [TILE_BITS-1:0] TILE_LAST_16 = '1;
  localparam logic [TILE_BITS-1:0] TILE_LAST_8 = (SATD_LANES == 1) ? 3 : 1;

  // PUs of each step: {pu1_valid, pu1, pu0}
  function automatic logic [10:0] step_pus(input logic [STEP_BITS-1:0] step);
    if (SATD_LANES == 1) begin
      case (5'(step))
        0:       return {1'b0, 5'd0, 5'd0};
        1:       return {1'b0, 5'd0, 5'd1};
        2:       return {1'b0, 5'd0, 5'd5};
        3:       return {1'b0, 5'd0, 5'd6};
        4:       return {1'b0, 5'd0, 5'd7};
        5:       return {1'b0, 5'd0, 5'd9};
        6:       return {1'b0, 5'd0, 5'd8};
        7:       return {1'b0, 5'd0, 5'd13};
        8:       return {1'b0, 5'd0, 5'd10};
        9:       return {1'b0, 5'd0, 5'd11};
        10:      return {1'b0, 5'd0, 5'd14};
        11:      return {1'b0, 5'd0, 5'd15};
        12:      return {1'b0, 5'd0, 5'd12};
        13:      return {1'b0, 5'd0, 5'd17};
        14:      return {1'b0, 5'd0, 5'd16};
        15:      return {1'b0, 5'd0, 5'd18};
        16:      return {1'b0, 5'd0, 5'd19};
        17:      return {1'b0, 5'd0, 5'd20};
        18:      return {1'b0, 5'd0, 5'd2};
        19:      return {1'b0, 5'd0, 5'd3};
        default: return {1'b0, 5'd0, 5'd4};
      endcase
    end else begin
      case (step)
        0:       return {1'b0, 5'd0,  5'd0};
        1:       return {1'b0, 5'd0,  5'd1};
        2:       return {1'b0, 5'd0,  5'd5};
        3:       return {1'b1, 5'd6,  5'd7};
        4:       return {1'b1, 5'd8,  5'd13};
        5:       return {1'b0, 5'd0,  5'd9};
        6:       return {1'b1, 5'd14, 5'd15};
        7:       return {1'b1, 5'd10, 5'd11};
        8:       return {1'b1, 5'd17, 5'd16};
        9:       return {1'b0, 5'd0,  5'd12};
        10:      return {1'b1, 5'd18, 5'd19};
        11:      return {1'b0, 5'd0,  5'd20};
        12:      return {1'b0, 5'd0,  5'd2};
        13:      return {1'b0, 5'd0,  5'd3};
        default: return {1'b0, 5'd0,  5'd4};
      endcase
    end
  endfunction

  // Steps that wait for map entries. With one lane every diagonal runs x
  // descending, so only diagonal 1, which follows (0,0) directly, and (3,3),
  // which follows (2,3), start right after a PU they read.
  function automatic logic gap_before(input logic [STEP_BITS-1:0] step);
    if (SATD_LANES == 1) begin
      return (step == STEP_BITS'(3)) || (step == STEP_BITS'(17));
    end else begin
      case (step)
        3, 4, 6, 8, 10, 11: return 1'b1;
        default:            return 1'b0;
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------
  // Next CTU: handshake, result slot check and capture

  typedef enum logic [2:0] {
    NEXT_EMPTY,
    NEXT_ACK,
    NEXT_DROP,
    NEXT_CHECK,
    NEXT_FULL
  } next_state_t;

  next_state_t next_state;
  logic        res_slot_next;
  logic        capture;
  logic        start_ctu;

  logic        cur_valid;
  logic [5:0]  cur_column;
  logic        cur_above;

  logic [SLOT_BITS-1:0] next_slot;
  logic [5:0]  next_column;
  logic        next_above;
  logic        next_res_slot;
  logic [11:0] next_lambda;

  logic [5:0]  column_new;
  logic        above_new;
  logic [9:0]  column_base_new;

  // Position of the captured CTU, following the current one
  always_comb begin
    if (ctu_sof || !cur_valid) begin
      column_new    = 6'd0;
      above_new     = 1'b0;
    end else if (cur_column + 6'd1 == cfg_width) begin
      column_new    = 6'd0;
      above_new     = 1'b1;
    end else begin
      column_new    = cur_column + 6'd1;
      above_new     = cur_above;
    end
    column_base_new = (column_new == 6'd0) ? 10'd0 : cur_column_base + 10'd20;
  end

  assign capture = (next_state == NEXT_CHECK) && !res_slot_busy[res_slot_next];
  assign cfg_qp  = ctu_qp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_state <= NEXT_EMPTY;
      cfg_ack    <= 1'b0;
    end else begin
      case (next_state)
        NEXT_EMPTY:
          if (ctu_valid) begin
            if (ctu_cfg_tag && cfg_req) begin
              next_state <= NEXT_ACK;
              cfg_ack    <= 1'b1;
            end else begin
              next_state <= NEXT_CHECK;
            end
          end
        NEXT_ACK:
          if (!cfg_req) begin
            next_state <= NEXT_DROP;
            cfg_ack    <= 1'b0;
          end
        NEXT_DROP:
          next_state <= NEXT_CHECK;
        NEXT_CHECK:
          if (capture) next_state <= NEXT_FULL;
        default:
          if (start_ctu) next_state <= NEXT_EMPTY;
      endcase
    end
  end

  // The configuration is read only here, with the acknowledge low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_slot_next    <= 1'b0;
      next_slot        <= '0;
      next_column      <= '0;
      next_above       <= 1'b0;
      next_column_base <= '0;
      next_right_avail <= 1'b0;
      next_res_slot    <= 1'b0;
      ctu_pop          <= 1'b0;
      ctu_start        <= 1'b0;
      ctu_start_slot   <= 1'b0;
    end else begin
      ctu_pop   <= capture;
      ctu_start <= capture;
      if (capture) begin
        res_slot_next    <= !res_slot_next;
        ctu_start_slot   <= res_slot_next;
        next_res_slot    <= res_slot_next;
        next_slot        <= ctu_slot;
        next_column      <= column_new;
        next_above       <= above_new;
        next_column_base <= column_base_new;
        next_right_avail <= column_new + 6'd1 < cfg_width;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) next_lambda <= cfg_lambda;
  end

  assign next_valid       = (next_state == NEXT_FULL);
  assign next_left_avail  = (next_column != 6'd0);
  assign next_above_avail = next_above;

  // ---------------------------------------------------------------------
  // Operation issue

  logic                 active;
  logic                 issuing;
  logic [STEP_BITS-1:0] step;
  logic [5:0]           mode;
  logic [TILE_BITS-1:0] tile;
  logic                 pass;
  logic [2:0]           gap;

  logic [STEP_BITS-1:0] target_step;
  logic                 issue;
  logic [STEP_BITS-1:0] issue_step;
  logic [5:0]           issue_mode;
  logic [TILE_BITS-1:0] issue_tile;
  logic                 issue_pass;
  logic [TILE_BITS-1:0] last_tile;
  logic                 issue_small;
  logic                 issue_split;
  logic                 issue_output;
  logic                 step_end;
  logic [10:0]          pus;

  // The target holds steady from the end of one step to the advance, which
  // lets the reference fetch plan its next job a cycle ahead
  assign target_step  = (cur_valid && (step != STEP_LAST)) ? step + 1'b1 : '0;
  assign step_advance = !issuing && (gap == 3'd0) && prep_done && (active || next_valid);
  assign advance_step = target_step;
  assign start_ctu    = step_advance && (target_step == '0);

  assign issue      = issuing || step_advance;
  assign issue_step = issuing ? step : target_step;
  assign issue_mode = issuing ? mode : MODE_PLANAR;
  assign issue_tile = issuing ? tile : '0;
  assign issue_pass = issuing ? pass : 1'b0;

  // 4x4-block PUs run one tile per mode. Only two lanes pair them.
  assign issue_small  = (issue_step >= STEP_BITS'(2)) && (issue_step <= STEP_SMALL_LAST);
  assign issue_split  = (SATD_LANES == 2) && issue_small;
  assign last_tile    = (issue_step == '0) ? TILE_LAST_16 : (issue_small ? '0 : TILE_LAST_8);
  assign issue_output = (issue_mode != MODE_PLANAR) || issue_pass;
  assign step_end     = issue_output && (issue_mode == MODE_LAST) && (issue_tile == last_tile);
  assign pus          = step_pus(issue_step);

  // Tile of a 32x32 or 16x16 operation in source rows and words
  logic       issue_horizontal;
  logic [3:0] pu_row;
  logic [1:0] pu_word;
  logic [3:0] tile_rows;      // first row of the tile within the PU
  logic [1:0] tile_words;     // first word of the tile within the PU
  logic [3:0] read_row;
  logic [1:0] read_word;

  assign issue_horizontal = (issue_mode >= 6'd2) && (issue_mode <= 6'd17);

  if (SATD_LANES == 1) begin : g_tile_place
    // A tile is one 4x4 block, row group in the upper tile bits. Horizontal
    // modes swap rows and word columns.
    always_comb begin
      pu_word = (issue_step == 5'd18 || issue_step == 5'd20) ? 2'd2 : 2'd0;
      pu_row  = (issue_step == 5'd19 || issue_step == 5'd20) ? 4'd8 : 4'd0;
      if (issue_step == 5'd0) begin
        tile_rows  = issue_horizontal ? {issue_tile[1:0], 2'b00} : {issue_tile[3:2], 2'b00};
        tile_words = issue_horizontal ? issue_tile[3:2] : issue_tile[1:0];
      end else begin
        tile_rows  = issue_horizontal ? {1'b0, issue_tile[0], 2'b00} : {1'b0, issue_tile[1], 2'b00};
        tile_words = issue_horizontal ? {1'b0, issue_tile[1]} : {1'b0, issue_tile[0]};
      end
      read_row  = pu_row + tile_rows;
      read_word = pu_word + tile_words;
    end
  end else begin : g_tile_place
    // A horizontal mode reads eight rows of one word, any other mode four
    // rows of two words
    always_comb begin
      pu_word = (issue_step == 4'd12 || issue_step == 4'd14) ? 2'd2 : 2'd0;
      pu_row  = (issue_step == 4'd13 || issue_step == 4'd14) ? 4'd8 : 4'd0;
      if (issue_step == 4'd0) begin
        tile_rows  = issue_horizontal ? {issue_tile[0], 3'b000} : {issue_tile[2:1], 2'b00};
        tile_words = issue_horizontal ? issue_tile[2:1] : {issue_tile[0], 1'b0};
      end else begin
        tile_rows  = issue_horizontal ? 4'd0 : {1'b0, issue_tile[0], 2'b00};
        tile_words = issue_horizontal ? {1'b0, issue_tile[0]} : 2'd0;
      end
      read_row  = pu_row + tile_rows;
      read_word = pu_word + tile_words;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      issuing <= 1'b0;
      step    <= '0;
      mode    <= '0;
      tile    <= '0;
      pass    <= 1'b0;
      gap     <= '0;
    end else if (issue) begin
      step <= issue_step;
      if (step_end) begin
        issuing <= 1'b0;
        active  <= (issue_step != STEP_LAST);
        gap     <= gap_before(issue_step + 1'b1) ? GAP_CYCLES : 3'd0;
      end else begin
        issuing <= 1'b1;
        active  <= 1'b1;
        if (!issue_output) begin
          pass <= 1'b1;
          tile <= issue_tile;
          mode <= issue_mode;
        end else begin
          pass <= 1'b0;
          if (issue_tile == last_tile) begin
            tile <= '0;
            mode <= issue_mode + 6'd1;
          end else begin
            tile <= issue_tile + 1'b1;
            mode <= issue_mode;
          end
        end
      end
    end else if (gap != 3'd0) begin
      gap <= gap - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid         <= 1'b0;
      op               <= '0;
      op_tag           <= '0;
      tile_read        <= 1'b0;
      tile_column_read <= 1'b0;
      tile_row         <= '0;
      tile_word        <= '0;
    end else begin
      op_valid  <= issue;
      tile_read <= issue && !issue_small && issue_output;
      if (issue) begin
        tile_column_read <= issue_horizontal;
        tile_row         <= read_row;
        tile_word        <= read_word;

        op.split  <= issue_split;
        op.size   <= (issue_step == '0) ? SIZE_16 : (issue_small ? SIZE_4 : SIZE_8);
        op.mode   <= issue_mode;
        op.tile   <= issue_tile;
        op.pass   <= issue_pass;

        op_tag.split      <= issue_split;
        op_tag.size       <= (issue_step == '0) ? SIZE_16 : (issue_small ? SIZE_4 : SIZE_8);
        op_tag.mode       <= issue_mode;
        op_tag.pu0        <= pus[4:0];
        op_tag.pu1        <= pus[9:5];
        op_tag.pu1_valid  <= pus[10];
        op_tag.mode_first <= issue_output && (issue_tile == '0);
        op_tag.mode_last  <= issue_output && (issue_tile == last_tile);
        op_tag.pu_first   <= issue_output && (issue_mode == MODE_PLANAR) && (issue_tile == '0);
        op_tag.pu_last    <= step_end;
        op_tag.ctu_first  <= issue_output && (issue_mode == MODE_PLANAR) && (issue_tile == '0)
                             && (issue_step == '0);
        op_tag.ctu_last   <= step_end && (issue_step == STEP_LAST);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Current CTU and its context, taken over with the first operation

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid       <= 1'b0;
      cur_slot        <= '0;
      cur_left_slot   <= '0;
      cur_column      <= '0;
      cur_above       <= 1'b0;
      cur_column_base <= '0;
      cur_right_avail <= 1'b0;
      ctx             <= '0;
    end else if (start_ctu) begin
      cur_valid       <= 1'b1;
      cur_slot        <= next_slot;
      cur_left_slot   <= cur_slot;
      cur_column      <= next_column;
      cur_above       <= next_above;
      cur_column_base <= next_column_base;
      cur_right_avail <= next_right_avail;
      ctx.lambda      <= next_lambda;
      ctx.left_avail  <= next_left_avail;
      ctx.above_avail <= next_above_avail;
      ctx.above_modes <= next_above_avail ? line_modes : {4{MODE_DC}};
      ctx.res_slot    <= next_res_slot;
    end
  end

  assign cur_left_avail  = (cur_column != 6'd0);
  assign cur_above_avail = cur_above;

  // ---------------------------------------------------------------------
  // Slot release
  //
  // The previous CTU's slot goes when the current CTU starts a new row, or
  // otherwise once the current CTU has its last left references (the 16x16 PU
  // at (0, 8), loaded before its step). The pulse is delayed two cycles so
  // that it never meets the last read of that slot.

  logic prev_pending;
  logic release_now;
  logic release_delay;

  assign release_now = (start_ctu && cur_valid && (next_column == 6'd0))
                     || (step_advance && (target_step == STEP_LEFT_LAST) && prev_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_pending  <= 1'b0;
      release_delay <= 1'b0;
      slot_release  <= 1'b0;
    end else begin
      if (start_ctu) begin
        prev_pending <= cur_valid && (next_column != 6'd0);
      end else if (release_now) begin
        prev_pending <= 1'b0;
      end
      release_delay <= release_now;
      slot_release  <= release_delay;
    end
  end

  // Work for the next edge. A CTU waiting in the queue, a result slot or the
  // request's fall wake the unit only once they can move it on.
  assign busy = active || issuing || (gap != 3'd0) || step_advance
              || ((next_state == NEXT_EMPTY) && ctu_valid)
              || ((next_state == NEXT_ACK) && !cfg_req)
              || (next_state == NEXT_DROP) || capture
              || release_delay || slot_release || ctu_pop;

endmodule
