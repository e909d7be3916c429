Release 4.0
===========

Release 4.0 gives the 720p60 part a new layout with the same function,
outline, pins, macros, placement, grid, scan plan and limits, closed at
90 MHz and signed off as ``rmd`` (78 MHz) and ``rmd90`` (90 MHz). It replaces
release 2.0's layout, which shipped in releases 2.0 and 3.0, since it passes
every bar and is no worse than 2.0 on any goal of the recovery. The RTL, the
synthesized netlist, the constraints and the bench are those of release 3.0,
and the 720p30 part is that of release 3.0, its final DEF unchanged to the
byte.

Release 4.0 is commit 9d7368d. It was signed off on a clone of the
repository by the sign-off targets of the Makefile with the release bars
(run 023, record ``runs/023-release-4.0.rst``).

The 720p60 part, 2.0 and 4.0
----------------------------

==============================================  ================  ================  ===============
goal (720p60 part)                              release 2.0       release 4.0       4.0 goal
==============================================  ================  ================  ===============
setup at ss, 90 MHz, sign-off                   +0.220 ns         +0.404 ns         +0.40 ns
placed cells (no fill or taps), sign-off        45,308            44,161            42,300
standard-cell power at tt, 78 MHz, own check    45.145 mW         43.407 mW         42.88 mW
same at 90 MHz, own check                       51.345 mW         49.367 mW
sign-off power, 78 and 90 MHz                   124.1, 142.7 mW   122.3, 140.7 mW
clock trees, power at 78 MHz and cells          12.1 mW, 986      10.1 mW, 746      lower
hold buffers                                    1,010             6                 as needed
gcells over their derated tracks, map peak      479, 133%         414, 128%         lower
global-route overflow at the end                2 edges           2 edges           none
hold at ff, sign-off                            +0.109 ns         +0.107 ns
``core_clk`` skew at ss, own check              0.310 ns          0.316 ns
``ring_clk`` skew at ss and ff, own check       0.203, 0.074 ns   0.200, 0.064 ns   at most 2.0's
==============================================  ================  ================  ===============

