Run 017: idle share at 78 MHz and the setup loss of 2.0 at 90 MHz
=================================================================

Two measurements on the signed-off 2.0 layout (9b83ee4, run 016). Both were
made in work trees of the commits named below, next to the main one, and
read the release build without writing to it. Nothing of the release layout
was rebuilt for the first. For the second, the clock-tree stage and the
global-route step were run again from the release's placed database in
scratch folders. The router ran on three threads and the simulator on one.

017a: idle share of the standard grade
--------------------------------------

The own power check of run 016 judged the idle share at 90 MHz only. Leakage
does not scale with the clock, so the share was expected to be largest at the
standard grade's 78 MHz. The workload was simulated on the release netlist of
the hand-off views at 12.82 ns with ``scripts/workload_saif.sh``, and
``scripts/power_check.tcl`` then read the release's final database with its
typical SPEF at ``CORE_PERIOD = 12.82``, which is what ``make own-power`` runs
with ``OWN_POWER_PERIOD = 12.82``. The simulator built the netlist on one
thread in place of the script's eight, and the bench ran as before::

  test workload: 6048 result words checked in 26292 cycles, 2809 with the core idle
  BENCH PASS
  workload_saif: .../saif/workload.saif, core period 12.82 ns

  PASS  99.999% of cell pins take the workload's activity, limit 99%
        workload: 45.145 mW of standard-cell power (.../saif/workload.saif), core_clk at 12.82 ns in the SDC
        idle: 2.103 mW (inputs quiet, 21 clock gates closed)
  PASS  idle power 4.7% of the workload's, limit 15%

As a control, the same power check on the release's own 90 MHz activity
gave the figures of run 016 again (51.345 and 2.422 mW, 4.7%).

The share does not grow at the lower clock. It is 4.66% at 78 MHz against
4.72% at 90 MHz. The standard cells leak about 0.2 uW at tt
(``report_power`` on the same database), so the idle power is almost all
the clock trees ahead of the closed gates, and it falls with the clock
(2.422 to 2.103 mW is a ratio of 0.868, the periods give 0.867).

==============================  ==============  ==============
figure                          ``rmd90``       ``rmd``
==============================  ==============  ==============
core period                     11.11 ns        12.82 ns
workload standard-cell power    51.345 mW       45.145 mW
idle standard-cell power        2.422 mW        2.103 mW
idle share (limit 15%)          4.7%            4.7%
measured in                     run 016         run 017
==============================  ==============  ==============

017b: setup at 90 MHz
---------------------

Sign-off setup at 90 MHz fell from +0.437 ns in run 015 to +0.220 ns in run
016. Both layouts share one placement, so the loss arises in the clock-tree
stage or later.

None of run 015's databases from the clock tree on is left. The build folder
that run 015 was made in now holds the release's tree (its ``4_cts.odb`` is
the same file as the release build's), and the other build folders on the
machine hold the release layout or older placements.

Note that 597d195, the commit of run 015's record, already contains 8f8b469,
and its clock-tree inputs equal those of 9b83ee4, so its tree is the
release's. Run 015's layout was built before 8f8b469, with the clock-tree
files that 7f8eb06 (the parent of 8f8b469) holds.

The clock-tree stage of 7f8eb06, 597d195 and 9b83ee4 was rebuilt from the
release's ``3_place.odb`` with ``NUM_CORES=3``, and the global-route step
(``5_1_grt``) of 7f8eb06 and 9b83ee4 after it. The rebuilt trees of 597d195
and 9b83ee4 are byte for byte the release's ``4_cts.odb`` and ``4_cts.def``,
and 9b83ee4's ``5_1_grt.odb`` is the release's as well. The 7f8eb06 rebuild
gave the figures of run 015's build log: the same tree, the same repair
counts, +0.425 ns after the tree and +0.407 ns after global routing on the
repair's own estimates.

