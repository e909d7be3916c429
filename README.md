# Sieg-RMD: HEVC intra rough-mode-decision pre-selector

Sieg-RMD ranks the 35 HEVC intra modes for every prediction unit of a 32x32
CTU and hands the best eight, with the three most probable modes, to the
rate-distortion stage of a camera encoder. It works on 2:1 decimated luma and
holds its source window, line buffer and results in sky130 SRAM macros. The
block is built in sky130hd at ss 1.60 V 100 C in two parts from one set of
sources, chosen by the define `SATD_LANES`:

- the 720p60 part (`design.json`, two SATD lanes, 32 interpolation lanes, ten
  macros, die 3040.6 x 2031.8 um), one layout signed off as two speed grades,
  78 MHz (`rmd`) and 90 MHz (`rmd90`);
- the 720p30 part (`design_p30.json`, one SATD lane, 16 interpolation lanes,
  six macros, die 2355.2 x 1574.88 um), at 78 MHz (`rmd_p30`).

![Routed layout of the 720p60 part, release 4.0](doc/images/layout.png)

## Status

**Release 4.0 (commit 9d7368d, tag `v4.0`, run 023) is signed off for both
parts.** From a fresh clone with an empty build folder, the Makefile's
sign-off targets with the release bars (`make signoff-rmd_p30` beside `make
signoff-rmd`, then `make signoff-rmd90`, at eight threads, each with
`SIGNOFF_FLAGS=--release`) gave SIGNOFF PASS for `rmd_p30`, `rmd` and `rmd90`, 30 checks passed each, with
the record check against `runs/signoff.csv`, and the project's own checks of
both parts passed on the same builds. Release 4.0 gives the 720p60 part a new
layout of the same netlist, outline, pins, placement, macros and grid (runs
021 and 022). It replaces release 2.0's layout, since it passes every bar and
is no worse than 2.0 on any goal of the recovery. Its final DEF (SHA-256
7dbc46a0...) came out the same in the main build, in the release clone and
in a second clone. The 720p60 part's synthesized netlist is still that of
release 2.0, and its elaboration of the present RTL is proven equal to the
2.0 RTL freeze (`make equiv-freeze`, in CI). The 720p30 part is that of
release 3.0, and its final DEF (SHA-256 ae0ad2e6...) is 3.0's. No sign-off
item is pending; the three recovery goals that release 4.0 misses stand in
`tb/pending` as the project's own rows, which no check reads.

| goal (720p60 part) | release 2.0 and 3.0 | run, commit | release 4.0 | run, commit | 4.0 goal | from |
|---|---|---|---|---|---|---|
| setup at ss, 90 MHz | +0.220 ns | 016, 9b83ee4 (again 020, 021) | +0.404 ns | 023, 9d7368d | +0.40 ns, met | sign-off |
| placed cells (no fill or taps) | 45,308 | 016, 9b83ee4 (again 020, 021) | 44,161 | 023, 9d7368d | 42,300, missed | sign-off |
| standard-cell power, workload at tt, 78 MHz | 45.145 mW | 017, 9b83ee4; 021, 6f9412b | 43.407 mW | 023, 9d7368d | 42.88 mW, missed | own power check |
| same at 90 MHz | 51.345 mW | 016, 9b83ee4 | 49.367 mW | 023, main build of fed97f4 (same final DEF) | | own power check |
| clock trees, power at 78 MHz and cells | 12.1 mW, 986 | 021, 6f9412b | 10.1 mW, 746 | 023, main build of fed97f4 | lower | cell accounting |
| hold buffers | 1,010 (1,000 on `ring_clk`) | 021, 6f9412b | 6 (on `core_clk`: 3 SRAM pins, 3 scan inputs) | 023, main build of fed97f4 | as the margin calls for | hold report |
| gcells over their derated tracks, map peak | 479, 133% | 021, 6f9412b | 414, 128% | 023, main build of fed97f4 | lower | `scripts/congestion_nets.py` |
| global-route overflow at the end | 2 edges, 2 tracks | 016, 9b83ee4; 021, 6f9412b | 2 edges, 2 tracks | 023, 9d7368d | none, missed | router log |

