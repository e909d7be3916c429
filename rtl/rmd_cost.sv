// Cost and rank unit: the SATD lanes and the ranker behind one root clock gate.
// The tag of each predicted operation runs down a four-stage pipeline beside
// the lanes, so every stage sees its own operation's tag. The gate is open
// while an operation is in flight and while the ranker still has results,
// ctu_done or map_done to deliver.
module rmd_cost
  import rmd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,

  input  logic                       pred_valid,
  input  logic [PRED_LANES-1:0][7:0] pred,
  input  tag_t                       pred_tag,
  input  logic [PRED_LANES-1:0][7:0] src_tile,
  input  ctx_t                       ctx,

  output logic                       map_done,
  output logic [3:0][5:0]            map_row3,

  output logic                       res_wr_en,
  output logic [8:0]                 res_wr_addr,
  output logic [31:0]                res_wr_data,
  output logic                       ctu_done,
  output logic                       ctu_done_slot
);

  // Root clock gate, open with work in hand or in reset
  logic unit_clk;
  logic stages_busy;
  logic ranker_busy;

  rmd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pred_valid || stages_busy || ranker_busy || !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (unit_clk)
  );

  // Tag pipeline
  logic [4:1] stage_valid;
  tag_t [4:1] stage_tag;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], pred_valid};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pred_valid) begin
      stage_tag[1] <= pred_tag;
    end
    for (int k = 2; k <= 4; k++) begin
      if (stage_valid[k-1]) begin
        stage_tag[k] <= stage_tag[k-1];
      end
    end
  end

  assign stages_busy = stage_valid != '0;

  // SATD lanes
  logic [SATD_LANES-1:0]       lane_valid;
  logic [SATD_LANES-1:0]       add_partner;
  logic [SATD_LANES-1:0][13:0] partner_sum;
  logic [SATD_LANES-1:0][13:0] block_sum;
  logic [SATD_LANES-1:0][17:0] satd;

  assign lane_valid[0] = pred_valid;

  // In a joint operation lane 0 adds lane 1's block, and lane 1 stays idle
  // when a split operation has no second PU
  if (SATD_LANES == 1) begin : g_single
    assign add_partner = 1'b0;
    assign partner_sum = '0;
  end else begin : g_pair
    assign lane_valid[1] = pred_valid && !(pred_tag.split && !pred_tag.pu1_valid);
    assign add_partner = {1'b0, !stage_tag[3].split};
    assign partner_sum = {block_sum[0], block_sum[1]};
  end

  for (genvar h = 0; h < SATD_LANES; h++) begin : g_lane
    rmd_satd_lane u_lane (
      .clk         (unit_clk),
      .rst_n       (rst_n),
      .in_valid    (lane_valid[h]),
      .pred        (pred[16*h +: 16]),
      .src         (src_tile[16*h +: 16]),
      .mode_first  (stage_tag[3].mode_first),
      .add_partner (add_partner[h]),
      .partner_sum (partner_sum[h]),
      .block_sum   (block_sum[h]),
      .satd        (satd[h])
    );
  end

  rmd_ranker u_ranker (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .stage_valid   (stage_valid),
    .stage_tag     (stage_tag),
    .ctx           (ctx),
    .satd          (satd),
    .map_done      (map_done),
    .map_row3      (map_row3),
    .res_wr_en     (res_wr_en),
    .res_wr_addr   (res_wr_addr),
    .res_wr_data   (res_wr_data),
    .ctu_done      (ctu_done),
    .ctu_done_slot (ctu_done_slot),
    .busy          (ranker_busy)
  );

endmodule
