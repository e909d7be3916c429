Run 009: release build and SIGNOFF PASS
=======================================

Commit f2c338b, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from an
empty build folder: synthesis, layout to GDS, hand-off views, the whole
sign-off and then the project's own checks, in one make call with eight
threads. The RTL is that of the second review (exact angular prediction,
``src_ready`` held after a core reset), and the flow has the SRAM clock tree
of run 008.

Three earlier builds of these commits showed what the run-008 flow still
lacked, each fixed before this one:

* The first whole sign-off failed antennas on a leaf net of the SRAM tree
  shared by two banks (met4 side-area ratio 1,524 against 400 at bank 0's
  ``clk1``). The sign-off's antenna check credits a diode's diffusion on a
  net into an SRAM input but not its driver's, which the router's own check
  does. The SRAM tree now gives each pin its own leaf buffer, and a diode
  sits beside each of the 549 SRAM input pins. A scratch build without the
  diodes then failed on a data net into bank 2 (518), with them it passed.
* The same run failed the port-buffer item on ``src_valid``, whose port
  buffer the timing-driven repair in global placement had taken out, and
  shift-mode slack on ``u_config.live_lambda[589]`` to ``scan_out[7]``
  (-10.3 ns), because the shift SDC's live-table bound also covered a scan
  chain that now ends on a live-table flop. The crossings check failed on the
  same path. The flow buffers such ports after global routing, the bound ends
  at the core's registers, and the scan_out crossing entry comes first.
* With the diodes, one net reached 0.521 ns of slew against 0.5 ns. Slew
  repair now keeps a 10% margin.
* With that margin, the rule-1 ECO left one trunk with three met2 jogs after
  eight rounds. A round that leaves fewer trunk shapes at fault is now kept,
  and a second ECO pass with keepouts only along the rerouted trunks cleared
  it (15, then 4, then 0 shapes).

Sign-off verdict lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 13 s
  PASS  bench        16 of 16 items passed, 24 s
  PASS  coverage     3 of 3 items passed, 30 s
  PASS  structure    6 of 6 items passed, 48 s
  PASS  equiv        6 of 6 items passed, 149 s
  PASS  crossings    8 of 8 items passed, 151 s
  PASS  antenna      1 of 1 items passed, 236 s
  PASS  placement    4 of 4 items passed, 276 s
  PASS  gatesim      24 of 24 items passed, 354 s
  PASS  grid         7 of 7 items passed, 372 s
  PASS  parasitics   3 of 3 items passed, 450 s
  PASS  electrical   19 of 19 items passed, 450 s
  PASS  slack        48 of 48 items passed, 454 s
  PASS  corners      12 of 12 items passed, 468 s
  PASS  macros       15 of 15 items passed, 614 s
  PASS  power        4 of 4 items passed, 618 s
  PASS  constrained  19 of 19 items passed, 735 s
  PASS  clocks       16 of 16 items passed, 735 s
  PASS  exceptions   3 of 3 items passed, 736 s
  PASS  sdc          21 of 21 items passed, 784 s
  PASS  routing      6 of 6 items passed, 871 s
  PASS  ir           2 of 2 items passed, 933 s
  PASS  mutants      2 of 2 items passed, 945 s
  PASS  lvs          12 of 12 items passed, 1830 s
  PASS  rtl          7 of 7 items passed, 1838 s
  PASS  drc          3 of 3 items passed, 2827 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check compares nothing in a run that writes the record, so the
record itself was not judged against an earlier one in this run.

=================================  ===========  ===========
figure                             run 006      run 009
=================================  ===========  ===========
synthesized cells                  34,971       35,442
placed cells                       60,333       61,049
utilization                        45.0%        45.0%
setup at ss (sign-off)             +0.472 ns    +0.935 ns
hold at ff (sign-off)              +0.098 ns    +0.119 ns
core_clk skew (sign-off)           n/a          0.317 ns
IR drop                            0.04%        0.04%
power, workload at tt              129.3 mW     128.9 mW
=================================  ===========  ===========

Own checks on the same build:

========================================  ==================================
check                                     result
========================================  ==================================
compliance report, rules 1, 2 and 3       0, 0 and 0 faults, RULES PASS
utilization                               45.0%
core_clk skew at ss and ff                0.343 ns and 0.108 ns
core_clk insertion delay at ss and ff     3.311 ns and 1.188 ns (limit 3.5)
ring_clk skew and insertion delay at ss   0.098 ns and 2.356 ns
scan shift through every chain            9 of 9 chains, 916 to 952 flops
four-state run after reset                no unknown control output in
                                          1,878 cycles
flops behind a clock gate                 8,300 of 8,318 (99.8%)
idle standard-cell power                  2.47 mW against 57.6 mW under
                                          the workload (4.3%)
========================================  ==================================

The make call's clock check extracted one SPEF with the nominal rules for
both corners and read 3.141 ns of insertion delay at ss. The figures above
come from the same script run by hand on the views' SPEF of each corner, as
for run 006, and ``make own-clock`` reads those since commit 1d71939.

While the sign-off ran, a ``make images`` call with another thread count
found the stages' hashes changed and started to rebuild the floorplan and
placement in the same build folder, and was stopped. The sign-off's inputs
(netlist, final DEF and GDS) were not touched. The own checks of the make
call then rebuilt the layout at eight threads. Its final DEF was
bit-identical to the one the sign-off judged. The GDS was written again from
it, so its checksum differs (its header carries the time of writing), and
the two GDS files were not compared otherwise. The pictures in
``doc/images`` come from this build.
