Interface
=========

The block has one source port, one result port, the configuration ring, its
clocks and resets, and the scan ports. Behaviour behind the ports is
specified in :doc:`plan`. Every port is driven by a
``sky130_fd_sc_hd__buf_2`` and loaded with 20 fF.

Ports
-----

=================  ===  =====  ==========  ====================================
port               dir  width  clock       function
=================  ===  =====  ==========  ====================================
``core_clk``       in   1                  core clock, 78 MHz
``core_rst_n``     in   1      async       core reset, active low
``ring_clk``       in   1                  ring clock, 20 MHz
``ring_rst_n``     in   1      ring_clk    ring reset, active low, released
                                           synchronously by the ring master
``src_valid``      in   1      core_clk    source beat valid
``src_ready``      out  1      core_clk    source beat accepted when high
``src_data``       in   128    core_clk    16 samples of one row, sample
                                           ``x`` in bits ``8x+7:8x``
``src_sof``        in   1      core_clk    first beat of a frame
``src_qp``         in   6      core_clk    QP of the CTU, on its first beat
``res_valid``      out  1      core_clk    result word valid
``res_ready``      in   1      core_clk    result word taken when high
``res_data``       out  32     core_clk    result word
``res_first``      out  1      core_clk    first word of a CTU
``res_last``       out  1      core_clk    last word of a CTU
``ring_in``        in   1      ring_clk    chain input
``ring_out``       out  1      ring_clk    chain output (chain bit 0)
``ring_shift``     in   1      ring_clk    shift the chain
``ring_capture``   in   1      ring_clk    load status into chain bits 15:0
``ring_update``    in   1      ring_clk    request an update from the chain
``scan_mode``      in   1      static      test mode: gates open, reset
                                           synchronizer bypassed, macros off
``scan_en``        in   1      per chain   scan shift enable
``scan_in``        in   9, 10  per chain   scan chain inputs
``scan_out``       out  9, 10  per chain   scan chain outputs
=================  ===  =====  ==========  ====================================

All inputs are sampled on the rising edge of their clock, and all outputs
change after it. In functional use ``scan_mode``, ``scan_en`` and ``scan_in``
are held low.

Parts
-----

The 720p60 part and the 720p30 part have the same ports with the same
timing and behaviour but for two points:

=================================================  ===================  ===================
item                                               720p60 part          720p30 part
=================================================  ===================  ===================
``src_ready`` low before a CTU's first beat while  32 slots are in use  16 slots are in use
``scan_in``, ``scan_out`` width                    9 chains             10 chains
=================================================  ===================  ===================

Nothing else at the ports differs. For the same beats and configurations
both parts give the same result words in the same order, with the same
``res_first`` and ``res_last``. The 720p30 part takes about twice as long per
CTU, so a source that fills the window sees ``src_ready`` low for longer
stretches.

Source port
-----------

A beat transfers on a rising edge of ``core_clk`` with ``src_valid`` and
``src_ready`` both high. ``src_ready`` does not depend on ``src_valid`` in the
same cycle. ``src_data``, ``src_sof`` and ``src_qp`` are read only with a
transfer. ``src_ready`` is low before a CTU's first beat while every slot of
the window is in use (32 CTUs or 16, see `Parts`_), during a core reset, and
in the first two ``core_clk`` cycles after the core leaves reset. After a core
reset, beats are accepted and dropped until one with ``src_sof``, which
becomes the first beat of a CTU. The source sends 16 beats for every CTU, and
repeats the picture's last row below a picture that ends inside a CTU row.

Result port
-----------

A word transfers on a rising edge of ``core_clk`` with ``res_valid`` and
``res_ready`` both high. Once ``res_valid`` is high, it and ``res_data``,
``res_first`` and ``res_last`` hold until the transfer. ``res_valid`` is low
during a core reset. The word formats and their order are given in
:doc:`plan` (Result format).

Configuration ring
------------------

The ring's chain layout, status word and update rules are given in
:doc:`plan` (Configuration ring). The controls are sampled on the rising edge
of ``ring_clk``. The ring master changes them and ``ring_in`` away from that
edge (the port budget is 20 ns). It may assert ``ring_rst_n`` at any time, and
releases it within 20 ns after a rising edge, as it changes the controls.

================  ===============  ==========================================
control           chain bits       effect on the edge
================  ===============  ==========================================
``ring_capture``  15:0             status word loaded, other bits kept
``ring_update``   all              update requested from the chain contents
``ring_shift``    all              chain shifts one bit towards ``ring_out``
================  ===============  ==========================================

Requests that meet
------------------

==============================  ==============================================
case                            outcome
==============================  ==============================================
capture, update and shift on    capture alone acts, then update, then shift,
one edge                        in that priority
update while one is pending     ignored whatever its width, sets only
                                ``ignored``
update with width 0 or above    refused, sets ``refused``, nothing else
51                              changes
status read or shifting while   staging register and live table unchanged
an update is pending
update against the core's       the table changes only while the core
table reads                     acknowledges, and the core reads it only at a
                                CTU start while not acknowledging
``src_sof`` on a CTU's          ignored, the beat is data
beats 1 to 15
``src_qp`` above 51             taken as 51
loader writes against source    never one address: a CTU is read only after
reads                           all its beats are written, and a slot is
                                written only after it is released
line-buffer writes against      never one address: CTU ``k`` writes its own
reads                           column after reading it, and reads only its
                                own column and the next one
result writes against result    never one address: a CTU writes one result
reads                           slot while the port reads the other
core reset during an update     the update stays pending and is served by the
                                next frame accepted after the reset
ring reset during an update     lost if the ring has not yet decided the
                                copy, in effect if it has (the copy is made
                                on the next ``ring_clk`` edge, during or just
                                after the reset). Status then reads
                                ``pending`` 0, count 0 and the live width,
                                which shows whether the update took effect
``res_ready`` low for long      processing stops before a CTU whose result
                                slot is still being sent, then the window
                                fills and ``src_ready`` falls, no data is lost
==============================  ==============================================

Scan
----

With ``scan_mode`` high the root clock gates are open, the core reset
synchronizer is bypassed (``core_rst_n`` acts directly), and the macros are
deselected. With ``scan_en`` high each chain shifts from ``scan_in[i]`` to
``scan_out[i]`` on its own clock. Each chain holds flops of one clock domain.
The 720p60 part has seven ``core_clk`` chains and two ``ring_clk`` chains.
The 720p30 part has seven ``core_clk`` chains and three ``ring_clk``
chains.
The chains are stitched after placement, and until then ``scan_out`` is tied
low.
