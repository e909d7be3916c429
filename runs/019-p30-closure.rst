Run 019: closure of the 720p30 part
===================================

Run 018 left the 720p30 part signed off at its freeze outline, with two
congestion hot spots in its datapath and 1,065 hold buffers. This run traced
both to their causes on run 018's layout, tried three placement settings
against the hot spots (019a to 019c) and two hold margins (019d and 019e),
each from an empty floorplan stage at eight threads, and built the part
with the two settings that were kept (019, commit 7f68192). The RTL, the
outline and the constraints did not change, and neither did anything that
the 720p60 part builds with: its final DEF at 7f68192 is byte for byte that
of release 2.0 (SHA-256 c8ca055e...).

The hot spots
-------------

``scripts/congestion_nets.py`` joins the gcells above 95% of their derated
tracks into spots and counts the global-route guides of every net through
them, by the units that the net joins. On run 018 both spots are short of
vertical tracks on met2 alone, while met1, met3 and met4 stay between 66% and
78%:

.. code-block:: text

  hot spot 1: 403 gcells in (1394, 607) to (1594, 745) um, peak 128% at (1477, 642) um, 1484 nets
                                                   nets    met1      met2      met3      met4
    track supply (gcell tracks)                            6543      5440      3271      2418
    all nets                                       1484  4832 74%  5919 109%  2444 75%  1596 66%
    u_front.u_ref_fetch (within)                   1177  3828 59%  4841  89%  1890 58%  1212 50%
    u_front.u_ref_fetch -> u_predictor.u_projection 152   576  9%   629  12%   354 11%   129  5%

  hot spot 2: 204 gcells in (1642, 966) to (1780, 1090) um, peak 128% at (1711, 1035) um, 753 nets
    all nets                                        753  2363 71%  3033 110%  1288 78%   845 69%
    u_predictor.u_projection (within)               587  2061 62%  2754 100%  1009 61%   757 62%
    u_predictor.u_projection -> u_predictor.g_lane   76   136  4%   108   4%    52  3%    23  2%

The first spot is the reference fetch's own network (``active_above``,
``active_left``, ``active_corner_a`` and ``line_above``) with 152 nets on to
the projection. The second lies among the interpolation lanes, but its nets
are the projection's slope network (``slope`` and ``slope_tap``). Neither spot
is denser in cell area than the rest of the datapath (0.33 and 0.34 against
0.31, in 25 um bins of ``3_place.def``). Their cells are a21oi, a22o, o22ai
and nand2 of 6.2 to 6.7 um2 on average against 12.2 um2 over the datapath,
so they carry about twice the signal pins per um2. The placer spreads by
cell area only, so it never sees that.

The hole inside the datapath (about 1340 to 1570 um in x and 830 to 1040 um
in y, a cell density of 0.09) holds no blockage, region or group. The units
stand round it in a ring (tile path, reference fetch, projection,
interpolation lanes and SATD lane), and only five nets of ``3_place.def``
reach more than 100 um past its middle on all four sides, four of them
clocks. No signal net pulls a cell in, and the wire-length placement before
the ports are placed already leaves a slot about 75 um wide there, which
timing-driven placement widens to about 200 um. The north-east corner and
the pocket under bank column 0 stay empty for the same reason: no pin or net
draws logic there, and at a density target of 0.40 the cells need about a
third of the 2.01 mm2 of free rows.

019a to 019c: placement against the hot spots
---------------------------------------------

019a gave every cell one site of room on each side in global placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``), which adds about 37% to the
small cells of the spots and 7% to a scan flop, and so lowers pin density
most where it is highest. 019b made the placer's routability passes inflate
cells in crowded gcells twice as steeply. 019c took both. Each was built
through global routing and judged there.

