Integration notes
=================

These notes are for the chip team that places the ``rmd`` block in the
encoder SoC. Port behaviour is specified in :doc:`interface` and
:doc:`plan`. Figures in this page name the run that produced them in
``runs/``.

The block comes in two parts from the same sources (:doc:`plan`, Parts): the
720p60 part, with two SATD lanes and ten SRAM macros, and the 720p30 part,
with one SATD lane and six macros. The sections below describe the 720p60
part, and `The 720p30 part`_ at the end gives what differs for the other one,
with its own generated tables.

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
Liberty         ``rmd_ss_100C_1v60.lib``, ``rmd_tt_025C_1v80.lib`` and
                ``rmd_ff_n40C_1v95.lib``, one timing model per corner, each
                written in a session with only that corner loaded
netlist         ``rmd.v``, the final netlist with scan
SPEF            ``rmd_ss_100C_1v60.spef``, ``rmd_tt_025C_1v80.spef`` and
                ``rmd_ff_n40C_1v95.spef``
SDC             for each grade (``rmd78`` at 78 MHz, ``rmd90`` at 90 MHz)
                ``GRADE_func.sdc``, ``GRADE_shift.sdc`` and one
                ``GRADE_func_CORNER.sdc`` for each model, written from the
                final database (see Hand-off constraints)
==============  ==============================================================

Speed grades
------------

The block comes in two speed grades from one layout (:doc:`plan`, Speed
grades): ``rmd78``, the standard grade at 78 MHz (12.82 ns), and ``rmd90``,
the fast grade at 90 MHz (11.11 ns). The GDS, LEF, netlist, SPEF and Liberty
models are the same for both. A chip picks the SDCs of its grade, whose names
begin with the grade. The two sets differ only where the core period enters:
the period of ``core_clk``, the one-period bounds of the crossings and of
``core_rst_n``, the scan ports' budget of 40% of the period, and the slew
limit of a tenth of the period. Port delays, uncertainties and derates are the
same in both.

The Liberty models are written under the fast grade's constraints, so their
input pins carry its slew limit of 1.11 ns, which also bounds a chip of the
standard grade. The timing arcs do not depend on the grade.

Hand-off constraints
--------------------

The SDCs in ``constraints/`` count every port budget from the mean clock
arrival at the block's registers. They find that arrival with the sign-off
installation's helper, and the functional one reads a variable of the layout
flow, so neither reads in a chip team's session. ``make views`` therefore
writes the hand-off SDCs from the final database (``flow/handoff_sdc.tcl``),
with the SPEF of all three corners loaded and the clock tree marked built.
The first line of each file names the script and the database it came from,
and nothing in them needs more than the hand-off views and the kit.

=======================  ====================  ================================================
file                     read with             differs from ``constraints/``
=======================  ====================  ================================================
``GRADE_func.sdc``,      ``rmd.v`` and the     each clock's budgets name its reference register
``GRADE_shift.sdc``      corner's SPEF, at     with ``-reference_pin``, the clocks are
                         any corner            propagated, and ``scan_en`` is held low in the
                                               functional mode
``GRADE_func_CORNER``    ``rmd_CORNER.lib``    ports only: the reference register's clock
                         and ``rmd.lef``       arrival at that corner is added into every port
                                               delay, each latency-free bound is set port by
                                               port for the model's clock tree, and the
                                               constraints on inner pins and the SRAM derates
                                               are left out
``rmd_compliance.txt``   (report)              the manufacturability rules, ``make compliance``
=======================  ====================  ================================================

The reference register of a clock is the one nearest its mean arrival at all
three corners at once, so the netlist SDCs hold at any corner. In the build
of 756bff4 (run 011) they are these, with the rising-edge arrival (early and
late, in ns) that the model SDCs carry:

