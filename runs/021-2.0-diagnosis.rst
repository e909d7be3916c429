Run 021: where release 2.0's 2-lane layout spends its cells and power
=====================================================================

Release 2.0's layout of the 2-lane part places 45,308 cells against 34,662
synthesized, and it still ships in release 3.0. Before any change to it we
read it whole. The layout was rebuilt at 6f9412b in an empty build folder
(``make NUM_CORES=8 gds``, five minutes), and its final DEF is release 2.0's
to the byte (SHA-256 c8ca055e...). Two partial sign-offs ran on it, each with
its own ``--out``::

  signoff run signoff/rmd90.toml --only slack,placement     setup +0.21954 ns, hold +0.109 ns
  signoff run signoff/rmd.toml --only power,placement       124.06 mW, placed cells 45,308

Both give run 016's figures again. The reports below come from the scripts
of 19d622a (``setup_dump.tcl`` and ``setup_gap.py``, ``clock_levels``,
``buffer_dump.tcl`` and ``buffer_trees.py``, ``hold_report.py``) and from
``cell_accounting.py`` and ``congestion_nets.py``.

Cells added and removed
-----------------------

The cell accounting closes on the placed count: 34,662 synthesized cells,
11,398 added and kept, 742 synthesized cells removed, 45,318 in all. The
sign-off counts 45,308, as in record 016. Power is each cell's share of the
sign-off's power run at 78 MHz.

==========================  ======  ========
origin                      cells   mW
==========================  ======  ========
buffer trees                7,017   3.89
hold buffers                1,010   0.00
clock trees                 986     12.10
slew and load repair        882     0.24
antenna diodes              609     0.00
restructured logic          585     0.16
port buffers                186     0.01
ties                        94      0.00
antenna buffers             23      0.00
other                       6       0.00
added and kept              11,398  16.40
synthesized cells removed   742
==========================  ======  ========

By stage, global placement adds 7,107 cells and removes 423, and the
repair after the tree adds 3,872 and removes 1,472.

Buffer trees
------------

The 7,899 cells of the buffer trees and the slew and load repair hang in
4,090 trees. Global placement's timing-driven repair keeps 6,050 of them,
and its log gives only the area that it added (+10%). The repair after
global routing adds 722, the repair after the tree 863.

=====================================  =====================  ======  ========
stage                                  check                  cells   mW
=====================================  =====================  ======  ========
repair before placement                setup                  104     0.03
global placement                       timing and limits      6,050   3.36
placement repair                       slew and capacitance   160     0.04
repair after the tree                  setup                  863     0.50
repair after global routing            slew and capacitance   722     0.20
=====================================  =====================  ======  ========

Most of the trees serve a limit. The largest are ``scan_en`` (5,758 sinks,
568 cells), a port buffer's net of 2,562 sinks (223 cells) and the pipeline
valid registers of the predictor (300 to 450 sinks each). The 1-to-4-sink
trees (2,722 of them, 4,347 cells) are long nets, many of them to the SRAMs'
0.5 ns inputs. On 1,758 cells the estimate finds neither a limit that would
bind without the tree nor a path under 1.0 ns of slack. 1,249 of them come
from global placement, and 373 of the 722 of the repair after global routing,
whose 50% slew margin repairs data nets to about 0.56 ns against their
1.11 ns limit.

The extracted slews of the final layout against the global-route estimates
of ``5_1_grt`` (every input pin over 0.05 ns) come to a median of 1.02 times
the estimate, 1.23 at the 99th percentile and 1.60 at most on data pins, and
1.17 at most on SRAM pins. A margin of 40% covers the widest.

Hold
----

``hold_report.py`` on the layout, with the flow's hold after the tree and
after global routing and the sign-off's in both modes:

===============================  ======  =========  ========
hold buffers (run 021)           mode    buffers    area um2
===============================  ======  =========  ========
``ring_clk`` D pins              func    441        1,712
``ring_clk`` D and scan inputs   both    432        1,843
``ring_clk`` scan inputs         shift   127        477
``core_clk`` SRAM pins           func    6          38
``core_clk`` scan inputs         shift   3          12
output port                      func    1          4
all                                      1,010      4,084
===============================  ======  =========  ========