=====================================  ==========  ==========  ==========  ==========
figure                                 018         019a        019b        019c
=====================================  ==========  ==========  ==========  ==========
map peak                               128%        123%        123%        128%
gcells above 100%                      236         76          144         86
overflow, main pass (edges, tracks)    7, 7        5, 5        0           3, 3
overflow at the end                    2, 2        0           0           3, 3
router's tightest area                 113%        110%        109%        108%
share of the die above 100%            0.7%        0.2%        0.4%        0.3%
``src_*`` inputs (ns)                  +2.261      +2.151      +2.351      +2.174
``res_ready`` input (ns)               +3.063      +3.096      +3.075      +3.102
``u_sequencer`` to ``u_projection``    +0.293      +0.700      +0.730      +0.618
``g_lane`` to ``u_cost``               +0.385      +0.606      +0.481      +0.614
``u_ref_fetch`` to ``u_projection``    +0.419      +0.549      +0.514      +0.540
``u_cost`` to ``u_cost``               +0.519      +0.696      +0.499      +0.616
placed cells (no taps or macros)       24,673      25,047      24,677      25,043
setup / hold after global routing      +0.452 /    +0.612 /    +0.272 /    +0.418 /
(flow, ns)                             +0.148      +0.144      +0.149      +0.145
=====================================  ==========  ==========  ==========  ==========

The map figures are those of ``flow/congestion_map.py``, placed setup is
``scripts/timing_groups.tcl`` on ``3_place.odb`` at 12.82 ns with ideal
clocks, and the overflow counts gcell edges over their derated capacity.

019a is kept. It lowered every congestion figure, and the worst placed setup
rose from +0.293 to +0.549 ns. It lost 0.110 ns on the ``src_*`` inputs,
which keep +2.151 ns: the input buffer of ``src_valid`` came out as a buf_1 on
a 0.113 pF net where run 018 had a buf_6. 019b cleared the router's overflow
in its main pass but lost 0.020 ns in ``u_cost`` and 0.18 ns of the flow's
setup after global routing, and 019c did not lower the peak and ended 3
tracks over. Neither was kept. The reference fetch's spot moved into the
former hole in 019a, which is now used.

019d and 019e: the hold margin
------------------------------

Run 018 added 1,065 hold buffers (4,036 um2), nearly all after the tree, and
the sign-off read +0.133 ns of hold at ff. ``scripts/hold_report.py`` follows
each chain of hold buffers to the pins it serves. All but sixteen serve the
configuration ring on ``ring_clk``: the hops from one ``u_config.staging``
flop to the next and from ``staging`` to ``live_lambda``, which sit at 0.10
to 0.16 ns in the flow without buffers. The repair's 0.15 ns margin, not a
failing path, called for them.

===========================  ========  ========  ==========  ===========
class (run 018)              mode      buffers   area (um2)  power (uW)
===========================  ========  ========  ==========  ===========
``ring_clk`` D pins          func      854       3,212       1.05
``ring_clk`` D and scan in   both      101       379         0.21
``ring_clk`` scan inputs     shift     94        353         0.13
``core_clk`` SRAM pins       func      8         60          1.26
``core_clk`` scan inputs     shift     6         23          0.04
``core_clk`` reset pins      func      1         5           0.00
NAND gate input              func      1         4           0.05
after the tree (4_1_cts)               836       3,176       2.34
after global routing                   229       860         0.40
===========================  ========  ========  ==========  ===========

The 0.00 mW of record 018 is 2.7 uW rounded. The ring is loaded once before
the CTUs and holds still through the workload, so the buffers on its paths
toggle about 60,000 times a second against 156 million for ``core_clk``.

We then compared the flow's hold with the sign-off's, endpoint by endpoint
at ff, on the flow's placement estimate after the tree, its global-route
estimate and its own extraction of the final layout. The global-route
estimate is the one that counts, since that repair is the last and sees
every endpoint. On the 6,729 endpoints that the flow put within 0.3 ns, the
sign-off read at most 0.054 ns less (the reset pin of
``u_front.u_ref_fetch.line_stage1[5]``, functional mode), 0.049 ns on the
buffered endpoints and 0.031 ns on the sign-off's 100 worst. The worst
endpoints read the same in both modes. The margin is therefore 0.054 ns plus
0.02 ns for paths that a new layout routes differently, 0.074 ns, rounded up
to 10 ps as 0.08 ns, for the 720p30 part only.