Three goals are missed after the attempts of run 022: the placed cells, the
standard-cell power (43.407 mW at 78 MHz, 3.8% under 2.0's, where the goal
is 5%) and the overflow after global routing. Each stands in `tb/pending`
with its figure. The placed cells are mostly buffer trees that keep slew and
capacitance limits on long and wide nets (7,911, most of them from global placement, which 2.0's
placement keeps) and antenna diodes (641). Of the standard-cell power,
21.5 mW is the flip-flops', which the layout does not change. Global routing
ends 2 gcell edges over, each with free tracks, on the met2 hot spots of the
reference fetch; one site of room for every cell cut the edges from 6 to 2
on one attempt but cost 1,037 cells and 1.0 mW, and it would move the
placement.

The figures of the 720p60 part come from run 023 at 9d7368d unless the row
says otherwise.

| target | limit | standard grade, 78 MHz | fast grade, 90 MHz | run, commit | from |
|---|---|---|---|---|---|
| setup slack, ss 1.60 V 100 C, 5% OCV | 0 | +2.114 ns | +0.404 ns | 023, 9d7368d | sign-off |
| hold slack, ff -40 C 1.95 V | 0 | +0.107 ns | +0.107 ns | 023, 9d7368d | sign-off |
| cycles per CTU, sustained | 1,200 | 964 | 964 | 023, 9d7368d | bench `workload`, in the sign-off |
| power, workload at tt | | 122.3 mW | 140.7 mW | 023, 9d7368d | sign-off |
| static IR drop per rail, fed at both ends of every met5 strap | 3% | 0.34% (6.06 mV) | 0.39% (6.97 mV) | 023, 9d7368d | sign-off |
| clock skew, core_clk at ss | 0.6 ns | 0.316 ns | same layout | 023, 9d7368d | own clock check, views' SPEF of each corner |
| insertion delay, core_clk at ss | 3.5 ns | 2.981 ns | same layout | 023, 9d7368d | own clock check |
| die area (outline fixed at RTL freeze) | 6,170,000 to 6,185,000 um2 | 6,178,013 um2 | same | 023, 9d7368d | sign-off goal |
| utilization (cells, taps and macros over the core) | 45% at the freeze | 43.0% | same | 023, 9d7368d | own clock check's utilization item |
| flops behind clock gates | 90% | 99.8% (8,301 of 8,319) | same | 023, 9d7368d | own power check |
| idle standard-cell power against full load | 15% | 4.5% (1.96 mW against 43.4 mW) | 4.6% (2.26 mW against 49.4 mW) | 023, 9d7368d; 90 MHz on the main build of fed97f4 (same final DEF) | own power check, workload at 12.82 and 11.11 ns |
| scan chains within 10%, shift through every chain | 10% | 916 to 952 flops, 9 of 9 chains shift | same | 023, 9d7368d | own scan test |
| no unknown control output after reset | none | none in 1,878 cycles | same | 023, 9d7368d | own four-state run |
| SRAM read pin to capture flop | 100 um | 49.8 um | same | 023, 9d7368d | placed-design check |
| manufacturability rules, routed (rule 3 is checked outside the SRAM footprints, and 206 of the 661 reserved met4 tracks meet no SRAM) | 0 | 0, 0, 0 | same | 023, 9d7368d | own rules check; compliance report of the hand-off |
| DRC, LVS, antennas, router violations | 0 | 0 | 0 | 023, 9d7368d | sign-off |
| placed cells (no fill or taps) | about 37,000 | 44,161 | same | 023, 9d7368d | sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | 023, 9d7368d | sign-off, `--release` |

The 720p30 part is frozen at 7693a1c, with its outline fixed from that RTL
(core 2336.8 x 1558.56 um, die 2355.2 x 1574.88 um, a goal of its locked
limits). Its layout was closed in run 019: one site of room for every cell in
global placement against its two met2 hot spots, and a hold margin of 0.08 ns
set from the measured gap between the flow's hold and the sign-off's, in
place of 0.15 ns (record 019).

