Run 011: release 1.0
====================

Commit 756bff4 (tag ``v1.0``), cloned afresh into an empty work tree with
an empty build folder, then::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release
  make compliance images handoff-read cell-accounting NUM_CORES=8

The integration notes' tables were then written from this build by
``make integration-tables`` in a checkout of commit d2761d4, whose track
table also reads the abstract's obstructions.

The layout repeats run 010 exactly: the final DEF and the synthesized netlist
have the same SHA-256 as those of run 010 (whose layout was restarted from the
clock tree on an earlier placement), so run 010's cell accounting holds for
this build too. The sign-off's inputs differ from run 010's only in the
supply feed points, which now sit 0.8 um inside the ends of the straps on the
outline in place of 10 um inside.

Sign-off verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 5 s
  PASS  size         2 of 2 items passed, 19 s
  PASS  bench        16 of 16 items passed, 42 s
  PASS  coverage     3 of 3 items passed, 55 s
  PASS  structure    6 of 6 items passed, 71 s
  PASS  equiv        6 of 6 items passed, 172 s
  PASS  crossings    8 of 8 items passed, 227 s
  PASS  placement    4 of 4 items passed, 313 s
  PASS  antenna      1 of 1 items passed, 409 s
  PASS  grid         7 of 7 items passed, 434 s
  PASS  parasitics   3 of 3 items passed, 478 s
  PASS  electrical   19 of 19 items passed, 494 s
  PASS  slack        48 of 48 items passed, 502 s
  PASS  corners      12 of 12 items passed, 513 s
  PASS  gatesim      24 of 24 items passed, 578 s
  PASS  power        4 of 4 items passed, 652 s
  PASS  macros       15 of 15 items passed, 672 s
  PASS  clocks       16 of 16 items passed, 790 s
  PASS  constrained  19 of 19 items passed, 790 s
  PASS  exceptions   3 of 3 items passed, 791 s
  PASS  sdc          21 of 21 items passed, 791 s
  PASS  routing      6 of 6 items passed, 1045 s
  PASS  mutants      2 of 2 items passed, 1250 s
  PASS  ir           2 of 2 items passed, 1524 s
  PASS  lvs          12 of 12 items passed, 2403 s
  PASS  rtl          7 of 7 items passed, 2694 s
  PASS  drc          3 of 3 items passed, 3659 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those of run 010 in
``runs/signoff.csv``.

Own checks on the same build:

========================================  ==================================
check                                     result
========================================  ==================================
compliance report, rules 1, 2 and 3       0, 0 and 0 faults, RULES PASS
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

The make call ended without an error, so every own check passed as well.

Static drop: 0.35% on VDD (6.29 mV) and on VSS (6.27 mV), worst at bank 5's
supply pins (983, 776 um), with the supplies fed at the 296 strap ends.

Compliance report (``build/views/rmd/rmd_compliance.txt``), summary lines::

  Result: PASS
  Rule 1: clock trunks on met3 and met4 at twice the minimum spacing
    violations: 0
  Rule 2: one free site on each side of cells with six or more signal pins
    violations: 0
  Rule 3: no block met4 on the reserved tracks x = 0.46 + 4.6 m um outside the macros
    violations: 0

Hand-off read (``make handoff-read``), the Liberty model against the netlist
with SPEF, worst slack through each group of ports in ns (model less netlist):

======================  ========  ========
ports and check         ss        ff
======================  ========  ========
inputs, setup and hold  +-0.003   +-0.001
outputs, setup          -0.112    -0.042
outputs, hold           -0.110    -0.043
``core_rst_n``, setup   +3.474    +1.204
ring scan chains        +1.840    +0.626
======================  ========  ========

Every read was clean at ss, tt and ff. The model reads the five ports bounded
by ``set_max_delay -ignore_clock_latency`` too well, as the integration notes
state. The full table is in the integration notes (Hand-off constraints).

What was not done: the GDS was not compared with run 010's beyond the DEF
it was streamed from, and the hand-off views were read with the router's timer
only.
