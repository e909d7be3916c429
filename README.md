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

![Routed layout of release 2.0, the 720p60 part](doc/images/layout.png)

## Status

**720p60 part: signed off.** Release 2.0 (commit 9b83ee4, run 016) is
signed off for both grades: SIGNOFF PASS for `rmd` and `rmd90` with the
sign-off's release bars, from one layout, with the project's own checks
passed on the same build. The head builds the same part: its elaboration is
proven equal to the 2.0 RTL freeze (1b400ad) by `make equiv-freeze`, its
synthesized netlist is byte for byte release 2.0's, and its floorplan and
placement databases come out byte for byte as in the 2.0 build. It was not
signed off again at the head.

**720p30 part: first full pass, SIGNOFF PASS, not released.** Its RTL is
frozen at 7693a1c, and its outline is fixed from that RTL's measured cell and
tap area at 45% utilization and 1.5:1: core 2336.8 x 1558.56 um, die 2355.2 x
1574.88 um (3,709,157 um2), from run 018c at commit c1cc170. Its first layout
at that outline (run 018, commit c1cc170) gave SIGNOFF PASS for `rmd_p30` (29
checks passed, the figures recorded with `--record`), with setup +0.452 ns at
ss, and the project's own checks of the part all passed on the same build. The
release of the part (3.0) waits for the outline to join its locked limits and
for the bench to be locked again for all three configurations. Its limits
stand in `signoff/rmd_p30.limits.toml`; the part has no `signoff/pending`.

The figures of the 720p60 part are those of the 2.0 layout, all from run 016
at 9b83ee4 unless the row says otherwise.

| target | limit | standard grade, 78 MHz | fast grade, 90 MHz | run, commit | from |
|---|---|---|---|---|---|
| setup slack, ss 1.60 V 100 C, 5% OCV | 0 | +1.929 ns | +0.220 ns | 016, 9b83ee4 | sign-off |
| hold slack, ff -40 C 1.95 V | 0 | +0.109 ns | +0.109 ns | 016, 9b83ee4 | sign-off |
| cycles per CTU, sustained | 1,200 | 964 | 964 | 016, 9b83ee4 | bench `workload`, in the sign-off |
| power, workload at tt | | 124.1 mW | 142.7 mW | 016, 9b83ee4 | sign-off |
| static IR drop per rail, fed at both ends of every met5 strap | 3% | 0.34% (6.13 mV) | 0.39% (7.05 mV) | 016, 9b83ee4 | sign-off |
| clock skew, core_clk at ss | 0.6 ns | 0.310 ns | same layout | 016, 9b83ee4 | own clock check, views' SPEF of each corner |
| insertion delay, core_clk at ss | 3.5 ns | 3.109 ns | same layout | 016, 9b83ee4 | own clock check |
| die area (outline fixed at RTL freeze) | 6,170,000 to 6,185,000 um2 | 6,178,013 um2 | same | 016, 9b83ee4 | sign-off goal |
| utilization (cells, taps and macros over the core) | 45% at the freeze | 43.0% | same | 016, 9b83ee4 | own clock check's utilization item |
| flops behind clock gates | 90% | 99.8% (8,301 of 8,319) | same | 016, 9b83ee4 | own power check |
| idle standard-cell power against full load | 15% | 4.7% (2.10 mW against 45.1 mW) | 4.7% (2.42 mW against 51.3 mW) | 017 and 016, 9b83ee4 | own power check, workload at 12.82 ns (run 017) and 11.11 ns (run 016) |
| scan chains within 10%, shift through every chain | 10% | 916 to 952 flops, 9 of 9 chains shift | same | 016, 9b83ee4 | own scan test |
| no unknown control output after reset | none | none in 1,878 cycles | same | 016, 9b83ee4 | own four-state run |
| SRAM read pin to capture flop | 100 um | 49.8 um | same | 016, 9b83ee4 | placed-design check |
| manufacturability rules, routed | 0 | 0, 0, 0 | same | 016, 9b83ee4 | own rules check; compliance report of the hand-off |
| DRC, LVS, antennas, router violations | 0 | 0 | 0 | 016, 9b83ee4 | sign-off |
| placed cells (no fill or taps) | about 37,000 | 45,308 | same | 016, 9b83ee4 | sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | 016, 9b83ee4 | sign-off, `--release` |

The figures of the 720p30 part come from run 018 at commit c1cc170, its
layout at the freeze outline, unless the row says otherwise.