==========  ===========================================  ===========  ===========  ===========
clock       reference register clock pin                 ss           tt           ff
==========  ===========================================  ===========  ===========  ===========
core_clk    ``u_loader.slot_qp[9]$_DFFE_PP_/CLK``        2.974 3.287  1.625 1.796  1.095 1.210
ring_clk    ``u_config.staging[159]$_DFF_P_/CLK``        2.144 2.370  1.140 1.260  0.751 0.830
==========  ===========================================  ===========  ===========  ===========

The release 1.1 views, written from the ECO layout (ccab77e, run 013), take
``u_loader.slot_qp[18]$_DFFE_PP_/CLK`` as the reference register of
``core_clk``, since the ECO's new flop moved the mean arrival a little. Its
arrivals are 2.974 and 3.288 ns at ss, 1.625 and 1.797 ns at tt, and 1.095 and
1.210 ns at ff. The reference register of ``ring_clk`` and its arrivals are
unchanged.

The release 2.0 views (9b83ee4, run 016) take
``u_front.u_ref_fetch.line_modes[11]$_DFFE_PP_/CLK`` for ``core_clk`` and
``u_config.staging[138]$_DFF_P_/CLK`` for ``ring_clk``, with the arrivals of
each corner written into that corner's model SDCs of both grades.

The release 4.0 views, of the 720p60 part's new layout (run 023), take
``u_front.u_tile_path.stage3[2]$_DFF_PP0_/CLK`` for ``core_clk`` and
``u_config.live_lambda[23]$_DFF_P_/CLK`` for ``ring_clk``.

The views of run 024 (7d74f2c), both parts laid out anew after the
configuration ring's mend, take
``u_front.u_sequencer.next_slot[1]$_DFFE_PP0P_/CLK`` for ``core_clk`` and
``u_config.staging[415]$_DFF_P_/CLK`` for ``ring_clk``, and those of the
720p30 part ``u_predictor.u_projection.slope_tap[18]$_DFFE_PP_/CLK`` and
``u_config.live_lambda[292]$_DFF_P_/CLK``.

The Liberty model needs SDCs of its own because it has no pin for the
reference register. It times its registers from the clock pin through clock
tree arcs, so with propagated clocks it sees the same capture edge as the
netlist, and a port delay counted from the clock pin must hold the arrival.
An input's delay is its budget plus the arrival (early for ``-min``, late for
``-max``), an output's is its budget less the arrival (late for ``-min``,
early for ``-max``). The arrival changes with the corner, hence one file per
corner. The models are written in the functional mode, with ``scan_mode`` and
``scan_en`` low, so scan shift is timed on the netlist with ``rmd_shift.sdc``.

Three bounds in the functional SDC are set with ``set_max_delay
-ignore_clock_latency``: ``core_rst_n`` to its synchronizer, the scan inputs
into the ring domain and the ring domain out to the scan outputs. On the
netlist such a bound runs from the port to the register pin and leaves the
clock tree out. The model cannot leave it out, because its checks and
clock-to-output arcs already hold the tree from the clock pin to each
register, and the option only removes the latency that the chip's top adds in
front of that pin. A bound copied as it stands would credit an input with the
capture register's clock arrival (2.7 ns at ss for ``core_rst_n``) and charge
an output with the launch register's. The model also has no arc for a bound
that ends on a pin without a check. ``core_rst_n`` reaches the input of the
reset bypass multiplexer that ``scan_mode`` deselects, and on the netlist that
input closes the bound 0.76 ns (ss) before the synchronizer's recovery check
does.

Each session that writes a model therefore also times these bounds on the
netlist, with the port drivers in place, and finds for every port that they
reach how much higher the model would read its slack. For each end that the
model can see, the netlist slack is raised by the capture register's tree
delay from the clock pin (inputs) or lowered by the launch register's
(outputs). The lowest of these, less the netlist's lowest slack over every end
of the bound, is the amount. The model SDC sets that port's bound lower by it.
An output's bound is also lowered by the reference arrival that its resolved
output delay took off the budget, because the netlist ignores that arrival
under this option. At ss, for example, the bound of ``core_rst_n`` becomes
9.346 ns and that of ``scan_in[7]`` 10.981 ns. Inputs that a bound does not
reach keep 12.82 ns, and outputs 12.82 ns less the reference arrival. The tree
delays are taken on the rising edge, on which every register and SRAM of the
block samples.

