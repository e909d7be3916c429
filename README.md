# Sieg-RMD: HEVC intra rough-mode-decision pre-selector

Sieg-RMD ranks the 35 HEVC intra modes for every prediction unit of a 32x32
CTU and hands the best eight, with the three most probable modes, to the
rate-distortion stage of a 720p60 camera encoder. It works on 2:1 decimated
luma, has 32 two-tap interpolation lanes and two SATD lanes, and holds its
source window, line buffer and results in ten sky130 SRAM macros. The block is
built in sky130hd for 78 MHz at ss 1.60 V 100 C, on a die of 3040.6 x
2031.8 um fixed at RTL freeze.

![Routed layout of release 1.1](doc/images/layout.png)

## Status

Release 1.1 (tag `v1.1`, commit ccab77e) is **signed off**. It is release 1.0
with one functional change, the rate term of the rough cost rounded to
nearest, made as an ECO on the 1.0 routed database (doc/release.rst). Run 013,
made from a fresh clone with an empty build folder by one
`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`, rebuilt release 1.0 and
the ECO on it, gave SIGNOFF PASS for both configurations with the sign-off's
release bars (`rmd` for 1.0, `rmd-eco` for 1.1), and the project's own checks
passed on both layouts. No item is pending (there is no `signoff/pending`).
Release 1.0 (tag `v1.0`, commit 756bff4, run 011) stays buildable and
unchanged: `make` still rebuilds its database exactly.

The figures below are those of the 1.1 layout, from run 013 at ccab77e.

| target | limit | measured | run, commit | from |
|---|---|---|---|---|
| cycles per CTU, sustained | 1,200 | 964 | 013, ccab77e | bench `workload`, in the sign-off |
| setup slack, ss 1.60 V 100 C, 5% OCV | 0 | +0.392 ns | 013, ccab77e | sign-off |
| hold slack, ff -40 C 1.95 V | 0 | +0.092 ns | 013, ccab77e | sign-off |
| clock skew, core_clk at ss | 0.6 ns | 0.374 ns | 013, ccab77e | own clock check, views' SPEF of each corner |
| insertion delay, core_clk at ss | 3.5 ns | 3.385 ns | 013, ccab77e | own clock check, views' SPEF of each corner |
| static IR drop per rail, fed at both ends of every met5 strap | 3% | 0.35% (VDD and VSS) | 013, ccab77e | sign-off |
| die area (outline fixed at RTL freeze) | 6,170,000 to 6,185,000 um2 | 6,178,013 um2 | 013, ccab77e | sign-off goal |
| utilization (cells, taps and macros over the core) | 45% at the freeze | 42.9% | 013, ccab77e | own clock check's utilization item |
| flops behind clock gates | 90% | 99.8% (8,301 of 8,319) | 013, ccab77e | own power check |
| idle standard-cell power against full load | 15% | 4.8% (2.22 mW against 46.4 mW) | 013, ccab77e | own power check |
| scan chains within 10%, shift through every chain | 10% | 916 to 952 flops, 9 of 9 chains shift | 013, ccab77e | own scan test |
| no unknown control output after reset | none | none in 1,878 cycles | 013, ccab77e | own four-state run |
| manufacturability rules, routed | 0 | 0, 0, 0 | 013, ccab77e | own rules check; compliance report of the hand-off |
| DRC, LVS, antennas, router violations | 0 | 0 | 013, ccab77e | sign-off |
| power, workload at tt | | 125.6 mW | 013, ccab77e | sign-off |
| placed cells (no fill or taps) | about 37,000 | 43,584 (33,561 synthesized) | 013, ccab77e | sign-off |
| sign-off, release 1.1 (`rmd-eco`) | SIGNOFF PASS | SIGNOFF PASS, 30 passed with the release bars, the frozen check and the record check | 013, ccab77e | sign-off |
| sign-off, release 1.0 (`rmd`) | SIGNOFF PASS | SIGNOFF PASS, 30 passed with the release bars and the record check | 013, ccab77e | sign-off |

ECO figures of 1.1 against the 1.0 database, from the frozen check of run 013:
cells added 261 (bound 338), removed 32 (bound 118), moved 0, resized 0,
nets routed again 400 (bound 425); ports, pins, pin order, outline,
placement and clock tree unchanged but for the 32 removed cells and the new
flop (record 013).

Timing through the SRAMs rests on their typical-only views and is an
estimate, as are power and IR drop, which take the SRAMs' power from the
specification's estimates (doc/integration.rst lists which figures). The
outline stays as fixed at the freeze, which sized it for 45% utilization. The
block measures 42.9% against it, because data nets may reach 1.28 ns of slew
since run 010, in place of the SRAMs' 0.5 ns that held every net before and
cost about 19,000 repair buffers (record 010, which accounts for every cell
that the layout adds).

Open and weak points, as far as they are known:

