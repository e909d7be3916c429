Run 014: the 1.1 RTL at 90 MHz
==============================

The first build of release 2.0 took the RTL of release 1.1 (the rate-term
patch folded in at 1b400ad) through the whole flow at 11.11 ns, with the
constraints of 65f8b09, in which the core period is one variable. It was made
with ``make gds NUM_CORES=8`` from an empty build folder, and the setup slack
was then read by path group with ``scripts/timing_groups.tcl``, on the placed
database with ideal clocks and on the clock tree's database with propagated
clocks, both at ss with placement estimates.

Placed timing
-------------

No endpoint was negative at ss, in any port group or register group. The
register groups within 1 ns of failing, and every port group::

  group                                         worst_ns endpoints negative
  src_* inputs                                     0.998       828        0
  src_ready output                                 4.730         1        0
  res_ready input                                  1.988       153        0
  res_* outputs                                    3.465        35        0
  ring inputs                                     24.649        39        0
  ring_out output                                 27.112         1        0
  core_rst_n input                                 9.985         3        0
  scan inputs                                      3.748         9        0
  scan outputs                                     2.802         9        0

  u_front.u_ref_fetch -> u_predictor.u_projection     0.269        15        0
  u_predictor.u_projection -> u_predictor.g_lane     0.317       140        0
  u_front.u_tile_path -> u_cost                    0.344        69        0
  u_predictor.g_lane -> u_cost                     0.380        38        0
  u_cost -> u_cost                                 0.404       128        0
  u_front.u_sequencer -> u_predictor.u_projection     0.602        62        0
  u_loader -> u_front.u_sequencer                  0.663        10        0
  u_predictor.u_projection -> u_predictor.u_projection     0.851         6        0

The worst path is the DC sum of 1.1, ``active_left[57]`` to ``dc_part[20]``,
nine full adders in a ripple with 9.52 ns of arrival against 9.79 ns required.
The next groups are the interpolation lanes, the first Hadamard stage and the
SATD sum, all within 0.15 ns of it. The rank update (``u_cost.u_ranker``) is
not among the paths within 1 ns.

After the tree, with propagated clocks and the repair in the hook after it,
the worst register path was +0.313 ns (the same DC sum) and the port groups
read ``src_*`` +0.976 ns, ``res_ready`` +1.816 ns and ``res_*`` +3.130 ns. The
worst source path runs from ``src_valid`` through ten gates into
``u_loader.load_slot[4]``, with 3.06 ns of clock latency at launch and 2.88 ns
at capture.

The layout
----------

Global routing ended with 2 gcell edges over their capacity by 2 tracks, all
with free tracks, and detailed routing with 0 violations. The flow's final
report, on its own extraction, read +0.252 ns of setup slack at ss and
+0.129 ns of hold at ff.

``signoff run signoff/rmd90.toml --only slack,electrical,clocks,corners`` on
this layout passed all four::

  PASS  electrical   19 of 19 items passed, 349 s
  PASS  corners      12 of 12 items passed, 352 s
  PASS  slack        48 of 48 items passed, 353 s
  PASS  clocks       16 of 16 items passed, 520 s
  figures: period_ns=11.11 setup_slack_ns=0.35489 hold_slack_ns=0.11423

with clock skew 0.410 ns, mean clock arrival 3.102 ns at ss and the
slowest clock pin at 119.6 ps of slew at tt.

A whole sign-off of ``rmd90`` on a copy of this build passed every check that
it reached before it was stopped for the next layout (lock, design, size,
structure, equiv, crossings, antenna, coverage, bench, grid, placement,
parasitics, electrical, corners, slack, power, clocks, exceptions, sdc and
macros). Gate simulation, routing, mutants, IR drop, LVS, the RTL check and
DRC did not run on it.

The compliance report found rule 1 broken twice: the trunks
``clknet_2_0_0__00611_`` and ``clknet_4_5_0__00597_`` each jogged onto met2 for
0.68 um, between two met3 tracks, beside a reserved met4 track and a supply
via stack. The rule ECO's second pass rerouted both with every router seed
and got the same jogs each time. Rules 2 and 3 were clean.

Verdict
-------

The 1.1 RTL meets 90 MHz after placement with every port group positive, so
no RTL change is called for and the folded RTL is the RTL freeze of 2.0
(specification, Speed grades). The cuts that the plan expected (DC partial
sums, the cost add ahead of the rank update, a source input register, enable
flops off the critical endpoints) were not made. The two rule-1 faults are
taken up in run 015.

=======================  ==============  ==============
figure                   1.1 at 78 MHz   1.1 RTL at 90
=======================  ==============  ==============
period (ns)              12.82           11.11
setup slack at ss (ns)   +0.392          +0.355
hold slack at ff (ns)    +0.092          +0.114
rule 1 faults            0               2
=======================  ==============  ==============

The 1.1 column is run 013's sign-off of ``rmd``, the 90 MHz column the
partial sign-off of ``rmd90`` above.