``make handoff-read`` reads the views as a chip would, one corner per session:
the netlist with the corner's SPEF and each mode's SDC, and apart from it the
kit's technology LEF with ``rmd.lef``, the Liberty model and its SDC on a top
with one instance of the block. A missing file, a read that errors or warns
(an SDC name that matches nothing, say), a loaded driver that the SPEF leaves
out, or a pin that the LEF and the model do not share fails the target, and
so does a port check that the model reads more than 10 ps better than the
netlist. It then compares the worst setup and hold slack through every signal
port, model against netlist, in ``build/handoff_read/compare.txt``. Ports that
agree within 0.2 ns are summed up by group and the others are listed on their
own. The release 1.0 database (756bff4, run 011) with the views and SDCs of
c936575 reads as follows, in ns, where the difference is the largest of the
row's ports, model less netlist:

===============  =====  ==========  ========  =======  ==========  ========  =======
ports            check  ss netlist  ss model  ss diff  ff netlist  ff model  ff diff
===============  =====  ==========  ========  =======  ==========  ========  =======
``src_*`` in     setup  1.396       1.397     +0.001   5.882       5.882     +0.001
``src_*`` in     hold   1.198       1.197     -0.002   0.291       0.291     -0.001
``src_*`` out    setup  5.367       5.276     -0.091   7.112       7.079     -0.033
``src_*`` out    hold   1.554       1.468     -0.086   0.433       0.400     -0.033
``res_*`` in     setup  2.100       2.101     +0.001   5.108       5.108     +0.000
``res_*`` in     hold   0.771       0.770     -0.001   0.213       0.213     +0.000
``res_*`` out    setup  4.831       4.738     -0.094   6.049       6.016     -0.033
``res_*`` out    hold   0.874       0.788     -0.088   0.218       0.186     -0.033
``ring_*`` in    setup  22.866      22.863    -0.003   26.617      26.618    +0.001
``ring_*`` in    hold   0.560       0.560     -0.001   0.159       0.158     +0.001
``ring_*`` out   setup  27.104      27.019    -0.085   28.079      28.052    -0.027
``ring_*`` out   hold   0.832       0.752     -0.080   0.194       0.168     -0.026
``scan_*`` in    setup  2.412       2.412     +0.002   5.845       5.844     -0.001
``scan_*`` in    hold   0.806       0.806     +0.002   0.188       0.188     +0.001
``scan_*`` out   setup  3.469       3.462     -0.112   6.167       6.126     -0.042
``scan_*`` out   hold   1.059       0.950     -0.110   0.309       0.266     -0.043
``core_rst_n``   setup  10.512      10.512    +0.000   12.028      12.029    +0.001
===============  =====  ==========  ========  =======  ==========  ========  =======

Every file read cleanly at ss, tt and ff, the shift SDC included, and
``build/handoff_read/compare.txt`` holds the tt rows too. No port check reads
more than 2 ps better in the model at any of the three corners.

