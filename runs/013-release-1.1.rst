Run 013: release 1.1
====================

Commit ccab77e, cloned afresh into an empty work tree with an empty build
folder, then::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release
  make eco-handoff NUM_CORES=8

The first call rebuilt release 1.0, ran the ECO on its routed database, wrote
the views of both layouts, and then ran the four parts side by side: the
sign-off of 1.0 (``signoff/rmd.toml``), the sign-off of the ECO
(``signoff/rmd_eco.toml``, lock and size from the checkout, the rest in the
patched copy), and the own checks of each layout. It took 79 minutes and
exited 0. The second wrote the ECO layout's hand-off views, its compliance
report, and read them back.

Both layouts repeat their earlier builds exactly: the 1.0 final DEF has the
same SHA-256 as run 011's, and the ECO's final DEF the same as run 012's.

Sign-off of release 1.0
-----------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 5 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  bench        16 of 16 items passed, 50 s
  PASS  coverage     3 of 3 items passed, 61 s
  PASS  structure    6 of 6 items passed, 96 s
  PASS  equiv        6 of 6 items passed, 156 s
  PASS  crossings    8 of 8 items passed, 273 s
  PASS  antenna      1 of 1 items passed, 400 s
  PASS  placement    4 of 4 items passed, 567 s
  PASS  grid         7 of 7 items passed, 568 s
  PASS  gatesim      24 of 24 items passed, 615 s
  PASS  parasitics   3 of 3 items passed, 695 s
  PASS  electrical   19 of 19 items passed, 696 s
  PASS  slack        48 of 48 items passed, 701 s
  PASS  corners      12 of 12 items passed, 707 s
  PASS  power        4 of 4 items passed, 785 s
  PASS  clocks       16 of 16 items passed, 960 s
  PASS  constrained  19 of 19 items passed, 960 s
  PASS  macros       15 of 15 items passed, 961 s
  PASS  exceptions   3 of 3 items passed, 961 s
  PASS  sdc          21 of 21 items passed, 961 s
  PASS  routing      6 of 6 items passed, 1306 s
  PASS  mutants      2 of 2 items passed, 1390 s
  PASS  ir           2 of 2 items passed, 1714 s
  PASS  lvs          12 of 12 items passed, 2567 s
  PASS  rtl          7 of 7 items passed, 2818 s
  PASS  drc          3 of 3 items passed, 3847 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off of release 1.1 (the ECO)
---------------------------------

From the checkout (lock compared with the locked limits, and the size of the
patched netlist), then in the patched copy (the lock line's reason is
reworded here, since it names a folder outside the repository)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 16 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         (no locked copy beside the patched copy, so nothing was compared)
  PASS  design       14 of 14 items passed, 6 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  bench        16 of 16 items passed, 61 s
  PASS  structure    6 of 6 items passed, 102 s
  PASS  coverage     3 of 3 items passed, 268 s
  PASS  crossings    8 of 8 items passed, 310 s
  PASS  equiv        6 of 6 items passed, 536 s
  PASS  placement    4 of 4 items passed, 614 s
  PASS  grid         7 of 7 items passed, 648 s
  PASS  gatesim      24 of 24 items passed, 669 s
  PASS  parasitics   3 of 3 items passed, 691 s
  PASS  electrical   19 of 19 items passed, 692 s
  PASS  antenna      1 of 1 items passed, 693 s
  PASS  slack        48 of 48 items passed, 706 s
  PASS  corners      12 of 12 items passed, 708 s
  PASS  power        4 of 4 items passed, 756 s
  PASS  frozen       7 of 7 items passed, 887 s
  PASS  macros       15 of 15 items passed, 946 s
  PASS  constrained  19 of 19 items passed, 949 s
  PASS  clocks       16 of 16 items passed, 949 s
  PASS  exceptions   3 of 3 items passed, 950 s
  PASS  sdc          21 of 21 items passed, 950 s
  PASS  mutants      2 of 2 items passed, 1227 s
  PASS  routing      6 of 6 items passed, 1318 s
  PASS  ir           2 of 2 items passed, 1802 s
  PASS  lvs          12 of 12 items passed, 2728 s
  PASS  rtl          7 of 7 items passed, 2953 s
  PASS  drc          3 of 3 items passed, 3987 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rmd-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check compared the ECO's figures with those that run 012 recorded.
The frozen check and the ECO's goals::

  PASS  frozen  ports, pins, pin_order, outline, placement, clock_tree: 0 changes
        note: placement: frozen.except allows 32 changes
        note: clock_tree: frozen.except allows 1 changes
  cells_added=261 (at most 338)  cells_removed=32 (at most 118)
  cells_resized=0 (at most 0)    cells_moved=0 (at most 0)
  nets_rerouted=400 (at most 425)

Own checks
----------

