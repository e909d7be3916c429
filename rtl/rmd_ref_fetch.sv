// Reference fetch
//
// While one step runs, a preparation job loads the next step's references
// into a shadow store from the line registers and the banks, and then
// substitutes unavailable segments in one cycle. The store becomes the active
// references when that step starts. The line registers hold one CTU's above
// rows, corner and above modes, read from the line buffer before the CTU
// starts, and the same engine writes each CTU's bottom row and best modes
// back.
//
// The shadow store keeps ref_a positions (corner, above 1 to 16, left 33 to
// 48). With two lanes, the second PU of a wavefront pair uses above 9 to 16,
// left 41 to 48 and a corner of its own, none of which a 4x4 PU in half 0
// needs. With one lane there is no second PU, and a left column is read four
// rows at a time.
module rmd_ref_fetch
  import rmd_pkg::*;
#(
  parameter int STEP_BITS = (SATD_LANES == 1) ? 5 : 4
)
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Sequencer
  input  logic                          step_advance,
  input  logic [STEP_BITS-1:0]          advance_step,
  input  logic                          next_valid,
  input  logic                          next_left_avail,
  input  logic                          next_above_avail,
  input  logic                          next_right_avail,
  input  logic [9:0]                    next_column_base,
  input  logic [SLOT_BITS-1:0]          cur_slot,
  input  logic [SLOT_BITS-1:0]          cur_left_slot,
  input  logic                          cur_left_avail,
  input  logic                          cur_above_avail,
  input  logic                          cur_right_avail,
  input  logic [9:0]                    cur_column_base,
  output logic                          prep_done,
  output logic [3:0][5:0]               line_modes,

  // Bank reads through the tile path, data three cycles after the grant
  output logic                          fetch_valid,
  input  logic                          fetch_grant,
  output logic [1:0]                    fetch_kind,
  output logic [SLOT_BITS-1:0]          fetch_slot,
  output logic [3:0]                    fetch_row,
  output logic [1:0]                    fetch_word,
  output logic                          fetch_source,
  output logic                          fetch_half,
  input  logic [SOURCE_BANKS-1:0][31:0] rot_words,
  input  logic                          bottom_valid,
  input  logic [1:0]                    bottom_word,
  input  logic [3:0][7:0]               bottom_bytes,

  // Line buffer
  output logic                          line_wr_en,
  output logic [9:0]                    line_wr_addr,
  output logic [7:0]                    line_wr_data,
  output logic                          line_rd_en,
  output logic [9:0]                    line_rd_addr,
  input  logic [7:0]                    line_rd_data,

  // Best modes of map row 3
  input  logic                          map_done,
  input  logic [3:0][5:0]               map_row3,

  output logic [64:0][7:0]              ref_a,
  output logic [16:0][7:0]              ref_b,
  output logic                          busy
);

  localparam logic [1:0] KIND_COL8   = 2'd0;
  localparam logic [1:0] KIND_BLOCK4 = 2'd1;
  localparam logic [1:0] KIND_ROW    = 2'd3;

  // Job actions, lowest pending first. With one lane the second PU's actions are numbered past
  // the pending vector, so that it holds no flop that could never be set.
  localparam bit ONE_LANE             = (SATD_LANES == 1);
  localparam int ACT_A_ABOVE_LINE     = 0;
  localparam int ACT_A_ABOVE_BANK     = 1;
  localparam int ACT_A_CORNER         = 2;
  localparam int ACT_A_LEFT_LOW       = 3;
  localparam int ACT_A_LEFT_HIGH      = 4;
  localparam int ACT_B_ABOVE_LINE     = ONE_LANE ? 8 : 5;
  localparam int ACT_B_ABOVE_BANK     = ONE_LANE ? 9 : 6;
  localparam int ACT_B_LEFT           = ONE_LANE ? 10 : 7;
  localparam int ACT_A_SOURCE         = ONE_LANE ? 5 : 8;
  localparam int ACT_B_SOURCE         = ONE_LANE ? 11 : 9;
  localparam int ACT_A_LEFT_LOW_NEXT  = ONE_LANE ? 6 : 10;
  localparam int ACT_A_LEFT_HIGH_NEXT = ONE_LANE ? 7 : 11;
  localparam int ACTIONS              = ONE_LANE ? 8 : 10;

  localparam logic [ACTIONS-1:0] LINE_ACTIONS = ACTIONS'((1 << ACT_A_ABOVE_LINE) | (ONE_LANE ? 0 : (1 << ACT_B_ABOVE_LINE)));
  localparam logic [ACTIONS-1:0] BANK_ACTIONS = ~LINE_ACTIONS;

  localparam logic [7:0] FILL_NONE = 8'd128;

  // Steps: the last, the last 4x4-block PU, and the 16x16 PU at (8, 0), which
  // is the last to read the line registers
  localparam logic [STEP_BITS-1:0] STEP_LAST = STEP_BITS'((SATD_LANES == 1) ? 20 : 14);
  localparam logic [STEP_BITS-1:0] STEP_SMALL_LAST = STEP_BITS'((SATD_LANES == 1) ? 17 : 11);
  localparam logic [STEP_BITS-1:0] STEP_LINE_LAST = STEP_BITS'((SATD_LANES == 1) ? 18 : 12);

  // ---------------------------------------------------------------------
  // Layout of the step being prepared: role A is the PU of half 0 (or the
  // whole PU), role B the second PU of a wavefront pair. Positions are in
  // units of four samples.

  typedef struct packed {
    logic       refs;
    logic       source;
    logic [1:0] a_size;
    logic [1:0] a_u;
    logic [1:0] a_v;
    logic       b_valid;
    logic [1:0] b_u;
    logic [1:0] b_v;
  } layout_t;

  function automatic layout_t job_layout(input logic [STEP_BITS-1:0] step);
    layout_t layout;
    layout = '{refs: 1'b1, source: 1'b1, a_size: SIZE_4, a_u: 2'd0, a_v: 2'd0,
               b_valid: 1'b0, b_u: 2'd0, b_v: 2'd0};
    if (SATD_LANES == 1) begin
      case (5'(step))
        0:       begin layout.source = 1'b0; layout.a_size = SIZE_16; end
        1:       begin layout.refs = 1'b0; layout.source = 1'b0; end
        2:       layout.refs = 1'b0;
        3:       layout.a_u = 2'd1;
        4:       layout.a_v = 2'd1;
        5:       layout.a_u = 2'd2;
        6:       begin layout.a_u = 2'd1; layout.a_v = 2'd1; end
        7:       layout.a_v = 2'd2;
        8:       layout.a_u = 2'd3;
        9:       begin layout.a_u = 2'd2; layout.a_v = 2'd1; end
        10:      begin layout.a_u = 2'd1; layout.a_v = 2'd2; end
        11:      layout.a_v = 2'd3;
        12:      begin layout.a_u = 2'd3; layout.a_v = 2'd1; end
        13:      begin layout.a_u = 2'd2; layout.a_v = 2'd2; end
        14:      begin layout.a_u = 2'd1; layout.a_v = 2'd3; end
        15:      begin layout.a_u = 2'd3; layout.a_v = 2'd2; end
        16:      begin layout.a_u = 2'd2; layout.a_v = 2'd3; end
        17:      begin layout.a_u = 2'd3; layout.a_v = 2'd3; end
        18:      begin layout.source = 1'b0; layout.a_size = SIZE_8; layout.a_u = 2'd2; end
        19:      begin layout.source = 1'b0; layout.a_size = SIZE_8; layout.a_v = 2'd2; end
        default: begin layout.source = 1'b0; layout.a_size = SIZE_8; layout.a_u = 2'd2; layout.a_v = 2'd2; end
      endcase
    end else begin
      case (step)
        0:       begin layout.source = 1'b0; layout.a_size = SIZE_16; end
        1:       begin layout.refs = 1'b0; layout.source = 1'b0; end
        2:       layout.refs = 1'b0;
        3:       begin layout.a_v = 2'd1; layout.b_valid = 1'b1; layout.b_u = 2'd1; end
        4:       begin layout.a_v = 2'd2; layout.b_valid = 1'b1; layout.b_u = 2'd1; layout.b_v = 2'd1; end
        5:       layout.a_u = 2'd2;
        6:       begin layout.a_v = 2'd3; layout.b_valid = 1'b1; layout.b_u = 2'd1; layout.b_v = 2'd2; end
        7:       begin layout.a_u = 2'd2; layout.a_v = 2'd1; layout.b_valid = 1'b1; layout.b_u = 2'd3; end
        8:       begin layout.a_u = 2'd1; layout.a_v = 2'd3; layout.b_valid = 1'b1; layout.b_u = 2'd2;
                       layout.b_v = 2'd2; end
        9:       begin layout.a_u = 2'd3; layout.a_v = 2'd1; end
        10:      begin layout.a_u = 2'd2; layout.a_v = 2'd3; layout.b_valid = 1'b1; layout.b_u = 2'd3;
                       layout.b_v = 2'd2; end
        11:      begin layout.a_u = 2'd3; layout.a_v = 2'd3; end
        12:      begin layout.source = 1'b0; layout.a_size = SIZE_8; layout.a_u = 2'd2; end
        13:      begin layout.source = 1'b0; layout.a_size = SIZE_8; layout.a_v = 2'd2; end
        default: begin layout.source = 1'b0; layout.a_size = SIZE_8; layout.a_u = 2'd2; layout.a_v = 2'd2; end
      endcase
    end
    return layout;
  endfunction

  function automatic logic [3:0] zorder(input logic [1:0] u, input logic [1:0] v);
    return {v[1], u[1], v[0], u[0]};
  endfunction

  // Segments of a PU that are available: {left, above, below left, above
  // right}. The corner is available with both left and above.
  function automatic logic [3:0] availability(input logic [1:0] u, input logic [1:0] v,
                                              input logic [1:0] size, input logic left_ctu,
                                              input logic above_ctu, input logic right_ctu);
    logic [2:0] units;
    logic       left;
    logic       above;
    logic       below_left;
    logic       above_right;
    units = (size == SIZE_16) ? 3'd4 : ((size == SIZE_8) ? 3'd2 : 3'd1);
    left  = (u != 2'd0) || left_ctu;
    above = (v != 2'd0) || above_ctu;
    if ({1'b0, v} + units >= 3'd4)    below_left = 1'b0;
    else if (u == 2'd0)               below_left = left_ctu;
    else                              below_left = zorder(u - 2'd1, v + units[1:0]) < zorder(u, v);
    if (v == 2'd0)                    above_right = above_ctu && (({1'b0, u} + units < 3'd4) || right_ctu);
    else if ({1'b0, u} + units >= 3'd4) above_right = 1'b0;
    else                              above_right = zorder(u + units[1:0], v - 2'd1) < zorder(u, v);
    return {left, above, below_left, above_right};
  endfunction

  // ---------------------------------------------------------------------
  // Line engine state (declared here, used by the job start)

  typedef enum logic [2:0] {
    LINE_WAIT,
    LINE_READ,
    LINE_DRAIN,
    LINE_LOADED,
    LINE_BOTTOM,
    LINE_MAP,
    LINE_MODES
  } line_state_t;

  line_state_t line_state;

  // ---------------------------------------------------------------------
  // Job control

  typedef enum logic [1:0] {
    JOB_WAIT,
    JOB_RUN,
    JOB_DRAIN,
    JOB_DONE
  } job_state_t;

  job_state_t           job_state;
  logic [STEP_BITS-1:0] job_step;
  /* verilator lint_off UNUSEDSIGNAL */
  layout_t              layout;      // source and b_valid only matter at the start
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ACTIONS-1:0]   pending;
  logic                 a_left, a_above, a_below_left, a_above_right;
  logic                 b_left, b_above, b_below_left, b_above_right;

  logic [STEP_BITS-1:0] plan_step;
  layout_t              plan_layout;
  logic                 plan_left_ctu, plan_above_ctu, plan_right_ctu;
  logic [3:0]           plan_a_avail;
  logic [3:0]           plan_b_avail;
  logic [ACTIONS-1:0]   plan_pending;

  logic [STEP_BITS-1:0] start_step;
  layout_t              start_layout;
  logic [3:0]           start_a_avail;
  logic [3:0]           start_b_avail;
  logic [ACTIONS-1:0]   start_pending;
  logic [4:0]           start_head;
  logic                 start_ready;
  logic                 start;

  typedef struct packed {
    logic       valid;
    logic [3:0] action;
  } job_stage_t;

  job_stage_t          job_stage1, job_stage2, job_stage3;
  logic                job_pipe_empty;
  logic                fixup;

  function automatic logic [4:0] lowest(input logic [ACTIONS-1:0] actions);
    logic [4:0] found;
    found = '0;
    for (int a = ACTIONS - 1; a >= 0; a--) begin
      if (actions[a]) found = {1'b1, 4'(a)};
    end
    return found;
  endfunction

  // The next job is planned a cycle ahead. Its target follows the
  // sequencer's target step, which holds steady for at least a cycle before
  // each advance, and the CTU flags it reads settle well before it starts.
  assign plan_step = (job_state == JOB_WAIT) ? '0
                   : ((advance_step == STEP_LAST) ? '0 : advance_step + 1'b1);

  always_comb begin
    plan_layout = job_layout(plan_step);
    if (plan_step == '0) begin
      plan_left_ctu  = next_left_avail;
      plan_above_ctu = next_above_avail;
      plan_right_ctu = next_right_avail;
    end else begin
      plan_left_ctu  = cur_left_avail;
      plan_above_ctu = cur_above_avail;
      plan_right_ctu = cur_right_avail;
    end
    plan_a_avail = availability(plan_layout.a_u, plan_layout.a_v, plan_layout.a_size,
                                plan_left_ctu, plan_above_ctu, plan_right_ctu);
    plan_b_avail = availability(plan_layout.b_u, plan_layout.b_v, SIZE_4,
                                plan_left_ctu, plan_above_ctu, plan_right_ctu);
  end

  if (SATD_LANES == 1) begin : g_plan
    // Left columns in blocks of four rows: entries 0-3, 4-7, 8-11, 12-15
    always_comb begin
      plan_pending = '0;
      plan_pending[ACT_A_ABOVE_LINE]     = plan_layout.refs && (plan_layout.a_v == 2'd0);
      plan_pending[ACT_A_ABOVE_BANK]     = plan_layout.refs && (plan_layout.a_v != 2'd0);
      plan_pending[ACT_A_CORNER]         = plan_layout.refs && (plan_layout.a_u == 2'd0)
                                         && (plan_layout.a_v != 2'd0) && plan_left_ctu;
      plan_pending[ACT_A_LEFT_LOW]       = plan_layout.refs && plan_a_avail[3];
      plan_pending[ACT_A_LEFT_LOW_NEXT]  = plan_layout.refs && plan_a_avail[3] && (plan_layout.a_v != 2'd3);
      plan_pending[ACT_A_LEFT_HIGH]      = plan_layout.refs && plan_a_avail[3]
                                         && (plan_layout.a_size != SIZE_4) && (plan_layout.a_v == 2'd0);
      plan_pending[ACT_A_LEFT_HIGH_NEXT] = plan_pending[ACT_A_LEFT_HIGH];
      plan_pending[ACT_A_SOURCE]         = plan_layout.source;
    end
  end else begin : g_plan
    always_comb begin
      plan_pending = '0;
      plan_pending[ACT_A_ABOVE_LINE] = plan_layout.refs && (plan_layout.a_v == 2'd0);
      plan_pending[ACT_A_ABOVE_BANK] = plan_layout.refs && (plan_layout.a_v != 2'd0);
      plan_pending[ACT_A_CORNER]     = plan_layout.refs && (plan_layout.a_u == 2'd0)
                                     && (plan_layout.a_v != 2'd0) && plan_left_ctu;
      plan_pending[ACT_A_LEFT_LOW]   = plan_layout.refs && plan_a_avail[3];
      plan_pending[ACT_A_LEFT_HIGH]  = plan_layout.refs && plan_a_avail[3]
                                     && (plan_layout.a_size != SIZE_4) && (plan_layout.a_v == 2'd0);
      plan_pending[ACT_B_ABOVE_LINE] = plan_layout.refs && plan_layout.b_valid
                                     && (plan_layout.b_v == 2'd0);
      plan_pending[ACT_B_ABOVE_BANK] = plan_layout.refs && plan_layout.b_valid
                                     && (plan_layout.b_v != 2'd0);
      plan_pending[ACT_B_LEFT]       = plan_layout.refs && plan_layout.b_valid && plan_b_avail[3];
      plan_pending[ACT_A_SOURCE]     = plan_layout.source;
      plan_pending[ACT_B_SOURCE]     = plan_layout.source && plan_layout.b_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_step    <= '0;
      start_layout  <= '0;
      start_a_avail <= '0;
      start_b_avail <= '0;
      start_pending <= '0;
      start_head    <= '0;
    end else begin
      start_step    <= plan_step;
      start_layout  <= plan_layout;
      start_a_avail <= plan_a_avail;
      start_b_avail <= plan_b_avail;
      start_pending <= plan_pending;
      start_head    <= lowest(plan_pending & BANK_ACTIONS);
    end
  end

  assign start_ready = next_valid && (line_state == LINE_LOADED);
  assign start = (step_advance && ((start_step != '0) || start_ready))
               || ((job_state == JOB_WAIT) && start_ready);

  // Issue: a bank read when the tile stream leaves the port free, otherwise
  // a line-register copy, which needs no port. The next bank read waits in
  // a register, so that the request leaves here straight from flops.
  logic [ACTIONS-1:0]   line_pending;
  logic [ACTIONS-1:0]   pending_left;
  logic                 head_valid;
  logic [3:0]           head_action;
  logic [3:0]           line_action;
  logic                 issue_bank;
  logic                 issue_line;
  logic [3:0]           issue_action;
  logic [SLOT_BITS-1:0] left_slot;

  assign line_pending = pending & LINE_ACTIONS;
  assign line_action  = line_pending[ACT_A_ABOVE_LINE] ? 4'(ACT_A_ABOVE_LINE) : 4'(ACT_B_ABOVE_LINE);

  assign fetch_valid  = (job_state == JOB_RUN) && head_valid;
  assign issue_bank   = fetch_valid && fetch_grant;
  assign issue_line   = (job_state == JOB_RUN) && !issue_bank && (line_pending != '0);
  assign issue_action = issue_bank ? head_action : line_action;
  assign left_slot    = (job_step == '0) ? cur_slot : cur_left_slot;

  always_comb begin
    pending_left = pending;
    if (issue_bank || issue_line) pending_left[issue_action] = 1'b0;
  end

  if (SATD_LANES == 1) begin : g_fetch
    always_comb begin
      fetch_kind   = KIND_ROW;
      fetch_slot   = cur_slot;
      fetch_row    = {layout.a_v, 2'b00} - 4'd1;
      fetch_word   = 2'd0;
      fetch_source = 1'b0;
      fetch_half   = 1'b0;
      case (head_action)
        4'(ACT_A_CORNER): begin
          fetch_slot = left_slot;
        end
        4'(ACT_A_LEFT_LOW), 4'(ACT_A_LEFT_LOW_NEXT), 4'(ACT_A_LEFT_HIGH), 4'(ACT_A_LEFT_HIGH_NEXT): begin
          fetch_kind = KIND_BLOCK4;
          fetch_slot = (layout.a_u == 2'd0) ? left_slot : cur_slot;
          fetch_row  = {layout.a_v, 2'b00}
                     + {(head_action == 4'(ACT_A_LEFT_HIGH)) || (head_action == 4'(ACT_A_LEFT_HIGH_NEXT)),
                        (head_action == 4'(ACT_A_LEFT_LOW_NEXT)) || (head_action == 4'(ACT_A_LEFT_HIGH_NEXT)),
                        2'b00};
          fetch_word = layout.a_u - 2'd1;
        end
        4'(ACT_A_SOURCE): begin
          fetch_kind   = KIND_BLOCK4;
          fetch_row    = {layout.a_v, 2'b00};
          fetch_word   = layout.a_u;
          fetch_source = 1'b1;
        end
        default: ;
      endcase
    end
  end else begin : g_fetch
    always_comb begin
      fetch_kind   = KIND_ROW;
      fetch_slot   = cur_slot;
      fetch_row    = {layout.a_v, 2'b00} - 4'd1;
      fetch_word   = 2'd0;
      fetch_source = 1'b0;
      fetch_half   = 1'b0;
      case (head_action)
        4'(ACT_A_CORNER): begin
          fetch_slot = left_slot;
        end
        4'(ACT_A_LEFT_LOW), 4'(ACT_A_LEFT_HIGH): begin
          fetch_kind = (layout.a_v == 2'd3) ? KIND_BLOCK4 : KIND_COL8;
          fetch_slot = (layout.a_u == 2'd0) ? left_slot : cur_slot;
          fetch_row  = {layout.a_v, 2'b00} + ((head_action == 4'(ACT_A_LEFT_HIGH)) ? 4'd8 : 4'd0);
          fetch_word = layout.a_u - 2'd1;
        end
        4'(ACT_B_ABOVE_BANK): begin
          fetch_row = {layout.b_v, 2'b00} - 4'd1;
        end
        4'(ACT_B_LEFT): begin
          fetch_kind = (layout.b_v == 2'd3) ? KIND_BLOCK4 : KIND_COL8;
          fetch_slot = (layout.b_u == 2'd0) ? left_slot : cur_slot;
          fetch_row  = {layout.b_v, 2'b00};
          fetch_word = layout.b_u - 2'd1;
        end
        4'(ACT_A_SOURCE): begin
          fetch_kind   = KIND_BLOCK4;
          fetch_row    = {layout.a_v, 2'b00};
          fetch_word   = layout.a_u;
          fetch_source = 1'b1;
        end
        4'(ACT_B_SOURCE): begin
          fetch_kind   = KIND_BLOCK4;
          fetch_row    = {layout.b_v, 2'b00};
          fetch_word   = layout.b_u;
          fetch_source = 1'b1;
          fetch_half   = 1'b1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_state     <= JOB_WAIT;
      job_step      <= '0;
      layout        <= '0;
      pending       <= '0;
      head_valid    <= 1'b0;
      head_action   <= '0;
      a_left        <= 1'b0;
      a_above       <= 1'b0;
      a_below_left  <= 1'b0;
      a_above_right <= 1'b0;
      b_left        <= 1'b0;
      b_above       <= 1'b0;
      b_below_left  <= 1'b0;
      b_above_right <= 1'b0;
    end else if (start) begin
      job_state <= JOB_RUN;
      job_step  <= start_step;
      layout    <= start_layout;
      pending   <= start_pending;
      {head_valid, head_action} <= start_head;
      {a_left, a_above, a_below_left, a_above_right} <= start_a_avail;
      {b_left, b_above, b_below_left, b_above_right} <= start_b_avail;
    end else if (step_advance) begin
      job_state <= JOB_WAIT;
      job_step  <= '0;
    end else begin
      case (job_state)
        JOB_RUN: begin
          pending <= pending_left;
          if (issue_bank) {head_valid, head_action} <= lowest(pending_left & BANK_ACTIONS);
          if (pending == '0) job_state <= JOB_DRAIN;
        end
        JOB_DRAIN:
          if (job_pipe_empty) job_state <= JOB_DONE;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_stage1 <= '0;
      job_stage2 <= '0;
      job_stage3 <= '0;
    end else begin
      job_stage1 <= '{valid: issue_bank || issue_line, action: issue_action};
      job_stage2 <= job_stage1;
      job_stage3 <= job_stage2;
    end
  end

  assign job_pipe_empty = !job_stage1.valid && !job_stage2.valid && !job_stage3.valid;
  assign fixup          = (job_state == JOB_DRAIN) && job_pipe_empty && layout.refs;
  assign prep_done      = (job_state == JOB_DONE);

  // ---------------------------------------------------------------------
  // Line registers

  logic [31:0][7:0] line_above;
  logic [7:0]       line_corner;

  // ---------------------------------------------------------------------
  // Shadow store writes

  logic [7:0]        shadow_corner_a;
  logic [15:0][7:0]  shadow_above;
  logic [15:0][7:0]  shadow_left;
  logic [7:0]        shadow_corner_b;

  logic [15:0][7:0]  row_bank;
  logic [24:0][7:0]  row_value;     // entry 0 is the sample left of the row
  logic              line_source;
  logic              b_action;
  logic              a_action;
  logic [3:0]        stage_action;
  logic [1:0]        high_shift;    // above 8 to 15 start at sample 4*(high_shift + 1)

  assign stage_action = job_stage3.action;

  // A row read puts word w into rotated word w with four banks, and into
  // rotated word 1, 5, 3 or 7 with eight
  if (SATD_LANES == 1) begin : g_row
    assign row_bank = rot_words;
  end else begin : g_row
    always_comb begin
      for (int k = 0; k < 16; k++) begin
        case (k / 4)
          0:       row_bank[k] = rot_words[1][8*(k%4) +: 8];
          1:       row_bank[k] = rot_words[5][8*(k%4) +: 8];
          2:       row_bank[k] = rot_words[3][8*(k%4) +: 8];
          default: row_bank[k] = rot_words[7][8*(k%4) +: 8];
        endcase
      end
    end
  end

  assign line_source = (stage_action == 4'(ACT_A_ABOVE_LINE)) || (stage_action == 4'(ACT_B_ABOVE_LINE));
  assign a_action    = (stage_action == 4'(ACT_A_ABOVE_LINE)) || (stage_action == 4'(ACT_A_ABOVE_BANK));
  assign b_action    = (stage_action == 4'(ACT_B_ABOVE_LINE)) || (stage_action == 4'(ACT_B_ABOVE_BANK));
  // B PUs never lie in map column 0, and A PUs of 16x16 size start at column 0 or 8
  assign high_shift  = b_action ? (layout.b_u - 2'd1) : (layout.a_u + 2'd1);

  always_comb begin
    row_value[0] = line_source ? line_corner : row_bank[15];
    for (int k = 0; k < 16; k++) begin
      row_value[1 + k] = line_source ? line_above[k] : row_bank[k];
    end
    for (int k = 16; k < 24; k++) begin
      row_value[1 + k] = line_above[k];
    end
  end

  logic              write_above_low;
  logic              write_above_high;
  logic              write_corner_a;
  logic              write_corner_b;
  logic              write_left_low;
  logic              write_left_high;
  logic [15:0]       write_left;
  logic [7:0][7:0]   above_low_data;
  logic [7:0][7:0]   above_high_data;
  logic [7:0]        corner_a_data;
  logic [7:0]        corner_b_data;
  logic [15:0][7:0]  left_data;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      above_low_data[k]  = row_value[5'd1 + {1'b0, layout.a_u, 2'b00} + 5'(k)];
      above_high_data[k] = row_value[5'd5 + {1'b0, high_shift, 2'b00} + 5'(k)];
    end
    corner_a_data = row_value[{layout.a_u, 2'b00}];
    corner_b_data = row_value[{layout.b_u, 2'b00}];
  end

  assign write_above_low  = job_stage3.valid && a_action;
  assign write_above_high = job_stage3.valid && ((a_action && (layout.a_size != SIZE_4)) || b_action);
  assign write_corner_a   = job_stage3.valid
                          && ((stage_action == 4'(ACT_A_ABOVE_LINE)) || (stage_action == 4'(ACT_A_CORNER))
                              || ((stage_action == 4'(ACT_A_ABOVE_BANK)) && (layout.a_u != 2'd0)));
  assign write_corner_b   = job_stage3.valid
                          && ((stage_action == 4'(ACT_B_ABOVE_LINE))
                              || ((stage_action == 4'(ACT_B_ABOVE_BANK)) && (layout.b_u != 2'd0)));
  assign write_left_low   = job_stage3.valid && (stage_action == 4'(ACT_A_LEFT_LOW));
  assign write_left_high  = job_stage3.valid
                          && ((stage_action == 4'(ACT_A_LEFT_HIGH)) || (stage_action == 4'(ACT_B_LEFT)));

  // Left entries take the last sample of each rotated word: four rows a read
  // with four banks, eight with eight
  if (SATD_LANES == 1) begin : g_left
    logic write_left_low_next;
    logic write_left_high_next;

    assign write_left_low_next  = job_stage3.valid && (stage_action == 4'(ACT_A_LEFT_LOW_NEXT));
    assign write_left_high_next = job_stage3.valid && (stage_action == 4'(ACT_A_LEFT_HIGH_NEXT));
    assign write_left = {{4{write_left_high_next}}, {4{write_left_high}},
                         {4{write_left_low_next}}, {4{write_left_low}}};

    always_comb begin
      for (int k = 0; k < 16; k++) begin
        left_data[k] = rot_words[k % 4][31:24];
      end
    end
  end else begin : g_left
    assign write_left = {{8{write_left_high}}, {8{write_left_low}}};

    always_comb begin
      for (int k = 0; k < 16; k++) begin
        left_data[k] = rot_words[k % 8][31:24];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Substitution
  //
  // Every unavailable segment takes one sample: the first above or first
  // left sample, the last left-top or last above-left sample, or 128 when
  // nothing is available.

  typedef struct packed {
    logic [7:0] corner;
    logic [7:0] above_left;
    logic [7:0] above_right;
    logic [7:0] left_top;
    logic [7:0] below_left;
  } fills_t;

  function automatic fills_t fills(input logic [7:0] first_above, input logic [7:0] first_left,
                                   input logic [7:0] last_left_top, input logic [7:0] last_above_left,
                                   input logic left, input logic above);
    fills_t f;
    if (!left && !above) begin
      f = '{FILL_NONE, FILL_NONE, FILL_NONE, FILL_NONE, FILL_NONE};
    end else begin
      f.corner      = left ? first_left : first_above;
      f.above_left  = first_left;
      f.above_right = above ? last_above_left : first_left;
      f.left_top    = first_above;
      f.below_left  = left ? last_left_top : first_above;
    end
    return f;
  endfunction

  fills_t     fill_a;
  fills_t     fill_b;
  logic [7:0] last_left_top_a;
  logic [7:0] last_above_left_a;
  logic       job_full;     // the 32x32 PU
  logic       job_pair;     // a step of 4x4-block PUs

  assign job_full = (job_step == '0);
  assign job_pair = (job_step >= STEP_BITS'(2)) && (job_step <= STEP_SMALL_LAST);

  always_comb begin
    case (layout.a_size)
      SIZE_16: begin
        last_left_top_a   = shadow_left[15];
        last_above_left_a = shadow_above[15];
      end
      SIZE_8: begin
        last_left_top_a   = shadow_left[7];
        last_above_left_a = shadow_above[7];
      end
      default: begin
        last_left_top_a   = shadow_left[3];
        last_above_left_a = shadow_above[3];
      end
    endcase
    fill_a = fills(shadow_above[0], shadow_left[0], last_left_top_a, last_above_left_a,
                   a_left, a_above);
    fill_b = fills(shadow_above[8], shadow_left[8], shadow_left[11], shadow_above[11],
                   b_left, b_above);
  end

  // Groups of four entries that share a segment: corner A, above 0-3 to
  // 12-15, left 0-3 to 12-15, corner B
  logic [9:0]      fix_group;
  logic [9:0][7:0] fill_group;

  always_comb begin
    fix_group[0]  = !(a_left && a_above);
    fill_group[0] = fill_a.corner;
    fix_group[1]  = !a_above;
    fill_group[1] = fill_a.above_left;
    fix_group[5]  = !a_left;
    fill_group[5] = fill_a.left_top;
    fix_group[9]  = !(b_left && b_above);
    fill_group[9] = fill_b.corner;
    if (job_full) begin
      fix_group[4:2]  = {3{!a_above}};
      fill_group[2]   = fill_a.above_left;
      fill_group[3]   = fill_a.above_left;
      fill_group[4]   = fill_a.above_left;
      fix_group[8:6]  = {3{!a_left}};
      fill_group[6]   = fill_a.left_top;
      fill_group[7]   = fill_a.left_top;
      fill_group[8]   = fill_a.left_top;
    end else if (job_pair) begin
      // With one lane, a 4x4 PU reads neither above 8 to 15 nor left 8 to 15
      fix_group[2]  = !a_above_right;
      fill_group[2] = fill_a.above_right;
      fix_group[3]  = (SATD_LANES == 2) && !b_above;
      fill_group[3] = fill_b.above_left;
      fix_group[4]  = (SATD_LANES == 2) && !b_above_right;
      fill_group[4] = fill_b.above_right;
      fix_group[6]  = !a_below_left;
      fill_group[6] = fill_a.below_left;
      fix_group[7]  = (SATD_LANES == 2) && !b_left;
      fill_group[7] = fill_b.left_top;
      fix_group[8]  = (SATD_LANES == 2) && !b_below_left;
      fill_group[8] = fill_b.below_left;
    end else begin
      fix_group[2]  = !a_above;
      fill_group[2] = fill_a.above_left;
      fix_group[4:3] = {2{!a_above_right}};
      fill_group[3]  = fill_a.above_right;
      fill_group[4]  = fill_a.above_right;
      fix_group[6]   = !a_left;
      fill_group[6]  = fill_a.left_top;
      fix_group[8:7] = {2{!a_below_left}};
      fill_group[7]  = fill_a.below_left;
      fill_group[8]  = fill_a.below_left;
    end
  end

  always_ff @(posedge clk) begin
    if (fixup && fix_group[0])   shadow_corner_a <= fill_group[0];
    else if (write_corner_a)     shadow_corner_a <= corner_a_data;

    if (fixup && fix_group[9])   shadow_corner_b <= fill_group[9];
    else if (write_corner_b)     shadow_corner_b <= corner_b_data;

    for (int k = 0; k < 8; k++) begin
      if (fixup && fix_group[1 + k/4])      shadow_above[k] <= fill_group[1 + k/4];
      else if (write_above_low)             shadow_above[k] <= above_low_data[k];
      if (fixup && fix_group[3 + k/4])      shadow_above[8 + k] <= fill_group[3 + k/4];
      else if (write_above_high)            shadow_above[8 + k] <= above_high_data[k];
      if (fixup && fix_group[5 + k/4])      shadow_left[k] <= fill_group[5 + k/4];
      else if (write_left[k])               shadow_left[k] <= left_data[k];
      if (fixup && fix_group[7 + k/4])      shadow_left[8 + k] <= fill_group[7 + k/4];
      else if (write_left[8 + k])           shadow_left[8 + k] <= left_data[8 + k];
    end
  end

  // ---------------------------------------------------------------------
  // Active references
  //
  // The first 16x16 PU and the first wavefront slot sit at the CTU origin,
  // where the substituted references of the 32x32 PU already hold theirs, so
  // steps 1 and 2 keep the active store.

  logic             copy;
  logic [7:0]       active_corner_a;
  logic [15:0][7:0] active_above;
  logic [15:0][7:0] active_left;
  logic [7:0]       active_corner_b;

  assign copy = step_advance && ((advance_step == '0) || (advance_step >= STEP_BITS'(3)));

  always_ff @(posedge clk) begin
    if (copy) begin
      active_corner_a <= shadow_corner_a;
      active_above    <= shadow_above;
      active_left     <= shadow_left;
      active_corner_b <= shadow_corner_b;
    end
  end

  // Above-right of the 32x32 PU comes straight from the line registers, and
  // its bottom-left half is unavailable, which repeats left entry 15
  always_comb begin
    ref_a[0] = active_corner_a;
    for (int k = 0; k < 16; k++) begin
      ref_a[1 + k]  = active_above[k];
      ref_a[17 + k] = line_above[16 + k];
      ref_a[33 + k] = active_left[k];
      ref_a[49 + k] = active_left[15];
    end
  end

  // Only two lanes have a second PU
  if (SATD_LANES == 1) begin : g_ref_b
    assign ref_b = '0;
  end else begin : g_ref_b
    always_comb begin
      ref_b[0] = active_corner_b;
      for (int k = 0; k < 8; k++) begin
        ref_b[1 + k] = active_above[8 + k];
        ref_b[9 + k] = active_left[8 + k];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Line engine
  //
  // For each CTU, in order: read its column (16 samples and 4 modes) and the
  // next column's 16 samples into the line registers before it starts, then
  // write its own bottom row as the map-row-3 PUs pass through the source
  // registers, then its four best modes after map_done. The next CTU's reads
  // start only after that, so a frame one or two CTUs wide reads what the
  // CTU before has just written.

  logic       line_held;     // the current CTU still reads the line registers
  logic       map_seen;
  logic [5:0] line_count;
  logic [5:0] read_last;
  logic       burst;
  logic [1:0] burst_word;
  logic [1:0] burst_byte;
  logic [1:0] words_done;
  logic       read_request;
  logic       write_request;
  logic [9:0] write_addr;
  logic [7:0] write_data;

  typedef struct packed {
    logic       valid;
    logic [5:0] index;
  } line_stage_t;

  line_stage_t line_stage1, line_stage2, line_stage3;
  logic        line_pipe_empty;

  assign read_last       = next_right_avail ? 6'd35 : 6'd19;
  assign read_request    = (line_state == LINE_READ);
  assign line_pipe_empty = !line_stage1.valid && !line_stage2.valid && !line_stage3.valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_state <= LINE_WAIT;
      line_count <= '0;
      line_held  <= 1'b0;
      map_seen   <= 1'b0;
      burst      <= 1'b0;
      burst_word <= '0;
      burst_byte <= '0;
      words_done <= '0;
    end else begin
      if (step_advance && (advance_step == '0))                 line_held <= 1'b1;
      else if (step_advance && (advance_step == STEP_LINE_LAST)) line_held <= 1'b0;

      if (map_done)                      map_seen <= 1'b1;
      else if (line_state == LINE_MODES) map_seen <= 1'b0;

      case (line_state)
        LINE_WAIT:
          if (next_valid && !line_held) begin
            line_count <= '0;
            line_state <= next_above_avail ? LINE_READ : LINE_DRAIN;
          end
        LINE_READ: begin
          line_count <= line_count + 6'd1;
          if (line_count == read_last) line_state <= LINE_DRAIN;
        end
        LINE_DRAIN:
          if (line_pipe_empty) line_state <= LINE_LOADED;
        LINE_LOADED:
          if (step_advance && (advance_step == '0)) begin
            line_state <= LINE_BOTTOM;
            words_done <= '0;
          end
        LINE_BOTTOM:
          if (bottom_valid) begin
            burst      <= 1'b1;
            burst_word <= bottom_word;
            burst_byte <= '0;
          end else if (burst) begin
            burst_byte <= burst_byte + 2'd1;
            if (burst_byte == 2'd3) begin
              burst      <= 1'b0;
              words_done <= words_done + 2'd1;
              if (words_done == 2'd3) line_state <= LINE_MAP;
            end
          end
        LINE_MAP:
          if (map_seen) begin
            line_count <= '0;
            line_state <= LINE_MODES;
          end
        default: begin
          line_count <= line_count + 6'd1;
          if (line_count[1:0] == 2'd3) line_state <= LINE_WAIT;
        end
      endcase
    end
  end

  always_comb begin
    write_request = 1'b0;
    write_addr    = cur_column_base + {6'd0, burst_word, burst_byte};
    write_data    = bottom_bytes[burst_byte];
    if ((line_state == LINE_BOTTOM) && burst && !bottom_valid) begin
      write_request = 1'b1;
    end else if (line_state == LINE_MODES) begin
      write_request = 1'b1;
      write_addr    = cur_column_base + 10'd16 + {8'd0, line_count[1:0]};
      write_data    = {2'b00, map_row3[line_count[1:0]]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_wr_en  <= 1'b0;
      line_rd_en  <= 1'b0;
      line_stage1 <= '0;
      line_stage2 <= '0;
      line_stage3 <= '0;
    end else begin
      line_wr_en  <= write_request;
      line_rd_en  <= read_request;
      line_stage1 <= '{valid: read_request, index: line_count};
      line_stage2 <= line_stage1;
      line_stage3 <= line_stage2;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      line_wr_addr <= write_addr;
      line_wr_data <= write_data;
    end
    if (read_request) begin
      line_rd_addr <= next_column_base + {4'd0, line_count};
    end
  end

  // Line registers. The corner of the next CTU is sample 15 of the row above
  // this one, kept before the reads overwrite it. When the 32x32 PU's
  // above-right is unavailable, its substitute goes into the line registers,
  // which feed ref_a 17 to 32 directly. That write comes a cycle after the
  // substitution, still before the PU's first operation, and keeps the fill
  // logic away from the 32-way load of the line registers.
  logic       fix_line;
  logic [7:0] fix_line_value;
  logic [7:0] line_bus;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fix_line <= 1'b0;
    else        fix_line <= fixup && job_full && !a_above_right;
  end

  always_ff @(posedge clk) begin
    if (fixup) fix_line_value <= fill_a.above_right;
  end

  assign line_bus = fix_line ? fix_line_value : line_rd_data;

  always_ff @(posedge clk) begin
    if ((line_state == LINE_WAIT) && next_valid && !line_held) line_corner <= line_above[15];
    for (int k = 0; k < 32; k++) begin
      logic [5:0] index;
      index = (k < 16) ? 6'(k) : 6'(k + 4);
      if ((line_stage3.valid && (line_stage3.index == index)) || (fix_line && (k >= 16))) begin
        line_above[k] <= line_bus;
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (line_stage3.valid && (line_stage3.index == 6'(16 + c))) line_modes[c] <= line_rd_data[5:0];
    end
  end

  // Busy until the line buffer strobes have dropped as well, so that none
  // is held while the root gate is shut
  assign busy = (job_state == JOB_RUN) || (job_state == JOB_DRAIN) || !job_pipe_empty || fix_line
              || ((job_state == JOB_WAIT) && start_ready)
              || (line_state == LINE_READ) || (line_state == LINE_DRAIN) || (line_state == LINE_MODES)
              || ((line_state == LINE_WAIT) && next_valid && !line_held)
              || ((line_state == LINE_MAP) && map_seen)
              || burst || !line_pipe_empty || line_wr_en || line_rd_en;

endmodule