The tree and the flops
~~~~~~~~~~~~~~~~~~~~~~

The tree is the same. Every one of the 8,339 register clock pins arrives
within 16 ps of its time in the other tree at ss (mean +1 ps), and the worst
paths below launch at about 3.01 ns and capture at about 2.71 ns in both. No
flop moved more than 6 um between the two builds, the SRAM capture flops
included.

=====================================  ================  ================
core_clk tree                          7f8eb06 (015)     9b83ee4 (2.0)
=====================================  ================  ================
clock buffers, register tree           799               799
latency by the tree builder (ps)       2643.5 - 2847.4   2643.5 - 2846.9
skew by the tree builder (ps)          203.9             203.4
tree wire (um)                         120,368           120,247
SRAM tree feed, pins at (ns)           3.014 - 3.090     3.011 - 3.092
insertion at ss, flow report (ns)      2.683 - 3.188     2.683 - 3.187
=====================================  ================  ================

The repair
~~~~~~~~~~

The timing repair in the hook after the tree took a different course. Both
repairs started 0.684 ns short of their margin with 1,682 endpoints failing,
and their first pass, which sizes cells and swaps pins, ended alike with 99.
With the boxes in place, the buffering pass that followed met every
endpoint, and the logic-rebuilding pass after it was kept. Without the boxes,
the buffering pass left 123 endpoints failing, the rebuilding pass was taken
back, and the repair reached its target later with less work.

=====================================  ================  ================
repair after the tree                  7f8eb06 (015)     9b83ee4 (2.0)
=====================================  ================  ================
failing after the buffering pass       0                 123
first logic-rebuilding pass            kept              taken back
buffers removed                        1,582             1,117
buffers inserted                       1,226             978
cells resized (up)                     9,990 (7,772)     8,884 (6,718)
cones of logic rebuilt                 751               295
hold buffers                           936               889
worst setup at ss after it             +0.424 ns         +0.335 ns
endpoints under 0.5 ns                 16                51
=====================================  ================  ================

The repair after global routing then started with less in hand. In 2.0 it
began 0.051 ns short of its margin on two endpoints. Its last pass, which
sizes all cells together for slack and area, changed another 1,057 cells,
and 948 cells came out smaller in all (45 with run 015's tree, whose last
pass changed none). The worst setup after global routing fell to +0.158 ns,
where run 015's tree kept +0.399 ns (the flow's timing report of ``5_1_grt``).

Setup at ss by group (``scripts/timing_groups.tcl``, propagated clocks,
placement estimates, 11.11 ns), worst slack in ns:

=========================================================  =======  =======  =======  =======
group                                                      015 cts  2.0 cts  015 grt  2.0 grt
=========================================================  =======  =======  =======  =======
``u_front.u_ref_fetch -> u_predictor.u_projection``        0.477    0.335    0.536    0.200
``u_cost -> u_cost``                                       0.469    0.358    0.453    0.232
``u_predictor.u_projection -> u_predictor.g_lane``         0.494    0.363    0.689    0.239
``u_front.u_tile_path -> u_cost``                          0.424    0.353    0.480    0.311
``u_predictor.g_lane -> u_cost``                           over 1   0.355    0.527    0.521
``u_predictor.u_projection -> u_predictor.u_projection``   0.768    0.501    0.908    0.516
``u_front.u_sequencer -> u_predictor.u_projection``        0.514    0.467    over 1   0.708
``src_*`` inputs                                           0.641    0.690    1.249    0.496
``res_ready`` input                                        1.670    1.255    1.665    1.255
=========================================================  =======  =======  =======  =======

No port group and no register group was negative in any of the four. The
DC sum, the SATD accumulation and the interpolation lanes lost the most,
which are the three worst paths of run 016's sign-off.

