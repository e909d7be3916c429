Run 024: the configuration ring's mend, laid out anew
======================================================

Release 4.0 had two faults in the configuration ring's handshake and one in
the sign-off's SRAM slew check (review table, R5-1 to R5-3). The mend is RTL
(262a7ae), so both parts were synthesized and laid out anew, at eight
threads, and signed off again. This record gives the layouts that were tried,
the tests of the mend and the sign-off of the result, 7d74f2c (records at
4f749f0).

The mend
--------

After a ring reset that spans no rising ``ring_clk`` edge, the ring took the
core's acknowledge of the withdrawn request for that of the next one, since
the reset cleared the acknowledge synchronizer and nothing made the ring see
the acknowledge low first. The synchronizer now keeps the core's
acknowledge through a ring reset, and the ring counts it only from a sample
taken a ring cycle after the request rose. The live table's clock gate took
its enable from flops that the reset clears, so an assertion in the gate's
setup window could cut the copy short. The copy is now decided an edge ahead
in ``copy``, which has no reset, enables the live gate, holds the root gate
open and keeps the request line high until the copy is made.

The bench's new phase (``+test=ring_reset +phase=short_reset``, both parts)
sweeps 32 pairs of one-CTU frames across the core's acknowledge, with a ring
reset inside one ring cycle and the next update on the first or the second
edge after the release:

.. code-block:: text

  RTL of 0f48044
  short_reset: pair 1, G's src_sof at E0 +30.7 ns, ring reset from E0 +18.2 to E0 +20.0 ns, table 1 requested on the second edge after the release
  mismatch: case short_reset CTU 5 PU 0 word 1 (result word 4285): got 01004632, expected 0100455a
  BENCH FAIL 8 result words differ from the expected results

  RTL of 262a7ae: 16 of 16 bench items in rmd, rmd90 and rmd_p30

At 90 MHz, run by hand, the old RTL fails at pair 2 in the 720p60 part. Of the
32 pairs, 12 catch the fault alone at 78 MHz and 3 to 5 at 90 MHz. The
traces of the mended RTL show the pairs falling before the acknowledge,
while it is high, while a copy is decided and after it.

``make check-ring-reset`` lists the paths from ``ring_rst_n`` to the live
table's clock gate with the timer's clear and preset arcs on: two on the
synthesized netlist of 0f48044 (through ``request`` and the acknowledge
synchronizer), none on 262a7ae's, in both parts.

.. code-block:: text

  netlist of 0f48044
  check_ring_reset: clock gate u_config.u_live_gate.u_cell (sky130_fd_sc_hd__sdlclkp_4) clocks 630 of them
  check_ring_reset: u_config.u_live_gate.u_cell/GATE  2 paths from ring_rst_n
      1  ring_rst_n > u_config.request$_DFFE_PN0P_ (RESET_B to Q) > _28861_ (A to Y) > _28862_ (A to Y) > u_config.u_live_gate.u_cell/GATE
      2  ring_rst_n > u_config.u_ack_sync.q$_DFF_PN0_ (RESET_B to Q) > _28861_ (B to Y) > _28862_ (A to Y) > u_config.u_live_gate.u_cell/GATE
  RING RESET FAIL  2 paths from ring_rst_n to the enables of the live table's clock gate

  netlist of 262a7ae (and of 7d74f2c, both parts)
  check_ring_reset: u_config.u_live_gate.u_cell/GATE  0 paths from ring_rst_n
  check_ring_reset: u_config.u_live_gate.u_cell/SCE  0 paths from ring_rst_n
  RING RESET PASS  no path from ring_rst_n to the enables of the live table's clock gate

The sign-off's crossing
check passes 9 of 9 with ``request`` and ``copy`` each listed as the
request line's synchroniser input gated by the other, after it flagged the
OR of the two as able to glitch. ``make equiv-freeze``, now against the RTL
of 262a7ae, is EQUIVALENT in 23 s.

The sign-off reads the kit's SRAM Liberty again, with the 203 address and
mask pins of the 720p60 part and 123 of the 720p30 part under its macro-pin
entry. ``make sram-slew`` on the final layouts:

=========  ======  ====================  ====================  ====================  ====================
part       corner  address               mask                  data                  clock
=========  ======  ====================  ====================  ====================  ====================
720p60     ss      0.310 ns (166 pins)   0.001 ns (37)         0.306 ns (296)        0.078 ns (20)
720p60     ff      0.133 ns              0.001 ns              0.131 ns              0.036 ns
720p30     ss      0.307 ns (102 pins)   0.001 ns (21)         0.290 ns (168)        0.073 ns (12)
720p30     ff      0.132 ns              0.001 ns              0.126 ns              0.033 ns
=========  ======  ====================  ====================  ====================  ====================

