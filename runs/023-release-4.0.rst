Run 023: release 4.0
====================

Release 4.0 is commit 9d7368d. It was built and signed off in a fresh clone
with an empty build folder, with the Makefile's own targets at eight threads
in this order: ``make views`` of both parts side by side, then both parts'
``own-checks`` in the background, ``signoff-rmd_p30`` beside ``signoff-rmd``,
and ``signoff-rmd90`` after ``signoff-rmd``, each with
``SIGNOFF_FLAGS=--release``. This is the work of ``make signoff`` with the
720p30 part's sign-off beside the standard grade's, not before it, so that the
run ended within the session. It started at 18:34:35 and ended at 19:56:55,
82 minutes. Sampled every 5 seconds, the run's processes peaked at 33.8 GB of
resident memory at 18:52, while CI's checks ran on a clone beside it, and the
machine had 36.3 GB in use of 47; nothing was ended by memory.

.. code-block:: text

  SIGNOFF PASS rmd_p30: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rmd90: 30 passed; not applicable: frozen, rebuilt, levels, faults

  rmd    setup +2.1141 ns, hold +0.10734 ns, 122.33 mW, drop 0.336% (6.06 mV), placed cells 44,161
  rmd90  setup +0.40412 ns, hold +0.10734 ns, 140.75 mW, drop 0.387% (6.97 mV), clock-pin slew 132 ps at tt
  rmd_p30 setup +0.86276 ns, hold +0.070458 ns, 75.376 mW, drop 0.265%, the figures of run 020

The record check passed 18 of 18 figures in each configuration. The own checks
of both parts passed on the release build: the rules (0, 0 and 0), the clock
check, the scan shift through every chain (9 of 9 and 10 of 10), the
four-state run, the idle check, the idle power (4.5% and 4.2%) with 99.8% of
the flip-flops behind a gate, the capture distance (49.8 um at worst in the
720p60 part) and the 720p30 part's reference-copy proof.

Layouts
-------

The 720p60 part's final DEF (SHA-256 7dbc46a0...) is the same file in the
release clone, in the main build of fed97f4 from which ``runs/signoff.csv``
was recorded, and in a second clone of f6d9a24, whose build inputs are the
release's, built by one ``make NUM_CORES=8 gds`` from empty. Its PINS section
equals release 2.0's, and its placed DEF is that of every attempt of run 022
whose settings up to the tree are 2.0's. The 720p30 part's final DEF is
3.0's (ae0ad2e6...) in the release clone and in the main build.

Cells, 2.0 and 4.0
------------------

