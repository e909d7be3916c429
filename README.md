# Sieg-RMD: HEVC intra rough-mode-decision pre-selector

Sieg-RMD ranks the 35 HEVC intra modes for every prediction unit of a 32x32
CTU and hands the best eight, with the three most probable modes, to the
rate-distortion stage of a 720p60 camera encoder. It works on 2:1 decimated
luma, has 32 two-tap interpolation lanes and two SATD lanes, and holds its
source window, line buffer and results in ten sky130 SRAM macros. The block is
built in sky130hd at ss 1.60 V 100 C, on a die of 3040.6 x 2031.8 um fixed at
RTL freeze. From release 2.0 one layout serves two speed grades: the standard
grade at 78 MHz (`rmd`) and the fast grade at 90 MHz (`rmd90`).

![Routed layout of the 2.0 candidate](doc/images/layout.png)

## Status

Release 1.1 (commit ccab77e, run 013) is the signed-off release, at 78 MHz.
The head holds release 2.0 in progress: 1.1's function with its rate-term
patch folded into the sources (RTL freeze of 2.0 at 1b400ad, since the
90 MHz trial called for no RTL change), one layout closed at 90 MHz and
signed off as both grades. It is not signed off yet.

The last whole sign-off of both grades (run 015, layout of eeba435,
configurations of 3e47891) passed every check but one for each grade: the
placement rule found three repair buffers legalized into the boxes that hold
the SRAM capture flops. Commit 8f8b469 removes the boxes before the clock
tree; its layout has not had a whole sign-off yet.

| target | limit | measured | run, commit | from |
|---|---|---|---|---|
| setup slack, ss 1.60 V 100 C, 5% OCV, at 90 MHz | 0 | +0.437 ns | 015, 3e47891 | sign-off `rmd90` |
| setup slack at 78 MHz | 0 | +1.745 ns | 015, 3e47891 | sign-off `rmd` |
| hold slack, ff -40 C 1.95 V | 0 | +0.120 ns | 015, 3e47891 | sign-off `rmd` |
| cycles per CTU, sustained | 1,200 | 964 | 015, 3e47891 | bench `workload` |
| core_clk skew at ss | 0.6 ns | 0.313 ns | 015, eeba435 | own clock check |
| core_clk insertion delay at ss | 3.5 ns | 3.101 ns | 015, eeba435 | own clock check |
| manufacturability rules, routed | 0 | 0, 0, 0 | 015, eeba435 | own rules check |
| SRAM read pin to capture flop | 100 um | 49.8 um | 015, eeba435 | placed-design check |
| scan chains within 10% | 10% | 916 to 952 flops, 9 of 9 shift | 015, eeba435 | own scan test |

Open points:

- The sign-off's placement item of run 015 (three buffers in the capture
  boxes), fixed at 8f8b469 and not yet signed off.
- The own power check of the 2.0 layout has not finished.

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