The mask pins are tied high. Every SRAM input stays under the flow's 0.5 ns.
The figures come from the main build's final layouts, whose DEFs are the
release clone's.

Layouts
-------

==========  =======  ================================================================  ================================================
layout      commit   change                                                            result
==========  =======  ================================================================  ================================================
024a        72d5973  the mended RTL, settings of release 4.0                           ``rmd90`` fails shift-mode recovery by 2.512 ns
024b        72d5973  as 024c, with ``scan_mode``'s port net held too (not committed)        slew at the clock gates' test pins 2.778 ns
024c        d24a58d  reset port nets held through the repairs                           insertion delay 3.523 ns at ss (limit 3.5)
024d        f7b31c3  the SRAM clock tree fed through a delay buffer                     rules check: 1 fault of rule 1
024         7d74f2c  the rule ECO moves the cell of a stuck jog a row                   every check passes
==========  =======  ================================================================  ================================================

024a. Each repair after the tree and after global routing had stacked a
buffer on the port nets of ``core_rst_n`` and ``ring_rst_n`` at one spot
below the pin: 2 in series after placement, 12 after the tree, 23 after
global routing. In shift mode ``core_rst_n`` reaches the registers past its
synchronizer under a bound of one core period, and the path took 13.95 ns:
recovery -2.512 ns at 30 endpoints (``u_config.u_request_sync.stage1``
worst) and setup -1.96 ns into the loader's root gate. Its functional paths
keep 8.7 ns in hand, so the repairs had no reason to buffer it. The 720p30
part passed.

024b held ``scan_mode``'s port net too, and the repair after global routing,
which lifts the case analysis to repair the nets behind that port, could
then not buffer it: 2.778 ns of slew at ``clockgate$_1/SCE`` at ss in the
720p60 part, 2.013 ns in the 720p30 part.

024c held the reset port nets alone (3 buffers in series on ``core_rst_n``;
``scan_mode``'s net has 14 in series, which cost no timing since the port is
static). ``rmd90``'s slack check passed with +0.362 ns of setup, but the own
clock check read 3.523 ns of insertion delay at ss on an SRAM clock pin
(skew 0.496 ns). The SRAM clock tree's own latency is 1.91 ns, and the
register tree offers taps at about 1.0, 1.6 and 2.1 ns only, so the best
straight tap put the SRAMs 0.1 ns after the latest register.

024d tries each tap up to 0.7 ns early through one ``bufbuf_8`` as well. Both
parts took ``clknet_1_0_0`` through the buffer, and the insertion delay fell
to 3.272 ns with 0.269 ns of skew (2.474 and 0.194 ns in the 720p30 part).
On a clone of f7b31c3 the own rules check then failed: the rule ECO's
sixteen rounds left the trunk ``clknet_4_0__f__00596_`` reaching its leaf
inverter by a via2 and a met2 stub 2.2 um long, 0.2 um beyond pin access.

024 moves the cell of such a jog a row up or down when a round with
keepouts alone is taken back. The fifth round cleared it, and the rules
check passes. The 720p30 part's ECO takes no round back, so its final DEF
(7ecf843e...) is 024d's.

Sign-off
--------

The clone was made at f7b31c3 with an empty build folder and built both
parts at eight threads; it was brought to 7d74f2c when the rule ECO changed
(its stages from routing on ran again) and to 4f749f0 for the record. Its
final DEFs equal the main build's (SHA-256 ec569564... for the 720p60 part,
7ecf843e... for the 720p30 part). The Makefile's targets then ran at eight
threads with ``SIGNOFF_FLAGS=--release``: ``signoff-rmd_p30`` beside
``signoff-rmd`` from 05:25, and ``signoff-rmd90`` from 06:12, beside the rest
of ``signoff-rmd``, with both parts' ``own-checks`` running from 05:00 and
CI's checks on another clone from 06:16 to 06:30. ``rmd_p30`` took 47
minutes, ``rmd`` 74 (05:25 to 06:39) and ``rmd90`` 66 (06:12 to 07:18). The
machine's memory in use,
sampled every 10 seconds, peaked at 37.4 GB of 47.

.. code-block:: text

  SIGNOFF PASS rmd_p30: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS rmd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS rmd90: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

  rmd     setup +2.0679 ns, hold +0.09727 ns, 122.54 mW, drop 0.342% (6.15 mV), placed cells 44,225
  rmd90   setup +0.35793 ns, hold +0.09727 ns, 140.98 mW, drop 0.393% (7.08 mV), clock-pin slew 127 ps at tt
  rmd_p30 setup +0.70662 ns, hold +0.079532 ns, 75.48 mW, drop 0.264% (4.74 mV), placed cells 26,112