The figures of the 720p30 part come from run 020 at 12550d7, whose final
DEF release 4.0 keeps to the byte, unless the row says otherwise. Run 018 is
its first pass at the same outline, before closure.

| target | limit | 720p30 part, 78 MHz | run, commit | from |
|---|---|---|---|---|
| setup slack, ss 1.60 V 100 C, 5% OCV | 0 | +0.863 ns (interpolation lane into the SATD lane, `g_lane[6].result[5]` to `row_coef[1][0][10]`) | 020, 12550d7 | sign-off |
| hold slack, ff -40 C 1.95 V | 0 | +0.070 ns (scan input of `bank_rd_addr[15]`) | 020, 12550d7 | sign-off |
| cycles per CTU, sustained | 2,100 | 1,736 | 020, 12550d7 | bench `workload`, in the sign-off |
| power, workload at tt | | 75.4 mW | 020, 12550d7 | sign-off |
| static IR drop per rail, fed at both ends of every met5 strap | 3% | 0.26% (4.76 mV) | 020, 12550d7 | sign-off |
| clock skew, core_clk at ss | 0.6 ns | 0.215 ns | 020, 12550d7 | own clock check |
| insertion delay, core_clk at ss | 3.5 ns | 2.680 ns | 020, 12550d7 | own clock check |
| die area (outline fixed at the part's RTL freeze) | 3,704,000 to 3,714,000 um2 | 3,709,157 um2 (2355.2 x 1574.88 um) | 020, 12550d7 | sign-off goal |
| utilization (cells, taps and macros over the core) | 45% at the freeze | 44.9% | 020, 12550d7 | own clock check's utilization item |
| flops behind clock gates | 90% | 99.8% (6,102 of 6,116) | 020, 12550d7 | own power check |
| idle standard-cell power against full load | 15% | 4.2% (1.19 mW against 28.3 mW) | 020, 12550d7 | own power check, workload at 12.82 ns |
| scan chains within 10%, shift through every chain | 10% | 601 to 635 flops, 10 of 10 chains shift | 020, 12550d7 | own scan test |
| no unknown control output after reset | none | none in 2,654 cycles | 020, 12550d7 | own four-state run |
| SRAM read pin to capture flop | 100 um | 50.7 um | 020, 12550d7 | placed-design check |
| manufacturability rules, routed (rule 3 is checked outside the SRAM footprints, and 156 of the 512 reserved met4 tracks meet no SRAM) | 0 | 0, 0, 0 | 020, 12550d7 | own rules check; compliance report of the hand-off |
| DRC, LVS, antennas, router violations | 0 | 0 | 020, 12550d7 | sign-off |
| hold buffers | | 3 (1,065 before closure) | 020, 12550d7; 018, c1cc170 | cell accounting |
| global-route congestion, gcells over their derated tracks | | 67, peak 123% (236 and 128% before closure) | 019, 7f68192; 018, c1cc170 | `flow/congestion_map.py` |
| cells, synthesized (buffers and ties aside) and placed (no fill or taps) | 60,000 | 21,193 and 26,893 | 020, 12550d7 | sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed, release bars | 020, 12550d7 | sign-off, `--release` |

Open and weak points, as far as they are known:

- Timing through the SRAMs rests on their typical-only views and is an
  estimate, as are power and IR drop, which take the SRAMs' power from the
  specification's estimates (5 and 3 mW per macro at 78 MHz, 5.8 and 3.5 mW
  at 90 MHz).
- Setup slack of the 720p60 part at 90 MHz is +0.404 ns, 4 ps above the
  goal of release 4.0, on the DC sum of the projection unit (`dc_part[20]`).
  Taking the capture-flop boxes off after the repair that follows the tree,
  which gave +0.433 ns on 2.0's hold margin (run 017), lost setup twice on
  4.0's (run 022).
