// Scan shift test of a stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = rmd_pkg::SCAN_CHAINS;
  localparam int PATTERN_BITS = 96;
  localparam time HALF_PERIOD = 25ns;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode: both clocks at 20 MHz, resets released, gates open
  always #HALF_PERIOD core_clk = ~core_clk;
  always #HALF_PERIOD ring_clk = ~ring_clk;

  rmd dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .src_valid    (1'b0),
    .src_ready    (),
    .src_data     (128'd0),
    .src_sof      (1'b0),
    .src_qp       (6'd0),
    .res_valid    (),
    .res_ready    (1'b0),
    .res_data     (),
    .res_first    (),
    .res_last     (),
    .ring_in      (1'b0),
    .ring_out     (),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int matched [CHAINS];
  int opposite [CHAINS];
  int unknown [CHAINS];
  int longest;
  int extra;
  int failed;
  logic [31:0] state;
  string polarity;

  initial begin
    longest = 0;
    if ($value$plusargs($sformatf("length%0d=%%d", CHAINS), extra)) begin
      $fatal(1, "scan_shift: a length for chain %0d, but the block has %0d chains", CHAINS, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift: no length for chain %0d (+length%0d=N)", chain, chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      // xorshift, so that every simulator draws the same patterns
      state = 32'h9e37_79b9 ^ (32'(chain) << 8);
      for (int index = 0; index < PATTERN_BITS; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][index] = state[0];
      end
      matched[chain] = 0;
      opposite[chain] = 0;
      unknown[chain] = 0;
    end

    // Bit k goes in before rising edge k+1 and must be at scan_out after
    // rising edge k+length, where it is sampled on the falling edge
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle - length[chain];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          if (scan_out[chain] === pattern[chain][bit_index]) begin
            matched[chain]++;
          end else if (scan_out[chain] === ~pattern[chain][bit_index]) begin
            opposite[chain]++;
          end else begin
            unknown[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (matched[chain] == PATTERN_BITS || opposite[chain] == PATTERN_BITS) begin
        polarity = opposite[chain] == PATTERN_BITS ? " (inverting)" : "";
        $display("scan_shift: chain %0d passed, %0d bits after %0d cycles%s", chain,
                 PATTERN_BITS, length[chain], polarity);
      end else begin
        $display("scan_shift: chain %0d FAILED at length %0d: %0d of %0d bits matched, %0d opposite, %0d unknown",
                 chain, length[chain], matched[chain], PATTERN_BITS, opposite[chain], unknown[chain]);
        failed++;
      end
    end
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) begin
      $fatal(1, "scan_shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
