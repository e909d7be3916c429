// HEVC intra rough-mode-decision pre-selector, top level
module rmd
  import rmd_pkg::*;
(
  // Clocks and resets
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // Source
  input  logic                   src_valid,
  output logic                   src_ready,
  input  logic [127:0]           src_data,
  input  logic                   src_sof,
  input  logic [5:0]             src_qp,

  // Results
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [31:0]            res_data,
  output logic                   res_first,
  output logic                   res_last,

  // Configuration ring
  input  logic                   ring_in,
  output logic                   ring_out,
  input  logic                   ring_shift,
  input  logic                   ring_capture,
  input  logic                   ring_update,

  // Scan
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Core reset release
  logic core_rst_n_sync;

  rmd_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // Configuration
  logic        cfg_req;
  logic        cfg_ack;
  logic [5:0]  cfg_qp;
  logic [11:0] cfg_lambda;
  logic [5:0]  cfg_width;

  rmd_config u_config (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_sync),
    .scan_mode    (scan_mode),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .cfg_req      (cfg_req),
    .cfg_ack      (cfg_ack),
    .cfg_qp       (cfg_qp),
    .cfg_lambda   (cfg_lambda),
    .cfg_width    (cfg_width)
  );

  // Source loader
  logic [SOURCE_BANKS-1:0]       bank_wr_en;
  logic [SOURCE_BANKS-1:0][7:0]  bank_wr_addr;
  logic [SOURCE_BANKS-1:0][31:0] bank_wr_data;
  logic                          ctu_valid;
  logic                          ctu_pop;
  logic [SLOT_BITS-1:0]          ctu_slot;
  logic                          ctu_sof;
  logic [5:0]                    ctu_qp;
  logic                          ctu_cfg_tag;
  logic                          slot_release;

  rmd_src_loader u_loader (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_mode    (scan_mode),
    .src_valid    (src_valid),
    .src_ready    (src_ready),
    .src_data     (src_data),
    .src_sof      (src_sof),
    .src_qp       (src_qp),
    .cfg_req      (cfg_req),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data),
    .ctu_valid    (ctu_valid),
    .ctu_pop      (ctu_pop),
    .ctu_slot     (ctu_slot),
    .ctu_sof      (ctu_sof),
    .ctu_qp       (ctu_qp),
    .ctu_cfg_tag  (ctu_cfg_tag),
    .slot_release (slot_release)
  );

  // Source banks
  logic [SOURCE_BANKS-1:0]       bank_rd_en;
  logic [SOURCE_BANKS-1:0][7:0]  bank_rd_addr;
  logic [SOURCE_BANKS-1:0][31:0] bank_rd_data;

  for (genvar bank = 0; bank < SOURCE_BANKS; bank++) begin : g_bank
    rmd_bank_ram u_ram (
      .clk       (core_clk),
      .scan_mode (scan_mode),
      .wr_en     (bank_wr_en[bank]),
      .wr_addr   (bank_wr_addr[bank]),
      .wr_data   (bank_wr_data[bank]),
      .rd_en     (bank_rd_en[bank]),
      .rd_addr   (bank_rd_addr[bank]),
      .rd_data   (bank_rd_data[bank])
    );
  end

  // Line buffer
  logic       line_wr_en;
  logic [9:0] line_wr_addr;
  logic [7:0] line_wr_data;
  logic       line_rd_en;
  logic [9:0] line_rd_addr;
  logic [7:0] line_rd_data;

  rmd_line_ram u_line_ram (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .wr_en     (line_wr_en),
    .wr_addr   (line_wr_addr),
    .wr_data   (line_wr_data),
    .rd_en     (line_rd_en),
    .rd_addr   (line_rd_addr),
    .rd_data   (line_rd_data)
  );

  // Sequencer, reference fetch and source tile path
  logic                 op_valid;
  op_t                  op;
  tag_t                 op_tag;
  logic [64:0][7:0]     ref_a;
  logic [16:0][7:0]     ref_b;
  logic [PRED_LANES-1:0][7:0] src_tile;
  ctx_t                 ctx;
  logic                 map_done;
  logic [3:0][5:0]      map_row3;
  logic                 ctu_start;
  logic                 ctu_start_slot;
  logic [1:0]           res_slot_busy;

  rmd_front u_front (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_mode     (scan_mode),
    .ctu_valid     (ctu_valid),
    .ctu_pop       (ctu_pop),
    .ctu_slot      (ctu_slot),
    .ctu_sof       (ctu_sof),
    .ctu_qp        (ctu_qp),
    .ctu_cfg_tag   (ctu_cfg_tag),
    .slot_release  (slot_release),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_qp        (cfg_qp),
    .cfg_lambda    (cfg_lambda),
    .cfg_width     (cfg_width),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_data  (bank_rd_data),
    .line_wr_en    (line_wr_en),
    .line_wr_addr  (line_wr_addr),
    .line_wr_data  (line_wr_data),
    .line_rd_en    (line_rd_en),
    .line_rd_addr  (line_rd_addr),
    .line_rd_data  (line_rd_data),
    .op_valid      (op_valid),
    .op            (op),
    .op_tag        (op_tag),
    .ref_a         (ref_a),
    .ref_b         (ref_b),
    .src_tile      (src_tile),
    .ctx           (ctx),
    .map_done      (map_done),
    .map_row3      (map_row3),
    .ctu_start     (ctu_start),
    .ctu_start_slot(ctu_start_slot),
    .res_slot_busy (res_slot_busy)
  );

  // Projection network and interpolation lanes
  logic                       pred_valid;
  logic [PRED_LANES-1:0][7:0] pred;
  tag_t                       pred_tag;

  rmd_predictor u_predictor (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .scan_mode  (scan_mode),
    .op_valid   (op_valid),
    .op         (op),
    .op_tag     (op_tag),
    .ref_a      (ref_a),
    .ref_b      (ref_b),
    .pred_valid (pred_valid),
    .pred       (pred),
    .pred_tag   (pred_tag)
  );

  // SATD lanes and ranker
  logic        res_wr_en;
  logic [8:0]  res_wr_addr;
  logic [31:0] res_wr_data;
  logic        ctu_done;
  logic        ctu_done_slot;

  rmd_cost u_cost (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_mode     (scan_mode),
    .pred_valid    (pred_valid),
    .pred          (pred),
    .pred_tag      (pred_tag),
    .src_tile      (src_tile),
    .ctx           (ctx),
    .map_done      (map_done),
    .map_row3      (map_row3),
    .res_wr_en     (res_wr_en),
    .res_wr_addr   (res_wr_addr),
    .res_wr_data   (res_wr_data),
    .ctu_done      (ctu_done),
    .ctu_done_slot (ctu_done_slot)
  );

  // Result buffer and port
  logic        res_rd_en;
  logic [8:0]  res_rd_addr;
  logic [31:0] res_rd_data;

  rmd_result_ram u_result_ram (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .wr_en     (res_wr_en),
    .wr_addr   (res_wr_addr),
    .wr_data   (res_wr_data),
    .rd_en     (res_rd_en),
    .rd_addr   (res_rd_addr),
    .rd_data   (res_rd_data)
  );

  rmd_result_port u_result_port (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_mode      (scan_mode),
    .ctu_start      (ctu_start),
    .ctu_start_slot (ctu_start_slot),
    .ctu_done       (ctu_done),
    .ctu_done_slot  (ctu_done_slot),
    .res_slot_busy  (res_slot_busy),
    .rd_en          (res_rd_en),
    .rd_addr        (res_rd_addr),
    .rd_data        (res_rd_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_first      (res_first),
    .res_last       (res_last)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
