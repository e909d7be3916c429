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

**Commit 7d74f2c, with its sign-off record in 4f749f0 (run 024), is signed off
for both parts.** The configuration ring's handshake was mended in 262a7ae: an
update taken just after a ring reset shorter than a ring cycle could be copied
on the acknowledge of the withdrawn request, and an asynchronous ring reset
could cut the live table's copy short (review table, R5-1 and R5-2). Both
parts were synthesized and laid out anew from the mended RTL, with two flow
changes that the new layouts called for: the reset port nets are left alone by
the repairs after the tree, and the SRAM clock tree may be fed through a delay
buffer. The rule ECO also moves the cell of a jog that its keepouts do not
cure. The sign-off reads the kit's SRAM Liberty again, with the address and
mask pins under its macro-pin entry (R5-3). On a clone built from an empty
build folder at eight threads (made at f7b31c3 and brought to 7d74f2c and
4f749f0), the Makefile's sign-off targets with the release bars (`make
signoff-rmd_p30` beside `make signoff-rmd`, and `make signoff-rmd90` beside
the rest of `signoff-rmd`, each with `SIGNOFF_FLAGS=--release`) gave SIGNOFF
PASS for `rmd_p30`, `rmd` and `rmd90`, 29 checks passed each, with the record
check against `runs/signoff.csv`, and the project's own checks of both parts
passed on the same builds. The lock check, not applicable in a clone outside
the folder that holds the locked files, passed in the main checkout and in
CI at the same commit. The final DEFs (SHA-256 ec569564... for the 720p60
part and 7ecf843e... for the 720p30 part) came out the same in the main build
and in the clone. The 720p60 part's synthesized netlist is proven equal to the
RTL frozen at 262a7ae (`make equiv-freeze`, in CI). Release 4.0 (tag `v4.0`,
9d7368d) is the last tagged release; its layouts do not carry the mend. No
sign-off item is pending. The goals of release 4.0's recovery that the new
720p60 layout misses, and the SRAM pin slew that the SDC cannot hold to
0.5 ns, stand in `tb/pending` as the project's own rows with their figures,
which no check reads.

| goal (720p60 part) | release 2.0 and 3.0 (run, commit) | release 4.0 (run, commit) | run 024 (run, commit) | 4.0 goal | from |
|---|---|---|---|---|---|
| setup at ss, 90 MHz | +0.220 ns (016, 9b83ee4) | +0.404 ns (023, 9d7368d) | +0.358 ns (024, 7d74f2c) | +0.40 ns, missed by run 024 | sign-off |
| placed cells (no fill or taps) | 45,308 (016, 9b83ee4) | 44,161 (023, 9d7368d) | 44,225 (024, 7d74f2c) | 42,300, missed | sign-off |
| standard-cell power, workload at tt, 78 MHz | 45.145 mW (017, 9b83ee4; 021, 6f9412b) | 43.407 mW (023, 9d7368d) | 43.606 mW (024, 7d74f2c) | 42.88 mW, missed | own power check |
| same at 90 MHz | 51.345 mW (016, 9b83ee4) | 49.367 mW (023, main build of fed97f4) | not measured | | own power check |
| clock trees, power at 78 MHz and cells | 12.1 mW, 986 (021, 6f9412b) | 10.1 mW, 746 (023, main build of fed97f4) | 10.1 mW, 506 (024, main build of 7d74f2c) | lower | cell accounting |
| hold buffers | 1,010, 1,000 on `ring_clk` (021, 6f9412b) | 6 (023, main build of fed97f4) | 16 (024, main build of 7d74f2c) | as the margin calls for | cell accounting |
| gcells over their derated tracks, map peak | 479, 133% (021, 6f9412b) | 414, 128% (023, main build of fed97f4) | 357, 128% (024, main build of 7d74f2c) | lower | `scripts/congestion_nets.py` |
| global-route overflow at the end | 2 edges, 2 tracks (016, 9b83ee4) | 2 edges, 2 tracks (023, 9d7368d) | 2 edges, 2 tracks (024, main build of 7d74f2c) | none, missed | router log |

The new layout of run 024 misses four
of release 4.0's recovery goals. Setup at 90 MHz came out at +0.358 ns on a
new placement of the mended netlist, against 4.0's +0.404 ns, on the DC sum
of the projection unit again (`dc_part[21]`, where 4.0's worst was
`dc_part[20]`); the sign-off's bar is 0. The placed cells are mostly buffer trees that keep slew and capacitance
limits on long and wide nets (8,428) and antenna diodes (624). Of the
standard-cell power, about 21.4 mW is the flip-flops', which the layout does
not change. Global routing ends 2 gcell edges over, each with free tracks,
on the met2 hot spot of the reference fetch. The attempts behind these
figures are those of run 022 on 2.0's placement; none was repeated on the
new one.

The figures of the 720p60 part come from run 024 at 7d74f2c (records at
4f749f0) unless the row says otherwise.

| target | limit | standard grade, 78 MHz | fast grade, 90 MHz | run, commit | from |
|---|---|---|---|---|---|
| setup slack, ss 1.60 V 100 C, 5% OCV | 0 | +2.068 ns | +0.358 ns | 024, 7d74f2c | sign-off |
| hold slack, ff -40 C 1.95 V | 0 | +0.097 ns | +0.097 ns | 024, 7d74f2c | sign-off |
| cycles per CTU, sustained | 1,200 | 964 | 964 | 024, 7d74f2c | bench `workload`, in the sign-off |
| power, workload at tt | | 122.5 mW | 141.0 mW | 024, 7d74f2c | sign-off |
| static IR drop per rail, fed at both ends of every met5 strap | 3% | 0.34% (6.15 mV) | 0.39% (7.08 mV) | 024, 7d74f2c | sign-off |
| clock skew, core_clk at ss | 0.6 ns | 0.269 ns | same layout | 024, 7d74f2c | own clock check, views' SPEF of each corner |
| insertion delay, core_clk at ss | 3.5 ns | 3.272 ns | same layout | 024, 7d74f2c | own clock check |
| die area (outline fixed at RTL freeze) | 6,170,000 to 6,185,000 um2 | 6,178,013 um2 | same | 024, 7d74f2c | sign-off goal |
| utilization (cells, taps and macros over the core) | 45% at the freeze | 43.0% | same | 024, 7d74f2c | own clock check's utilization item |
| flops behind clock gates | 90% | 99.8% (8,305 of 8,323) | same | 024, 7d74f2c | own power check |
| idle standard-cell power against full load | 15% | 4.9% (2.14 mW against 43.6 mW) | not measured | 024, 7d74f2c | own power check, workload at 12.82 ns |
| scan chains within 10%, shift through every chain | 10% | 916 to 954 flops, 9 of 9 chains shift | same | 024, 7d74f2c | own scan test |
| no unknown control output after reset | none | none in 1,882 cycles | same | 024, 7d74f2c | own four-state run |
| SRAM read pin to capture flop | 100 um | 48.4 um | same | 024, 7d74f2c | placed-design check |
| manufacturability rules, routed (rule 3 is checked outside the SRAM footprints, and 206 of the 661 reserved met4 tracks meet no SRAM) | 0 | 0, 0, 0 | same | 024, 7d74f2c | own rules check; compliance report of the hand-off |
| worst slew at the SRAM inputs, ss and ff (address, mask, data, clock) | 0.5 ns in the flow; sign-off: the kit's Liberty, address and mask pins held to the SDC's limit | 0.310, 0.001, 0.306, 0.078 ns at ss; 0.133, 0.001, 0.131, 0.036 ns at ff | same | 024, 7d74f2c | `make sram-slew` |
| DRC, LVS, antennas, router violations | 0 | 0 | 0 | 024, 7d74f2c | sign-off |
| placed cells (no fill or taps) | about 37,000 | 44,225 | same | 024, 7d74f2c | sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | 024, 7d74f2c | sign-off, `--release` |

The 720p30 part's outline was fixed at its RTL freeze, 7693a1c (core 2336.8
x 1558.56 um, die 2355.2 x 1574.88 um, a goal of its locked limits), and its
flow settings are those of run 019: one site of room for every cell in
global placement against its two met2 hot spots, and a hold margin of 0.08
ns set from the measured gap between the flow's hold and the sign-off's
(record 019). Run 024 laid it out anew from the mended RTL with the flow
changes above. Its figures come from run 024 at 7d74f2c.

| target | limit | 720p30 part, 78 MHz | run, commit | from |
|---|---|---|---|---|
| setup slack, ss 1.60 V 100 C, 5% OCV | 0 | +0.707 ns | 024, 7d74f2c | sign-off |
| hold slack, ff -40 C 1.95 V | 0 | +0.080 ns | 024, 7d74f2c | sign-off |
| cycles per CTU, sustained | 2,100 | 1,736 | 024, 7d74f2c | bench `workload`, in the sign-off |
| power, workload at tt | | 75.5 mW | 024, 7d74f2c | sign-off |
| static IR drop per rail, fed at both ends of every met5 strap | 3% | 0.26% (4.74 mV) | 024, 7d74f2c | sign-off |
| clock skew, core_clk at ss | 0.6 ns | 0.194 ns | 024, 7d74f2c | own clock check |
| insertion delay, core_clk at ss | 3.5 ns | 2.474 ns | 024, 7d74f2c | own clock check |
| die area (outline fixed at the part's RTL freeze) | 3,704,000 to 3,714,000 um2 | 3,709,157 um2 (2355.2 x 1574.88 um) | 024, 7d74f2c | sign-off goal |
| utilization (cells, taps and macros over the core) | 45% at the freeze | 45.0% | 024, 7d74f2c | own clock check's utilization item |
| flops behind clock gates | 90% | 99.8% (6,106 of 6,120) | 024, 7d74f2c | own power check |
| idle standard-cell power against full load | 15% | 4.5% (1.28 mW against 28.4 mW) | 024, 7d74f2c | own power check, workload at 12.82 ns |
| scan chains within 10%, shift through every chain | 10% | 601 to 636 flops, 10 of 10 chains shift | 024, 7d74f2c | own scan test |
| no unknown control output after reset | none | none in 2,658 cycles | 024, 7d74f2c | own four-state run |
| SRAM read pin to capture flop | 100 um | 47.6 um | 024, 7d74f2c | placed-design check |
| manufacturability rules, routed (rule 3 is checked outside the SRAM footprints, and 156 of the 512 reserved met4 tracks meet no SRAM) | 0 | 0, 0, 0 | 024, 7d74f2c | own rules check; compliance report of the hand-off |
| worst slew at the SRAM inputs, ss and ff (address, mask, data, clock) | as above | 0.307, 0.001, 0.290, 0.073 ns at ss; 0.132, 0.001, 0.126, 0.033 ns at ff | 024, 7d74f2c | `make PART=p30 sram-slew` |
| DRC, LVS, antennas, router violations | 0 | 0 | 024, 7d74f2c | sign-off |
| global-route congestion, gcells over their derated tracks | | 117, peak 123% | 024, 7d74f2c | `flow/congestion_map.py` |
| cells, synthesized (buffers and ties aside) and placed (no fill or taps) | 60,000 | 21,207 and 26,112 | 024, 7d74f2c | sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, release bars | 024, 7d74f2c | sign-off, `--release` |

Open and weak points, as far as they are known:

- Timing through the SRAMs rests on their typical-only views and is an
  estimate, as are power and IR drop, which take the SRAMs' power from the
  specification's estimates (5 and 3 mW per macro at 78 MHz, 5.8 and 3.5 mW
  at 90 MHz).
- The SRAM inputs are held to 0.5 ns of slew only by the flow's run-time
  copies of their Liberty, since an SDC cannot set a limit on one pin. The
  sign-off reads the kit's Liberty and holds the 203 (720p30: 123) address
  and mask pins, listed as macro pins, to the SDC's limit of a tenth of the
  core period. The worst slew reached is 0.310 ns at ss (table above). The
  row `constraints:sram_pin_slew` of `tb/pending` keeps this open.
- Setup slack of the 720p60 part at 90 MHz is +0.358 ns on run 024's layout,
  under release 4.0's goal of +0.40 ns (4.0: +0.404 ns), on the DC sum of the
  projection unit (`dc_part[21]`). No lever was tried on the new placement.
- The 720p60 part's hold margin of 0.10 ns covers the gap between the flow's
  hold after global routing and the sign-off's measured on 2.0's layout
  (0.067 ns) with an allowance of 0.033 ns, and the 720p30 part's 0.08 ns
  the gap of its run 018 with 0.02 ns. The gaps were not measured again on
  the layouts of run 024, whose hold at sign-off is +0.097 and +0.080 ns.
- The mend of the configuration ring rests on two timing facts that the plan
  states: the core drops the acknowledge of a withdrawn request within four
  `core_clk` cycles (about 51 ns at 78 MHz), and a new request rises at
  least 30 ns after a ring reset's assertion, so the first acknowledge sample
  that the ring counts is taken 80 ns after it. A `ring_clk` much faster than
  20 MHz or a much slower `core_clk` would void that.
- The ring's `copy` register and its acknowledge synchronizer have no reset.
  From a power-up state with `copy` set, the request line to the core is high
  until the first `ring_clk` edge, and `ring_clk` must give one more edge
  after a ring reset's assertion before it may stop. The plan's rule that the
  ring takes an update before the first frame covers power-up; the bench's
  gate-level runs start from random states and from all ones.
- The request line into the core's synchronizer is the OR of `request` and
  `copy`. No edge raises one while it drops the other, but a ring reset
  asserted on the very edge that sets `copy` can leave it metastable, which
  the synchronizer takes as a late input.
- The repairs still stack buffers on a port net that they have no reason to
  buffer: the reset port nets are now held out of them, but `scan_mode`'s
  net, which needs the repair after global routing, carries 14 buffers in
  series (a static signal, so no timing rests on them). The cause in the
  repair was not traced.
- The clock tree lever of release 4.0 took six attempts against the plan's
  three, since two trees broke a bar (the trunk rule, insertion delay) that
  the partial sign-offs did not show (record 022). On run 024's first layout
  the SRAM clock came 0.1 ns after the latest register, 3.52 ns against the
  3.5 ns insertion limit, until the feed through a delay buffer (record 024).
- Attempts 022d to 022o of run 022 ran on placements that the repair before
  placement had moved, pins with them, and the levers that those attempts
  rejected were not tried again on 2.0's placement, nor on run 024's.
- The 720p30 part has two congestion hot spots (the reference fetch's
  network and the projection's slope network, met2 at up to 123% of the
  derated tracks), and the 720p60 part one large one in the reference fetch
  (met2 at 109%). Both route without a violation.
- The placed cell count of the 720p60 part, 44,225, is above the
  requirements' estimate of about 37,000 and the 42,300 of release 4.0's
  goal. Synthesis gives 34,571 cells, and the buffer trees (8,428), antenna
  diodes (624), clock trees (506) and slew repair (231) add most of the rest
  (cell accounting, run 024). The 720p30 part places 26,112 cells from its
  21,207 synthesized.
- The sign-off's antenna check gave one SRAM input's diode no credit on met4
  where the router's check found no fault. The route stage keeps nets into
  SRAM inputs under 10 um of met4, and the sign-off passes, but the
  difference between the two checks was not traced further (record 016).
- The rule-1 manufacturability rule is met by a scripted ECO after routing in
  two passes; the router alone leaves faults. The ECO left clock trunks on
  met2 on one scratch layout of the 720p30 part (019d), on four of the 720p60
  part (022d, 022g, 022i, 022n) and on 024d, where a trunk reached its leaf
  by a 2.2 um met2 stub; it now moves the cell of such a jog a row, which
  cleared 024d's. Every new layout still needs the rules check.
- Five mutants survive the sign-off's mutant check in the 720p60 part and
  five in the 720p30 part (table in doc/verification.rst). None changes the
  ports. In the 720p60 part each fails the RTL-only idle check (`make
  own-idle`); in the 720p30 part four fail it and the fifth is shown by a
  proof to change nothing (`make PART=p30 own-proof`).
- Two lines of the 720p30 sequencer's PU table, and four of the 2-lane
  step tables in the 720p60 part, are passed by every CTU but counted as
  uncovered, because the simulator folds the tables on the part's parameter
  (doc/verification.rst).
- Global routing leaves a few gcell edges over their derated capacity in
  both parts (2 edges by 2 tracks in the 720p60 part), each with free tracks;
  detailed routing clears them. Release 4.0's goal of none is missed.
- The Liberty models' SDCs hold the block's own tree delay at each corner in
  the latency-free bounds of `core_rst_n` and the ring-domain scan ports, so a
  top that changes those bounds must resolve them again (doc/integration.rst,
  Hand-off constraints).
- The cases `rounding` and `lambda_max` run after `narrow` and `borders`, and
  the short-reset phase after the `ring_reset` run's own sequence, in the
  same runs, since the sign-off allows twelve runs, so a fault that breaks
  the first part hides the second (doc/verification.rst).
- `make signoff` runs the three sign-offs one after another, because three at
  once could pass the machine's 47 GB. Run 024 ran the 720p30 part's
  sign-off beside the standard grade's, and the fast grade's beside the rest
  of the standard grade's, by their own targets (record 024).
- The 90 MHz own power and idle figures, the hold and setup gap reports and
  the clock-level report were not run on run 024's layout.

## Using it

The test command, which CI runs, is

    make ci

It runs the model's unit tests and, for each part, the sign-off command's
lock, design, bench, coverage and mutant checks, the flow through placement
with its checks, the check of the paths from `ring_rst_n` to the live table's
clock gate, the equivalence check of the placed netlist and the early
sign-off on the placed design (both grades of the 720p60 part), and for the
720p60 part the equivalence of its synthesized netlist with the RTL frozen at
262a7ae. `.ci/run` passed in 14 minutes 24 seconds on a fresh clone of
4f749f0 with HOME unset, beside the run 024 sign-off of `rmd90`. `PART=p30` selects the 720p30 part for every target below
(builds in `build/p30/`); the default is the 720p60 part.

| target | what it builds |
|---|---|
| `make synth` | the synthesized netlist in `build/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `finish`, `gds` | the layout, stage by stage, in `build/layout/` |
| `make check`, `check-placed` | flow and floorplan checks of the placed design |
| `make equiv-synth`, `equiv`, `equiv-freeze` | equivalence of the synthesized and placed netlists with the RTL, and of the 720p60 netlist with the RTL frozen at 262a7ae |
| `make check-ring-reset` | the check that no path runs from `ring_rst_n` to the enables of the live table's clock gate, on the synthesized netlist |
| `make sram-slew` | the worst slew at the SRAM address, mask, data and clock pins at ss and ff, from the views |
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
| `tb/` | top-level testbench, simulation models of the SRAM macros, and the pending list (`tb/pending`) with the project's own open items |
| `model/` | reference model of both parts, its tests, and the case generator |
| `tests/` | generated test cases, the idle-check wrapper and the 720p30 part's proof, scan and four-state harnesses |
| `constraints/` | SDC by mode, with the core period of the grade in one variable |
| `flow/` | layout settings and hook scripts of both parts |
| `scripts/` | the project's own checks and report generators |
| `tools/` | tool paths, synthesis script, equivalence set-up |
| `signoff/` | sign-off configurations (`rmd.toml`, `rmd90.toml` and `rmd_p30.toml`, with `rmd_layout.toml` and `rmd_common.toml`), locked limits and supply feed points |
| `runs/` | table of runs and their records |

