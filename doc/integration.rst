Integration notes
=================

These notes are for the chip team that places the ``rmd`` block in the
encoder SoC. Port behaviour is specified in :doc:`interface` and
:doc:`plan`. Figures in this page name the run that produced them in
``runs/``.

Hand-off views
--------------

``make views`` builds the block's views from the final database into
``build/views/rmd/``:

==============  ==============================================================
view            contents
==============  ==============================================================
GDS             ``rmd.gds``, with the SRAM layouts merged
LEF             ``rmd.lef``, abstract with pins on met1 to met4 and supply
                pins on met5
Liberty         ``rmd_ss_100C_1v60.lib`` and ``rmd_ff_n40C_1v95.lib``, one
                timing model per corner, each written in a session with only
                that corner loaded
netlist         ``rmd.v``, the final netlist with scan
SPEF            ``rmd_ss_100C_1v60.spef`` and ``rmd_ff_n40C_1v95.spef``
SDC             ``rmd_func.sdc`` and ``rmd_shift.sdc``, as in
                ``constraints/``
==============  ==============================================================

Clocks and resets
-----------------

``core_clk`` (78 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each
other. The block has its own clock trees from the two clock pins on the north
edge. ``core_rst_n`` may be asserted at any time and is released inside the
block through a two-flop synchronizer. ``ring_rst_n`` must be released by the
ring master synchronously to ``ring_clk``, within the ring's 20 ns input
budget, because the ring acts on the first edge after release.

Programming
-----------

The live lambda table and frame width are unknown after power-up. Before the
first frame, the ring master shifts in all 630 chain bits (bit 0 first),
pulses ``ring_update`` for one ``ring_clk`` cycle, and then sends the frame.
The update takes effect at the first frame whose ``src_sof`` beat the block
accepts more than three ``core_clk`` cycles after the ``ring_update`` edge.
Before the next update, the master reads status (``ring_capture`` and 16
shifts) until ``pending`` is 0. A width outside 1 to 51 is refused and sets
``refused``.

Source stream
-------------

The source sends 16 beats for every CTU. A picture whose height is not a
multiple of 32 luma rows (720p has 22.5 CTU rows) ends inside its last CTU
row, and the source then repeats the picture's last decimated row below it.
The block outputs all 21 PUs of such a CTU, and the encoder ignores the PUs
that are not wholly inside the picture. After a core reset the block takes no
beat in its first two cycles out of reset, and drops beats up to the next
``src_sof``.

Port timing
-----------

Port budgets are counted from the mean clock arrival at the block's
registers, as the SDC states. Every port is timed with a
``sky130_fd_sc_hd__buf_2`` driver and a 20 fF load.

==============  ===========  ===============================================
ports           clock        budget outside the block
==============  ===========  ===============================================
``src_*``       core_clk     4.5 ns in and out
``res_*``       core_clk     5.8 ns in and out
``ring_*``      ring_clk     20 ns in and out
``scan_*``      per chain    40% of the period
==============  ===========  ===============================================

Pins
----

Source pins are on the west edge, result pins on the east, ring, clock and
reset pins on the north and scan pins on the south. Signals use met1 to met4
and never met5. One met4 track in five (``x = 0.46 + 4.6*m`` um) is free of
block routing across the outline outside the SRAMs, for the chip's
feed-through buses.

Power
-----

VDD and VSS come in as met5 straps across the block. The SRAMs' ``vccd1``
and ``vssd1`` are on VDD and VSS. The block's share of the 3% static drop
budget is given in ``runs/`` with the figure of the sign-off run.

Scan
----

Nine chains, seven on ``core_clk`` and two on ``ring_clk``, run from
``scan_in[i]`` to ``scan_out[i]``. With ``scan_mode`` high the clock gates are
open, the core reset synchronizer is bypassed and the SRAMs are deselected.
Chain lengths are listed in the build's ``scan_chains.txt``.
