Run 007: the RTL after the second review, on the flow of run 006
================================================================

Scratch build of commit a660ee8 (exact angular prediction, ``src_ready``
held one cycle after a core reset) with the flow of 98b0aa1 unchanged, from
synthesis to GDS with four threads, to see what the RTL change alone does to
the layout.

Synthesis gave 35,452 cells with 8,318 flops, against 34,981 with 8,377 at
the freeze. The projection network alone lost 60 flops and 3,860 um2, but in
the flat netlist the mapping moved by more than that, so the block's cell
area did not shrink. The layout landed in the same outline at the same
utilization, with timing a little better than run 006.

The core_clk insertion delay came out at 3.220 ns at ss, under the limit,
with no change to the clock flow. So run 006's miss of 0.092 ns was within
the variation that a small netlist change gives the tree builder, and a
netlist change alone is no fix for it. Run 008 takes the cause out.

==================================  ===========  ===========
figure                              run 006      run 007
==================================  ===========  ===========
synthesized cells                   34,981       35,452
flops                               8,377        8,318
utilization                         45.0%        45.0%
setup at ss, flow's final report    +0.400 ns    +0.819 ns
hold at ff, flow's final report     +0.106 ns    +0.143 ns
core_clk insertion delay at ss      3.592 ns     3.220 ns
core_clk skew at ss                 0.398 ns     0.300 ns
global-route edges over capacity    5            8
rules 1, 2 and 3                    0, 0, 0      0, 0, 0
router violations after the ECO     0            0
==================================  ===========  ===========

The sign-off command was not run on this build. Its bench, coverage and
mutant checks were run on the RTL of commit 8a729d3: all twelve bench runs
pass, and the mutant check passes with the same six survivors as before.