- The ECO's cone finder decides by simulation on random vectors which
  register inputs changed (and by structure where a pin reads a new
  register). Only the sign-off's equivalence check of the ECO netlist
  against the patched netlist would show a missed pin; it proved all 8,319
  registers.
- The ECO's new cones sit where their connections pull them, a column about
  1 mm long between the lambda registers and the ranker, with buffers on the
  long nets (record 012).
- The ECO's configuration runs in the patched copy of the sources, where the
  lock has nothing to compare, so the lock is compared from the checkout in a
  run of its own with the size check of the patched netlist.
- The placed cell count, 43,584, is above the requirements' estimate of about
  37,000 for the whole block. Synthesis gives 33,561 cells, and the clock
  trees, hold repair and the remaining slew and timing repair add the rest
  (record 010).
- The Liberty models' SDCs hold the block's own tree delay at each corner in
  the latency-free bounds of `core_rst_n` and the ring-domain scan ports, so a
  top that changes those bounds must resolve them again (doc/integration.rst,
  Hand-off constraints).
- Five mutants survive the sign-off's mutant check, the same five in 1.0 and
  1.1. None changes the ports, and each fails the project's idle check,
  which probes clock gates and SRAM pins inside the block and so runs on the
  RTL only (`make own-idle`). No drawn mutant lies in the rate-term logic,
  which the new bench cases cover instead (they fail on the 1.0 RTL).
- On the two failing nets into SRAM inputs that were read, the sign-off's
  antenna check credited a diode's diffusion but not the driver's. The flow
  puts a diode beside every SRAM input pin (549 of them).
- The rule-1 manufacturability rule is met by a scripted ECO after routing in
  two passes; the router alone leaves faults, and one placement left one that
  the ECO could not clear (record 010).
- The flop-to-pin distance of the SRAM capture flops (review B2) is not
  checked (the sign-off's capacitance items on the SRAM outputs pass).
- The limits of the directed bench runs are listed in
  `doc/verification.rst`. The two new cases run after `narrow` and `borders`
  in the same runs, since the sign-off allows twelve runs, so a fault that
  breaks those cases hides them.
- Global routing of 1.0 ends with an overflow of 4 in the datapath, which
  detailed routing clears (0 violations). The ECO's incremental global route
  adds no congestion marker.
- The own power check's workload figure is 3 to 4% above the sign-off's
  standard-cell figure, from the views' SPEF (more net capacitance than the
  sign-off's own extraction, not traced) and from SRAM outputs that the two
  simulations resolve differently (doc/verification.rst, Idle-power check).
- The idle-power run's netlist simulation takes about 50 minutes.

## Using it

The test command, which CI runs, is

    make ci

It runs the model's unit tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through placement with its checks, the
equivalence check of the placed netlist and the early sign-off on the placed
design, and for release 1.1 the ECO configuration's lock, and the model
tests, design and bench of the patched copy. Other targets:

| target | what it builds |
|---|---|
| `make synth` | the synthesized netlist in `build/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `finish`, `gds` | the layout, stage by stage, in `build/layout/` |
| `make check`, `check-placed` | flow and floorplan checks of the placed design |
| `make equiv-synth`, `equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make views` | hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, hand-off SDCs |
| `make handoff-read` | the hand-off views read one corner at a time, and the Liberty model's port slacks against the netlist's |
| `make compliance` | the report of the three manufacturability rules on the final layout, in the hand-off folder |
| `make signoff` | the whole sign-off of release 1.0 and of the ECO on it, with the project's own checks of both layouts |
| `make eco-src`, `eco-synth`, `eco` | the patched copy of the sources in `build/eco/src`, its synthesis, and the ECO on the 1.0 database in `build/eco/build/layout/` |
| `make eco-views`, `eco-handoff` | the ECO layout's hand-off views, compliance report and hand-off read, in `build/eco/build/views/rmd/` |
| `make cell-accounting` | the cells that the layout adds, by stage, origin and kind, with their power |
| `make power-sources` | the supply feed points of the drop analysis, from the final DEF |
| `make integration-tables` | the generated tables of the integration notes, from a finished build |
| `make images` | layout, placement and congestion pictures |

`build/` is a scratch folder; each stage runs again only when the content of
its inputs changes. The thread count is part of the stages' inputs, so every
call on one build folder needs the same `NUM_CORES` (the records use 8).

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
| `tb/` | top-level testbench and simulation models of the SRAM macros |
| `model/` | reference model, its tests, and the case generator |
| `tests/` | generated test cases, the idle-check wrapper, scan and four-state harnesses |
| `constraints/` | SDC by mode |
| `flow/` | layout settings and hook scripts |
| `scripts/` | the project's own checks and report generators |
| `tools/` | tool paths, synthesis script, equivalence set-up |
| `signoff/` | sign-off configurations (`rmd.toml` for 1.0, `rmd_eco.toml` for the ECO), locked limits, supply feed points, and the pending list while items are open |
| `eco/` | the release 1.1 patch to the RTL, model, cases and testbench |
| `runs/` | table of runs and their records |
