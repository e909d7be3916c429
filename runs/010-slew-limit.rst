Run 010: the cells that the layout adds, and the slew limit
===========================================================

Synthesis gave 35,442 cells and the placed design of run 009 had 61,049,
against an estimate of about 37,000 for the whole block. We rebuilt run
009's flow (commit 521429e, eight threads, the same power of 128.94 mW as run
009) and listed every cell of each stage's database by name and master
(``make cell-accounting``: ``scripts/cell_dump.tcl`` and
``scripts/cell_accounting.py``). A cell counts for the stage in which its name
first appears and for its origin by the repair step's name prefix
(``rebuffer``, ``remap``, ``load_slew``, ``hold``, ``clkbuf_``, ``ANTENNA``
and so on), and its power is the sign-off's figure for that instance at tt.
Taps and fill are left out.

Where the cells came from
-------------------------

Cells added and kept to the end, with their power at tt under the workload,
first for the rebuild of 521429e (run 009's flow), then for this run (commit
2d4e93a):

===================================================  =========  =========  =========  =========
origin                                                   cells         mW      cells         mW
===================================================  =========  =========  =========  =========
repair in timing-driven global placement                14,082       6.49      5,087       4.16
placement repair after global placement                    436       0.18        175       0.05
clock trees                                              1,044      12.64      1,126      12.21
timing repair after the tree, buffers                    3,008       1.45        567       0.56
timing repair after the tree, restructured gates         4,898       0.92        874       0.22
hold repair (after the tree and at global routing)         960       0.00        998       0.00
slew and load repair at global routing                   4,307       1.06        582       0.15
port buffers                                               183       0.01        185       0.01
antenna diodes (549 at the SRAM inputs) and buffers        631       0.01        682       0.05
floorplan repair and tie cells                             226       0.04        184       0.02
added and kept                                          29,775      22.79     10,460      17.42
synthesized cells taken out by repair                    4,168                   854
===================================================  =========  =========  =========  =========

By kind, run 009's flow added 12,287 buffers, 9,338 inverters, 3,507 clock
buffers (the tree's own and ``clkbuf`` masters that repair and hold fixing
use), 3,944 restructured logic gates, 595 diodes and 4 delay cells.