All but ten serve the configuration ring, whose staging hops at 20 MHz
need no buffer for any failing path. 889 were added after the tree and 121
after global routing. Their power is 1.55 uW, since the ring holds still
through the workload.

The widest gap between the flow's hold after global routing and the
sign-off's is 0.067 ns on the endpoints that the flow puts under 0.3 ns
(a scan input of ``u_loader.slot_sof[14]``), the same in both modes, and
0.044 ns on the repaired endpoints. The SRAM input pins are given apart.
The flow reads up to 0.209 ns more than the sign-off on some of them
(``g_bank[7]`` data pins), and the sign-off's worst is +0.195 ns. That is an
estimate, since both read the same typical-only SRAM view.

Setup at 90 MHz
---------------

``setup_gap.py`` on the same dumps at ss against the sign-off of ``rmd90``:

======================================  ========  ========  =========
endpoints (functional mode)             count     widest    median
======================================  ========  ========  =========
flow after global routing under 1.0 ns  798       +0.069    -0.130
flow after global routing under 0.6 ns  370       +0.045    -0.126
the sign-off's 100 worst                100       +0.045    -0.069
clock-gate enables                      21        +0.215    -0.023
======================================  ========  ========  =========

A positive gap is slack that the flow counts and the sign-off does not. The
sign-off mostly reads more than the flow after global routing. The widest
gap on a register is 0.069 ns. The clock-gate enables differ most, but the
worst of them keeps over 3 ns at sign-off. The flow's own final report reads
less than either (+0.079 ns at its worst, where the sign-off reads +0.220).

Clock trees
-----------

``clock_levels`` at 78 MHz with the sign-off's instance power:

======================  ======  ========  ======  ===============  ========
tree                    cells   mW        leaves  sinks per leaf   wire um
======================  ======  ========  ======  ===============  ========
``core_clk`` registers  799     11.10     600     10.7             124,215
``core_clk`` SRAMs      33      0.94      20      1                12,772
``ring_clk``            154     0.07      113     16.9             41,689
all                     986     12.10
======================  ======  ========  ======  ===============  ========

The four lowest levels of the ``core_clk`` tree draw 9.2 of its 11.1 mW.
Of the whole 11.1 mW, 3.9 mW charges wire, 2.3 mW the registers' clock pins,
1.9 mW the inputs of the next cells, and 3.0 mW is the cells' own internal
power, 1.85 mW of it in the 181 ``buf_6`` and 68 ``buf_12`` leaves. The
leaves are small (a median of 10 registers) because the tree builder aims at
162.8 ps at the registers at ss, and its log says so. The widest clock-pin
slew at tt is 108 ps against the sign-off's 150 ps.

Power
-----

The own power check gives 45.145 mW of standard-cell power at 78 MHz on the
workload (``make own-power`` on this build, 99.999% of the cell pins with
the workload's activity). The sign-off's 124.06 mW is made of 44.71 mW of
standard cells (12.20 mW clock network, 21.51 mW flip-flops, 10.99 mW other
logic) and 79.36 mW of SRAMs, 31.36 mW of it from their Liberty views and
48.0 mW from the SRAM estimates of the locked limits. Every cell pin of the
sign-off's run carries annotated activity. The two standard-cell figures
differ by 1%, from two simulations of the workload. The earlier reading of
about 77 mW of standard cells took 48 mW as all of the SRAM power.

Congestion
----------

``congestion_nets.py`` finds 479 gcells above their derated tracks, with a
peak of 133%. Global routing ended with 2 gcell edges 2 tracks over.

==========  ======  =====  ==============================================  ==========
spot        gcells  peak   nets mostly within                              met2
==========  ======  =====  ==============================================  ==========
1           657     123%   ``u_front.u_ref_fetch`` (active arrays)          110%
2           327     133%   ``u_predictor.u_projection`` (slope network)     110%
3           162     118%   ``u_front.u_ref_fetch`` (shadow and line)         109%
==========  ======  =====  ==============================================  ==========

Not run
-------

The full sign-off of the rebuilt layout was not run, since its DEF is release
2.0's. The per-cell reason of the global-placement buffers is not known, since
the router logs only their area, and the limit each tree serves is an
estimate from the root driver's tables.
