Run 022: recovery of the 2-lane part's layout
=============================================

The levers of the recovery were tried in the plan's order on the causes that
run 021 found, each in a work tree of its own with an empty build folder
(``make NUM_CORES=8 gds``, five to six minutes a layout). Each was judged at
the stage where it acts, and the promising ones by partial sign-offs with
their own ``--out``: ``signoff/rmd90.toml --only slack,placement`` for setup
at 90 MHz, hold and the placed count, and ``signoff/rmd.toml --only power``
for the power at 78 MHz. Every change is made for the 2-lane part alone. The
720p30 part's final DEF stayed 3.0's (SHA-256 ae0ad2e6...) in the main build
with every kept change.

Attempts
--------

Figures are the final layout's unless named. Cells are placed cells without
taps and fill, setup is at ss and 90 MHz, hold at ff, and power is the
sign-off's total at 78 MHz (release 2.0: 45,308 cells, +0.220 and +0.109 ns,
124.06 mW).

====  =================================================================  ======  =========  ===========  ========  =======  ========  ====
run   change                                                             cells   hold bufs  clock cells  setup ns  hold ns  power mW  kept
====  =================================================================  ======  =========  ===========  ========  =======  ========  ====
022a  no buffers kept from global placement (after the tree)             45,265  593        \-           \-        \-       \-        no
022b  hold margin 0.10 ns, SRAM pins 0.15 ns                             47,744  334        986          +0.603    +0.092   \-        yes
022c  022b, capture boxes off after the repair                           44,650  245        986          +0.341    +0.087   124.20    no
022d  022b, setup margin 0.50 ns, no rebuilt logic after global routing  49,452  26         1,077        \-        \-       \-        yes
022e  022d, tree aimed at 0.20 ns                                        46,985  18         700          +0.997    +0.102   124.21    yes
022f  022e, no rebuilt logic in either repair                            44,586  12         700          +0.375    +0.095   \-        yes
022g  022f, 40% slew margin after global routing                         44,190  13         700          +0.364    +0.092   123.46    yes
022h  022f, capture boxes off after the repair                           44,827  7          700          \-        \-       \-        no
022i  022g, tree of inverters                                            44,529  28         1,036        \-        \-       122.69    no
022j  022g, area recovery at 0.50 ns                                     44,185  13         700          \-        \-       \-        no
022k  022g, one site of room in global placement                         45,227  71         654          +0.381    +0.074   \-        no
022l  022k, inverters of size 8 and up                                   44,830  109        770          +0.552    +0.056   125.19    no
022m  022g, inverters of size 4 and up                                   43,728  83         569          \-        \-       \-        no
022n  022g, inverters aimed at 0.22 ns                                   43,839  1          750          +0.404    +0.108   122.58    no
022o  022n, with bufbuf_8 and bufbuf_16                                  43,369  46         517          +0.318    +0.105   121.91    no
022p  022o, margin and moves after the tree only                         44,171  6          746          +0.404    +0.107   122.33    yes
====  =================================================================  ======  =========  ===========  ========  =======  ========  ====

022a was made on 2.0's settings and taken to the tree only. Its cells are
counted after the tree's repair, against 44,345 there in 2.0.

Hold margin
-----------

Run 021 measured a gap of 0.067 ns between the flow's hold after global
routing and the sign-off's. The 720p30 part's gap had grown by 0.016 ns on
its new layout, so we allowed twice that and set the margin to 0.10 ns. The
SRAM input pins keep 2.0's 0.15 ns: ``flow/sram_hold.tcl`` gives their clock
pins 0.05 ns more hold uncertainty in the flow only, which a timing report
on one pin confirmed (its slack fell from 0.20 to 0.15 ns). 022b kept 334
hold buffers of 1,010. Its repair after global routing then rebuilt about
3,300 cells of logic (``remap`` cells, complex gates taken apart into
two-input ones) although no endpoint was under its margin, to reach the aim
that it keeps above it. Setup rose to +0.603 ns and the part grew to
47,744 cells.

Capture-flop boxes
------------------

Run 017 had found +0.433 ns with the boxes taken off after the repair. On the
lower hold margin the repair after the tree took another course. With the
boxes in place (022c) it ended at +0.337 ns against +0.363 ns without them,
and on 022f's settings (022h) the repair after global routing ended at
-0.065 ns. Both attempts lost setup, and the boxes go before the tree as in
2.0.

Setup margin and rebuilt logic
------------------------------

The repairs aim at +0.50 ns: the 0.40 ns goal, the 0.069 ns gap of run 021
and an allowance. With rebuilt logic allowed, the repair after the tree
rebuilt about 3,800 cells (022d, 022e) and reached +0.997 ns at sign-off, at
about 2,400 more cells than without it (022f). The repairs therefore size,
swap pins and buffer, and rebuild no logic (``SETUP_MOVE_SEQUENCE``).

Buffer trees
------------

