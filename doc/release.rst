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
