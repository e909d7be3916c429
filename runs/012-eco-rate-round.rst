Run 012: the ECO of release 1.1 on the 1.0 database
====================================================

Release 1.1 rounds the rate term of the cost to nearest. The change is made
as an ECO on the routed database of release 1.0, with the RTL, model and test
changes as ``eco/rate_round.patch`` on a copy of the sources (doc/release.rst,
Release 1.1). This run is the first whole sign-off of the ECO's configuration,
``signoff/rmd_eco.toml``, in two builds: 012a on a copy of the release 1.0
build folder (flow of 8e03265), which failed, and 012 on a rebuild at
2a6c99c, which passed and recorded the ECO's figures (``--record``).

The ECO stage
-------------

The patched copy synthesizes to 33,561 cells, 184 fewer than the released
netlist, with every gate named anew, so the released database cannot simply
take the new netlist. The cone finder compares the two netlists by
simulation, with the same 4,096 random vectors at every register output,
port and macro output of both::

  Boundary pins compared: 22626
  Changed pins: 30
  Registers given an enable multiplexer: 2
  New cells: 1
  Cone gates: 166

The 30 pins are the D inputs of ``rate_mpm0[8:0]``, ``rate_mpm12[9:0]`` and
``rate_other[10:0]``. The two registers are ``rate[9]`` and ``rate[20]``,
bit 9 of each lane's rate, which now read the new ``rate_mpm0[9]``. Synthesis
gave them an enable pin in the patched netlist, so a multiplexer in front of
the kept flop stands in for it. A first version compared 1,024 vectors and
missed ``rate[9]``, because the MPM 0 select together with the new bit shows
in about one vector in 460, so a pin that reads a new register now counts as
changed whatever the simulation says. Structural comparison was tried first
and gave 6,790 changed pins, since synthesis restructures the whole netlist.

The ECO stage then gave::

  Released cones of the changed pins: 118 cells, 187 nets.
  New cells: 1 registers, 168 gates.
  Nets on the new cells before the clock and scan links: 238.
  Changed pins: 32.
  Cells removed as dead logic: 32.
  Clock of u_cost.u_ranker.rate_mpm0\[9\]$_DFFE_PP_: leaf clknet_leaf_86__00595_ of 182 under _00595_, its driver 15.0 um away.
  Scan: u_cost.u_ranker.rate_mpm0\[9\]$_DFFE_PP_ after u_cost.u_ranker.rate_other\[1\]$_DFFE_PP_ and before u_cost.u_ranker.rate_mpm12\[0\]$_DFFE_PP_.
  Repair cells: 86.
  Nets routed again: 332.

The first sweep of dead logic removed only 8 cells, because a full adder
whose sum output had lost its load still drove the next adder's carry. The
sweep now visits each cell again once a load of it is removed, which took out
all 32 (the truncated adders of ``rate_other`` and ``rate_mpm12`` and their
repair buffers). Before repair, worst setup slack on the global routes was
-7.71 ns: the new cones connect the lambda registers in ``u_front`` with the
ranker about 1 mm away, and the synthesized gates are of the smallest sizes.
Repair of the new logic alone (65 buffers for slew and load, 45 for setup,
sizing) took it to +0.40 ns; hold needed nothing. The first antenna repair
worked on every net of the design and put jumpers on 541 nets that the
released layout had already cleared in detailed routing, so antenna repair
and detailed routing now also keep every untouched net as it is
(``repair_antennas -spare_given``, with those nets under ``dont_touch``).
Detailed routing then ended with 0 violations, and the incremental global
route stored no congestion marker (GRT-1279: the 7 markers in its report are
those of the released route). The rule ECO's two passes found no fault of
rules 1 and 2.

The flow's own timing of the ECO layout equals the release's to within
5 ps: setup at ss +0.330 ns, hold at ff +0.136 ns on its extraction, as
for 1.0.

Run 012a
--------

All checks but three passed; parasitics, power and IR failed to read the
extracted parasitics::

  FAIL  parasitics   0 of 3 items passed, 516 s
  ERROR power        0 of 1 items passed, 666 s
          error run: the parasitics do not fit the layout (net u_cost.u_ranker.rate_mpm0\[9\]$_DFFE_PP_ not found)