The cell accounting of both layouts, each closing on its placed count
(``make cell-accounting``, power from the sign-off's run at 78 MHz):

==========================  ======  ========  ======  ========
origin                      2.0     mW        4.0     mW
==========================  ======  ========  ======  ========
buffer trees                7,017   3.89      7,911   4.06
hold buffers                1,010   0.00      6       0.00
clock trees                 986     12.10     746     10.13
slew and load repair        882     0.24      252     0.06
antenna diodes              609     0.00      641     0.00
restructured logic          585     0.16      0       0.00
port buffers                186     0.01      185     0.01
ties                        94      0.00      94      0.00
antenna buffers             23      0.00      25      0.00
other                       6       0.00      6       0.00
added and kept              11,398  16.40     9,866   14.26
synthesized cells removed   742               357
in the accounting           45,318            44,171
placed, sign-off            45,308            44,161
==========================  ======  ========  ======  ========

The buffer trees grew by 894 cells: the repair after the tree, aiming at
+0.50 ns without rebuilt logic, added 1,971 where 2.0's added 863, and the
placement's 6,050 are 2.0's. The hold buffers, the slew repair's margin, the
trees and the rebuilt logic give back 2,459.

Hold and setup against the sign-off
-----------------------------------

``hold_report.py`` and ``setup_gap.py`` on the release layout, against the
partial sign-offs of fed97f4 that recorded ``runs/signoff.csv``:

==========================================  ===========  ===========
gap, flow after global routing less         2.0 (021)    4.0
sign-off
==========================================  ===========  ===========
hold at ff, endpoints under 0.3 ns          0.067 ns     0.070 ns
hold at ff, the sign-off's 100 worst        0.044 ns     0.034 ns
setup at ss, registers under 1.0 ns         0.069 ns     0.011 ns
==========================================  ===========  ===========

The hold gap stays inside the 0.10 ns margin, 0.030 ns of its allowance
left. The six hold buffers serve three SRAM input pins (after the tree) and
three scan inputs (after global routing), all on ``core_clk``, and none is
on the configuration ring. The SRAM input pins, repaired to 0.15 ns in the
flow, read +0.149 ns at worst at sign-off (``g_bank[2]`` ``addr0[4]``), an
estimate on the typical-only SRAM view (+0.195 ns in 2.0).

Setup at 90 MHz is worst on the DC sum of the projection unit
(``dc_part[20]``, +0.404 ns, and ``dc_part[21]``, +0.417 ns). No other
endpoint is under +0.48 ns.

Clock trees
-----------

``clock_levels`` at 78 MHz with the sign-off's instance power:

======================  ======  ========  ======  ===============  ======  ========  ======  ===============
tree                    2.0                                        4.0
----------------------  -----------------------------------------  -----------------------------------------
\                       cells   mW        leaves  sinks per leaf   cells   mW        leaves  sinks per leaf
======================  ======  ========  ======  ===============  ======  ========  ======  ===============
``core_clk`` registers  799     11.10     600     10.7             537     9.09      445     14.5
``core_clk`` SRAMs      33      0.94      20      1                30      0.99      20      1
``ring_clk``            154     0.07      113     16.9             179     0.06      153     12.4
all                     986     12.10                              746     10.13
======================  ======  ========  ======  ===============  ======  ========  ======  ===============

The ``core_clk`` tree's internal power fell from 3.04 to 1.31 mW with the
inverter leaves. The own clock check of the release build
gives ``core_clk`` a skew of 0.316 ns and an insertion delay of 2.981 ns at ss
(0.310 and 3.109 ns in 2.0), and ``ring_clk`` 0.200 and 0.064 ns of skew at ss
and ff (0.203 and 0.074 ns). The sign-off's widest clock-pin slew at tt is
132 ps against its 150 ps.

Power
-----

==============================================  ===========  ===========
figure                                          2.0          4.0
==============================================  ===========  ===========
standard cells, workload at 78 MHz, own check   45.145 mW    43.407 mW
idle at 78 MHz, own check                       2.103 mW     1.964 mW
standard cells, workload at 90 MHz, own check   51.345 mW    49.367 mW
idle at 90 MHz, own check                       2.422 mW     2.262 mW
sign-off at 78 MHz (standard cells and SRAMs)   124.06 mW    122.33 mW
sign-off at 90 MHz                              142.71 mW    140.75 mW
==============================================  ===========  ===========

The own check's 78 MHz figure comes from the release build and its 90 MHz
figure from the main build of fed97f4 (``make own-power
OWN_POWER_GRADE=rmd90``), whose final DEF is the release's. The sign-off's
78 MHz total is 42.97 mW of standard cells and the same 79.36 mW of SRAMs as
2.0's, so the two checks again agree within 1% on the standard cells. The
saving is 1.74 mW, 3.8%: 1.97 mW less in the clock trees and 0.18 mW less in
the slew repair, against more buffers and larger cells from the repair after
the tree.

Congestion
----------

``congestion_nets.py`` finds 414 gcells above their derated tracks with a
peak of 128%, against 479 and 133% in 2.0, in the same three spots, met2 at
107 to 110%. Global routing ends with 2 gcell edges over by 2 tracks, each
with free tracks, as in 2.0.

Goals
-----

==============================================  ===========  ===========  ===========  ==================
goal (720p60 part)                              2.0          4.0          goal         verdict
==============================================  ===========  ===========  ===========  ==================
setup at ss, 90 MHz, sign-off                   +0.220 ns    +0.404 ns    +0.40 ns     met
placed cells (no fill or taps), sign-off        45,308       44,161       42,300       missed, lower
standard-cell power at 78 MHz, own check        45.145 mW    43.407 mW    42.88 mW     missed, lower
clock trees, power and cells                    12.10 mW,    10.13 mW,    lower        met
                                                986          746
hold buffers                                    1,010        6            as needed    met
gcells over derated tracks, map peak            479, 133%    414, 128%    lower        met
overflow after global routing                   2 edges      2 edges      none         missed, the same
==============================================  ===========  ===========  ===========  ==================

The layout passes every bar, and on every goal it is lower than or equal to
2.0, so it replaces 2.0's layout. Each missed goal had the attempts of run
022: for the cells, global placement without its buffers (022a), no rebuilt
logic (022f), the slew margin (022g) and the trees (022e, 022o); for the
power, the trees (022e, 022i, 022n, 022o), the slew margin and area recovery
(022j); for the overflow, padding (022k) and a second global route. Their
best figures on a layout that passed the bars are those of this release,
but for 022o's 43,369 cells and 121.91 mW at sign-off, on a placement whose
pins had moved.

The three missed goals stand in ``tb/pending`` as rows of the project's own
(``recovery:placed_cells``, ``recovery:stdcell_power`` and
``recovery:grt_overflow``), each with its figure and cause, under the locked
row that lets the project list its own open items. No check reads them. They
were added after the release run; with them in place, ``signoff lock`` gave
LOCK PASS and a second release sign-off of ``rmd_p30`` on the release clone
(20:04 to 20:23) gave SIGNOFF PASS with 30 checks again. ``rmd`` and ``rmd90``
were not signed off again with the rows.

Not run
-------

``make signoff`` itself was not run, since it would take the three sign-offs
one after another. After the run, ``make compliance handoff-read`` on the
720p60 part of the release clone gave RULES PASS (0, 0 and 0 violations),
every read of the hand-off views clean at ss, tt and ff for both grades, and
no port that the Liberty model reads more than 2 ps better than the netlist.
The 720p30 part's hand-off set is 3.0's layout and was not read again.