019d tried 0.075 ns. The repair added 22 buffers, but the rule ECO left one
clock trunk (``clknet_3_1_0__00351_``) on met2 for 2.2 um beside a pin after
its eight rounds, and the rules check failed. 019e, at 0.08 ns, added 26
buffers, left no rule fault and read +0.086 ns of hold in both modes in a
partial sign-off (``--only slack``), with setup at +0.396 ns. The difference
between 019d and 019e in the rule ECO is the router's, not the margin's, and
the ECO's weakness stands below.

019: the closed layout
----------------------

019 builds the part with both settings (commit 7f68192, eight threads, from
an empty floorplan stage). Placement is 019a's to the byte, since the margin
enters after it. Placed setup at ss, 12.82 ns, ideal clocks:

=============================================  ==========  =========
group                                          worst (ns)  endpoints
=============================================  ==========  =========
``src_*`` inputs                               +2.151      566
``res_ready`` input                            +3.096      153
``res_*`` outputs                              +5.177      35
scan outputs                                   +4.318      10
``u_ref_fetch`` to ``u_projection``            +0.549      8
``u_projection`` to ``g_lane``                 +0.584      38
``g_lane`` to ``u_cost``                       +0.606      8
=============================================  ==========  =========

Global routing ended with 2 gcell edges over their derated capacity by 2
tracks, each with free tracks, and the router's tightest area at 106% with
0.2% of the die above 100% (113% and 0.7% in run 018). The congestion map
(``doc/images/p30/congestion.png``) has 67 gcells above 100% against 236,
with a peak of 123%. Its largest spot is still the reference fetch's network
(142 gcells, met2 at 108%), now in the former hole, and the projection's
slope network is the second (74 gcells, met2 at 105%). Detailed routing and
the rule ECO left no violation, and the rules check passed.

The repair after the tree restructured logic this time (983 cells of
``remap``, with 1,120 removed), which run 018's did not, and only 3 hold
buffers remain (two after global routing, one after the tree). The part has
26,899 cells without fill and taps, against 27,190 in run 018.

The whole sign-off of ``rmd_p30`` ran on this build with the figures
recorded (``make PART=p30 NUM_CORES=8 -o views signoff-rmd_p30
SIGNOFF_FLAGS=--record``, 36 minutes beside the own checks):

.. code-block:: text

  PASS  ir           2 of 2 items passed, 854 s
  PASS  mutants      2 of 2 items passed, 935 s
  PASS  lvs          12 of 12 items passed, 1402 s
  PASS  rtl          7 of 7 items passed, 1800 s
  PASS  drc          3 of 3 items passed, 2182 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rmd_p30: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  setup/func/ss_100C_1v60 0.86276 ns, u_predictor.g_lane[6].u_lane.result[5] to u_cost.g_lane[0].u_lane.row_coef[1][0][10]
  hold/func/ff_n40C_1v95 0.070458 ns, g_bank[1].u_ram.read_issued to u_front.u_tile_path.bank_rd_addr[15]/SCD
  drop/VDD 0.2645 % (at most 3), 4.76 mV at g_bank[2].u_ram.u_macro
  power 75.38 mW on the run test=workload, mode func, corner tt_025C_1v80
  goals: bench_ctu_cycles 1736 (at most 2100), die_area_um2 3.7092e+06 (3.704e+06 to 3.714e+06)

