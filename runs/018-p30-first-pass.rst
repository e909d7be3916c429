Run 018: first full pass of the 720p30 part
===========================================

The 720p30 part is the block with one SATD lane, four source banks and six
macros, built from the same sources as the 720p60 part with
``SATD_LANES`` = 1 and signed off as ``rmd_p30`` at 78 MHz. This run took it
from its first synthesis to a signed-off layout check of every kind, fixed
its scan chain plan and its outline, and froze its RTL at 7693a1c. Every
layout of the part so far was built with ``make PART=p30`` in a build folder
of its own. The 720p60 part was not built again: its elaboration of the same
RTL is proven equal to the 2.0 freeze (``make equiv-freeze``, EQUIVALENT at
8a44dff, 5ed2dcb, a65b97e and 7693a1c), and its synthesized netlist is byte
for byte release 2.0's (34,662 cells, 8,319 registers).

018a: first layout on the working core
--------------------------------------

The RTL of 4a327d1 passed the part's twelve bench runs at 1,736 cycles per
CTU, against 2,100. Its first synthesis gave 21,616 cells and 6,124
registers, 4,221 of them on ``core_clk``, so the chain plan of the
specification (Scan chains) gives seven core chains of 603 flops beside the
three ring chains of 634, 634 and 635. The package's ten scan ports stood.

The floorplan put the four banks in two columns of two by the source pins,
the line buffer under column 1 and the result buffer at the east edge, on
the working core of 2419.6 x 1612.96 um taken from the plan's larger cell
estimate. With the line buffer beside the bank stack, as in the 720p60 part,
the result buffer overlapped it by 74 um, so it moved under the stack. The
layout was built at six threads. Placed timing at ss, 12.82 ns, with ideal
clocks and the placement's estimates:

=======================================  ==========
group                                    worst (ns)
=======================================  ==========
``src_*`` inputs                         +2.078
``res_ready`` input                      +3.099
``g_lane`` to ``u_cost``                 +0.475
``ref_fetch`` to ``projection`` (DC)     +0.541
``tile_path`` to ``u_cost``              +0.541
=======================================  ==========

No endpoint was negative, so no RTL change was called for by timing. After
the tree the flow read +0.586 ns of setup and +0.150 ns of hold, with the
``core_clk`` insertion at 2.38 to 2.57 ns and a skew of 0.19 ns. Global
routing ended without overflow (8,780 tracks over after the first pass, 318
after the main pass). Detailed routing went from 1,192 violations to none in
five iterations, and the rule ECO cleared its 21 faults. The placed cells
rose from 21,616 after synthesis to 24,943 placed, 26,587 after the tree and
27,171 final, about 5,550 added against 10,656 in the 2.0 layout. The
sign-off's layout checks (placement, macros, grid, routing, antenna, clocks,
slack, electrical, DRC and LVS) all passed on it, with setup +0.604 ns and
hold +0.134 ns.

Two settings were tried on this layout and not kept. Without timing-driven
placement the part placed with 1,629 fewer cells, but 133 endpoints missed
12.82 ns (worst -1.15 ns) and the repair after the tree added 759 cells more
than were saved. At a placement density of 0.30 the datapath spread no
further and global routing ended 6 tracks over. The slew margins added 367
buffers in all by global routing. So the part keeps the 720p60 part's
repair classes, each of which is needed at 78 MHz.

018b: whole sign-off on the working core
----------------------------------------

A second build of 17d343a at three threads went through the whole sign-off
of ``rmd_p30`` and the part's own checks. The sign-off passed 28 checks and
failed only ``record``, since ``runs/signoff.csv`` had no row for the part
yet. Its lock check was not applicable in that clone, which lay outside the
work tree. Setup was +0.604 ns, hold +0.134 ns and power 75.9 mW. The own
checks all passed (rules, utilization 42.3%, skew 0.190 ns and insertion
2.568 ns at ss, scan shift through 10 of 10 chains, four-state run, idle
check, 99.8% of flops gated, idle power 4.5%, capture distance 44.8 um).

018c: the freeze RTL and the outline
------------------------------------

