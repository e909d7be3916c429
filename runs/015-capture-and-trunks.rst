Run 015: capture flops over their pins, trunks off met2, first sign-off of both grades
======================================================================================

Run 014 left two things to mend before the 2.0 layout could be signed off:
two clock trunks that jogged onto met2, and the SRAM capture flops, which the
new placed-design check found up to 1,284 um from their read pins behind
repair buffers. Both builds below ran ``make gds NUM_CORES=8`` in the main
build folder.

015a: trunks that jog onto met2 (695fc0c)
-----------------------------------------

Both trunks of run 014 changed met3 tracks by one pitch (0.68 um) on a met2
jog, beside a reserved met4 track and a supply via stack, where the met3
tracks on either side and the met4 slot were taken by signal wires. The rule
ECO put a keepout on the jog alone, and the router then made the same jog a
little further along, with every seed. The ECO now also reroutes the signal
nets that have met3 or met4 wire within 3 um of the jog, so that the tracks
can be shared out again. On the placement of run 014::

  [INFO FLW-0941] ECO round 6: 7 trunk shapes at fault, 0 cells without padding, 3 faults, 0 routing violations.
  [INFO FLW-0944] After the ECO: no faults of rules 1 and 2 (of 21) and no routing violations (of 0) are left.

The compliance report then read 0, 0 and 0 faults, and the flow's final
report +0.290 ns of setup at ss and +0.131 ns of hold at ff.

015: capture flops over their read pins (eeba435)
-------------------------------------------------

Free placement left 273 of the 296 read pins behind buffers that timing-driven
global placement added, and put their flops 8 to 1,327 um away, since nothing
holds them over the pins. One band along each macro's read edge kept the
buffers out (the read nets are now kept from repair) but let the placer slide
flops up to 220 um along the edge towards their loads. The floorplan now holds
the flops in 71 boxes, 25 um deep beyond the halo, each over a run of read pins
no more than 30 um wide. The placed-design check then read::

  check_placed: pass  296 SRAM data outputs in use, each with one load, a flop D pin (0 not)
  check_placed: pass  SRAM data pin to capture flop D pin at most 100 um (296 of 296 pins measured, worst 49.8 um, 0 over)

Setup at ss after the tree rose from +0.313 to +0.424 ns on the flow's
estimates, and the flow's final report read +0.339 ns of setup and +0.132 ns
of hold. Global routing ended with 2 gcell edges over their derated capacity
by 2 tracks, each with free tracks, and detailed routing with 0 violations.
The congestion map shows the two datapath hot spots of 1.1 (the SATD and
interpolation lanes) at up to 138% of the derated tracks in 428 gcells, which
detailed routing clears, so placement density and padding were left as they
are. The rule ECO left no fault.

The stub step before detailed routing took 981 s in one of these builds. It
looked up reserved-track blockages by walking all obstructions for every
SRAM pin, and global routing leaves about 100,000 trunk keepouts among them.
An index by 20 um column (19ec1f5) gives identical stubs and blockages on the
same global route in 59 s against 126 s on an idle machine.

Sign-off of both grades
-----------------------

A copy of this build was signed off with the configurations of 3e47891, each
grade in a work tree of its own with ``--record``::

  signoff run signoff/rmd.toml -D build=COPY --record      (and rmd90.toml)

Both gave 28 passes and one failure::

  FAIL  placement    3 of 4 items passed, 705 s
          fail legal: check_placement: region placement (3): load_slew9330, rebuffer9625 and 1 more
  SIGNOFF FAIL rmd (not signed off): 28 passed; failed: placement; ...
  SIGNOFF FAIL rmd90 (not signed off): 28 passed; failed: placement; ...

Three buffers that repair added after placement (``rebuffer9625``,
``rebuffer9626``, ``load_slew9330``) were legalized into two capture boxes,
and a cell inside a box that is not of its group breaks the placement rule.
The boxes are needed only until the flops are placed, so commit 8f8b469
removes them in the hook before the clock tree. Every other check passed,
among them DRC, LVS, antennas, IR drop, gate simulation, equivalence, the RTL
check, mutants (27 of 30 and 18 of 20) and coverage (lines 100%, branches
621 of 624).

=======================================  ===============  ===============
figure                                   ``rmd``          ``rmd90``
=======================================  ===============  ===============
period (ns)                              12.82            11.11
setup slack at ss (ns)                   +1.745           +0.437
hold slack at ff (ns)                    +0.120           +0.120
power at tt, workload (mW)               124.5            143.2
IR drop, VDD (%)                         0.34             0.39
clock skew, mean clock arrival (ns)      0.306, 2.988     0.306, 2.988
cell area (um2)                          544,649          544,649
placed cells (synthesized)               45,409 (34,652)  45,409 (34,652)
=======================================  ===============  ===============

The worst setup path at 90 MHz runs from ``u_front.u_tile_path.source_q[192]``
into ``u_cost.g_lane[1].u_lane.row_coef[2][0][9]``, the first Hadamard stage
of SATD lane 1 (+0.437 ns), ahead of the DC sum (``active_left[89]`` to
``dc_part[32]``, +0.438 ns).

Own checks of the same build (``make own-checks`` in the main build folder,
with ``make handoff-read`` and ``make compliance``):

=======================================  ====================================
check                                    result
=======================================  ====================================
compliance, rules 1, 2 and 3             0, 0 and 0 faults
utilization                              43.1%
core_clk skew and insertion at ss        0.313 ns and 3.101 ns (limits 0.6
                                         and 3.5)
core_clk skew and insertion at ff        0.099 ns and 1.131 ns
ring_clk skew and insertion at ss        0.173 ns and 2.683 ns
scan shift                               9 of 9 chains (916 to 952 flops)
four-state run                           no unknown control output in 1,878
                                         core cycles
idle check (RTL)                         passes every run
hand-off read, both grades               every read clean; no port reads more
                                         than 2 ps better in the model
=======================================  ====================================

The own power check's workload simulation of this build was still running
when 8f8b469 was made, and its figure is not used.

=======================  =================  =====================
figure                   run 014 (trial)    run 015
=======================  =================  =====================
setup at ss, 90 MHz      +0.355 ns          +0.437 ns
hold at ff               +0.114 ns          +0.120 ns
rule 1 faults            2                  0
read pins behind cells   273 of 296         0
worst capture distance   1,284 um           49.8 um
sign-off                 partial            28 of 29, placement
=======================  =================  =====================

The run 014 column's capture figures come from a placement of 65f8b09 with
four threads, on which the placed-design check was first run.