The clone lies outside the folder that holds the locked files, so the lock
check read "not applicable" in all three. ``signoff run --only lock`` of the
three configurations in the main checkout, at the same commit, and CI's lock
check passed. The record check passed in each configuration against the
rows recorded at 4f749f0.

Own checks
----------

Both parts' ``own-checks`` passed on the clone:

================================  ============================  ============================
check                             720p60 part                   720p30 part
================================  ============================  ============================
rules (1, 2, 3)                   0, 0, 0                       0, 0, 0
``core_clk`` skew, insertion, ss  0.269 ns, 3.272 ns            0.194 ns, 2.474 ns
``ring_clk`` skew, ss and ff      0.188 ns, 0.050 ns            0.065 ns, 0.059 ns
scan shift                        9 of 9 chains, 916 to 954     10 of 10 chains, 601 to 636
four-state run                    1,882 cycles                  2,658 cycles
idle check                        pass                          pass
flip-flops behind a gate          8,305 of 8,323 (99.8%)        6,106 of 6,120 (99.8%)
standard-cell power, 78 MHz       43.606 mW, idle 2.143 mW      28.419 mW, idle 1.282 mW
                                  (4.9%)                        (4.5%)
SRAM pin to capture flop          48.4 um                       47.6 um
reference-copy proof              n/a                           pass
================================  ============================  ============================

On the main build, ``make compliance handoff-read`` read every view of both
parts cleanly at ss, tt and ff, with RULES PASS in the compliance reports.
No port reads more than 3 ps better in the 720p60 model (the scan inputs'
hold) or 2 ps in the 720p30 model.

Figures, release 4.0 and run 024
--------------------------------

==============================================  ===========  ===========
figure (720p60 part)                            4.0 (023)    024
==============================================  ===========  ===========
setup at ss, 90 MHz, sign-off                   +0.404 ns    +0.358 ns
hold at ff, sign-off                            +0.107 ns    +0.097 ns
sign-off power, 78 and 90 MHz                   122.33,      122.54,
                                                140.75 mW    140.98 mW
placed cells, sign-off                          44,161       44,225
synthesized cells, sign-off                     34,652       34,561
standard-cell power at 78 MHz, own check        43.407 mW    43.606 mW
clock trees, cells and power (accounting)       746,         506,
                                                10.13 mW     10.08 mW
hold buffers (accounting)                       6            16
``core_clk`` skew and insertion at ss           0.316,       0.269,
                                                2.981 ns     3.272 ns
gcells over derated tracks, peak                414, 128%    357, 128%
overflow after global routing                   2 edges      2 edges
==============================================  ===========  ===========

The 720p30 part against release 3.0 (run 020): setup +0.707 against +0.863
ns, hold +0.080 against +0.070 ns, 75.48 against 75.38 mW, 26,112 placed
cells against 26,893, skew 0.194 against 0.215 ns and insertion 2.474 against
2.680 ns at ss.

The cell accounting (``make cell-accounting`` with the record run's instance
power) closes on 44,235 cells against the sign-off's 44,225, as 4.0's did
within ten. Its buffer trees are 8,428 (4.0: 7,911) and its clock trees 506
cells (746): the SRAM feed's delay buffer aside, the trees are built with
4.0's settings on the new placement.

What failed or went unchecked
-----------------------------

- The first own-check call on the clone was given four threads, which the
  stages hash, so it began to rebuild the 720p30 part from the floorplan. It
  was stopped and the part rebuilt at eight threads; its final DEF came out
  the same.
- The SRAM address and mask pins cannot be held to 0.5 ns by the SDC
  (OpenSTA's ``set_max_transition`` takes no pin); the flow's Liberty copies
  hold them, the sign-off holds them to the SDC's limit, and the worst slew
  reached is 0.310 ns. It stands in ``tb/pending`` as the project's row
  ``constraints:sram_pin_slew``.
- The setup of the 720p60 part at 90 MHz (+0.358 ns) misses release 4.0's
  goal of +0.40 ns; its placed cells, standard-cell power and global-route
  overflow miss theirs as in 4.0. They stand in ``tb/pending`` as the
  project's own rows, updated after the sign-offs (``signoff lock`` passed
  with them); the sign-offs were not run again with the rows.
- Not run on the new layouts: the hold and setup gap reports between the
  flow and the sign-off, the clock-level and buffer-tree reports, and the
  own power check at 90 MHz.
- ``scan_mode``'s port net carries 14 buffers in series, which the repair
  after global routing stacks; the port is static, so no timing rests on
  them, but the cause in the repair was not traced.
- The new bench phase was written and checked on RTL and at 78 and 90 MHz by
  hand; the sign-off's gate-level runs (``gatesim``) passed it on the
  synthesized and final netlists of both parts.