The first pass called for one RTL change. With one lane the reference fetch
kept four bits of its pending vector for the second PU's actions, which no
step sets, and synthesis keeps registers as written, so eight constant flops
stood in the netlist. 7693a1c numbers those actions past the vector. The
part's registers fell from 6,124 to 6,116 (4,213 on ``core_clk``), its bench
stayed at 1,736 cycles, and the 720p60 netlist stayed byte for byte 2.0's.
That commit is the part's RTL freeze.

The freeze RTL was routed on the working core at eight threads, the thread
count of every later build of the part. It has 345,740 um2 of cells, 44,341
um2 of taps (1.691% of the row area), 1,250,662 um2 of macros and 30,632 um2
of halos and row ends beside them. As for the 720p60 part (specification,
Floorplan of the 720p30 part),

  0.45 core = 345,740 + 1,250,662 + 0.01691 (core - 1,250,662 - 30,632)

gives a core of 3.636 mm2, 2335.4 x 1556.9 um at 1.5:1, rounded up to ten
sites and whole rows as 2336.8 x 1558.56 um. The die is 2355.2 x 1574.88 um,
3,709,157 um2 (c1cc170).

018: the layout at the freeze outline
-------------------------------------

The layout of the freeze RTL on the freeze outline, built from an empty
floorplan stage at eight threads (inputs of c1cc170, the same at dbdc381),
reads 45.1% utilization. A first start of the own checks at another thread
count rewrote the stage hashes and began a rebuild in the same folder, so
the stages were cleared and the layout built again at eight threads before
the sign-off started; it came out with the same final slack as the build
before. Placed timing at ss, 12.82 ns, from
``scripts/timing_groups.tcl`` on ``3_place.odb``:

=============================================  ==========  =========
group                                          worst (ns)  endpoints
=============================================  ==========  =========
``src_*`` inputs                               +2.261      566
``res_ready`` input                            +3.063      153
``res_*`` outputs                              +5.125      35
scan outputs                                   +3.904      10
``u_sequencer`` to ``u_projection``            +0.293      31
``g_lane`` to ``u_cost``                       +0.385      24
``u_ref_fetch`` to ``u_projection``            +0.419      8
``u_cost`` to ``u_cost``                       +0.519      50
=============================================  ==========  =========

Global routing ended with 2 gcell edges over their derated capacity by 2
tracks, each with free tracks (7 at the end of the main pass). The tightest
area was 113% at (1711, 1007) um, and 0.7% of the die was above 100%.
Detailed routing and the rule ECO left no violation. The chains are seven
core chains of 601 or 602 flops and three ring chains of 634, 634 and 635
(1.057 from shortest to longest), and every SRAM capture flop lies within
48.1 um of its pin.

The whole sign-off ran on this layout with the figures recorded
(``make PART=p30 NUM_CORES=8 -o views signoff-rmd_p30 SIGNOFF_FLAGS=--record``,
44 minutes beside the own checks):

.. code-block:: text

  PASS  bench        16 of 16 items passed, 257 s
  PASS  equiv        6 of 6 items passed, 258 s
  PASS  slack        48 of 48 items passed, 328 s
  PASS  gatesim      24 of 24 items passed, 567 s
  PASS  ir           2 of 2 items passed, 963 s
  PASS  mutants      2 of 2 items passed, 1095 s
  PASS  lvs          12 of 12 items passed, 1692 s
  PASS  rtl          7 of 7 items passed, 2263 s
  PASS  drc          3 of 3 items passed, 2654 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rmd_p30: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  setup/func/ss_100C_1v60 0.45168 ns, u_front.u_ref_fetch.active_left[0] to u_predictor.u_projection.dc_part[9]
  hold/func/ff_n40C_1v95 0.133 ns, u_config.staging[495] to u_config.live_lambda[495]
  drop/VDD 0.26444 % (at most 3), 4.76 mV at g_bank[2].u_ram.u_macro
  power 74.94 mW on the run test=workload, mode func, corner tt_025C_1v80

A later partial run on the same build at the commit that holds those
figures (``--only bench,size,power,slack,record``) passed its record check,
9 of 9 items within 2% of ``runs/signoff.csv``.

