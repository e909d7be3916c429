Run 016: release 2.0
====================

Release 2.0 took three attempts at its sign-off, each on a clone of the
repository in a work tree beside the main one (``/work/rel20``) with an
empty build folder at its first make call, always at eight threads. Between
attempts the clone was brought up to the next commit with ``git pull`` and
make rebuilt only the stages whose inputs had changed.

016a: 597d195, antenna
----------------------

The clone, made at 7f8eb06 and brought to 597d195, built the layout with the
capture-flop boxes removed before the tree (8f8b469). ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release`` passed the placement rule that run 015
had failed, and every other check that it reached, but for one::

  FAIL  antenna      0 of 1 items passed, 588 s
          fail nets: 1 nets break an antenna rule: net2281 on met4 at g_bank[0].u_ram.u_macro/addr0[0] (ratio 444.40, at most 400.00)

The net runs from its driver down the west side of bank 0 on met4 for
15.6 um, then east on met3 along the bank's south edge to a via onto the met4
pin, with the pin's diode on the met3 branch. The router's own antenna check found no
fault there. The sign-off's gave the diode no credit on met4, and 15.6 um of met4
against the 0.06 um2 gate area gives a side ratio of 444. Other nets into
SRAM inputs carry up to 155 um of met4 and pass, with their diode credited.
The run was stopped, with the checks below still to come (DRC, LVS, IR,
mutants, the RTL check, clocks, routing and the rest).

The fix (f8d239e) does not count on the diode. A step of the route stage
finds the nets into SRAM inputs with more than 10 um of met4 (the limit
without a diode is about 14 um) and routes them again on met1 to met3. On the
2.0 layout it took eight nets, from 155.3 um down to 11.2 um of met4, and left
none over 10 um. Three nets with a fixed stub into their pin keep their
wiring.

016r: f8d239e, the record
-------------------------

The layout of f8d239e, built in the main build folder and in the clone, gave
the same final DEF (SHA-256 c8ca055e...). The figures of both grades were
recorded from the checks that give them, each grade in a work tree of its
own::

  signoff run signoff/rmd90.toml -D build=BUILD --record \
    --only bench,size,placement,routing,power,slack,constrained,exceptions,antenna

All nine checks passed in both grades, antenna among them, and the figures
went into ``runs/signoff.csv`` at 9b83ee4::

  rmd:   setup_slack_ns=1.9292 hold_slack_ns=0.109 power_mw=124.06 cell_area_um2=5.3801e+05
  rmd90: setup_slack_ns=0.21954 hold_slack_ns=0.109 power_mw=142.71 cell_area_um2=5.3801e+05

Setup at 90 MHz fell from run 015's +0.437 ns to +0.220 ns. The drop came
with the boxes' removal before the tree, since the attempt 016a read the same
+0.2195 ns before the met4 step existed: the tree and its repair were built
on a placement without the boxes' fences, and the worst path is again the DC
sum (``active_above[41]`` to ``dc_part[20]``), ahead of an interpolation lane
(+0.238 ns) and the SATD accumulation (+0.243 ns).

016: 9b83ee4, release
---------------------

The clone was brought to 9b83ee4, which adds the record of 016r to
f8d239e, so make rebuilt nothing but the views, and ran::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release
  make compliance handoff-read images cell-accounting NUM_CORES=8

The first call exited 0 after about 70 minutes. A second clone of 9b83ee4,
built by one ``make gds NUM_CORES=8`` from an empty build folder, gave the
same final DEF (SHA-256 c8ca055e...), so the release layout is rebuilt
exactly from the commit alone.

