// Front end: sequencer, reference fetch and source tile path
module rmd_front
  import rmd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,

  // CTU queue of the source loader
  input  logic                          ctu_valid,
  output logic                          ctu_pop,
  input  logic [SLOT_BITS-1:0]          ctu_slot,
  input  logic                          ctu_sof,
  input  logic [5:0]                    ctu_qp,
  input  logic                          ctu_cfg_tag,
  output logic                          slot_release,

  // Configuration
  input  logic                          cfg_req,
  output logic                          cfg_ack,
  output logic [5:0]                    cfg_qp,
  input  logic [11:0]                   cfg_lambda,
  input  logic [5:0]                    cfg_width,

  // Source banks, read port
  output logic [SOURCE_BANKS-1:0]       bank_rd_en,
  output logic [SOURCE_BANKS-1:0][7:0]  bank_rd_addr,
  input  logic [SOURCE_BANKS-1:0][31:0] bank_rd_data,

  // Line buffer
  output logic                          line_wr_en,
  output logic [9:0]                    line_wr_addr,
  output logic [7:0]                    line_wr_data,
  output logic                          line_rd_en,
  output logic [9:0]                    line_rd_addr,
  input  logic [7:0]                    line_rd_data,

  // Predictor
  output logic                          op_valid,
  output op_t                           op,
  output tag_t                          op_tag,
  output logic [64:0][7:0]              ref_a,
  output logic [16:0][7:0]              ref_b,

  // Cost and rank
  output logic [PRED_LANES-1:0][7:0]    src_tile,
  output ctx_t                          ctx,
  input  logic                          map_done,
  input  logic [3:0][5:0]               map_row3,

  // Result slots
  output logic                          ctu_start,
  output logic                          ctu_start_slot,
  input  logic [1:0]                    res_slot_busy
);

  // Root clock gate, opened by work in hand or by a map to take in
  logic gated_clk;
  logic sequencer_busy;
  logic fetch_busy;
  logic tile_busy;
  logic wake;

  // Reset opens the gate too, so that every flop sees it whatever the start state
  assign wake = sequencer_busy || fetch_busy || tile_busy || map_done || !rst_n;

  rmd_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (wake),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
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
  logic                 tile_read;
  logic                 tile_column_read;
  logic [3:0]           tile_row;
  logic [1:0]           tile_word;

  logic                          fetch_valid;
  logic                          fetch_grant;
  logic [1:0]                    fetch_kind;
  logic [SLOT_BITS-1:0]          fetch_slot;
  logic [3:0]                    fetch_row;
  logic [1:0]                    fetch_word;
  logic                          fetch_source;
  logic                          fetch_half;
  logic [SOURCE_BANKS-1:0][31:0] rot_words;
  logic                          bottom_valid;
  logic [1:0]                    bottom_word;
  logic [3:0][7:0]               bottom_bytes;

  rmd_sequencer #(.STEP_BITS(STEP_BITS)) u_sequencer (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .ctu_valid        (ctu_valid),
    .ctu_pop          (ctu_pop),
    .ctu_slot         (ctu_slot),
    .ctu_sof          (ctu_sof),
    .ctu_qp           (ctu_qp),
    .ctu_cfg_tag      (ctu_cfg_tag),
    .slot_release     (slot_release),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_qp           (cfg_qp),
    .cfg_lambda       (cfg_lambda),
    .cfg_width        (cfg_width),
    .res_slot_busy    (res_slot_busy),
    .ctu_start        (ctu_start),
    .ctu_start_slot   (ctu_start_slot),
    .prep_done        (prep_done),
    .line_modes       (line_modes),
    .step_advance     (step_advance),
    .advance_step     (advance_step),
    .next_valid       (next_valid),
    .next_left_avail  (next_left_avail),
    .next_above_avail (next_above_avail),
    .next_right_avail (next_right_avail),
    .next_column_base (next_column_base),
    .cur_slot         (cur_slot),
    .cur_left_slot    (cur_left_slot),
    .cur_left_avail   (cur_left_avail),
    .cur_above_avail  (cur_above_avail),
    .cur_right_avail  (cur_right_avail),
    .cur_column_base  (cur_column_base),
    .op_valid         (op_valid),
    .op               (op),
    .op_tag           (op_tag),
    .ctx              (ctx),
    .tile_read        (tile_read),
    .tile_column_read (tile_column_read),
    .tile_row         (tile_row),
    .tile_word        (tile_word),
    .busy             (sequencer_busy)
  );

  rmd_ref_fetch #(.STEP_BITS(STEP_BITS)) u_ref_fetch (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .step_advance     (step_advance),
    .advance_step     (advance_step),
    .next_valid       (next_valid),
    .next_left_avail  (next_left_avail),
    .next_above_avail (next_above_avail),
    .next_right_avail (next_right_avail),
    .next_column_base (next_column_base),
    .cur_slot         (cur_slot),
    .cur_left_slot    (cur_left_slot),
    .cur_left_avail   (cur_left_avail),
    .cur_above_avail  (cur_above_avail),
    .cur_right_avail  (cur_right_avail),
    .cur_column_base  (cur_column_base),
    .prep_done        (prep_done),
    .line_modes       (line_modes),
    .fetch_valid      (fetch_valid),
    .fetch_grant      (fetch_grant),
    .fetch_kind       (fetch_kind),
    .fetch_slot       (fetch_slot),
    .fetch_row        (fetch_row),
    .fetch_word       (fetch_word),
    .fetch_source     (fetch_source),
    .fetch_half       (fetch_half),
    .rot_words        (rot_words),
    .bottom_valid     (bottom_valid),
    .bottom_word      (bottom_word),
    .bottom_bytes     (bottom_bytes),
    .line_wr_en       (line_wr_en),
    .line_wr_addr     (line_wr_addr),
    .line_wr_data     (line_wr_data),
    .line_rd_en       (line_rd_en),
    .line_rd_addr     (line_rd_addr),
    .line_rd_data     (line_rd_data),
    .map_done         (map_done),
    .map_row3         (map_row3),
    .ref_a            (ref_a),
    .ref_b            (ref_b),
    .busy             (fetch_busy)
  );

  // A 4x4-block operation runs on source samples held in the tile path
  logic op_held;

  assign op_held = (SATD_LANES == 1) ? (op.size == SIZE_4) : op.split;

  rmd_tile_path u_tile_path (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .op_valid         (op_valid),
    .op_held          (op_held),
    .op_mode          (op.mode),
    .op_pass          (op.pass),
    .op_pu            (op_tag.pu0),
    .tile_read        (tile_read),
    .tile_column_read (tile_column_read),
    .tile_row         (tile_row),
    .tile_word        (tile_word),
    .cur_slot         (cur_slot),
    .fetch_valid      (fetch_valid),
    .fetch_grant      (fetch_grant),
    .fetch_kind       (fetch_kind),
    .fetch_slot       (fetch_slot),
    .fetch_row        (fetch_row),
    .fetch_word       (fetch_word),
    .fetch_source     (fetch_source),
    .fetch_half       (fetch_half),
    .rot_words        (rot_words),
    .bottom_valid     (bottom_valid),
    .bottom_word      (bottom_word),
    .bottom_bytes     (bottom_bytes),
    .bank_rd_en       (bank_rd_en),
    .bank_rd_addr     (bank_rd_addr),
    .bank_rd_data     (bank_rd_data),
    .src_tile         (src_tile),
    .busy             (tile_busy)
  );

endmodule