=================================  ===========================  ===========================
check                              release 1.0 layout           release 1.1 layout (ECO)
=================================  ===========================  ===========================
manufacturability rules            RULES PASS, 0, 0, 0          RULES PASS, 0, 0, 0
core_clk skew, ss / ff             0.374 / 0.192 ns             0.374 / 0.192 ns
core_clk insertion delay, ss / ff  3.385 / 1.279 ns             3.385 / 1.279 ns
register clock pins of core_clk    6,435                        6,436
utilization                        42.8%                        42.9%
scan shift                         9 of 9 chains, 916 to 952    9 of 9 chains, chain 2 at 918
four-state run                     no unknown output in 1,878   no unknown output in 1,878
                                   cycles                       cycles
idle check (RTL)                   IDLE PASS (1.0 RTL)          IDLE PASS (patched RTL)
flops behind clock gates           8,300 of 8,318 (99.8%)       8,301 of 8,319 (99.8%)
workload standard-cell power       46.324 mW                    46.379 mW
idle power                         2.215 mW, 4.8%               2.215 mW, 4.8%
pins with workload activity        99.999% (1 pin without)      99.999% (1 pin without)
=================================  ===========================  ===========================

The one pin without activity is ``u_line_ram.u_macro/wmask0[0]``, which the
SRAM model declares as a vector (doc/verification.rst, Idle-power check).

Hand-off of release 1.1
-----------------------

``make eco-handoff`` wrote the views of the ECO layout (GDS, LEF, netlist,
Liberty, SPEF and model SDCs at ss, tt and ff, netlist SDCs of both modes)
and its compliance report, and read them back one corner a session; every
read was clean. The compliance report::

  Result: PASS
  Rule 1 (clock trunks): violations 0
  Rule 2 (padding of wide cells): violations 0
  Rule 3 (reserved met4 tracks, fill counted): violations 0

The hand-off read at ss, model against netlist, in ns (``compare.txt``; the
difference is the largest of the group's ports, model less netlist)::

  corner         ports          dir  check   netlist    model     worst   largest
  ss_100C_1v60   core_*         in   setup    10.512   10.512    +0.000    +0.000
  ss_100C_1v60   res_*          in   hold      0.771    0.770    -0.001    -0.001
  ss_100C_1v60   res_*          in   setup     2.100    2.100    +0.000    +0.000
  ss_100C_1v60   res_*          out  hold      0.874    0.787    -0.087    -0.089
  ss_100C_1v60   res_*          out  setup     4.831    4.738    -0.093    -0.094
  ss_100C_1v60   ring_*         in   hold      0.560    0.560    +0.000    -0.001
  ss_100C_1v60   ring_*         in   setup    22.866   22.863    -0.003    -0.003
  ss_100C_1v60   ring_*         out  hold      0.832    0.752    -0.080    -0.080
  ss_100C_1v60   ring_*         out  setup    27.104   27.019    -0.085    -0.085
  ss_100C_1v60   scan_*         in   hold      0.806    0.806    +0.000    +0.001
  ss_100C_1v60   scan_*         in   setup     2.411    2.411    +0.000    -0.003
  ss_100C_1v60   scan_*         out  hold      1.059    0.949    -0.110    -0.110
  ss_100C_1v60   scan_*         out  setup     3.469    3.462    -0.007    -0.112
  ss_100C_1v60   src_*          in   hold      1.199    1.197    -0.002    -0.002
  ss_100C_1v60   src_*          in   setup     1.396    1.396    +0.000    +0.001
  ss_100C_1v60   src_*          out  hold      1.554    1.467    -0.087    -0.087
  ss_100C_1v60   src_*          out  setup     5.368    5.276    -0.092    -0.092

No port check reads better in the model than on the netlist by more than
1 ps at any of the three corners (the largest is +0.001 ns); outputs read up
to 0.112 ns worse, on the safe side, as for 1.0.

Before and after
----------------

=============================  =====================  =====================
figure                         release 1.0 (run 013)  release 1.1 (run 013)
=============================  =====================  =====================
setup slack, ss                +0.392 ns              +0.392 ns
hold slack, ff                 +0.092 ns              +0.092 ns
power at tt (workload)         125.59 mW              125.64 mW
synthesized cells              33,745                 33,561
placed cells                   43,351                 43,584
cell area                      528,433 um2            529,913 um2
core_clk skew at ss            0.374 ns               0.374 ns
core_clk insertion delay, ss   3.385 ns               3.385 ns
global route overflow          4                      4, no marker added
IR drop                        0.35%                  0.35%
=============================  =====================  =====================

The ECO's cells are 261 added (169 of the patch, 86 of repair, and antenna
diodes) and 32 removed; no kept cell moved or changed size, and 400 nets were
routed again. The global route overflow of 1.1 is 1.0's: the ECO's
incremental global route added no congestion marker (GRT-1279), and detailed
routing ended with 0 violations.

Not run
-------

The integration notes' generated tables were then written from this build's
ECO layout by ``scripts/integration_tables.sh`` on ``build/eco/build`` (the
script behind ``make integration-tables``, pointed at the ECO's build folder),
and the picture of the layout from its final DEF. The cell accounting of
record 010 was not repeated for the ECO, and the placement and congestion
pictures stay those of release 1.0.