Sign-off verdict lines of ``rmd90`` (``rmd`` passed the same checks, its DRC
at 3,986 s)::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  bench        16 of 16 items passed, 56 s
  PASS  coverage     3 of 3 items passed, 60 s
  PASS  structure    6 of 6 items passed, 98 s
  PASS  equiv        6 of 6 items passed, 220 s
  PASS  crossings    8 of 8 items passed, 307 s
  PASS  placement    4 of 4 items passed, 583 s
  PASS  grid         7 of 7 items passed, 604 s
  PASS  antenna      1 of 1 items passed, 618 s
  PASS  gatesim      24 of 24 items passed, 644 s
  PASS  parasitics   3 of 3 items passed, 668 s
  PASS  electrical   19 of 19 items passed, 668 s
  PASS  slack        48 of 48 items passed, 678 s
  PASS  corners      12 of 12 items passed, 688 s
  PASS  power        4 of 4 items passed, 792 s
  PASS  constrained  19 of 19 items passed, 971 s
  PASS  clocks       16 of 16 items passed, 971 s
  PASS  exceptions   3 of 3 items passed, 971 s
  PASS  sdc          21 of 21 items passed, 971 s
  PASS  macros       15 of 15 items passed, 984 s
  PASS  routing      6 of 6 items passed, 1172 s
  PASS  mutants      2 of 2 items passed, 1484 s
  PASS  ir           2 of 2 items passed, 1724 s
  PASS  lvs          12 of 12 items passed, 2553 s
  PASS  rtl          7 of 7 items passed, 2790 s
  PASS  drc          3 of 3 items passed, 3951 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rmd90: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks on the same build:

========================================  ==================================
check                                     result
========================================  ==================================
compliance report, rules 1, 2 and 3       0, 0 and 0 faults, RULES PASS
utilization                               43.0%
core_clk skew and insertion at ss         0.310 ns and 3.109 ns (limits 0.6
                                          and 3.5)
core_clk skew and insertion at ff         0.110 ns and 1.134 ns
ring_clk skew and insertion at ss         0.203 ns and 2.737 ns
scan shift through every chain            9 of 9 chains, 916 to 952 flops
four-state run after reset                no unknown control output in
                                          1,878 cycles
idle check (RTL)                          IDLE PASS, every run
flops behind a clock gate                 8,301 of 8,319 (99.8%)
idle standard-cell power, 90 MHz          2.42 mW against 51.3 mW under
                                          the workload (4.7%)
SRAM read pin to capture flop             worst 49.8 um placed and routed
hand-off read, both grades                every read clean, no port more
                                          than 2 ps better in the model
========================================  ==================================

Cells that the layout adds (``make cell-accounting``): synthesis gives
34,662 signal cells, and the final layout has 45,318, with 11,398 added and
kept and 742 synthesized cells removed. By origin, buffer trees of repair
7,017 (3.9 mW), hold buffers 1,010, the clock trees 986 (12.1 mW), slew and
load repair 882, antenna diodes 609, restructured logic 585, port buffers 186
and ties 94. Most of the buffer trees come from timing-driven global
placement (5,569 inverters and buffers), which the 90 MHz constraints drive
harder than 1.1's.

Before and after, against release 1.1 (run 013):

==============================  ==================  ==================
figure                          1.1, 78 MHz         2.0
==============================  ==================  ==================
setup at ss, 78 MHz (ns)        +0.392              +1.929
setup at ss, 90 MHz (ns)        not closed          +0.220
hold at ff (ns)                 +0.092              +0.109
power at tt (mW)                125.6               124.1 (78 MHz),
                                                    142.7 (90 MHz)
placed cells (synthesized)      43,584 (33,561)     45,308 (34,652)
cell area (um2)                 529,913             538,008
utilization                     42.9%               43.0%
core_clk skew at ss (ns)        0.374               0.310
core_clk insertion at ss (ns)   3.385               3.109
global-route overflow           4                   2
cycles per CTU                  964                 964
==============================  ==================  ==================

CI (``.ci/run``, which calls ``make ci NUM_CORES=8``) passed from a fresh
clone of 9b83ee4 with an empty HOME in about 7 minutes: model tests, the
function checks of ``rmd`` with mutants, the lock of ``rmd90``, the flow
through placement with its checks, equivalence of the placed netlist and the
early sign-off of both grades.

Nothing was skipped. The own power check judges the idle share at 90 MHz
only, and the standard grade's share is not measured.

