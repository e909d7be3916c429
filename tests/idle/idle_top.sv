// Idle checks inside the RTL, around the top-level testbench
`timescale 1ns/1ps

module idle_top;
  rmd_tb bench ();

  localparam int BANKS = rmd_pkg::SOURCE_BANKS;
  localparam int RAMS = BANKS + 2;
  localparam real PROBE_DELAY = 0.5;

  // Core-clock root gates
  logic [4:0] root_clocks;
  string      root_names [5] = '{"front end", "source loader", "predictor", "cost unit", "result port"};

  assign root_clocks = {bench.dut.u_result_port.u_root_gate.gated_clk,
                        bench.dut.u_cost.u_clock_gate.gated_clk,
                        bench.dut.u_predictor.u_clock_gate.gated_clk,
                        bench.dut.u_loader.u_root_gate.gated_clk,
                        bench.dut.u_front.u_root_gate.gated_clk};

  // Macro pins and capture gates: the source banks, line buffer, result buffer
  logic [RAMS-1:0] write_selects;
  logic [RAMS-1:0] read_selects;
  logic [RAMS-1:0] capture_clocks;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign write_selects[bank]  = bench.dut.g_bank[bank].u_ram.u_macro.csb0;
    assign read_selects[bank]   = bench.dut.g_bank[bank].u_ram.u_macro.csb1;
    assign capture_clocks[bank] = bench.dut.g_bank[bank].u_ram.u_capture_gate.gated_clk;
  end

  assign write_selects[BANKS]      = bench.dut.u_line_ram.u_macro.csb0;
  assign read_selects[BANKS]       = bench.dut.u_line_ram.u_macro.csb1;
  assign capture_clocks[BANKS]     = bench.dut.u_line_ram.u_capture_gate.gated_clk;
  assign write_selects[BANKS + 1]  = bench.dut.u_result_ram.u_macro.csb0;
  assign read_selects[BANKS + 1]   = bench.dut.u_result_ram.u_macro.csb1;
  assign capture_clocks[BANKS + 1] = bench.dut.u_result_ram.u_capture_gate.gated_clk;

  function automatic string ram_name(input int index);
    if (index < BANKS) return $sformatf("bank %0d", index);
    return index == BANKS ? "line buffer" : "result buffer";
  endfunction

  bit failed = 1'b0;

  task automatic idle_fail(input string reason);
    failed = 1'b1;
    $display("IDLE FAIL %s (cycle %0d, test %s)", reason, bench.cycle, bench.test_name);
    $error("%s", reason);
    $finish;
  endtask

  // Selects for the coming edge, read in the middle of the cycle
  logic [RAMS-1:0] writes_next = '0;
  logic [RAMS-1:0] reads_next = '0;

  always @(negedge bench.core_clk) begin
    writes_next = ~write_selects;
    reads_next = ~read_selects;
  end

  // A gated clock that is high just after the edge has passed it
  logic [RAMS-1:0] reads_before = '0;
  int              checked_edges = 0;
  int              idle_checked = 0;
  int              captures = 0;

  always @(posedge bench.core_clk) begin
    #(PROBE_DELAY);
    if (bench.checks_on && bench.core_rst_n && bench.since_release > 2) begin
      checked_edges++;

      // Capture gates pass exactly the edge after a read
      for (int ram = 0; ram < RAMS; ram++) begin
        if (capture_clocks[ram] != reads_before[ram])
          idle_fail($sformatf("%s capture gate %s on the edge after %s", ram_name(ram),
                              capture_clocks[ram] ? "open" : "closed", reads_before[ram] ? "a read" : "no read"));
      end
      captures += $countones(capture_clocks);

      if (bench.core_idle) begin
        idle_checked++;
        for (int unit = 0; unit < 5; unit++) begin
          if (root_clocks[unit]) idle_fail($sformatf("%s root gate open with the core idle", root_names[unit]));
        end
        for (int ram = 0; ram < RAMS; ram++) begin
          if (writes_next[ram]) idle_fail($sformatf("%s written with the core idle", ram_name(ram)));
          if (reads_next[ram]) idle_fail($sformatf("%s read with the core idle", ram_name(ram)));
        end
      end
    end
    reads_before = bench.core_rst_n ? reads_next : '0;
  end

  // A run without an idle stretch has checked nothing here
  final begin
    $display("idle: test %s, %0d edges checked, %0d with the core idle, %0d capture edges", bench.test_name,
             checked_edges, idle_checked, captures);
    if (!failed && idle_checked == 0) $display("IDLE FAIL no edge with the core idle");
  end

endmodule
