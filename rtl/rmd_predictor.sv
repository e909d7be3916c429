// Predictor: the projection network and the interpolation lanes, 16 for each
// SATD lane. Every operation gives the predicted samples of its tile exactly
// PRED_LATENCY cycles after issue, in four stages: reference array, windows,
// tap pairs, and spread with interpolation. Planar's first pass gives no
// output, and its partial sums wait in the lanes for the second pass in the
// next cycle.
module rmd_predictor
  import rmd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,

  input  logic                       op_valid,
  input  op_t                        op,
  input  tag_t                       op_tag,
  input  logic [64:0][7:0]           ref_a,
  input  logic [16:0][7:0]           ref_b,

  output logic                       pred_valid,
  output logic [PRED_LANES-1:0][7:0] pred,
  output tag_t                       pred_tag
);

  // Root clock gate, open while an operation is in flight or in reset
  logic [PRED_LATENCY:1] stage_valid;
  logic                  gated_clk;

  rmd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (op_valid | (|stage_valid) | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // The datapath has four register stages
  if (PRED_LATENCY != 4) begin : g_latency
    $error("rmd_predictor is built for PRED_LATENCY = 4");
  end

  // Valid and tag pipeline
  tag_t [PRED_LATENCY:1] stage_tag;
  logic [PRED_LATENCY:1] stage_silent;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[PRED_LATENCY-1:1], op_valid};
  end

  always_ff @(posedge gated_clk) begin
    if (op_valid) begin
      stage_tag[1] <= op_tag;
      stage_silent[1] <= op.mode == MODE_PLANAR && !op.pass;
    end
    for (int s = 2; s <= PRED_LATENCY; s++)
      if (stage_valid[s - 1]) begin
        stage_tag[s] <= stage_tag[s - 1];
        stage_silent[s] <= stage_silent[s - 1];
      end
  end

  assign pred_valid = stage_valid[PRED_LATENCY] && !stage_silent[PRED_LATENCY];
  assign pred_tag = stage_tag[PRED_LATENCY];

  // Projection network
  logic [PRED_LANES-1:0][7:0] lane_a;
  logic [PRED_LANES-1:0][8:0] lane_slope;
  logic [PRED_LANES-1:0][4:0] lane_weight;
  logic                       lane_planar;
  logic                       lane_accumulate;

  rmd_projection u_projection (
    .clk             (gated_clk),
    .load_extend     (op_valid),
    .load_tap        (stage_valid[1]),
    .load_slope      (stage_valid[2]),
    .op              (op),
    .ref_a           (ref_a),
    .ref_b           (ref_b),
    .lane_a          (lane_a),
    .lane_slope      (lane_slope),
    .lane_weight     (lane_weight),
    .lane_planar     (lane_planar),
    .lane_accumulate (lane_accumulate)
  );

  // Interpolation lanes
  for (genvar lane = 0; lane < PRED_LANES; lane++) begin : g_lane
    rmd_interp_lane u_lane (
      .clk        (gated_clk),
      .load       (stage_valid[3]),
      .sample     (lane_a[lane]),
      .slope      (lane_slope[lane]),
      .weight     (lane_weight[lane]),
      .planar     (lane_planar),
      .accumulate (lane_accumulate),
      .pred       (pred[lane])
    );
  end

`ifndef SYNTHESIS
  // The lanes carry planar's first pass into the second, so the second pass
  // must follow its first pass of the same tile in the next cycle
  logic                 previous_first_pass;
  logic [TILE_BITS-1:0] previous_tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_first_pass <= 1'b0;
      previous_tile <= '0;
    end else begin
      if (op_valid && op.mode == MODE_PLANAR && op.pass)
        assert (previous_first_pass && previous_tile == op.tile)
          else $error("planar second pass without its first pass in the cycle before");
      if (previous_first_pass)
        assert (op_valid && op.mode == MODE_PLANAR && op.pass)
          else $error("planar first pass not followed by its second pass");
      previous_first_pass <= op_valid && op.mode == MODE_PLANAR && !op.pass;
      previous_tile <= op.tile;
    end
  end
`endif

endmodule