The outline, now a goal of the part's locked limits, passes. Setup rose to
+0.863 ns, and the DC sum is no longer the worst path: the repair after the
tree restructured its cone, and the worst path is now an interpolation lane
into the SATD lane's row coefficients. Hold came to +0.070 ns, on a scan
input, in both modes. ``scripts/hold_report.py`` on this layout puts the
widest gap between the flow's hold after global routing and the sign-off's
at 0.070 ns (``u_front.u_ref_fetch.line_wr_addr[9]`` scan input), against the
0.054 ns of run 018 and inside the 0.074 ns that the margin covers. The
allowance of 0.02 ns thus held with 4 ps to spare, which is thin, so a
change to the part's layout must look at this figure again.

The project's own checks of this build did not complete in the main build
folder. A report target had been called there with four threads, which
rewrote the stage hashes, so the own-check run set about rebuilding the
layout, and two make calls on the same folder then collided in the tree
step. The rules, clock, scan, four-state and idle checks had passed before
that. The own checks were run again whole on the release clone of 12550d7
(run 020), whose final DEF is this one to the byte, and all passed:

=========================  ==========================================
check                      result (run 020, same layout)
=========================  ==========================================
rules                      RULES PASS, 0, 0 and 0 violations
utilization                44.9%
``core_clk`` at ss         skew 0.215 ns, insertion delay 2.680 ns
``core_clk`` at ff         skew 0.083 ns, insertion delay 0.964 ns
``ring_clk`` at ss         skew 0.157 ns, insertion delay 2.385 ns
scan shift                 10 of 10 chains shift
four-state run             no unknown control output in 2,654 cycles
idle check                 IDLE PASS in all twelve runs
clock gates                6,102 of 6,116 flip-flops gated (99.8%)
idle power                 1.192 mW against 28.299 mW, 4.2%
capture distance           worst 50.7 um, 168 of 168 pins
reference-copy proof       prove and cover pass
=========================  ==========================================

Before and after
----------------

==============================  ==============  ==============
figure                          018 (c1cc170)   019 (7f68192)
==============================  ==============  ==============
worst placed setup (ideal)      +0.293 ns       +0.549 ns
gcells above 100% (map)         236             67
map peak                        128%            123%
router's tightest area          113%, 0.7% of   106%, 0.2% of
                                the die over    the die over
global-route overflow (end)     2 edges, 2      2 edges, 2
                                tracks          tracks
hold buffers                    1,065           3
placed cells (no fill, taps)    27,190          26,899
cell area (sign-off)            352,975 um2     345,108 um2
wire length (sign-off)          1,837,410 um    1,981,743 um
setup at ss (sign-off)          +0.452 ns       +0.863 ns
hold at ff (sign-off)           +0.133 ns       +0.070 ns
power at tt, workload           74.94 mW        75.38 mW
static drop, VDD                0.26%           0.26%
utilization (own check)         45.1%           44.9%
core_clk skew, insertion at ss  0.213, 2.574    0.215, 2.680
                                ns              ns
==============================  ==============  ==============

Not run and open
----------------

The attempts 019a to 019d were judged at global routing or after the rule
ECO and were not signed off. 019e had a partial sign-off (``--only slack``)
only. Open points of the closed layout:

* The rule ECO left a clock trunk on met2 in 019d after its eight rounds,
  and cleared every fault in 019e and 019. It can fail again on another
  layout of either part, so each new layout needs the rules check, as the
  release run gives it.
* The gap between the flow's hold and the sign-off's came within 4 ps of the
  allowance on the closed layout.
* Two hot spots remain, the reference fetch's network and the projection's
  slope network, both on met2 at up to 123% of the derated tracks. They route
  without a violation.
* ``src_valid`` is driven by a buf_1 input buffer on a 0.113 pF net, so the
  ``src_*`` inputs read +2.151 ns after placement against +2.261 ns in run
  018. Nothing was done about it at that margin.
* The two settings are the 720p30 part's only. The 720p60 part's 2.0 layout
  has 1,010 hold buffers at the 0.15 ns margin and the same packing, and may
  gain from both, but it keeps the layout of release 2.0 here.