- The 720p60 part's hold margin of 0.10 ns covers the gap between the flow's
  hold after global routing and the sign-off's measured on 2.0's layout
  (0.067 ns) with an allowance of 0.033 ns. On 4.0's layout the widest gap is
  0.070 ns, so 0.030 ns of the allowance is left (record 023).
- The clock tree lever of release 4.0 took six attempts against the plan's
  three, since two trees broke a bar (the trunk rule, insertion delay) that
  the partial sign-offs did not show (record 022).
- Attempts 022d to 022o of run 022 ran on placements that the repair before
  placement had moved, pins with them. The kept settings were taken to 2.0's
  placement and pins in 022p, but the levers that those attempts rejected
  (capture boxes in 022h, padding, area recovery, the other trees) were not
  tried again on 2.0's placement.
- The 720p30 part still has two congestion hot spots (the reference fetch's
  network and the projection's slope network, met2 at up to 123% of the
  derated tracks), and the 720p60 part three (met2 at 105 to 109%). Both
  route without a violation.
- The 720p30 part's hold margin covers the measured gap between the flow's
  hold and the sign-off's with an allowance of 0.02 ns, of which 4 ps were
  left on the closed layout (record 019). A new layout of the part must
  check that gap again.
- The placed cell count of the 720p60 part, 44,161, is above the
  requirements' estimate of about 37,000 and the 42,300 of release 4.0's
  goal. Synthesis gives 34,662 cells, and the buffer trees (7,911), clock
  trees (746), antenna diodes (641) and slew repair (252) add most of the
  rest (record 023). The 720p30 part adds 5,700 cells net to its 21,199
  synthesized (record 019).
- The sign-off's antenna check gave one SRAM input's diode no credit on met4
  where the router's check found no fault. The route stage keeps nets into
  SRAM inputs under 10 um of met4, and the sign-off passes, but the
  difference between the two checks was not traced further (record 016).
- The rule-1 manufacturability rule is met by a scripted ECO after routing in
  two passes; the router alone leaves faults. On one scratch layout of the
  720p30 part (019d) and on four of the 720p60 part (022d, 022g, 022i, 022n)
  the ECO left clock trunks on met2 after its eight rounds, so every new
  layout needs the rules check.
- Five mutants survive the sign-off's mutant check in each part. None
  changes the ports. In the 720p60 part each fails the RTL-only idle check
  (`make own-idle`); in the 720p30 part four fail it and the fifth is shown
  by a proof to change nothing (`make PART=p30 own-proof`).
- Two lines of the 720p30 sequencer's PU table, and four of the 2-lane
  step tables in the 720p60 part, are passed by every CTU but counted as
  uncovered, because the simulator folds the tables on the part's parameter.
  The 720p60 part's coverage is therefore 1,406 of 1,410 lines, against 100%
  at release 2.0, and two branches of its reference fetch (a B PU's left
  fetch at the left edge or bottom row) are not taken by the twelve runs and
  were not traced further (doc/verification.rst, Release 3.0).
- Global routing leaves a few gcell edges over their derated capacity in
  both parts (2 edges by 2 tracks), each with free tracks; detailed routing
  clears them. Release 4.0's goal of none is missed for the 720p60 part.
- The Liberty models' SDCs hold the block's own tree delay at each corner in
  the latency-free bounds of `core_rst_n` and the ring-domain scan ports, so a
  top that changes those bounds must resolve them again (doc/integration.rst,
  Hand-off constraints).
- The cases `rounding` and `lambda_max` run after `narrow` and `borders` in
  the same runs, since the sign-off allows twelve runs, so a fault that
  breaks those cases hides them (doc/verification.rst).
- `make signoff` runs the three sign-offs one after another, because three at
  once could pass the machine's 47 GB, so a release run takes about three
  hours (3 h 8 min in run 020). Run 023 ran the 720p30 part's sign-off beside
  the standard grade's by their own targets, in 82 minutes, at a peak of 33.8
  GB of its processes with CI's checks running beside it on the machine.
  The idle-power run's netlist simulation takes about 50 minutes for the
  720p60 part.

## Using it

The test command, which CI runs, is

    make ci