Nearly two thirds came from repair in global placement, which fixes slew,
capacitance and wire length on the placement estimate (the log's "repair_design
delta area" of 27.5%), and a further 4,307 from the same repair at global
routing. Both SDCs held every net to 0.5 ns of slew, the SRAMs' limit on their
inputs. At ss an ordinary driver with a few hundred microns of wire exceeds
that. The repair run by hand on the placement of run 009's flow showed it:

=====================  ======================  ===================
net slew limit         pins over the limit     buffers inserted
=====================  ======================  ===================
0.5 ns                 38,582                  8,485
1.28 ns                11,961                  1,884
1.5 ns (library)       10,916                  1,569
=====================  ======================  ===================

The attempt
-----------

Data nets now may reach 1.28 ns of slew, a tenth of the core period and
inside the library's characterized 1.5 ns. The SRAM inputs keep 0.5 ns,
which the run-time copies of the SRAM Liberty now set on every input pin in
place of the 0.04 ns on address and mask pins, and the sign-off reads those
copies (the ``[[timing.macro_pin]]`` entry is gone). The clock trees are built
under 0.5 ns as before. Three scratch builds (010a to 010c in the table of
runs) found what that needed:

* With a 0.5 ns clock-path limit in the SDC, the tree builder aimed its leaves
  at 326 ps of slew in place of 163 ps. The sign-off's clock check then found
  2,706 register clock pins over 150 ps at tt (184 ps at worst), and seven
  root nets reached 0.54 ns. The SDC now sets no clock-path limit.
* A second build (08cd48c) set the design's limit to 0.5 ns in the hook
  before the tree, with the clock-path limit still in the SDC. Its layout came
  out the same as the first. The hook's setting stays, as the condition under
  which run 009's trees were built, but this build showed no effect of it.
* Without the clock-path limit (b7017b8), the SRAM clock tree took
  ``bufinv_16`` leaves and a ``clkinvlp_2`` in one branch, and the SRAM pins spread from 3.27 to
  3.63 ns at ss (insertion delay 3.626 ns against 3.5). That tree is now
  built from the ``buf`` and ``clkinv`` families, which run 009's tree kept
  to, and the pins spread from 3.385 to 3.466 ns.
* The same build left one rule-1 fault after the ECO (a trunk 0.441 um from a
  VSS strap on met3). The build with the fixed SRAM tree had none.

The first of these builds also had a whole sign-off, but the SDC in its
checkout was edited while it ran, and its exception items read the new file
against the old line numbers. Only its clock-pin slew item, which reads the
layout and not the SDC's lines, is used above.

This run also carries the outline changes of the hand-off: the met5 straps run
to the west and east edges, where the chip's met5 meets them, metal fill keeps
off the reserved met4 tracks (84,375 fill shapes taken out), and the sign-off
feeds the supplies at both ends of every strap (296 points) in place of along
the whole of every strap.

Before and after
----------------

==========================================  ===================  ===================
figure                                      run 009              run 010
==========================================  ===================  ===================
synthesized cells (sign-off)                35,442               33,745
placed cells, no taps or fill               61,049               43,351
cell area (sign-off)                        658,066 um2          528,433 um2
utilization (cells, taps and macros)        45.0%                42.8%
power, workload at tt                       128.9 mW             125.6 mW
setup at ss (sign-off)                      +0.935 ns            +0.392 ns
hold at ff (sign-off)                       +0.119 ns            +0.092 ns
core_clk skew at ss, own check              0.343 ns             0.374 ns
core_clk insertion delay at ss, own check   3.311 ns             3.385 ns
static drop per rail                        0.04% (every strap   0.35% at bank 5's
                                            fed along its        supply pins, fed at
                                            length)              the strap ends
==========================================  ===================  ===================

The outline stays as fixed at the freeze, so the utilization measured
against it falls from the 45% that sized it to 42.8%. Global routing ended
with an overflow of 4 (one gcell edge over on each direction, near
x = 1,700 um, y = 1,370 um in the datapath), against none in run 009, and
detailed routing left no violation.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on the build of commit
2d4e93a (its layout restarted from the clock tree on the placement of the
build before it, which had the same inputs up to there)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  bench        16 of 16 items passed, 34 s
  PASS  coverage     3 of 3 items passed, 40 s
  PASS  structure    6 of 6 items passed, 58 s
  PASS  equiv        6 of 6 items passed, 158 s
  PASS  crossings    8 of 8 items passed, 243 s
  PASS  placement    4 of 4 items passed, 365 s
  PASS  gatesim      24 of 24 items passed, 422 s
  PASS  grid         7 of 7 items passed, 441 s
  PASS  antenna      1 of 1 items passed, 479 s
  PASS  parasitics   3 of 3 items passed, 547 s
  PASS  electrical   19 of 19 items passed, 548 s
  PASS  slack        48 of 48 items passed, 552 s
  PASS  corners      12 of 12 items passed, 554 s
  PASS  power        4 of 4 items passed, 625 s
  PASS  macros       15 of 15 items passed, 792 s
  PASS  constrained  19 of 19 items passed, 792 s
  PASS  clocks       16 of 16 items passed, 793 s
  PASS  exceptions   3 of 3 items passed, 793 s
  PASS  sdc          21 of 21 items passed, 794 s
  PASS  routing      6 of 6 items passed, 1015 s
  PASS  mutants      2 of 2 items passed, 1325 s
  PASS  ir           2 of 2 items passed, 1516 s
  PASS  lvs          12 of 12 items passed, 2219 s
  PASS  rtl          7 of 7 items passed, 2421 s
  PASS  drc          3 of 3 items passed, 3305 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on the same build:

========================================  ==================================
check                                     result
========================================  ==================================
compliance report, rules 1, 2 and 3       0, 0 and 0 faults, RULES PASS
                                          (234,107 met4 fill shapes checked
                                          against the reserved tracks)
utilization                               42.8%
core_clk skew at ss and ff                0.374 ns and 0.192 ns
core_clk insertion delay at ss and ff     3.385 ns and 1.279 ns (limit 3.5)
ring_clk skew and insertion delay at ss   0.086 ns and 2.301 ns
scan shift through every chain            9 of 9 chains, 916 to 952 flops
four-state run after reset                no unknown control output in
                                          1,878 cycles
idle check (RTL)                          IDLE PASS, every run
flops behind a clock gate                 8,300 of 8,318 (99.8%)
idle standard-cell power                  2.22 mW against 61.7 mW under
                                          the workload (3.6%)
========================================  ==================================

The own power check's workload figure counts standard cells only, on its own
activity file, and rose from 57.6 to 61.7 mW while the sign-off's total fell
from 128.9 to 125.6 mW. We have not traced the difference.
