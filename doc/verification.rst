Verification
============

The block is verified against a Python reference model that follows
:doc:`plan` bit for bit, with a self-checking top-level testbench that was
written from the specification and not from the RTL. The sign-off command
runs the same bench on the RTL, on the synthesized and final netlists, and
for coverage and mutants.

Reference model
---------------

``model/rmd_model.py`` finds the references of each of the 21 PUs of a CTU
from the frame with the specified availability rules and H.265 substitution.
For every mode it computes the predicted block with exact angular
prediction and the 4x4 Hadamard SATD. It derives the
MPMs from the best-mode map, with candidate A from the left CTU's map column
3 and candidate B from the CTU above's map row 3 as the line buffer holds it,
adds the lambda cost and ranks the 35 modes into the 12-word records. It
takes about 10 ms per CTU.

``model/test_model.py`` holds hand-worked unit tests: availability at CTU
and frame borders, substitution, planar, DC, angular modes against the
clause, the second tap inside the projected part and at the corner, the fit of every
tile's taps in the projection's 8-entry window, pictures that end inside a
CTU row, SATD, cost rounding, ties, every MPM rule, the worked case of review
finding O1, and the case files. Four deliberately faulty copies of the model
(ties reversed, the second tap taken as the first, projection without
rounding, wrong left map column) each change the expected words of a case, so
the tests can fail.

Test cases
----------

``model/gen_cases.py`` writes the cases in ``tests/cases/`` from seeded
content: flat areas, gradients, stripes along every angular mode, smooth
texture, noise and extreme samples at frame edges, with QPs and lambda tables
per case. The generator runs each stream through the model to produce the
expected words. ``tests/cases/README.rst`` lists the cases and their sizes.

Testbench runs
--------------

``tb/rmd_tb.sv`` drives the source and result ports and the ring, compares
every result word, ``res_first`` and ``res_last`` with the expected words, and
checks the valid/ready rules and the port behaviour during resets. Every run
also checks that no beat is taken before the third ``core_clk`` rising edge
after the core leaves reset.

=================  ============================================================
run                what it covers
=================  ============================================================
``workload``       two frames, steady input, ``res_ready`` high; prints
                   ``FIGURE ctu_cycles`` (steady-state cycles per CTU) and
                   gives the power activity
``stalls``         random gaps on both ports and a long ``res_ready`` low
                   period that fills the 32-CTU window (review O4, L3)
``core_reset``     core reset alone in mid-traffic, a beat offered in the first
                   cycle after release, ring state unchanged (review L4)
``ring_reset``     ring reset alone in mid-traffic, a shift on the first ring
                   edge after release, core unaffected (review L5)
``config``         updates between frames with the window full, a status read
                   and a second update while one is pending (review L1, L2)
``limits``         QP above 51, refused widths 0 and 52, width 51, lambda 0 and
                   4095 (review L6)
``narrow``         a frame one CTU wide
``borders``        frame and CTU borders with distinct MPM candidates at every
                   CTU border (review O1, O2)
``withdrawn``      two updates withdrawn by a ring reset while the CTUs they
                   tagged wait behind held results. The first has tagged all of
                   frame 1, the second only frame 3's first CTU, behind six
                   CTUs of frame 2 that have not started. Each time the next
                   update is requested before the tagged CTU is reached, so
                   frames 1 and 3 keep the old configuration and frames 2 and 4
                   take the new one. Status reads follow every step (review
                   L5).
``half_row``       a picture of 24 rows that ends inside its second CTU row,
                   with its last row repeated below it and far from the row
                   above, and column 15 of each left CTU varying, so that a
                   wrong below-left reference shows (review S1). All 21 PUs of
                   every CTU are compared.
``above_rows``     frames one, two and three CTUs wide with three or four CTU
                   rows, whose bottom rows lie far from every other row and
                   from the bottom row above, so that an above row, above-right
                   row or corner taken from the wrong CTU or at the wrong time
                   changes the words
``reset_update``   an update requested while the core is held in reset at
                   power-up, with frame 0's first beat on offer before
                   ``core_rst_n`` rises, so frame 0 must be tagged and run
                   under it. A second update then tags frame 2's first CTU
                   behind frame 1's held results, and a core reset drops frames
                   1 and 2. A status read during the reset must show the update
                   still pending, and frame 3 must run under it (review S2).
=================  ============================================================

The twelve runs take about 3 s of simulation together, and the sign-off's
bench check about 12 s with the build at four threads.

Limits of the directed runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each directed run has one case, one seed and fixed clock phases. In
``withdrawn`` and ``reset_update`` a fault caught in an early part stops the
run, so a later part's result is hidden; each later part was seen to fail on
its own only in a reduced copy of the bench. ``reset_update`` compares no word
of frames 1 and 2, which the core reset drops, and reads the status only while
the core is held in reset. No run checks that beats without ``src_sof`` are
dropped after a reset while the first beat offered carries ``src_sof``. In
``withdrawn`` the update that tags frame 3 is drawn in the bench and is not in
the case files, so the generator cannot show that frame 3's words differ under
it (its width of 51 against 4 makes that near certain). ``above_rows`` runs
with steady input only. Its generator redraws each CTU until six injected
mistakes (own, left or second-above bottom row as the above row, above row as
above-right, corner from the wrong byte) change the words, but a wrong corner
inside the CTU is only made likely, and the mode bytes are not targeted.
``half_row`` covers one picture shape, and its sensitivity was shown with the
model only, since no RTL with that fault exists.

Coverage and mutants
--------------------

The bench reaches the sign-off's coverage bars (90% of lines and branches).
The sign-off's mutant check passes its bars, with these survivors in the
draw of the CI run at commit 5529a6d, and the same six in the draw on commit
8a729d3, after the second review's RTL and bench changes. Each was read in the RTL, and none
changes what the ports show, so no bench test can catch it:

======================================  ======================================
mutant                                  effect
======================================  ======================================
front end wake-up, reset term stuck     the front end's root clock gate stays
at 1                                    open, which costs power only
bank 0 capture gate enable stuck at 1   the capture flops also load in cycles
                                        without a read; their data is used
                                        only in the cycle after a read
result RAM write select stuck on        the write port rewrites the last word
                                        at the last address while idle, since
                                        the ranker holds address and data
                                        between writes
result port output load, arrival term   the output register reloads the last
stuck at 1                              word it already sent, while
                                        ``res_valid`` is low
result port wake-up, read term stuck    the result port's gate stays open,
at 1                                    power only
sequencer ``active`` stuck at 1 after   the sequencer's gate stays open after
the last step                           the last step, power only
======================================  ======================================

Clock-gate enables are checked instead by the idle-power check, which fails
when the block's idle power exceeds 15% of its full-load power.

Other checks of the project
---------------------------

============================  ===============================================
check                         seen to fail on
============================  ===============================================
RAM wrapper assertion         a wrapper driven with one address on both ports
MPM order assertion           the cost unit's harness with two idle cycles
                              between diagonals instead of four
four-state run                the RTL before its result markers had a reset
                              (``res_first`` and ``res_last`` unknown until
                              the first word), and a run without the ring load
model unit tests              four faulty copies of the model
equivalence check             a placed netlist with one gate changed
============================  ===============================================