It runs the model's unit tests and, for each part, the sign-off command's
lock, design, bench, coverage and mutant checks, the flow through placement
with its checks, the equivalence check of the placed netlist and the early
sign-off on the placed design (both grades of the 720p60 part), and for the
720p60 part the equivalence of its synthesized netlist with the 2.0 RTL
freeze. `.ci/run` passed in 13 minutes 46 seconds on a fresh clone of
f6d9a24 with HOME unset (it passed in 13.5 minutes at 11ff965 as well). `PART=p30` selects the 720p30 part for every target below
(builds in `build/p30/`); the default is the 720p60 part.

| target | what it builds |
|---|---|
| `make synth` | the synthesized netlist in `build/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `finish`, `gds` | the layout, stage by stage, in `build/layout/` |
| `make check`, `check-placed` | flow and floorplan checks of the placed design |
| `make equiv-synth`, `equiv`, `equiv-freeze` | equivalence of the synthesized and placed netlists with the RTL, and of the 720p60 netlist with the 2.0 RTL freeze |
| `make views` | hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, and each grade's SDCs |
| `make handoff-read` | the hand-off views read one corner at a time for each grade, and the Liberty model's port slacks against the netlist's |
| `make compliance` | the report of the three manufacturability rules on the final layout, in the hand-off folder |
| `make signoff` | both parts' layouts and views, then the sign-off of the three configurations one after another, with both parts' own checks beside them |
| `make own-checks` | the part's own checks alone (rules, clock, scan shift, four-state run, idle check, idle power, capture distance, and for the 720p30 part the reference-copy proof) |
| `make cell-accounting` | the cells that the layout adds, by stage, origin and kind, with their power |
| `make power-sources` | the supply feed points of the drop analysis, from the final DEF |
| `make integration-tables` | the generated tables of the integration notes, from a finished build |
| `make images` | layout, placement and congestion pictures |

`build/` is a scratch folder; each stage runs again only when the content of
its inputs changes. The thread count is part of the stages' inputs, so every
call on one build folder needs the same `NUM_CORES` (the records use 8),
report targets such as `cell-accounting` and `check-placed` included, since
they check the stages they read. `scripts/timing_groups.tcl` reports setup
slack by port group and register group of any stage's database,
`scripts/hold_report.py` sorts the hold buffers and compares the flow's hold
with the sign-off's, `scripts/setup_gap.py` does the same for setup,
`scripts/clock_levels.py` and `scripts/buffer_trees.py` give the clock trees
by level and the buffer trees by net with their power, and
`scripts/congestion_nets.py` lists the nets of each congestion hot spot
(scripts/README.rst).

## What it needs

- The sign-off command `signoff`, which is the project's sign-off.
- The four site tools for synthesis, layout, simulation and equivalence
  (see [tools/README.rst](tools/README.rst) for versions and which step each
  runs), OpenROAD-flow-scripts in `$FLOW_HOME`, and the sky130A kit with its
  SRAM macros in `$PDK_ROOT`.
- SymbiYosys with Yosys and ABC for the 720p30 part's proof.
- Python 3 with pytest for the model's tests.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, review table, verification and integration notes, release notes, generated tables |
| `rtl/` | SystemVerilog, one module per file, sized by `SATD_LANES` |
| `tb/` | top-level testbench and simulation models of the SRAM macros |
| `model/` | reference model of both parts, its tests, and the case generator |
| `tests/` | generated test cases, the idle-check wrapper and the 720p30 part's proof, scan and four-state harnesses |
| `constraints/` | SDC by mode, with the core period of the grade in one variable |
| `flow/` | layout settings and hook scripts of both parts |
| `scripts/` | the project's own checks and report generators |
| `tools/` | tool paths, synthesis script, equivalence set-up |
| `signoff/` | sign-off configurations (`rmd.toml`, `rmd90.toml` and `rmd_p30.toml`, with `rmd_layout.toml` and `rmd_common.toml`), locked limits, supply feed points, and the pending list while items are open |
| `runs/` | table of runs and their records |