The views of run 024 (7d74f2c) read as cleanly at all three corners for
both grades. No port check reads more than 3 ps better in the model (the
scan inputs' hold at ss), and outputs read up to 0.13 ns worse, but for
three scan outputs (``scan_out[0]``, ``[1]`` and ``[5]``), up to 0.28 ns
worse.

The release 1.1 views of the ECO layout (ccab77e, run 013, ``make
eco-handoff``) read as cleanly. No port check reads more than 1 ps better in
the model at any corner, and the rows above hold for them within 3 ps
(record 013 lists the ss rows).

Inputs agree within 3 ps. Outputs read up to 0.11 ns worse in the model,
because the netlist credits the clock path that the launching register shares
with the reference register (reconvergence pessimism), and the model has no
such path. That errs on the safe side. The five ports under latency-free
bounds now agree within 10 ps, outputs on the safe side. They read as follows,
netlist and model setup slack in ns, with the model's reading before the
bounds were resolved (release 1.0 views, 756bff4):

===============  ================  ================  ================
port             ss (before)       tt (before)       ff (before)
===============  ================  ================  ================
``core_rst_n``   10.512 / 10.512   11.603 / 11.603   12.028 / 12.029
                 (13.986)          (13.438)          (13.232)
``scan_in[7]``   2.610 / 2.611     4.972 / 4.972     5.901 / 5.900
                 (4.450)           (5.933)           (6.521)
``scan_in[8]``   2.412 / 2.412     4.884 / 4.884     5.845 / 5.844
                 (4.249)           (5.852)           (6.471)
``scan_out[7]``  4.345 / 4.337     5.961 / 5.958     6.578 / 6.576
                 (5.236)           (6.495)           (6.969)
``scan_out[8]``  3.469 / 3.462     5.463 / 5.460     6.276 / 6.274
                 (4.400)           (6.023)           (6.685)
===============  ================  ================  ================

A chip team that times its top with the model and these SDCs therefore sees
the bounds as the netlist does. A top that changes a bound must resolve it
again from the netlist in the same way, since the value in the model SDC holds
the block's own tree delay at that corner.

Clocks and resets
-----------------

``core_clk`` (78 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each
other. The block has its own clock trees from the two clock pins on the north
edge. ``core_rst_n`` may be asserted at any time and is released inside the
block through a two-flop synchronizer. ``ring_rst_n`` may also be asserted at
any time, but the ring master must release it synchronously to ``ring_clk``,
within the ring's 20 ns input budget after a rising edge, because the ring
acts on the first edge after release.

The chip balances its own tree against the block's insertion delay, which is
given below for each corner. The SRAM clock pins hang on a tree of their own,
fed from the register tree of ``core_clk``, and are listed apart. The skew
of the whole clock is the spread of both rows together. We measured each
corner in a session of its own, on the routed database with that corner's
hand-off SPEF, because a session with several corners loaded mixes their
delays.

.. include:: generated/clocks.rst

Programming
-----------

The live lambda table and frame width are unknown after power-up. Before the
first frame, the ring master shifts in all 630 chain bits (bit 0 first),
pulses ``ring_update`` for one ``ring_clk`` cycle, and then sends the frame.
The update takes effect at the first frame whose ``src_sof`` beat the block
accepts more than three ``core_clk`` cycles after the ``ring_update`` edge.
Before the next update, the master reads status (``ring_capture`` and 16
shifts) until ``pending`` is 0. A width outside 1 to 51 is refused and sets
``refused``. A ring reset during an update loses it unless the ring has
already decided the copy, and status then reads ``pending`` 0 and count 0
either way. After such a reset the master reads the live width to see whether
the update took effect, or programs the block again.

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

Timing exceptions
-----------------

Both parts use the same two SDCs (``constraints/rmd_func.sdc`` and
``constraints/rmd_shift.sdc``), and the hand-off SDCs keep their exceptions.
Every exception crosses between the two clocks or starts at an asynchronous
input, and none lies inside one clock. Each latency-free bound is paired with
a false path for hold only, so the data path keeps a setup bound of one core
period.

=============================  ===========================  ======================================
from                           to                           reason
=============================  ===========================  ======================================
``core_rst_n``                 every pin it reaches         asserted asynchronously and released
                                                            through a two-flop synchronizer (in
                                                            scan mode it reaches the flops
                                                            directly), so it has no hold relation
                                                            to either clock
``ring_clk`` registers         first synchronizer stages    the ring's update request, taken into
                               of ``u_config``              ``core_clk`` through two flops
``core_clk`` registers         first synchronizer stages    the core's acknowledge, taken into
                               of ``u_config``              ``ring_clk`` through two flops
live lambda table and frame    ``core_clk`` registers       the table changes only while the core
width (``u_config.live_*``)                                 acknowledges an update, whatever the
                                                            timing of a ring reset, and the core
                                                            reads it only when it starts a CTU
                                                            and never while it acknowledges, so
                                                            the table is still while it is
                                                            captured
scan inputs                    ``ring_clk`` registers       functional mode only: the scan ports
                                                            are timed on ``core_clk``, and the
                                                            ring's chains and clock gates are a
                                                            crossing
``ring_clk`` registers         scan outputs                 functional mode only, as above
=============================  ===========================  ======================================

``scan_mode`` is held by case analysis in both modes (low in the functional
mode, high in shift), and ``scan_en`` likewise. The layout flow alone leaves
``scan_en`` free, so that its repair sees the shift paths too.

Pins
----

Source pins are on the west edge, result pins on the east, ring, clock and
reset pins on the north and scan pins on the south. Signal pins are on met2
(north and south) and met3 (west and east), each a rectangle that touches the
outline and is centred on a routing track of its layer, so that a straight
wire on the same layer reaches it from outside. Signals use met1 to met4 and
never met5. The table gives each port with the centre of its pin along the
edge (x on the north and south edges, y on the west and east). Bus bits are
not in order along the edge, so each bus has its own table by bit.

.. include:: generated/pins.rst

Keep-out
~~~~~~~~

The block needs no placement halo. Its standard-cell rows, wells and supply
rails start several microns inside the outline (the margins are given under
the table below), so a chip cell may abut the outline. Between the outline and
the rows the block has only its pins, the first stretch of their wires and a
few other wires, fill starting at the rows. Pins touch the outline
and pin wires come within a fraction of a micron of it, so the chip keeps its
own metal the layer's minimum spacing away from the outline, less the gap that
the block leaves on that layer. The table derives this keep-out for each layer
from the routed DEF. Wires that end on a pin, the feed-through buses on the
reserved met4 tracks and the met5 that reaches the supply straps (see Power)
are the only chip shapes that enter the outline.

.. include:: generated/keepout.rst

``rmd.lef`` obstructs the outline on every layer from the wells to met5, with
two openings for the chip. On met4 each reserved track is open outside the
SRAMs, 0.45 um either side of its centre (a 0.3 um wire and its spacing), and
on met5 the supply straps are pins that reach the west and east edges, where
the chip's met5 joins them.

Power
-----

VDD and VSS enter the block on horizontal met5 straps, which run from the
west edge to the east edge of the outline. The supply pins in ``rmd.lef`` are
these straps. Met5 is the kit's top metal, so the chip cannot cross the block
on it, and its met5 meets each strap at both ends, at the strap's y and over at
least its width, so that every strap is fed at both ends. Below the met5
straps the grid has met4 straps and met1 rails, and the SRAMs' own met4
rings are joined to the met5 straps above them. The SRAMs' ``vccd1`` and
``vssd1`` are on VDD and VSS.

.. include:: generated/supply.rst

The static drop figures come from the sign-off of run 024 (commit 7d74f2c),
for each grade with its own SRAM power estimates. The run
has a source at each of these feed points, 0.8 um inside both ends of every
strap in the table above, and no others (``signoff/power_sources.toml``,
written by ``make power-sources``). A chip that feeds fewer strap ends, or
feeds them through a resistive met5 stub, must add its own drop to it.

========================  ===============================  ===============================
item                      standard grade, 78 MHz           fast grade, 90 MHz
========================  ===============================  ===============================
worst static drop, VDD    0.34% (6.15 mV)                  0.39% (7.08 mV)
worst static drop, VSS    0.34% (6.13 mV)                  0.39% (7.05 mV)
place                     bank 5 pins (983, 776 um)        bank 5 pins (983, 776 um)
limit                     3% per rail
========================  ===============================  ===============================

Reserved met4 tracks
--------------------

Every fifth met4 track, at ``x = 0.46 + 4.6*m`` um from the west edge, is
kept free of block routing across the outline, so the chip can route its
feed-through buses over the block on met4. The block's own met4 straps sit
midway between two reserved tracks. A track that crosses an SRAM is
interrupted over the SRAM's height, because the macro's own met4 lies there.
A bus cannot jog around the SRAM inside the outline, because the abstract
obstructs met4 everywhere but on the open strips of the reserved tracks
outside the SRAMs, and met1 to met3 and met5 are closed too (see Keep-out).
A chip bus therefore crosses the block only on a track that meets no SRAM,
206 of the 661 tracks of the 720p60 part and 156 of the 512 of the 720p30
part. The table groups the tracks by the SRAMs that they cross. A track that
crosses none runs unbroken from the south edge to the north edge, unless the
sentence under the table names other block metal on it.

.. include:: generated/tracks.rst

The sentence under the table also names any fill on the tracks and says
whether the abstract leaves them open. Met4 fill on a track shorts or crowds a
feed-through wire just as a signal would, so a track with fill is usable only
once the fill is taken off it.

Scan
----

Nine chains, seven on ``core_clk`` and two on ``ring_clk``, run from
``scan_in[i]`` to ``scan_out[i]``. Each chain holds flops of one clock domain
and shifts on its own clock.

.. include:: generated/scan.rst

``scan_mode`` is a static test mode. With it high the clock gates are open,
the core reset synchronizer is bypassed (``core_rst_n`` acts directly) and
the SRAMs are deselected. ``scan_en`` selects the scan input of every flop.
It reaches them through a buffer tree and the layout times it as a
``core_clk`` input with the scan ports' budget (40% of the period), so it may
change between any two cycles at the shift rate. A test runs as follows.

1. With the clocks running or stopped, assert ``core_rst_n`` and hold
   ``scan_en`` low.
2. Set ``scan_mode`` high, and then release ``core_rst_n``, which now reaches
   the flops directly and must stay high for the rest of the test, as must
   ``ring_rst_n``.
3. Shift with ``scan_en`` high at the shift rate above, and capture with
   ``scan_en`` low.
4. To leave test, set ``scan_en`` low, assert ``core_rst_n``, set
   ``scan_mode`` low and release ``core_rst_n`` as in normal operation.

``scan_mode`` goes first because no timing check covers it (the constraints
hold it constant in both modes), and it must settle before any flop depends
on it. Until it is high, flops behind a closed clock gate do not shift and
the SRAMs can be selected by the values shifting through their address and
enable registers. Changing it only while ``core_rst_n`` is asserted means
that no glitch can pass when the core reset switches from the synchronizer to
the pin, because both inputs of the reset multiplexer are then low.

The ``ring_clk`` chains run through the staging register and the live lambda
table, so a scan test leaves the configuration undefined. After test, the
ring master resets the ring and programs the block again before the first
frame (see Programming).

Timing figures on typical SRAM views
------------------------------------

The SRAMs have a typical Liberty view only (25 C, 1.8 V). Every corner reads
it, with a 10% derate on the SRAM cells in the constraints. Every path into or
out of an SRAM at the ss and ff corners therefore rests on typical SRAM
delays and is an estimate, as is the power of the macros, which comes from a
fixed figure per macro. The SRAM clock pins' arrival in the clock table is
measured on the tree's own cells and wires and takes from the SRAM view only
the pins' capacitance.

.. include:: generated/sram_paths.rst

The 720p30 part
---------------

The 720p30 part is built and handed off in the same way as the 720p60 part.
``make PART=p30 views`` writes its views under the same file names into
``build/p30/views/rmd_p30/``, and ``make PART=p30 compliance`` adds its
compliance report there. The part has one grade, ``rmd_p30`` at 78 MHz
(12.82 ns), whose SDCs are ``rmd_p30_func.sdc``, ``rmd_p30_shift.sdc`` and
one ``rmd_p30_func_CORNER.sdc`` for each Liberty model, resolved as described
under Hand-off constraints. Its die is 2355.2 x 1574.88 um. The tables in this
section are generated from the build of 7d74f2c (run 024).

Ports
~~~~~

The part has the same ports, budgets, timing exceptions and drive and load as
the 720p60 part, with two differences:

==========================  ==========================  ==========================
item                        720p60 part                 720p30 part
==========================  ==========================  ==========================
source window               32 CTUs in eight banks      16 CTUs in four banks, so
                                                        ``src_ready`` falls before a
                                                        CTU's first beat while 16
                                                        slots are in use
scan chains                 9 (``scan_in[8:0]``,        10 (``scan_in[9:0]``,
                            ``scan_out[8:0]``), seven   ``scan_out[9:0]``), seven
                            on ``core_clk`` and two on  on ``core_clk`` and three on
                            ``ring_clk``                ``ring_clk``
==========================  ==========================  ==========================

The result words, their order and the programming sequence are the same in
both parts. The part takes about twice as many cycles per CTU (1,736 against
964 in the bench's sustained run), so a source sees ``src_ready`` low for
longer stretches.

Pins follow the same sides and layers as in the 720p60 part: source pins on
the west edge, result pins on the east, ring, clock and reset pins on the
north and scan pins on the south.

.. include:: generated/p30/pins.rst

.. include:: generated/p30/keepout.rst

Macros
~~~~~~

=====================================  =====  =================  ====================
macro                                  count  size (um)          use
=====================================  =====  =================  ====================
``sky130_sram_1kbyte_1rw1r_32x256_8``  4      479.78 x 397.5     source banks
``sky130_sram_1kbyte_1rw1r_8x1024_8``  1      455.3 x 446.46     line buffer
``sky130_sram_2kbyte_1rw1r_32x512_8``  1      683.1 x 416.54     result buffer
=====================================  =====  =================  ====================

The banks stand in two columns of two near the west edge, with the line
buffer south of the east column and the result buffer at the east edge. Each
macro lies inside the block's grid, with its met4 ring joined to the met5
straps over it.

Clocks
~~~~~~

.. include:: generated/p30/clocks.rst

Power
~~~~~

The grid and the supply pins are those of the 720p60 part: horizontal met5
straps from the west edge to the east edge, fed by the chip at both ends.

.. include:: generated/p30/supply.rst

The sign-off's drop analysis has a source 0.8 um inside both ends of every
strap and no others (``signoff/power_sources_p30.toml``, written by ``make
PART=p30 power-sources``). The SRAMs are taken at the limits' estimates of 5 mW for each bank and
the result buffer and 3 mW for the line buffer. In run 024 (commit 7d74f2c)
the part draws 75.5 mW at tt in the bench's sustained workload, and the
worst static drop is 0.26% (4.74 mV) on VDD at the pins of bank 2 and 0.24%
(4.32 mV) on VSS at those of bank 3, against 3% per rail.

Reserved met4 tracks
~~~~~~~~~~~~~~~~~~~~

.. include:: generated/p30/tracks.rst

Scan
~~~~

The test sequence given under Scan above holds for the part.

.. include:: generated/p30/scan.rst

Timing figures on typical SRAM views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: generated/p30/sram_paths.rst

Hand-off read
~~~~~~~~~~~~~

``make PART=p30 handoff-read`` reads the part's views at ss, tt and ff as for
the 720p60 part. In the build of 7d74f2c (run 024) the netlist SDCs take
``u_predictor.u_projection.slope_tap[18]$_DFFE_PP_/CLK`` as the reference
register of ``core_clk`` and ``u_config.live_lambda[292]$_DFF_P_/CLK`` as
that of ``ring_clk``. Every file read cleanly at all three corners, and no
port check reads more than 2 ps better in the model than in the netlist.
Outputs read up to 0.11 ns worse in the model (the result port at ss), for
the reconvergence credit that only the netlist takes, as in the 720p60 part.
The compliance report of the three rules (``rmd_compliance.txt``) reads no
violation.