The worst setup path is the DC sum, as in the 720p60 part. The mutant check
drew the same mutants as at 4a327d1 (28 of 30 and 17 of 20 caught, the same
five survivors, see the verification notes), and coverage reached 1,336 of
1,338 lines and 595 of 597 branches. The sign-off counts 21,181 synthesized
cells (buffers and ties aside); the final database holds 27,190 cells
without fill and taps.

The project's own checks on the same build (``make PART=p30 NUM_CORES=8 -o
views own-checks``):

=========================  ==========================================
check                      result
=========================  ==========================================
rules                      RULES PASS, 0, 0 and 0 violations
utilization                45.1%
``core_clk`` at ss         skew 0.213 ns, insertion delay 2.574 ns
``core_clk`` at ff         skew 0.115 ns, insertion delay 0.969 ns
``ring_clk`` at ss         skew 0.246 ns, insertion delay 2.524 ns
scan shift                 10 of 10 chains shift
four-state run             no unknown control output in 2,654 cycles
idle check                 IDLE PASS in all twelve runs
clock gates                6,102 of 6,116 flip-flops gated (99.8%)
idle power                 1.175 mW against 27.885 mW, 4.2%
capture distance           worst 48.1 um, 168 of 168 pins
reference-copy proof       prove and cover pass
=========================  ==========================================

The cells that the layout adds (``make PART=p30 cell-accounting``, power
from the sign-off's instance list at tt):

.. code-block:: text

  stage                                 cells    added  removed  resized
  synthesis                             21199
  floorplan repair                      21266      143       76     6703
  global placement                      24531     3397      132     1979
  placement repair                      24679      150        2      152
  clock tree and repair after it        26441     1762        0     2019
  global routing                        27156      787       72     1712
  detailed routing                      27190       34        0        0

  buffer trees                          3424     1.34 mW
  hold                                  1065     0.00 mW
  clock tree                             582     7.65 mW
  slew and load repair                   427     0.08 mW
  antenna diodes                         370     0.00 mW
  port buffers                           193     0.00 mW

Of the 5,991 cells added net, the buffer trees of timing-driven global
placement are the largest class (3,142 of 3,424), then hold repair at the
fast corner (1,065, mostly after the tree) and the clock trees (582, which
draw 7.65 of the 9.07 mW that added cells take). The buffer trees are needed
at 78 MHz, as 018a showed by turning timing-driven placement off.

The congestion map (``doc/images/p30/congestion.png``) was read before the
detailed routes. The datapath lies as one mass east of the bank stack, from
the read channel's mouth to the result buffer, with the configuration band
along the north edge. Its two hot spots are the interpolation lanes and the
projection network with the reference fetch, in the middle of that mass. The
north-east corner above the result buffer, the pocket under bank column 0
and a hole inside the mass are empty. The units do run west to east as the
plan lays them out (loader in the read channel, tile path, projection,
lanes, SATD lane, ranker by the result buffer, result port above it). The
layout routed without a violation, so the floorplan was left as it is for
the first pass. Spreading the datapath into the empty north-east is left to
the part's closure.

Before and after
----------------

==========================  ==============  ==============  ==============
figure                      018a (4a327d1,  018c (7693a1c,  018 (freeze
                            6 threads,      8 threads,      outline,
                            working core)   working core)   8 threads)
==========================  ==============  ==============  ==============
registers (synthesis)       6,124           6,116           6,116
die (um)                    2438.0 x        2438.0 x        2355.2 x
                            1629.28         1629.28         1574.88
utilization                 42.3% (018b)    42.0%           45.1%
final setup at ss (flow)    +0.510 ns       +0.36 ns        +0.44 ns
global-route overflow       0               n/a             2
DRC after routing           0               0               0
==========================  ==============  ==============  ==============

The compliance report of the three rules on the freeze layout (``make
PART=p30 compliance``) reads RULES PASS with no violation, and the hand-off
views read back clean at ss, tt and ff (``make PART=p30 handoff-read``), with
no port that the Liberty model reads more than 10 ps better than the
netlist. Not run: the bench's relock for all three configurations, which
follows the part's freeze. The capture-flop boxes are taken off before
the tree as in the 720p60 part; run 017 found that taking them off after the
timing repair instead gives back setup slack at 90 MHz, which the part, at
78 MHz and with its margin, was not rebuilt to try.