The DC sum shows how. Its worst path in 2.0 after global routing,
``active_above[41]`` to ``dc_part[20]`` (the sign-off's worst path of run
016), runs through a ripple of nine full adders at +0.200 ns. In run 015's
tree the same path reads +0.583 ns: the repair had rebuilt the cone at the
fifth adder (``remap12111``, ``remap12112`` and ``remap11171`` in place of
``_50132_`` and ``_50133_``), which takes about 0.4 ns off the carry. The
SATD paths kept smaller cells in 2.0 where run 015's repair had sized them
up (``maj3_4`` for ``maj3_2``, ``nand2_2`` for ``nand2_1``,
``o2bb2ai_2`` for ``o2bb2ai_1``).

Boxes off after the repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two scratch variants of the flow placed the boxes' removal elsewhere in the
clock-tree stage. With the tree built in the boxes and the boxes removed just
before the repair, the repair ended at +0.314 ns, and +0.255 ns after global
routing, so the tree does not carry the gain. With the boxes removed just
after the repair, the stage gave the same repair as run 015 (+0.424 ns), and
the same ``4_cts.odb`` whether it was made from 7f8eb06 or from 9b83ee4. That
variant of 9b83ee4 was taken through routing and the final reports, and then
through the sign-off's slack and placement checks alone::

  signoff run signoff/rmd90.toml -D build=SCRATCH --only slack,placement
  PASS  placement    4 of 4 items passed, 165 s
  PASS  slack        48 of 48 items passed, 470 s
  figures: ... cell_area_um2=5.4499e+05 period_ns=11.11 setup_slack_ns=0.43345 hold_slack_ns=0.11935

Its worst path is run 015's, ``source_q[192]`` to
``u_cost.g_lane[1].u_lane.row_coef[2][0][9]`` (+0.433 ns), ahead of the DC
sum (+0.470 ns). Repair buffers can still stand where the boxes were, but the
boxes are gone from the database by the end of the stage, and the placement
rule passes.

The cause
~~~~~~~~~

The setup lost at 90 MHz was lost in the timing repair after the clock tree,
not in the tree. Once the boxes were taken off before the tree, the repair
did less: fewer buffers and upsized cells and fewer rebuilt cones, among them
the cone that shortened the DC sum's carry ripple. It stopped as soon as every
endpoint met its margin, so what it left above that margin came out lower.
The repair after global routing then started short of its margin and traded
slack for area on 948 cells. We did not trace inside the router why the
boxes change the repair's course. Both runs without the boxes during the
repair ended lower (+0.335 and +0.314 ns), and both with them at +0.424 ns.

=====================================  ============  ============  ================
figure                                 run 015       run 016       boxes off after
                                                                   the repair
=====================================  ============  ============  ================
clock-tree files                       7f8eb06       9b83ee4       9b83ee4 variant
setup at ss after the tree (flow)      +0.424 ns     +0.335 ns     +0.424 ns
setup at ss after global route (flow)  +0.399 ns     +0.158 ns     +0.401 ns
setup at ss, flow's final report       +0.339 ns     +0.079 ns     +0.337 ns
sign-off setup at 90 MHz               +0.437 ns     +0.220 ns     +0.433 ns
sign-off hold at ff                    +0.120 ns     +0.109 ns     +0.119 ns
cell area (um2)                        544,649       538,008       544,990
=====================================  ============  ============  ================

The variant's sign-off figures come from its slack check alone. The last
three rows of run 015 and run 016 are the figures of their records,
and the flow's final report of run 015 is that of its record as well. The
rows after the tree and after global routing come from the stages rebuilt
here, and run 016's final report is the release build's.

Not run
-------

Routing and sign-off of the rebuilt 7f8eb06 tree were not run, since its
stages repeated run 015's build log. The variant with the boxes removed after
the repair passed only the slack and placement checks. Its antenna, DRC, LVS,
gate simulation, power, IR drop and the remaining checks were not run, and it
is not part of any commit. The idle share was measured at the typical corner
only, as the power check does.