Without the buffers that global placement keeps (022a), placement left 3,538
buffers to the placement repair for 2,296 slew and 1,130 capacitance misses,
its worst register group fell from +0.39 to -1.41 ns, and the repair after
the tree inserted 3,539 buffers, so the part had 920 more cells there than
2.0. The buffers of global placement stay. The repair after global routing
kept 50% of each slew limit in hand, and 373 of its 722 cells served no
limit or path (run 021). At 40%, which covers the widest ratio of 1.6
between extracted and estimated slews, it keeps 278 against 867 (022g), and
setup at sign-off moved from +0.375 to +0.364 ns.

Clock trees
-----------

Aimed at 0.20 ns at the registers (022e), the ``core_clk`` tree had 399 leaves
for 600 and 700 tree cells for 986, and the builder's skew fell from 203 to
102 ps. A tree of inverters (022i) took 0.66 mW off the trees' power but had
1,036 cells, since small inverters made small leaves. Inverters of size 8 and
up (022l, on the padded placement) drew more power, and of size 4 and up
(022m) put the insertion delay at 3.47 ns and failed setup at the ports.
Inverters aimed at 0.22 ns (022n) had 750 cells and 10.76 mW, and +0.404 ns
of setup, but the builder delayed the root of ``ring_clk``'s tree with a
chain of ``clkinv_1`` cells a few microns apart, whose hops routed on met2. The
rule ECO's eight rounds left two trunk nets on met2, the rules check failed,
and ``ring_clk``'s skew at ss was 0.206 ns against 2.0's 0.203. With two sizes
of delay buffer in the list (022o), the trees have 517 cells at 10.22 mW, the
rules pass, and ``ring_clk``'s skew is 0.130 ns at ss and 0.038 ns at ff
against 0.203 and 0.074. ``core_clk``'s skew rose from 0.310 to 0.437 ns at
ss, inside 0.6 ns, and it costs the DC sum's setup: +0.318 ns at sign-off
against +0.404 ns in 022n.

The plan allowed three attempts a lever. The clock tree took six, since two
of them broke a bar that the others had not shown.

Each tree's hold buffers after the repair that follows it, by the capture
clock of the endpoints they serve (``hold_report.py`` on the final layouts):

=======  ========  ========  ==========
run      core_clk  ring_clk  no clock
=======  ========  ========  ==========
022e     6         0         12
022i     18        0         10
022l     107       0         2
022m     58        0         25
022n     1         0         0
022o     28        0         18
=======  ========  ========  ==========

"No clock" counts buffers that drive other logic, whose endpoints the report
does not follow past it. No tree brought back a buffer on ``ring_clk``.

Congestion
----------

One site of room on each side of every cell in global placement (022k)
took the gcells above their derated tracks from 384 to 170 and the peak from
128% to 123%, and left 2 gcell edges over at the end of global routing
against 6. Its worst placed register group fell from +0.189 to +0.156 ns,
it added 1,037 cells, and on 022l it cost 1.0 mW of logic power, so it is
not kept. A second attempt routed every net again after the repairs. Run on
022g's database after global routing in a session of its own, it ended with
1 edge over. In the flow's hook after global routing it changed nothing (6
edges over, and a warning that the route kept the earlier one), and it was
not taken further. 022o ends global routing with 2 edges over by 2 tracks, as 2.0,
with 290 gcells above 100% and a peak of 123% (479 and 133% in 2.0).

Area recovery
-------------

``repair_timing -recover_power`` with the 0.50 ns threshold after the last
repair (022j) resized no cell. The flow's worst setup after global routing
was +0.32 ns, under the threshold, and the recovery then works on those
endpoints and stops. On 022e's database after global routing (+0.69 ns) the
same command at 0.55 ns resized 5,572 cells, 3,925 of them down, for 0.4% of
the cell area. Recovery at a threshold below 0.50 ns was not tried, since the
threshold is the design review's.

Pins and placement
------------------

The integration tables of 022o showed every port moved along its side,
``scan_in[5]`` by 1,480 um. The stock repair before placement reads the same
setup margin and moves as the later repairs, so from 022d on it changed the
netlist that global placement and pin placement start from, and the pins,
which are placed with the cells on their fixed sides, followed. The figures
of 022d to 022o are therefore of placements that differ from 2.0's. The
outline, pins and macro placement must stay release 2.0's. 022p applies the
margin and the moves only from the repair after the tree on
(``flow/repair_settings.tcl``). The pins of its final DEF equal 2.0's, and
its placed DEF is the same file as 022b's, whose settings up to the tree are
2.0's. On 2.0's placement the trees of 022o have
746 cells, the rules ECO leaves no fault, ``ring_clk``'s skew is 0.200 ns at
ss and 0.064 ns at ff (0.203 and 0.074 in 2.0), ``core_clk``'s is 0.316 ns,
and setup at 90 MHz is +0.404 ns at sign-off. It is the release layout.


Not run
-------

Only 022p was taken through the own checks and a full sign-off (run 023).
022o had all own checks but the idle power, and the other attempts had the
partial sign-offs named in the table or none, and no own checks except the
rules and clock checks of 022n.
