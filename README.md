# Sieg-RMD: HEVC intra rough-mode-decision pre-selector

Sieg-RMD ranks the 35 HEVC intra modes for every prediction unit of a 32x32
CTU and hands the best eight, with the three most probable modes, to the
rate-distortion stage of a 720p60 camera encoder. It works on 2:1 decimated
luma, has 32 two-tap interpolation lanes and two SATD lanes, and holds its
source window, line buffer and results in ten sky130 SRAM macros. The block is
built in sky130hd at ss 1.60 V 100 C, on a die of 3040.6 x 2031.8 um fixed at
RTL freeze. From release 2.0 one layout serves two speed grades: the standard
grade at 78 MHz (`rmd`) and the fast grade at 90 MHz (`rmd90`).

![Routed layout of release 2.0](doc/images/layout.png)

## Status

Release 2.0 (commit 9b83ee4, run 016) is **signed off** for both speed
grades: SIGNOFF PASS for `rmd` (78 MHz) and for `rmd90` (90 MHz), each with
the sign-off's release bars, from one layout, and the project's own checks
passed on the same build. No item is pending (there is no `signoff/pending`).

Release 2.0 has the function of release 1.1, whose rate-term patch is folded
into the sources. The RTL is frozen at 1b400ad, the fold itself: the first
placement at 90 MHz had no negative endpoint in any port or register group
(run 014), so no RTL change was made. The layout is closed at 90 MHz with the
outline, macros, pins and grid of 1.x, and signed off as both grades.
Release 1.1 is commit ccab77e and release 1.0 commit 756bff4. They were
signed off against the lock of their own release. The present lock holds the
2.0 bench and the fast grade's limits, so a sign-off at those commits now
fails its lock check; they were not signed off again in 2.0.

The figures below are those of the 2.0 layout, all from run 016 at 9b83ee4
(the release build; the capture distance also on its final routed database).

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
| idle standard-cell power against full load | 15% | not measured at 78 MHz | 4.7% (2.42 mW against 51.3 mW) | 016, 9b83ee4 | own power check, workload at 11.11 ns |
| scan chains within 10%, shift through every chain | 10% | 916 to 952 flops, 9 of 9 chains shift | same | 016, 9b83ee4 | own scan test |
| no unknown control output after reset | none | none in 1,878 cycles | same | 016, 9b83ee4 | own four-state run |
| SRAM read pin to capture flop | 100 um | 49.8 um | same | 016, 9b83ee4 | placed-design check |
| manufacturability rules, routed | 0 | 0, 0, 0 | same | 016, 9b83ee4 | own rules check; compliance report of the hand-off |
| DRC, LVS, antennas, router violations | 0 | 0 | 0 | 016, 9b83ee4 | sign-off |
| placed cells (no fill or taps) | about 37,000 | 45,308 | same | 016, 9b83ee4 | sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | 016, 9b83ee4 | sign-off, `--release` |

Open and weak points, as far as they are known:

- Timing through the SRAMs rests on their typical-only views and is an
  estimate, as are power and IR drop, which take the SRAMs' power from the
  specification's estimates (5 and 3 mW per macro at 78 MHz, 5.8 and 3.5 mW
  at 90 MHz).
- Setup slack at 90 MHz is +0.220 ns, with the DC sum, an interpolation
  lane and the SATD accumulation within 25 ps of each other. The RTL cuts that
  the plan kept in reserve (registered DC partial sums, the cost add ahead of
  the rank update) were not needed and were not made.
- The placed cell count, 45,308, is above the requirements' estimate of
  about 37,000 for the whole block. Synthesis gives 34,652 cells, and the
  clock trees, hold repair and slew and timing repair add the rest (record
  016 accounts for them by stage).
- The sign-off's antenna check gave one SRAM input's diode no credit on met4
  where the router's check found no fault. The route stage now keeps nets
  into SRAM inputs under 10 um of met4 (three with a fixed stub into their pin
  keep their wiring), and the sign-off passes, but the difference between the
  two checks was not traced further (record 016).
- The rule-1 manufacturability rule is met by a scripted ECO after routing in
  two passes; the router alone leaves faults.
- The idle ratio is measured at 90 MHz only. The standard grade has the same
  leakage and less switching under load, so its ratio is not measured.
- Five mutants survive the sign-off's mutant check, the same five as in 1.0
  and 1.1. None changes the ports, and each fails the project's idle check,
  which runs on the RTL only (`make own-idle`).
- Global routing ends with 2 gcell edges over their derated capacity by 2
  tracks in the datapath, each with free tracks; detailed routing clears
  them (0 violations).
- The Liberty models' SDCs hold the block's own tree delay at each corner in
  the latency-free bounds of `core_rst_n` and the ring-domain scan ports, so a
  top that changes those bounds must resolve them again (doc/integration.rst,
  Hand-off constraints).
- The limits of the directed bench runs are listed in
  `doc/verification.rst`. The cases `rounding` and `lambda_max` run after
  `narrow` and `borders` in the same runs, since the sign-off allows twelve
  runs, so a fault that breaks those cases hides them.
- The idle-power run's netlist simulation takes about 50 minutes.

## Using it

The test command, which CI runs, is

    make ci

It runs the model's unit tests, the sign-off command's lock, design, bench,
coverage and mutant checks on `rmd` and its lock check on `rmd90`, the flow
through placement at 90 MHz with its checks, the equivalence check of the
placed netlist, and the early sign-off of both grades on the placed design.
Other targets:

| target | what it builds |
|---|---|
| `make synth` | the synthesized netlist in `build/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `finish`, `gds` | the layout, stage by stage, in `build/layout/` |
| `make check`, `check-placed` | flow and floorplan checks of the placed design |
| `make equiv-synth`, `equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make views` | hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, and each grade's SDCs |
| `make handoff-read` | the hand-off views read one corner at a time for each grade, and the Liberty model's port slacks against the netlist's |
| `make compliance` | the report of the three manufacturability rules on the final layout, in the hand-off folder |
| `make signoff` | the layout and its views, then the sign-off of both grades and the project's own checks side by side |
| `make own-checks` | the project's own checks alone (rules, clock, scan shift, four-state run, idle check, idle power) |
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
- Python 3 with pytest for the model's tests.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, review table, verification and integration notes, release notes, generated tables |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and simulation models of the SRAM macros (locked at 2.0) |
| `model/` | reference model, its tests, and the case generator |
| `tests/` | generated test cases (locked at 2.0), the idle-check wrapper, scan and four-state harnesses |
| `constraints/` | SDC by mode, with the core period of the grade in one variable |
| `flow/` | layout settings and hook scripts |
| `scripts/` | the project's own checks and report generators |
| `tools/` | tool paths, synthesis script, equivalence set-up |
| `signoff/` | sign-off configurations of the two grades (`rmd.toml`, `rmd90.toml`, with `rmd_common.toml`), locked limits, supply feed points, and the pending list while items are open |
| `runs/` | table of runs and their records |