The new flop had been created under its netlist name with bare brackets,
where every other register of the database has them escaped, so the DEF and
the extraction named it differently. The ECO now escapes them (2a6c99c), and
the run was stopped after the routing check.

Run 012
-------

Commit 2a6c99c in a work tree of its own, on a rebuild of release 1.0 (whose
final DEF has the same SHA-256 as run 011's, with the comment over
``SLEW_MARGIN`` changed), then::

  make eco-views NUM_CORES=8
  make eco-signoff-run NUM_CORES=8 SIGNOFF_FLAGS=--record

The lock was compared from the checkout (``PASS lock 1 of 1``); in the copy
it has nothing to compare. Verdict lines of the copy's run (the lock line's reason is
reworded here, since it names a folder outside the repository)::

  N/A   lock         (no locked copy beside the patched copy, so nothing was compared)
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  bench        16 of 16 items passed, 35 s
  PASS  structure    6 of 6 items passed, 60 s
  PASS  crossings    8 of 8 items passed, 203 s
  PASS  coverage     3 of 3 items passed, 256 s
  PASS  placement    4 of 4 items passed, 307 s
  PASS  antenna      1 of 1 items passed, 390 s
  PASS  equiv        6 of 6 items passed, 413 s
  PASS  gatesim      24 of 24 items passed, 472 s
  PASS  grid         7 of 7 items passed, 480 s
  PASS  power        4 of 4 items passed, 568 s
  PASS  parasitics   3 of 3 items passed, 586 s
  PASS  electrical   19 of 19 items passed, 594 s
  PASS  corners      12 of 12 items passed, 598 s
  PASS  slack        48 of 48 items passed, 598 s
  PASS  frozen       7 of 7 items passed, 614 s
  PASS  macros       15 of 15 items passed, 666 s
  PASS  constrained  19 of 19 items passed, 899 s
  PASS  clocks       16 of 16 items passed, 899 s
  PASS  exceptions   3 of 3 items passed, 899 s
  PASS  sdc          21 of 21 items passed, 900 s
  PASS  mutants      2 of 2 items passed, 908 s
  PASS  routing      6 of 6 items passed, 1143 s
  PASS  ir           2 of 2 items passed, 1544 s
  PASS  lvs          12 of 12 items passed, 2543 s
  PASS  rtl          7 of 7 items passed, 2881 s
  PASS  drc          3 of 3 items passed, 3832 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rmd-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen check and the ECO's goals::

  PASS  frozen  ports, pins, pin_order, outline, placement and clock_tree: 0 changes
        note: placement: frozen.except allows 32 changes
        note: clock_tree: frozen.except allows 1 changes
  cells_added=261 (at most 338)  cells_removed=32 (at most 118)
  cells_resized=0 (at most 0)    cells_moved=0 (at most 0)
  nets_rerouted=400 (at most 425)

The equivalence check proved all 8,319 registers' next states of the ECO
netlist equal to the resynthesized patched netlist, and the RTL check found
no difference from the patched RTL (355 compare points rest on random runs,
as for 1.0). The mutant draw left the same five survivors as release 1.0.

The own checks ran on the layout of run 012a, whose cells and wires are
those of run 012 but for the new flop's name: rules 0, 0, 0; clock skew and
insertion delay of core_clk as for 1.0 (0.374 ns and 3.385 ns at ss); scan
shift through all nine chains, chain 2 at 918 flops; no unknown control
output in 1,878 cycles of the four-state run; idle check passed on the
patched RTL.

Before and after
----------------

=============================  ==================  ==================
figure                         release 1.0 (011)   ECO (012)
=============================  ==================  ==================
setup slack, ss                +0.392047 ns        +0.392161 ns
hold slack, ff                 +0.092393 ns        +0.092393 ns
power, tt (workload)           125.587 mW          125.640 mW
synthesized cells              33,745              33,561 (patched)
placed cells                   43,351              43,584
cell area                      528,433 um2         529,913 um2
utilization                    42.85%              42.87%
IR drop                        0.349%              0.349%
global route overflow          4                   no new marker
=============================  ==================  ==================

The 233 more placed cells are the 261 added less the 32 removed and a few
cells that repair removed again; the frozen check counts every one of them.
