// Configuration ring. The 630-bit chain shifts, captures the status word or
// requests an update on ring_clk. An accepted update copies the chain into the
// staging register and raises a request to the core, and the staging register
// moves into the live table once the core acknowledges. The core reads the live
// table through the lambda multiplexer only at a CTU start while it does not
// acknowledge, so the table is stable whenever it is read.
module rmd_config (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,

  output logic        cfg_req,
  input  logic        cfg_ack,
  input  logic [5:0]  cfg_qp,
  output logic [11:0] cfg_lambda,
  output logic [5:0]  cfg_width
);

  localparam int CHAIN_BITS = 630;
  localparam int STATUS_BITS = 16;
  localparam int QP_COUNT = 52;
  localparam int WIDTH_LSB = 624;
  localparam logic [5:0] WIDTH_MAX = 6'd51;

  logic [CHAIN_BITS-1:0]           chain;
  logic [STATUS_BITS-1:0]          chain_low;
  logic [CHAIN_BITS-1:STATUS_BITS] chain_high;
  logic [CHAIN_BITS-1:0]           staging;
  logic [QP_COUNT-1:0][11:0]       live_lambda;
  logic [5:0]                      live_width;

  logic       pending;
  logic       ignored;
  logic       refused;
  logic [6:0] applied;
  logic       request;
  logic       request_held;
  logic       request_aged;
  logic       deferred;
  logic       copy;
  logic       request_line;
  logic       ack_seen;

  // Edge actions in priority order
  logic update;
  logic shift;
  logic width_ok;
  logic accept;

  assign update   = ring_update & ~ring_capture;
  assign shift    = ring_shift & ~ring_capture & ~ring_update;
  assign width_ok = (chain[WIDTH_LSB +: 6] != 6'd0) && (chain[WIDTH_LSB +: 6] <= WIDTH_MAX);
  assign accept   = update & ~pending & width_ok;

  // Root clock gate. The enable comes straight from the controls, so the
  // first edge after a ring reset release acts. The gate is also open in
  // reset, so that a simulation that starts in reset still resets the flops.
  logic ring_gated_clk;
  logic ring_awake;

  assign ring_awake = ring_shift | ring_capture | ring_update | pending | copy | ~ring_rst_n;

  rmd_clock_gate u_root_gate (
    .clk         (ring_clk),
    .enable      (ring_awake),
    .test_enable (scan_mode),
    .gated_clk   (ring_gated_clk)
  );

  // Gates of the chain, staging register and live table. Chain bits 15:0 also
  // take the status word, so they get a gate of their own.
  logic status_clk;
  logic chain_clk;
  logic staging_clk;
  logic live_clk;

  rmd_clock_gate u_status_gate (
    .clk         (ring_gated_clk),
    .enable      (ring_capture | shift),
    .test_enable (scan_mode),
    .gated_clk   (status_clk)
  );

  rmd_clock_gate u_chain_gate (
    .clk         (ring_gated_clk),
    .enable      (shift),
    .test_enable (scan_mode),
    .gated_clk   (chain_clk)
  );

  rmd_clock_gate u_staging_gate (
    .clk         (ring_gated_clk),
    .enable      (accept),
    .test_enable (scan_mode),
    .gated_clk   (staging_clk)
  );

  rmd_clock_gate u_live_gate (
    .clk         (ring_gated_clk),
    .enable      (copy),
    .test_enable (scan_mode),
    .gated_clk   (live_clk)
  );

  // Chain
  logic [STATUS_BITS-1:0] status;

  assign status = {applied, live_width, refused, ignored, pending};

  always_ff @(posedge status_clk) begin
    chain_low <= ring_capture ? status : chain[STATUS_BITS:1];
  end

  always_ff @(posedge chain_clk) begin
    chain_high <= {ring_in, chain[CHAIN_BITS-1:STATUS_BITS+1]};
  end

  assign chain    = {chain_high, chain_low};
  assign ring_out = chain_low[0];

  // Staging register and live table
  always_ff @(posedge staging_clk) begin
    staging <= chain;
  end

  always_ff @(posedge live_clk) begin
    live_lambda <= staging[WIDTH_LSB-1:0];
    live_width  <= staging[WIDTH_LSB +: 6];
  end

  // Update control
  always_ff @(posedge ring_gated_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending      <= 1'b0;
      ignored      <= 1'b0;
      refused      <= 1'b0;
      applied      <= 7'd0;
      request      <= 1'b0;
      request_held <= 1'b0;
      request_aged <= 1'b0;
      deferred     <= 1'b0;
    end else begin
      request_held <= request;
      request_aged <= request_held;
      deferred     <= accept & copy;
      if (accept) begin
        pending <= 1'b1;
        ignored <= 1'b0;
        refused <= 1'b0;
        request <= ~copy;
      end else begin
        if (update && pending) begin
          ignored <= 1'b1;
        end
        if (update && !pending && !width_ok) begin
          refused <= 1'b1;
        end
        if (deferred) begin
          request <= 1'b1;
        end
        if (copy && request) begin
          request <= 1'b0;
          applied <= applied + 7'd1;
        end
        if (pending && !request && !deferred && !copy && !ack_seen) begin
          pending <= 1'b0;
        end
      end
    end
  end

  // Copy into the live table on the next edge. A ring reset can withdraw the
  // request at any time, so this flop has no reset: a copy once decided is made
  // whole on its edge, and the line to the core stays high until then. An
  // acknowledge counts only from a sample taken a ring_clk cycle after the
  // request rose, by which time one left over from a withdrawn request is gone.
  always_ff @(posedge ring_gated_clk) begin
    copy <= request & request_aged & ack_seen & ~copy;
  end

  assign request_line = request | copy;

  // Handshake synchronizers. The acknowledge is not cleared by a ring reset,
  // so that the ring sees the core's acknowledge as it is.
  rmd_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_line),
    .q     (cfg_req)
  );

  rmd_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (cfg_ack),
    .q     (ack_seen)
  );

  // Live values for the core. The loader clips the QP to 51, so indexes 52 to
  // 63 never occur. They read zero, which keeps the multiplexer small.
  logic [63:0][11:0] lambda_by_qp;

  assign lambda_by_qp = {{(64 - QP_COUNT){12'd0}}, live_lambda};
  assign cfg_lambda   = lambda_by_qp[cfg_qp];
  assign cfg_width    = live_width;

endmodule