| target | limit | 720p30 part, 78 MHz | run, commit | from |
|---|---|---|---|---|
| setup slack, ss 1.60 V 100 C, 5% OCV | 0 | +0.452 ns (DC sum, `active_left[0]` to `dc_part[9]`) | 018, c1cc170 | sign-off |
| hold slack, ff -40 C 1.95 V | 0 | +0.133 ns | 018, c1cc170 | sign-off |
| cycles per CTU, sustained | 2,100 | 1,736 | 018, c1cc170 | bench `workload`, in the sign-off |
| power, workload at tt | | 74.9 mW | 018, c1cc170 | sign-off |
| static IR drop per rail, fed at both ends of every met5 strap | 3% | 0.26% (4.76 mV) | 018, c1cc170 | sign-off |
| clock skew, core_clk at ss | 0.6 ns | 0.213 ns | 018, c1cc170 | own clock check |
| insertion delay, core_clk at ss | 3.5 ns | 2.574 ns | 018, c1cc170 | own clock check |
| die area (outline fixed at the part's RTL freeze) | not yet a locked goal | 3,709,157 um2 (2355.2 x 1574.88 um) | 018c, 7693a1c; 018, c1cc170 | sign-off figure; run 018c derives it |
| utilization (cells, taps and macros over the core) | 45% at the freeze | 45.1% | 018, c1cc170 | own clock check's utilization item |
| flops behind clock gates | 90% | 99.8% (6,102 of 6,116) | 018, c1cc170 | own power check |
| idle standard-cell power against full load | 15% | 4.2% (1.18 mW against 27.9 mW) | 018, c1cc170 | own power check, workload at 12.82 ns |
| scan chains within 10%, shift through every chain | 10% | 601 to 635 flops, 10 of 10 chains shift | 018, c1cc170 | own scan test |
| no unknown control output after reset | none | none in 2,654 cycles | 018, c1cc170 | own four-state run |
| SRAM read pin to capture flop | 100 um | 48.1 um | 018, c1cc170 | placed-design check |
| manufacturability rules, routed | 0 | 0, 0, 0 | 018, c1cc170 | own rules check |
| DRC, LVS, antennas, router violations | 0 | 0 | 018, c1cc170 | sign-off |
| cells, synthesized (buffers and ties aside) and placed (no fill or taps) | 60,000 | 21,181 and 27,190 | 018, c1cc170 | sign-off; placed count from the final database |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (with `--record`, so `record` not applicable) | 018, c1cc170 | sign-off |

Open and weak points, as far as they are known:

- The 720p30 part is not released. Its outline is not yet a goal of its
  locked limits, and the testbench is not yet locked again for the three
  configurations.
- Timing through the SRAMs rests on their typical-only views and is an
  estimate, as are power and IR drop, which take the SRAMs' power from the
  specification's estimates (5 and 3 mW per macro at 78 MHz, 5.8 and 3.5 mW
  at 90 MHz).
- The 720p30 part's datapath packs east of the bank stack with the die's
  north-east and the pocket under bank column 0 empty, and its congestion map
  has two hot spots (interpolation lanes, projection and reference fetch). It
  routes without a violation; spreading it is left to the part's closure
  (record 018).
- Setup slack of the 720p60 part at 90 MHz is +0.220 ns. Run 017 traced the
  loss from +0.437 ns to the timing repair after the clock tree once the
  capture-flop boxes came off before it; taking them off after that repair
  gave +0.433 ns on a scratch layout, which was not carried into the
  released flow.
- The placed cell count of the 720p60 part, 45,308, is above the
  requirements' estimate of about 37,000. Synthesis gives 34,662 cells, and
  the clock trees, hold repair and slew and timing repair add the rest
  (record 016). The 720p30 part adds 5,991 cells net to its 21,199 synthesized
  (record 018).
- The sign-off's antenna check gave one SRAM input's diode no credit on met4
  where the router's check found no fault. The route stage keeps nets into
  SRAM inputs under 10 um of met4, and the sign-off passes, but the
  difference between the two checks was not traced further (record 016).
- The rule-1 manufacturability rule is met by a scripted ECO after routing in
  two passes; the router alone leaves faults.
- Five mutants survive the sign-off's mutant check in each part. None
  changes the ports. In the 720p60 part each fails the RTL-only idle check
  (`make own-idle`); in the 720p30 part four fail it and the fifth is shown
  by a proof to change nothing (`make PART=p30 own-proof`).
- Two lines of the 720p30 sequencer's PU table run but are counted as
  uncovered, because the simulator folds the table on the part's parameter.
- Global routing leaves a few gcell edges over their derated capacity in
  both parts (2 edges by 2 tracks), each with free tracks; detailed routing
  clears them.
- The Liberty models' SDCs hold the block's own tree delay at each corner in
  the latency-free bounds of `core_rst_n` and the ring-domain scan ports, so a
  top that changes those bounds must resolve them again (doc/integration.rst,
  Hand-off constraints).
- The cases `rounding` and `lambda_max` run after `narrow` and `borders` in
  the same runs, since the sign-off allows twelve runs, so a fault that
  breaks those cases hides them (doc/verification.rst).
- The idle-power run's netlist simulation takes about 50 minutes for the
  720p60 part.

## Using it

The test command, which CI runs, is

    make ci

It runs the model's unit tests and, for each part, the sign-off command's
lock, design, bench, coverage and mutant checks, the flow through placement
with its checks, the equivalence check of the placed netlist and the early
sign-off on the placed design (both grades of the 720p60 part), and for the
720p60 part the equivalence of its synthesized netlist with the 2.0 RTL
freeze. `PART=p30` selects the 720p30 part for every target below (builds in
`build/p30/`); the default is the 720p60 part.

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
call on one build folder needs the same `NUM_CORES` (the records use 8).
`scripts/timing_groups.tcl` reports setup slack by port group and register
group of any stage's database (scripts/README.rst).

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

