// The reference fetch copies its shadow store to the active store at step 0 and from step 3 on.
// We prove that at the advances to steps 1 and 2, which it leaves out, the two stores already hold
// the same references, so a copy there would change nothing. The sequencer drives the fetch as in
// the front end, and every other input is free.
module reference_copy
  import rmd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ctu_valid,
  input  logic [SLOT_BITS-1:0]          ctu_slot,
  input  logic                          ctu_sof,
  input  logic [5:0]                    ctu_qp,
  input  logic                          ctu_cfg_tag,
  input  logic                          cfg_req,
  input  logic [11:0]                   cfg_lambda,
  input  logic [5:0]                    cfg_width,
  input  logic [1:0]                    res_slot_busy,
  input  logic                          fetch_grant,
  input  logic [SOURCE_BANKS-1:0][31:0] rot_words,
  input  logic                          bottom_valid,
  input  logic [1:0]                    bottom_word,
  input  logic [3:0][7:0]               bottom_bytes,
  input  logic [7:0]                    line_rd_data,
  input  logic                          map_done,
  input  logic [3:0][5:0]               map_row3
);

  localparam int STEP_BITS = (SATD_LANES == 1) ? 5 : 4;

  logic                 prep_done;
  logic [3:0][5:0]      line_modes;
  logic                 step_advance;
  logic [STEP_BITS-1:0] advance_step;
  logic                 next_valid;
  logic                 next_left_avail;
  logic                 next_above_avail;
  logic                 next_right_avail;
  logic [9:0]           next_column_base;
  logic [SLOT_BITS-1:0] cur_slot;
  logic [SLOT_BITS-1:0] cur_left_slot;
  logic                 cur_left_avail;
  logic                 cur_above_avail;
  logic                 cur_right_avail;
  logic [9:0]           cur_column_base;

  rmd_sequencer #(.STEP_BITS(STEP_BITS)) u_sequencer (
    .clk, .rst_n, .ctu_valid, .ctu_pop (), .ctu_slot, .ctu_sof, .ctu_qp, .ctu_cfg_tag,
    .slot_release (), .cfg_req, .cfg_ack (), .cfg_qp (), .cfg_lambda, .cfg_width, .res_slot_busy,
    .ctu_start (), .ctu_start_slot (), .prep_done, .line_modes, .step_advance, .advance_step,
    .next_valid, .next_left_avail, .next_above_avail, .next_right_avail, .next_column_base,
    .cur_slot, .cur_left_slot, .cur_left_avail, .cur_above_avail, .cur_right_avail, .cur_column_base,
    .op_valid (), .op (), .op_tag (), .ctx (), .tile_read (), .tile_column_read (), .tile_row (),
    .tile_word (), .busy ()
  );

  rmd_ref_fetch #(.STEP_BITS(STEP_BITS)) u_ref_fetch (
    .clk, .rst_n, .step_advance, .advance_step, .next_valid, .next_left_avail, .next_above_avail,
    .next_right_avail, .next_column_base, .cur_slot, .cur_left_slot, .cur_left_avail,
    .cur_above_avail, .cur_right_avail, .cur_column_base, .prep_done, .line_modes,
    .fetch_valid (), .fetch_grant, .fetch_kind (), .fetch_slot (), .fetch_row (), .fetch_word (),
    .fetch_source (), .fetch_half (), .rot_words, .bottom_valid, .bottom_word, .bottom_bytes,
    .line_wr_en (), .line_wr_addr (), .line_wr_data (), .line_rd_en (), .line_rd_addr (),
    .line_rd_data, .map_done, .map_row3, .ref_a (), .ref_b (), .busy ()
  );

  // Reset first
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb if (!started) assume (!rst_n);

  // Advances without a copy
  logic kept;
  logic same;

  assign kept = rst_n && step_advance && !u_ref_fetch.copy;
  assign same = (u_ref_fetch.shadow_corner_a == u_ref_fetch.active_corner_a)
             && (u_ref_fetch.shadow_above == u_ref_fetch.active_above)
             && (u_ref_fetch.shadow_left == u_ref_fetch.active_left)
             && (u_ref_fetch.shadow_corner_b == u_ref_fetch.active_corner_b);

  always_comb begin
    if (started && kept) assert (same);
  end

  // Both left-out advances are reached
  always_comb begin
    cover (started && kept && (advance_step == STEP_BITS'(1)));
    cover (started && kept && (advance_step == STEP_BITS'(2)));
  end

endmodule