Three goals are missed. The placed cells are mostly buffer trees that keep
slew and capacitance limits on long and wide nets (7,911, most of them from
global placement, which keeps 2.0's placement), and 641 are antenna diodes.
Of the standard-cell power, 21.5 mW is the flip-flops', which the layout
does not change, and the clock trees and the slew repair gave the rest of
the 3.8%. Global routing still ends 2 gcell edges over their derated
capacity, each with free tracks, on the reference fetch's met2 hot spot.
Release 2.0's figures are those of runs 016, 017 and 021, and 4.0's those
of run 023.

Changes since release 3.0
-------------------------

* The 720p60 part repairs hold to 0.10 ns, set from the measured gap between
  the flow's hold after global routing and the sign-off's (0.067 ns on 2.0's
  layout), with its SRAM input pins kept at 0.15 ns. Its 1,000 hold buffers
  on the configuration ring are gone.
* From the repair after the tree on, its repairs aim at +0.50 ns of setup and
  rebuild no logic, and the repair after global routing keeps 40% of each
  slew limit in hand, not 50%. The repair before placement is 2.0's, so the
  placement and the pins are too.
* Its clock trees are built of inverters and two sizes of delay buffer,
  aimed at 0.22 ns at the registers at ss.
* Reports of the layout: the setup gap, the clock trees by level and the
  buffer trees by net (``scripts/README.rst``).

Rebuilding
----------

From a clone of 9d7368d with ``build/`` empty::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

At eight threads both layouts repeat exactly. Release 2.0's layout of the
720p60 part is rebuilt from commit 9b83ee4 or 12550d7.

Release 3.0
===========

Release 3.0 adds the 720p30 part to the block: the same sources built with
one SATD lane, 16 interpolation lanes, four source banks and six macros, for a
720p30 camera at 78 MHz (``rmd_p30``). It takes up to 2,100 cycles for a CTU
(1,736 in the bench's sustained run) where the 720p60 part takes 1,200 (964).
The 720p60 part is that of release 2.0, unchanged in function and layout, and
is signed off again as its two grades, ``rmd`` (78 MHz) and ``rmd90``
(90 MHz).

Release 3.0 is commit 12550d7. It was signed off on a clone of the
repository by ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` (run 020,
record ``runs/020-release-3.0.rst``), which gave SIGNOFF PASS for
``rmd_p30``, ``rmd`` and ``rmd90``, 30 checks passed each, with the release
bars and the record check against the figures recorded from the same
layouts. The project's own checks of both parts passed on the same builds.
The 720p60 part's final DEF is that of release 2.0 to the byte, and a second
clone built the 720p30 part's layout to the same final DEF.

Contents
--------

The 720p60 part's hand-off set is that of release 2.0. The 720p30 part's has
the same kinds of file in ``build/p30/views/rmd_p30/``, with the SDCs named
after its one grade (``rmd_p30_func.sdc``, ``rmd_p30_shift.sdc`` and
``rmd_p30_func_CORNER.sdc``) and its compliance report
(:doc:`integration`, The 720p30 part).

The 720p30 part
---------------

=======================================  ==========================================
item                                     720p30 part (run 020)
=======================================  ==========================================
die                                      2355.2 x 1574.88 um (3,709,157 um2),
                                         fixed at its RTL freeze
utilization                              44.9%
cells, synthesized and placed            21,193 synthesized (buffers and ties aside),
                                         26,893 placed (no fill or taps)
setup at ss, hold at ff                  +0.863 ns setup at ss, +0.070 ns hold at
                                         ff
power at tt, sustained workload          75.4 mW
static drop per rail                     0.26% (4.76 mV) on VDD, 0.24% on VSS
cycles per CTU, sustained                1,736 (limit 2,100)
=======================================  ==========================================

At the ports the part differs from the 720p60 part in two points only. Its
window holds 16 CTUs, so ``src_ready`` falls with 16 slots in use, and it has
ten scan chains, seven on ``core_clk`` and three on ``ring_clk``, so
``scan_in`` and ``scan_out`` are ten bits wide (:doc:`interface`, Parts).

Changes since release 2.0
-------------------------

* The RTL, the model and the bench take the lane count from the define
  ``SATD_LANES`` of each design file. The 720p60 part's synthesized netlist
  is byte for byte that of release 2.0, and its elaboration is proven equal
  to the 2.0 freeze in CI.
* The bench's window depth follows the define, and the bench is locked again
  for all three configurations.
* The 720p30 part's layout gives every cell one site of room in global
  placement and repairs hold to 0.08 ns, where the 720p60 part keeps no room
  and 0.15 ns (run 019).
* ``make signoff`` runs the three sign-offs one after another, since three
  at once could pass the machine's memory (run 020).

Open points of both parts stand in the README. The 720p30 part's layout
settings of run 019 may help the 720p60 part as well (its 2.0 layout has
1,010 hold buffers at the 0.15 ns margin), but they are left to a later
release, which would lose the 2.0 layout.

Rebuilding
----------

From a clone of 12550d7 with ``build/`` empty::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release
  make compliance handoff-read NUM_CORES=8
  make PART=p30 compliance handoff-read NUM_CORES=8

At eight threads both layouts repeat exactly. Releases before 3.0 are rebuilt
from their own commits and signed off against the lock of their own release.

Release 2.0
===========

Release 2.0 is a faster speed grade of the same block. One layout, closed
at 90 MHz, is signed off twice: as ``rmd`` against the standard grade's limits
(78 MHz, as in every earlier release) and as ``rmd90`` against the fast
grade's (core period 11.11 ns, SRAM power estimates of 5.8 and 3.5 mW). Its
function is exactly that of release 1.1 (:doc:`plan`, Speed grades).

Release 2.0 is commit 9b83ee4. It was signed off on a clone of the
repository by ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` (run 016,
record ``runs/016-release-2.0.rst``), which gave SIGNOFF PASS (30 checks passed) for ``rmd`` and
SIGNOFF PASS (30 checks passed) for ``rmd90``, with the release bars and the record check against
the figures recorded from the same layout. The project's own checks passed
on the same build, and ``make compliance handoff-read`` then wrote and read
the hand-off set of both grades. A second clone of 9b83ee4, built by one
``make gds NUM_CORES=8`` from an empty build folder, gave the same final DEF.

Contents
--------

The hand-off set is that of release 1.0 (below), with one netlist, LEF, GDS,
SPEF and Liberty model per corner for both grades, and the SDCs named after
the grade: ``rmd78_func.sdc``, ``rmd78_shift.sdc`` and
``rmd78_func_CORNER.sdc`` for the standard grade, and the same with
``rmd90_`` for the fast grade (:doc:`integration`, Speed grades).

Changes since release 1.1
-------------------------

* The rate-term patch of 1.1 is folded into the RTL, model, cases and
  testbench, so ``make`` builds 1.1's function from the sources. The
  functional ECO (``eco/``, ``signoff/rmd_eco.toml``, ``flow/eco_cones.py``,
  ``flow/eco_function.tcl`` and their targets) leaves the head. Commit
  ccab77e keeps them.
* The RTL did not change. The first placement at 11.11 ns had no negative
  endpoint in any port or register group (run 014), so the planned cuts of
  the DC sum, the rank update and the source inputs were not made.
* The constraints take the core period from one variable, ``CORE_PERIOD``,
  and the crossings' bounds, the scan budget and the slew limit follow it.
  The layout is built at 11.11 ns. The hand-off carries each grade's SDCs
  (``rmd78_*.sdc`` and ``rmd90_*.sdc``) beside one netlist, LEF, SPEF and
  Liberty model (:doc:`integration`, Speed grades).
* The SRAM capture flops are held over their read pins through placement,
  and their nets are kept from repair. The placed-design check now bounds
  their distance to 100 um (review findings B2 and R6).
* The rule ECO reroutes the signal nets beside a trunk's jog off met3 and
  met4 together with the trunk (run 015).

Weaknesses of 1.1 that stand are listed in the README. The ones that 1.1
listed and 2.0 removes are the unchecked capture-flop distance and the
functional-ECO machinery. A 1.x commit is rebuilt and signed off against the
lock of its own release, not the present one, which holds the 2.0 bench and
the fast grade's limits (review finding G4).

Rebuilding
----------

From a clone of 9b83ee4 with ``build/`` empty::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release
  make compliance handoff-read NUM_CORES=8

At eight threads the layout repeats exactly. The 1.x releases are rebuilt
from their own commits as their notes below say, but their sign-off there
compares the present lock, which holds the 2.0 bench and the fast grade's
limits, and so fails its lock check (review finding G4). They were signed off
against the lock of their own release.

Release 1.1
===========

The files and make targets that this section names are those of commit
ccab77e. From release 2.0 on the patch is folded into the sources.

Release 1.1 is release 1.0 with one functional change, made as an ECO on the
1.0 routed database: the rate term of the rough cost is rounded to nearest,
``cost = SATD + ((lambda[q] * bits + 8) >> 4)``, where 1.0 truncated it
(:doc:`plan`, Cost). At lambda 4095 the term reaches 512, 768 and 1,536, so
the MPM 0 rate register gained a bit. Ports, result format, schedule and ring
are as in 1.0.

How it was made
---------------

The released sources stay as they are, and ``make`` still rebuilds the 1.0
database exactly and signs it off. The change to the RTL, the model, the
cases and the testbench is ``eco/rate_round.patch``, which ``make eco-src``
applies to a copy of the sources in ``build/eco/src``. That copy is a project
of its own, with its build folder in ``build/eco/build``.

``make eco`` then runs the ECO stage on the 1.0 routed database:

#. The copy is synthesized as the released sources are.
#. ``flow/eco_cones.py`` compares the released and patched netlists. Every
   register, clock gate and macro input pin is simulated in both on the same
   4,096 random values at all register outputs, ports and macro outputs, and a
   pin that reads a new register counts as changed however rarely that shows.
   It found the 30 rate-term register inputs, two ``rate`` registers that
   synthesis now gives an enable pin (they get a multiplexer in front of the
   kept flop), and one new flop, ``rate_mpm0[9]``. The fan-in cones of these
   pins are taken from the patched netlist: 168 gates.
#. ``flow/eco_function.tcl`` edits the routed database: it adds the cones and
   the flop, moves the changed pins onto them, and removes the 32 cells that
   drive nothing any more. The new cells are placed with every other cell
   locked, the flop goes on the nearest leaf of the ``u_cost`` clock tree and
   into the nearest scan chain (chain 2, now 918 flops). Repair of slew, setup
   and hold sees every untouched cell and net under ``dont_touch``, and so do
   antenna repair and detailed routing, which route only the changed nets.
#. The rule ECO of the flow runs its two passes, and the finish stage of the
   flow fills (off the reserved tracks), extracts and streams out the GDS.

The ECO's own configuration, ``signoff/rmd_eco.toml``, includes the same
locked limits and supply feed points, freezes ports, pins, pin order, outline,
placement and clock tree against the 1.0 database (except the 32 removed
cells and the new flop, each named), bounds what the ECO adds, removes, moves
and reroutes from the patch's cones, and proves the ECO netlist against the
resynthesized patched RTL. It runs in the copy, so that its RTL, bench and
cases are the patched ones.

Sign-off
--------

Release 1.1 is commit ccab77e, tagged ``v1.1``. It was built from a fresh
clone of that commit with an empty build folder by one
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` call (run 013, record
``runs/013-release-1.1.rst``), which rebuilt release 1.0, ran the ECO on it
and gave SIGNOFF PASS for both configurations with the release bars: 30
checks passed for ``rmd`` (1.0, the figures of run 011) and 30 for
``rmd-eco`` (1.1, the frozen check, the ECO's goals and the record check
against the figures of run 012 among them). The project's own checks passed
on both layouts, and ``make eco-handoff`` then wrote and read the hand-off
set of the ECO layout. The ECO's figures against the 1.0 database: 261 cells
added, 32 removed, none moved or resized, 400 nets routed again.

Changes since release 1.0
-------------------------

* The rate term is rounded to nearest. The bench has two new directed cases,
  ``rounding``, in which rounding and truncation rank PUs differently, and
  ``lambda_max``, lambda 4095 at every MPM class. Both fail on the 1.0 RTL
  (:doc:`verification`, Release 1.1).
* The Liberty models' SDCs now carry bounds resolved port by port for the
  model's clock tree, so that no port reads better in the model than on the
  netlist by more than 10 ps, and the hand-off read fails where one does
  (:doc:`integration`, Hand-off constraints).
* The own power check annotates every cell of the workload run. Its workload
  figure of 1.0 was 61.7 mW, because the dump left out the synthesized cells,
  whose activity the timer then guessed. With them it reads 46.3 mW, and the
  idle ratio is 4.8% (:doc:`verification`, Idle-power check).

Known weaknesses and open items
-------------------------------

No sign-off item is open. The weak points of release 1.0 stand (README,
Status), and the ECO adds these:

* The cone finder decides by simulation on random vectors which pins changed,
  and by structure for pins that read a new register. A pin that it misses
  keeps its 1.0 logic, and only the sign-off's equivalence check of the ECO
  netlist against the patched netlist would show it (it proved all 8,319
  registers).
* The new cones are placed where their connections pull them, which for the
  rate terms is a column about 1 mm long between the lambda registers and
  the ranker, with buffers on the long nets.
* The ECO's configuration runs in the patched copy, where the lock has
  nothing to compare, so ``make`` compares the lock from the checkout in a
  run of its own together with the size of the patched netlist.

Rebuilding
----------

From a clone of ``v1.1`` with ``build/`` empty::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release
  make eco-handoff NUM_CORES=8

The first builds release 1.0 and the ECO on it and signs off both. The second
writes the hand-off views of the ECO layout to ``build/eco/build/views/rmd``,
with its compliance report, and reads them back. At eight threads both
layouts repeat exactly (run 013 against runs 011 and 012).

The hand-off set of 1.1 has the same files as that of 1.0 (below), written
from the ECO layout.

Release 1.0
===========

Release 1.0 of the ``rmd`` block is commit 756bff4, tagged ``v1.0``. It was
built from a fresh clone of that commit with an empty build folder by one
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` call (run 011, record
``runs/011-release-1.0.rst``), which gave SIGNOFF PASS with the sign-off's
release bars. The project's own checks passed on the same build, and
``make views compliance handoff-read`` then wrote and read the hand-off set.

Contents
--------

The hand-off set is written to ``build/views/rmd/`` and is described in
:doc:`integration`:

====================================  ==========================================
file                                  contents
====================================  ==========================================
``rmd.gds``                           layout with the SRAM layouts merged
``rmd.lef``                           abstract, with the reserved met4 tracks
                                      open and the supply straps as met5 pins
``rmd.v``                             final netlist with scan
``rmd_CORNER.lib``                    timing model at ss, tt and ff
``rmd_CORNER.spef``                   parasitics at ss, tt and ff
``rmd_func.sdc``, ``rmd_shift.sdc``   constraints for the netlist with SPEF
``rmd_func_CORNER.sdc``               constraints for each timing model
``rmd_compliance.txt``                the three manufacturability rules
====================================  ==========================================

The repository holds the RTL, the specification and the documents, the
testbench and reference model, the constraints, the layout flow and its
scripts, and the sign-off configuration. It holds no netlist, database, GDS,
SPEF or log.

Sign-off
--------

Run 011 gave SIGNOFF PASS, 30 checks passed and none failed (frozen, rebuilt,
levels and faults not applicable), with the release bars and the record check
against the figures of run 010. Its main figures are in the README, each with
its run and commit.

Changes since run 009
---------------------

* Data nets may reach 1.28 ns of slew, a tenth of the core period. The SRAM
  inputs keep 0.5 ns through the run-time SRAM Liberty, which the sign-off now
  reads, and the clock trees are built as before. The placed design has about
  18,000 fewer cells and 20% less cell area. Setup slack at ss fell from
  +0.935 to about +0.39 ns.
* The met5 supply straps run to the west and east edges of the die, where the
  chip's met5 meets them, and the drop is signed off with the supplies fed at
  both ends of every strap.
* Metal fill keeps off the reserved met4 tracks, the rule-3 check counts fill,
  and the abstract leaves the tracks open.
* Hand-off SDCs are written from the final database, the views are read back
  as a chip team reads them, and a compliance report of the manufacturability
  rules is part of the hand-off.
* The specification states what the core does while idle. The testbench
  checks that the result outputs hold while ``res_valid`` is low and that
  widths are refused between frames, and an RTL-only idle check probes the
  clock gates and SRAM selects.

Known weaknesses and open items
-------------------------------

No sign-off item is open. The weak points are listed in the README under
Status: the placed cell count above the requirements' estimate, the five
ports that the Liberty model times optimistically, the five mutants that only
the RTL-only idle check catches, the diodes at every SRAM input, the scripted
rule-1 ECO, the unchecked SRAM capture-flop distance, and the figures that
rest on the SRAMs' typical-only views.

Rebuilding
----------

From a clone of ``v1.0`` with ``build/`` empty (or a link to an empty folder)::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release
  make views compliance handoff-read NUM_CORES=8

At eight threads the layout repeats exactly, so the sign-off's figures equal
those of run 011. The GDS carries its time of writing in its header, so its
checksum differs between builds.
