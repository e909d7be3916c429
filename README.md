# Sieg-RMD: HEVC intra rough-mode-decision pre-selector

Sieg-RMD ranks the 35 HEVC intra modes for every prediction unit of a 32x32
CTU and hands the best eight, with the three most probable modes, to the
rate-distortion stage of a 720p60 camera encoder. It works on 2:1 decimated
luma, has 32 two-tap interpolation lanes and two SATD lanes, and holds its
source window, line buffer and results in ten sky130 SRAM macros. The block is
built in sky130hd for 78 MHz at ss 1.60 V 100 C.

![Routed layout](doc/images/layout.png)

## Status

The block is **signed off**: the sign-off command gave SIGNOFF PASS (29
checks passed, none failed) on run 009, the release build of commit f2c338b
made by one `make signoff` call from an empty build folder. The project's own
checks passed on the same build, and no item is pending (there is no
`signoff/pending`). The figures below come from that run (records in
`runs/`).

The RTL was frozen at commit 25b6136 and changed after the freeze for two
findings of the second review of the plan (`doc/design_review.rst`, S2 and
S3): `src_ready` stays low one cycle longer after a core reset, and angular
prediction is exact, without the close-reference approximation. The outline
stays as fixed at the freeze (core 3022.2 x 2015.5 um, die 3040.6 x 2031.8
um).

| target | limit | measured on run 009, commit f2c338b | from |
|---|---|---|---|
| cycles per CTU, sustained | 1,200 | 964 | bench `workload`, in the sign-off |
| setup slack, ss 1.60 V 100 C, 5% OCV | 0 | +0.935 ns | sign-off |
| hold slack, ff -40 C 1.95 V | 0 | +0.119 ns | sign-off |
| clock skew, core_clk at ss | 0.6 ns | 0.343 ns | own clock check, on the views' SPEF of each corner |
| insertion delay, core_clk at ss | 3.5 ns | 3.311 ns | own clock check, on the views' SPEF of each corner |
| static IR drop per rail | 3% | 0.04% (fed over the met5 pins) | sign-off |
| utilization (cells, taps and macros over the core) | 45% | 45.0% | sign-off |
| flops behind clock gates | 90% | 99.8% (8,300 of 8,318) | own power check |
| idle standard-cell power against full load | 15% | 4.3% (2.47 mW against 57.6 mW) | own power check |
| scan chains within 10%, shift through every chain | 10% | 916 to 952 flops, 9 of 9 chains shift | own scan test |
| no unknown control output after reset | none | none in 1,878 cycles | own four-state run |
| manufacturability rules, routed | 0 | 0, 0, 0 | own compliance report |
| DRC, LVS, antennas, router violations | 0 | 0 | sign-off |
| power, workload at tt | | 128.9 mW | sign-off |
| placed cells (no fill or taps) | about 37,000 | 61,049 (35,442 synthesized) | sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | run 009 |

Timing through the SRAMs rests on their typical-only views and is an
estimate, as are power and IR drop, which take the SRAMs' power from the
specification's estimates. The placed cell count is well over the 37,000 that
the requirements estimate: synthesis gives 35,442 cells, and repair of slew,
fanout and timing in the placer and after the tree adds about 25,000 buffers,
inverters and the 549 antenna diodes at the SRAM inputs. The sign-off reads
the flow's run-time SRAM abstracts, whose met3 obstruction near the pin edges
is taken from the macros' GDS, and whose inputs carry a gate area of
0.06 um2 that the kit's LEF leaves out; the kit's DRC deck on the merged GDS
passes.

Open and weak points, as far as they are known:

- On the two failing nets into SRAM inputs that were read, the sign-off's
  antenna check credited a diode's diffusion but not the driver's, which the
  router's own check does. The flow therefore puts a diode beside every SRAM
  input pin (549 of them). A build with one leaf buffer per SRAM clock pin
  but without the diodes failed on one data net into bank 2.
- The rule-1 manufacturability rule is met by a scripted ECO after routing in
  two passes; the router alone leaves 20 to 32 faults.
- The flop-to-pin distance of the SRAM capture flops (review B2) is not
  checked (the sign-off's capacitance items on the SRAM outputs pass).
- The idle check (`make own-idle`) probes clock gates and SRAM pins inside
  the block, which the sign-off's testbench may not do, so it runs on the RTL
  only and outside the sign-off's mutant check.
- The limits of the directed bench runs are listed in
  `doc/verification.rst`.
- The idle-power run's netlist simulation takes about 28 minutes in the site
  simulator.

## Using it

The test command, which CI runs, is

    make ci

It runs the model's unit tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through placement with its checks, the
equivalence check of the placed netlist and the early sign-off on the placed
design. Other targets:

| target | what it builds |
|---|---|
| `make synth` | the synthesized netlist in `build/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `finish`, `gds` | the layout, stage by stage, in `build/layout/` |
| `make check`, `check-placed` | flow and floorplan checks of the placed design |
| `make equiv-synth`, `equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make views` | hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC |
| `make handoff-read` | the hand-off views read one corner at a time, and the Liberty model's port slacks against the netlist's |
| `make compliance` | the report of the three manufacturability rules on the final layout, in the hand-off folder |
| `make signoff` | the whole sign-off on the final layout, then the project's own checks |
| `make images` | layout, placement and congestion pictures |

`build/` is a scratch folder; each stage runs again only when the content of
its inputs changes.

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
| `doc/` | specification (`plan.rst`), interface, review table, verification and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and simulation models of the SRAM macros |
| `model/` | reference model, its tests, and the case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by mode |
| `flow/` | layout settings and hook scripts |
| `scripts/` | the project's own checks |
| `tools/` | tool paths, synthesis script, equivalence set-up |
| `signoff/` | sign-off configuration and locked limits, and the pending list while items are open |
| `runs/` | table of runs and their records |
