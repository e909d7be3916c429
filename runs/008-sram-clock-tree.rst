Run 008: a clock tree of their own for the SRAMs
================================================

Two scratch builds from the placed database of run 006 (its netlist and
placement), the clock tree and everything after it rebuilt with eight
threads, for the core_clk insertion delay that run 006 missed (3.592 ns at ss
against 3.5 ns, latest at bank 1's clock pin).

The whole tree was 14 to 16 levels deep, and the flops were at the limit as
well (the line buffer's ``read_issued`` at 3.505 ns). The tree builder
balanced the 20 SRAM clock pins as sinks at the top of the tree, and since
they are spread over the west half and the bottom of the die, that made the
top of the tree about three levels deeper and pushed every gated subtree
later with it. The tree step on run 006's placement, with only the SRAM pins
changed, showed it:

::

  as built:        Path depth 14 - 16   Latency 3110.4 - 3175.7 ps   843 buffers
  SRAM pins off:   Path depth 11 - 13   Latency 2595.4 - 2672.5 ps   781 buffers

On bank 1's path, five weak cells that balance it against the gated subtrees
(inv_2, buf_1, buf_1, clkbuf_2, clkbuf_1) made up about 1.5 ns. The clock
port was not the cause: it sits above the tree's first branch, and moving it
to the sinks' centre made the builder's latency worse (3.18 to 3.51 ns).

The hook before the tree now takes the SRAM clock pins off their net. The
hook after it builds them a tree of their own from one clkbuf_16 at their
centre and feeds that buffer from the register-tree net that keeps the
latest arrival lowest without clocking an SRAM ahead of the earliest
register (``clknet_2_0_0_core_clk`` on this placement). The first build left
two rule-1 faults, a trunk pin beside an SRAM net, which can take no
non-default rule, and a trunk short of spacing away from its pins. The ECO
stage now moves such a trunk cell three sites off the SRAM net, and gives the
neighbour of the second kind the neighbour spacing rule.

=================================  ===========  ===========  ===========
figure                             run 006      attempt 1    attempt 2
=================================  ===========  ===========  ===========
insertion delay at ss              3.592 ns     3.047 ns     3.046 ns
skew at ss                         0.398 ns     0.301 ns     0.300 ns
insertion delay and skew at ff     1.288 and    1.263 and    1.264 and
                                   0.113 ns     0.174 ns     0.175 ns
setup at ss, flow's final report   +0.400 ns    +0.415 ns    +0.415 ns
hold at ff, flow's final report    +0.106 ns    +0.130 ns    +0.130 ns
rules 1, 2 and 3                   0, 0, 0      2, 0, 0      0, 0, 0
router violations                  0            0            0
utilization                        45.0%        45.0%        45.0%
=================================  ===========  ===========  ===========

The latest pin of attempt 2 is a flop (``g_bank[6].u_ram.rd_data[18]``). A
partial sign-off on attempt 2 (slack, electrical, clocks, corners, equiv,
structure, macros) passed with setup +0.610 ns and hold +0.109 ns. DRC, LVS,
antennas, routing and power were not run on these scratch builds. The SRAMs'
clock-to-output still comes from their typical-only views, and the feed
point is chosen from the tree's nets as placed, so the SRAM pins sit about
0.1 to 0.2 ns later than the registers' mean.
