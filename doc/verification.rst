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

The model also holds what differs between the parts: the PU order of each
part with the idle cycles before each step, the issue cycles that follow
from it (first operation, first ranked cost and last operation of every PU),
and the source bank mapping. None of these changes a result word, and the
unit tests check them against :doc:`plan` (Processing schedule, Source
window). See `The 720p30 part`_.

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
after the core leaves reset, and that ``res_data``, ``res_first`` and
``res_last`` hold while ``res_valid`` stays low (``res_data`` through a core
reset as well). The bench marks each edge where the core is idle as
:doc:`plan` defines it (Idle core) and prints their count per run. Every run
has such edges in the 200 cycles after the last word, all but
``reset_update`` while the first configuration is loaded, and ``limits`` also
between its two frames.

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
                   edge after release, core unaffected (review L5). Its
                   ``short_reset`` phase (``+phase=short_reset``) then runs
                   32 pairs of one-CTU frames F and G, each with a ring reset
                   that spans no ``ring_clk`` edge placed from before the
                   core's acknowledge of F to after the copy, and the next
                   update on the first or second edge after the release. G,
                   accepted before that update, must run the old table, and
                   the status must read pending 1, count 0 (review R5-1)
``config``         updates between frames with the window full, a status read
                   and a second update while one is pending (review L1, L2)
``limits``         QP above 51, width 51, lambda 0 and 4095, and widths 0 and
                   52 refused twice: during frame 0, and between frames 0
                   and 1 with frame 0 sent and the core idle. After each
                   refusal the status must show ``refused`` with width 51,
                   the count unchanged and no update pending. Frame 1 then
                   runs under its own configuration of width 2 (review L6)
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

The twelve runs take about 9 s of simulation together.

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

Idle checks
-----------

What the core does while idle is seen inside the block only, at the clock
gates and the SRAM pins. The sign-off's design check fails a testbench that
reaches inside ``dut``, by hierarchical name or by ``bind`` (item
``bench/inside``), so these probes are not in ``tb/rmd_tb.sv``. The wrapper
``tests/idle/idle_top.sv`` instantiates the testbench and probes the RTL, and
``scripts/idle_check.sh`` (``make own-idle``) runs every run of the testbench
under it with the simulator. On each edge it checks that every RAM capture
gate passes exactly the edge after a read of its macro, and on each idle edge
that the root gates of the front end, source loader, predictor, cost unit and
result port stay closed and that no macro has ``csb0`` or ``csb1`` low.

This check runs on the RTL only. The probes use the RTL's instance names,
which the flat netlists lose, so the sign-off's gate-level runs and its
mutant check do not include it. The result outputs' hold while ``res_valid``
is low is checked at the ports, so it runs in every sign-off check of the
testbench, on the RTL and on both netlists. Gates of the ``ring_clk`` domain
are not checked.

Coverage and mutants
--------------------

The bench reaches the sign-off's coverage bars (90% of lines and branches).
The sign-off's mutant check passes its bars. In the draw on commit 28e43ce
the bench catches 27 of the 30 mutants over all modules and 18 of the 20 in
control logic, and five survive. The draw of run 010 (commit 2d4e93a) left
the same five. The draws on commits 5529a6d and 8a729d3
left a sixth, the result port's output load with its arrival term stuck at
1, which reloaded the output register while ``res_valid`` was low. The
testbench's check that the result outputs hold while ``res_valid`` is low now
catches it. The first reload after a reset copies markers that the reset
does not clear (those of the last word read, or their flops' power-up
values) into ``res_first`` and ``res_last``.

The five survivors change nothing at the ports. Each one breaks a statement of
:doc:`plan` (Idle core), and the idle check fails every run on a copy of the
RTL with the fault put in by hand (see `Idle checks`_):

======================================  ======================================
mutant                                  effect
======================================  ======================================
front end wake-up, reset term stuck     the front end's root gate stays open,
at 1 (``rmd_front.sv`` line 65)         which costs power only
bank 0 capture gate enable stuck at 1   the capture flops also load in cycles
                                        without a read, and their data is used
                                        only in the cycle after a read
result RAM write select stuck on        the write port rewrites the last word
                                        at the last address while idle, since
                                        the ranker holds address and data
                                        between writes
result port wake-up, ``issued`` term    the result port's root gate stays
stuck at 1                              open, power only
sequencer ``active`` stuck at 1 after   the front end's root gate stays open
the last step                           after the last step, power only
======================================  ======================================

The idle-power check limits the block's idle power to 15% of its full-load
power. It measures the sum of such faults, not each gate.

Idle-power check
----------------

``make own-power`` runs the bench's ``workload`` run on the final netlist and
writes the activity of every net and cell pin as SAIF. The check then reads
the routed database, the typical Liberty, the views' tt SPEF and that SAIF.
The workload figure is the standard-cell power under the simulated activity,
and the idle figure is the standard-cell power with the clocks running, the
inputs quiet and every clock gate closed. Macros are left out of both. The
check fails when idle power is above 15% of the workload's, when fewer than
90% of the flops are behind a clock gate, and when fewer than 99% of the cell
pins take their activity from the file.

The last item guards the workload figure. A pin that the file misses gets an
activity that the timer propagates from the cell's inputs, and on this
block's datapath that estimate runs two to three times above the simulated
one. Synthesis names most of its cells ``_NNNNN_``, and the simulator's dump
leaves out every name that begins with an underscore unless it is told to
trace such names. Before commit 8d3453d it was not told, so 58% of the
release layout's cell pins (every pin of its 24,552 synthesized cells) took
propagated activity. This gave 61.7 mW for release 1.0 and 57.6 mW for run
009. The figure rose while the sign-off's fell because run 010 took about
19,000 repair buffers out of the layout, which have names of their own and
were simulated, and left 1,617 more synthesized cells. The propagated power
of the synthesized cells grew from 13.6 to 22.6 mW, where their simulated
power is 5.8 and 7.3 mW.

The check counts the cell pins by the source of their activity. Pins of a
clock network that no gate stops count as annotated, because the timer gives
them the clock's rate from the SDC, which is also the rate in the file. Every
pin that is left is listed by cell and pin, with what the file holds for its
cell. One pin remains in both layouts. It is ``wmask0[0]`` of the line RAM,
whose model declares the one-bit mask as a vector that the dump writes as
``wmask0``. It is a macro input, and the power of its net is counted at the
driver.

================  =========  ========  ===========  =========  =====
layout, dump      cell pins  without   workload     idle (mW)  ratio
                             activity  (mW)
================  =========  ========  ===========  =========  =====
run 009, old      202,565    87,942    57.56        2.47       4.3%
run 009, full     202,565    1         49.76        2.47       5.0%
release, old      166,279    96,147    61.65        2.22       3.6%
release, full     166,279    1         46.32        2.22       4.8%
================  =========  ========  ===========  =========  =====

These figures come from the check of commit 97cbf3c on the release build
(run 011, commit 756bff4) and on run 009's build (commit f2c338b, read with
the current SDC), each simulated with the dump of commit 8d3453d. The old-dump
rows read the same SAIF with the underscore names taken out, which for the
release is byte for byte the SAIF of the release run. The full-dump figures
are the right ones. The idle ratio of release 1.0 is 4.8%.

The sign-off's power check reports 46.16 mW of standard-cell power for the
same layout (125.6 mW with its macro estimates). The remaining 0.17 mW is
parasitics and activity. The views' SPEF holds 561.5 pF of net capacitance
against 537.6 pF in the sign-off's own extraction with the same rules, which
adds 0.36 mW. The sign-off's simulation resolves unknown values at random,
and it toggles 267 of the 592 SRAM read-data pins differently from ours (the
models drive their outputs unknown after every clock edge), which takes
0.19 mW off our figure.

Other checks of the project
---------------------------

============================  ===============================================
check                         seen to fail on
============================  ===============================================
idle check                    each of the six survivors of the draw on commit
                              8a729d3, put into a scratch copy of the RTL by
                              hand (the capture enable in all eight banks).
                              Five fail every run in the wrapper, and the
                              output load's arrival term fails
                              ``reset_update`` in the testbench itself
result outputs held while     a scratch copy of the result port whose
``res_valid`` is low          ``res_data`` is cleared by the core reset
                              (``reset_update``), and the output load's
                              arrival term stuck at 1 (markers reloaded after
                              a reset, in the sign-off's mutant check)
widths refused between        a scratch copy of the ring that takes width 0,
frames                        with the refusals during frame 0 taken out of a
                              copy of the testbench (``limits``: pending after
                              the width 0 request)
RAM wrapper assertion         a wrapper driven with one address on both ports
MPM order assertion           the cost unit's harness with two idle cycles
                              between diagonals instead of four
four-state run                the RTL before its result markers had a reset
                              (``res_first`` and ``res_last`` unknown until
                              the first word), and a run without the ring load
model unit tests              four faulty copies of the model
schedule unit tests           the 720p30 part's schedule with diagonal 2
                              swept ``x`` ascending, and without the gap
                              before diagonal 6, each made the model's own
                              (`The 720p30 part`_)
bank mapping unit tests       four faulty mappings: bank from the row only,
                              bank from the word column only, 17 words a
                              slot, rows 8 apart on one address
bench define                  the bench compiled without the design file's
                              define stops at the window depth
equivalence check             a placed netlist with one gate changed
idle-power check              the release layout's workload SAIF without its
                              underscore names (42.2% of cell pins
                              annotated), a SAIF cut off after 60 MB, a
                              missing SAIF and a wrong scope
SRAM read capture             a scratch copy of the placed database with
                              every capture flop moved beside its pin and
                              the cells in front removed (passes, worst
                              14.5 um), then with one flop of it
                              (``g_bank[5]`` bit 31) moved 300 um east
                              (314.2 um, the flop named), a second load on a
                              line-buffer output, or every SRAM output
                              disconnected
============================  ===============================================

The SRAM read capture items of the placed-design check follow every SRAM data
output in use through any buffers and inverters to its capture flop. They fail
when anything but the flop's D pin is on the pin's net, or when the Manhattan
distance from the centre of the macro pin to the centre of the D pin exceeds
the 100 um of :doc:`plan` (Memories). The layout placed from commit 65f8b09
failed both items, with the worst flops 1,284 um from a bank pin, 805 um from
the line buffer and 370 um from the result buffer. Since the floorplan holds
the capture flops in boxes over their pins (commit eeba435), both pass, with
the worst flop 49.8 um from its pin.

The 720p30 part
---------------

The 720p30 part has the function of the 720p60 part, so it runs the same
bench on the same cases, and every result word must match. Its design file
gives the same twelve runs. The bench left its lock for one change, which
takes the window depth from the define that the design file gives both the
RTL and the bench:

.. code-block:: text

  -  localparam int WINDOW_CTUS = 32;
  +  // 32 CTU slots in the 720p60 part and 16 in the 720p30 part, from the design file's define
  +  localparam int WINDOW_CTUS = 16 * `SATD_LANES;

The scan ports of the bench were already declared with the package's
``SCAN_CHAINS``, which now follows the same define, so their width changed
without a change to the bench. There is no run-time default. A run that
misses the define does not compile (the window depth is the first line to
stop it), where a default of 32 would have offered the part a 17th CTU and
expected ``src_ready`` high, or waited for a fill that never comes (review
P3).

Nothing else in the bench depends on the part. The window depth enters in
two places, the check that ``src_ready`` never stays low while at most 14
(or 30) slots can be in use, and the start of the long stall in ``stalls``,
which waits until enough beats remain to fill the window. ``stalls`` (40
CTUs) and ``config`` (40 CTUs in frame 0) fill a 16-slot window as they fill
32 slots. ``withdrawn`` holds its results with at most 11 slots in use and
``reset_update`` with at most 7, so neither depends on the depth. No check
bounds the cycles per CTU, and the sign-off judges ``FIGURE ctu_cycles``
against 2,100 for the part. The watchdog trips after 20,000 cycles without
a transfer. The longest such stretch is set by the ring, not the core. In
``limits`` three updates of 630 bits at 20 MHz follow frame 0's last word
before frame 1's first beat, about 7,700 core cycles in either part. A CTU
of the part leaves at most about 1,600 cycles between its result words and
the next CTU's.

We need no new case for the part. The locked cases have more CTUs than
16 in ``workload``, ``stalls``, ``config``, ``limits``, ``withdrawn``,
``reset_update`` and ``above_rows``, so every slot and every bank address is
written and read, and the window fills in ``stalls`` and ``config``. The
schedule is the part's real new hazard. A map entry read before it is final
holds the previous CTU's mode at that position, and the unit test
``test_workload_shows_every_early_map_read`` finds, for each of the 28
pairs of PUs in which one reads the other's entry, at least 10 CTUs of
``workload`` where that old mode changes the reader's MPMs and with them its
header word. Over all locked cases each pair shows in 200 to 270 CTUs.

The unit tests of the schedules check that every PU follows the PUs whose
map entries it reads, that no PU directly follows one of them without a gap
of ``DEP_GAP`` cycles, and that the margin of every entry is at least
``DEP_GAP`` (five cycles in both parts at the tightest, (0, 0) before (1, 0)
and (2, 3) before (3, 3) at one lane). Run on a copy of the model whose
schedule sweeps diagonal 2 ``x`` ascending, two tests fail and 84 pass:

.. code-block:: text

  FAILED model/test_model.py::test_one_lane_order - assert [(0, 0), (1, ..., (2...
  FAILED model/test_model.py::test_schedule_keeps_the_mpm_order[1] - AssertionE...
  E         Left contains 4 more items, first extra item: 'PU 10 follows PU 9, whose map entry it reads, with a gap of 0'

PU 9 is (2, 0), now last on its diagonal, and PU 10 is (3, 0), which reads
it. The other three faults are (0, 2) right after (0, 1) and the margins of
both pairs. On a copy without the gap before diagonal 6, five tests fail,
among them:

.. code-block:: text

  FAILED model/test_model.py::test_schedule_keeps_the_mpm_order[1] - AssertionE...
  E         Left contains 2 more items, first extra item: 'PU 20 follows PU 19, whose map entry it reads, with a gap of 0'

PU 19 is (2, 3) and PU 20 is (3, 3). The same faulty schedules, and the
other diagonals swept the other way one at a time, also stand as cases of
``test_bad_schedules_are_caught``. The bank tests check both parts'
mappings: every beat writes four different banks, every 4x4 block and its
transposed view read four different banks at one lane, the 4-row by 8-sample
and 8-row by 4-sample tiles read eight at two lanes, and no two words of the
window share a bank and address, all inside 256 words.

Results
~~~~~~~

================================  ===========================================
check                             result
================================  ===========================================
model unit tests                  86 passed
the 720p60 part's twelve runs     all pass on the changed bench and the
                                  RTL of commit 8a44dff, ``FIGURE
                                  ctu_cycles`` 964
the part's twelve runs            all pass on the RTL of commit 25ba434,
                                  ``FIGURE ctu_cycles`` 1,736, about 10 s
                                  together
the part without the gap before   the map-final assertion fires in all
(3, 3), a scratch copy            twelve runs, and with it compiled out
                                  ``workload``, ``narrow`` and ``borders``
                                  fail on the header of (3, 3)
bench without the define          does not compile (``tb/rmd_tb.sv`` line
                                  14, and the package)
================================  ===========================================

The runs were built by hand with Verilator, the kit's cell models and the
part's define, as the sign-off builds the bench, but outside the sign-off.
The ranker's map-final assertion was on in every one of them. In ``stalls``
the long result stall held ``src_ready`` low for 540 cycles with the 16
slots full, and in ``config`` the update for frame 1 met a full window with
16 CTUs not yet sent. The scratch copy takes the gap before step 17 out of
the sequencer. With its assertion, every run stops at the first CTU:

.. code-block:: text

  %Error: rmd_ranker.sv:595: Assertion failed in rmd_tb.dut.u_cost.u_ranker.unnamedblk18: PU 20 reads map entry 14 before it is final

Built with the assertion left out, as in the netlists, the words show it:

.. code-block:: text

  mismatch: case workload CTU 1 PU 20 word 0 (result word 492): got be001410, expected be031400
  mismatch: case borders CTU 0 PU 20 word 0 (result word 240): got bec07010, expected bee17000

In ``workload`` MPM 0 of (3, 3), its candidate A from (2, 3), is planar
where mode 3 is expected. Planar is the entry of (2, 3) in CTU 0, so the
early read took the previous CTU's entry, as the unit test
``test_workload_shows_every_early_map_read`` assumes. In ``borders`` the
CTU is the first, and the read took the map's value from reset.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The sign-off's lock, design, bench, coverage and mutant checks were run on
the part at commit 4a327d1 (``signoff run signoff/rmd_p30.toml --only
lock,design,bench,coverage,mutants``). All five pass, and the bench gives
1,736 cycles per CTU. The same five checks repeated at commit a65b97e on the
same RTL drew the same mutants with the same verdicts. The coverage figures
below are those of a coverage run with the part's one exclusion (see
below).

======================  ==========  ==========================================
item                    bar         result
======================  ==========  ==========================================
mutants, all modules    26 of 30    28 of 30 caught, 2 set aside and redrawn,
                                    2 survivors
mutants, control logic  14 of 20    17 of 20 caught, 1 proved equivalent and
                                    redrawn, 3 survivors
lines                   90%         1,336 of 1,338 (99.9%)
branches                90%         595 of 597 (99.7%)
======================  ==========  ==========================================

Five mutants survive, and none changes the ports. Four are the 2-lane
part's known survivors (see `Coverage and mutants`_). The fifth is new
with the part.

=====  ========================================  ==============================
no.    mutant                                    answer
=====  ========================================  ==============================
16     front end wake-up, reset term stuck at 1  idle check, front end root
       (``rmd_front.sv`` line 65)                gate open while idle
17     result RAM write select stuck on          idle check, result buffer
       (``rmd_result_ram.sv`` line 23)           written while idle
106    result port wake-up, ``issued`` term      idle check, result port root
       stuck at 1 (``rmd_result_port.sv``        gate open while idle
       line 74)
107    sequencer ``active`` stuck at 1 after     idle check, front end root
       the last step (``rmd_sequencer.sv``       gate open while idle
       line 354)
110    reference copy at every step advance      proof that the added copies
       (``rmd_ref_fetch.sv`` line 766)           change nothing
=====  ========================================  ==============================

The part's idle check (``make PART=p30 own-idle``) passes all twelve runs.
We put each of the first four faults into a scratch copy of the RTL by hand,
and the check fails every one of the twelve runs on each of them. Faults 16,
17 and 106 show at the first idle edge of each run, and fault 107 at the
first idle edge after the last CTU.

The reference fetch copies its shadow store into the active store when the
sequencer advances to step 0 and to every step from 3 on. Steps 1 and 2 are
the 16x16 PU and the 8x8 PU at the CTU origin, which take the references of
the 32x32 PU, and their preparation jobs fetch no reference (step 2's job
loads only its source block). The shadow store therefore still holds what
was copied at step 0. Mutant 110 also copies at these two advances, so it
loads the active store with the value it already holds. The sign-off's own
analysis did not show this, so we wrote a proof.
``tests/idle/reference_copy.sv`` connects the sequencer to the reference
fetch as the front end does, leaves every other input free, and asserts at
every advance without a copy that the two stores are equal. The mutant
differs from the RTL only at those advances, so every state and every
output of the mutant equals the RTL's. From the project's root,

.. code-block:: text

  sby -f -d WORK_DIR tests/idle/reference_copy.sby prove

proves the assertion with PDR in 1 min 44 s (``make PART=p30 own-proof``
runs both tasks as one of the part's own checks, 3 min 44 s at commit
8aa8896), and the ``cover`` task reaches
an advance to step 1 and one to step 2. The sequencer's mode and tile
counters and the line engine's count are cut to free values, which only
adds behaviour. Without the cuts, PDR was still working at frame 300 after
eight minutes. On a scratch copy of the fetch that also skips the copy at
step 3, the proof fails with a counterexample at the advance to step 3.

The sign-off set two mutants aside by its own rule and drew others in
their place. These are the capture enables of the line buffer (mutant 10)
and of bank 0 (mutant 15) stuck at 1, each of which changes only reads
that no output uses. The idle check also fails every run on each of them,
with the capture gate open on an edge after no read. The draw proved one
control mutant equivalent, the line engine's ``!line_held`` term stuck at 1
(mutant 98).

One of the points that the runs leave uncovered is excluded in
``signoff/rmd_p30.toml``, with its reason: the write of corner B in the
reference fetch (``rmd_ref_fetch.sv`` line 739). With one lane no step has a
second PU, so it is never written, and its value reaches only ``ref_b``,
which the part ties low.

Two lines stay uncovered although they run: the head of the sequencer's PU
table (``rmd_sequencer.sv`` lines 81 and 82). The simulator folds the table
on the part's parameter and its line counters stay at zero, although the
table gives the PUs of every operation (its first line counts 41,697 calls
in ``workload``). They are counted as uncovered rather than excluded, since
they do run. The coverage figures in the table come from a coverage run at
commit 8aa8896 with the one exclusion (the RTL of 4a327d1).

The branch left open is the scan-mode arm of the reset synchronizer
(``rmd_reset_sync.sv`` line 23), which no functional run takes. The 2-lane
part leaves the same arm open.

The whole sign-off of the part, with its gate-level runs, and its own
checks (four-state run, scan shift through its ten chains, idle check and
the others) ran on its layout at the freeze outline in run 018, and all
passed; at the freeze RTL (7693a1c) the mutant check drew the same mutants
with the same verdicts. The bench is now locked again for all three
configurations (the lock compares 64 files), equal to the one described
here.

The configuration ring's mend
-----------------------------

Commit 262a7ae mends the ring's handshake (review table, R5-1 and R5-2), and
both parts were laid out anew from it (run 024). The ``ring_reset`` run's
``short_reset`` phase fails on the RTL of 0f48044 in both parts (pair 1, 8
words of G under the new table at 78 MHz; pair 2 at 90 MHz, run by hand) and
passes on 262a7ae. ``make check-ring-reset``, in CI, finds two paths from
``ring_rst_n`` to the live table's gate on 0f48044's netlist and none on
262a7ae's. The release sign-offs of run 024 (7d74f2c, clone with an empty
build folder) passed every check of the three configurations:

================================  =========================  =========================
check                             720p60 part                720p30 part
================================  =========================  =========================
model unit tests                  87 passed (CI at 4f749f0)  the same run
design and bench                  both pass, 12 runs,        both pass, 12 runs,
                                  ``bench_ctu_cycles`` 964   ``bench_ctu_cycles`` 1,736
mutants, all modules              27 of 30 caught (1 proved  28 of 30 caught (2 set
                                  equivalent, 1 set aside)   aside)
mutants, control logic            19 of 20 caught (2 proved  17 of 20 caught (1 proved
                                  equivalent)                equivalent)
coverage, lines                   1,416 of 1,420 (99.7%)     1,346 of 1,348 (99.9%)
coverage, branches                632 of 637 (99.2%)         597 of 599 (99.7%)
gate simulation                   every run, synthesized     every run, synthesized
                                  and final netlists, from   and final netlists, from
                                  three random starts and    three random starts and
                                  all ones                   all ones
crossings                         9 of 9                     9 of 9
equivalence, final netlist        pass                       pass
================================  =========================  =========================

The uncovered lines and branches are those named under Release 3.0 below.
The sign-offs of run 024 ran in a clone outside the folder that holds the
locked files, so their lock check read "not applicable"; the lock check of
the same commit passed in the main checkout and in CI. The project's own
checks of both parts passed on the same builds: the scan shift through 9
and 10 chains, the four-state runs (1,882 and 2,658 cycles), the idle check,
the rules, the clock check, the capture distance and the 720p30 part's
reference-copy proof.

Release 4.0
-----------

Release 4.0 keeps the RTL, the bench, the cases and the 720p60 part's
synthesized netlist of release 3.0, and gives the 720p60 part a new layout.
The release run (run 023, commit 9d7368d) signed off all three
configurations with the release bars on a fresh clone. On the new layout the
bench passed on the final netlist from three random starts and from all ones
(``gatesim``, 24 items for ``rmd``), the final netlist was proven equal to
the synthesized one (``equiv``) and matched the RTL (``rtl``), and the
mutant check drew the same mutants with the same verdicts as in release 3.0,
since it runs on the RTL. The project's own checks of both parts passed on
the same builds: the scan shift through all nine chains of the new netlist,
the four-state run (1,878 cycles) and the idle check. CI's checks, among them
the equivalence of the placed netlist with the RTL, passed on a fresh clone
of f6d9a24 with an empty HOME in 13 minutes 46 seconds.

Release 3.0
-----------

Release 3.0 adds the 720p30 part, whose function, bench and cases are those
described above, and keeps the 720p60 part of release 2.0 with the same RTL
and bench. The bench is locked for all three configurations. The release
run (run 020, commit 12550d7) signed off each configuration with the release
bars on a fresh clone.

Results
~~~~~~~

================================  =========================  =========================
check                             720p60 part                720p30 part
================================  =========================  =========================
model unit tests                  86 passed (CI at 11ff965)  the same run
design and bench                  both pass, 12 runs,        both pass, 12 runs,
                                  ``bench_ctu_cycles`` 964   ``bench_ctu_cycles`` 1,736
mutants, all modules              27 of 30 caught (1 proved  28 of 30 caught (2 set
                                  equivalent, 1 set aside)   aside)
mutants, control logic            19 of 20 caught (2 proved  17 of 20 caught (1 proved
                                  equivalent)                equivalent)
coverage, lines                   1,406 of 1,410 (99.7%)     1,336 of 1,338 (99.9%)
coverage, branches                630 of 635 (99.2%)         595 of 597 (99.7%)
gate simulation                   every run, synthesized     every run, synthesized
                                  and final netlists         and final netlists
================================  =========================  =========================

The two lines and one branch that the 720p30 part leaves uncovered are
those named above (the sequencer's folded PU table), and its other open
branch is the scan-mode arm of the reset synchronizer.

The 720p60 part's coverage is lower than at release 2.0 (1,386 of 1,386
lines), because the RTL now holds both parts' tables. Four lines are
counted zero although every CTU passes them (steps 0 and 1, and the gap
test of every step), as with the 720p30 part's two lines: the first entries
of the 2-lane step tables in the sequencer (``rmd_sequencer.sv`` lines 105,
106, 132 and 133), whose functions the simulator folds on the parameter,
with the 2-lane branches at lines 81 and 130. Two branches are not taken by the twelve
runs: the conditional arms for a B PU at the left edge or the bottom row in
the reference fetch's left fetch (``rmd_ref_fetch.sv`` lines 426 and 427).
They were not traced further. The fifth is the reset synchronizer's
scan-mode arm. The check passes (at least 90%), and no exclusion was added
for them.

Release 2.0
-----------

Release 2.0 has the function of release 1.1, and its RTL is 1.1's with the
rate-term patch folded in. The testbench and the cases are those of 1.1,
byte for byte, and are locked, so every 2.0 change is judged by an unchanged
bench. The sign-off runs the same bench for both grades. The bench clocks the
core at the design file's 12.82 ns, except the fast grade's power run, which
takes ``+period_ns=11.11``.

The placed-design check gained the SRAM read-capture items (above, Other
checks of the project). The own power check runs its workload at the fast
grade's 11.11 ns, where the idle share is the one with the most switching
power.

Results
~~~~~~~

From the sign-off of release 2.0 (run 016, commit 9b83ee4), the same in both
grades and in run 015:

================================  ===========================================
check                             result
================================  ===========================================
model unit tests                  59 passed
design and bench                  both pass, 12 runs, ``bench_ctu_cycles``
                                  964
mutants                           27 of 30 caught over all modules (1
                                  proved equivalent, 1 set aside), 18 of
                                  20 in control logic (1 proved equivalent)
coverage                          lines 1,386 of 1,386 (100%), branches 621
                                  of 624 (99.5%)
gate simulation                   every run on the synthesized and final
                                  netlists, from three random starts and
                                  from all ones
================================  ===========================================

The mutant draw is that of release 1.1, since the RTL did not change, and
leaves the same five survivors (see `Coverage and mutants`_).

Release 1.1
-----------

Release 1.1 rounds the rate term of the cost to nearest, as :doc:`plan`
gives it (Cost and ranking). The model follows, and every ``expected.hex``
was regenerated from it. The beats and configurations of the cases did not
change. The unit tests now check rate terms with fractions just below a half
and at exactly a half in each MPM class, half-up rounding for every 12-bit
lambda, the terms 512, 768 and 1,536 at lambda 4095, and a cost of 262,656
in 19 bits at the largest SATD. They also check that the committed cases
equal the model's words. Release 1.0's truncation is a fifth faulty copy of
the model, and it changes the words of ``core_reset``.

Two directed cases were added:

==============  ==============================================================
case            what it checks
==============  ==============================================================
``rounding``    one CTU for each of the lambdas 8, 13, 9, 12, 24 and 19, whose
                rate terms have fractions just below or at a half. In each
                CTU, truncation ranks a PU differently with the same SATDs
                and MPMs. CTU 0 is flat, with lambda 8 (0.5). Its PU 7 has DC
                as MPM 0 and planar as MPM 1, and every SATD is 0, so DC
                costs 1 and planar 2 where truncation gives both 1 and ranks
                planar first. In the other CTUs the two modes that change
                places have SATDs 2 apart
``lambda_max``  lambda 4095 at every QP, so that the rate terms are 512, 768
                and 1,536. Each class ranks first in some PU, and every entry
                word costs one more than under truncation
==============  ==============================================================

The unit tests confirm each of these flips with the truncating copy of the
model. SATDs are always even, because every coefficient of a 4x4 Hadamard
transform has the parity of the block sum, so no two modes can differ by
one, and 2 is the smallest gap.

The sign-off allows at most twelve bench runs, and all twelve were already
in use. The option ``+then=NAME`` therefore appends a case to a run, after
the run's own case. ``rounding`` follows ``narrow``, and ``lambda_max``
follows ``borders``. The appended case's first frame loads its own
configuration, so it gives the same words as it would alone. Both cases
can also run alone with ``+test=NAME``. Mismatch lines name the case and
the CTU within it.

Results
~~~~~~~

All runs below are on the patched sources that ``eco/rate_round.patch`` of
commit f60f5c7 gave (``make eco-src`` up to commit ccab77e; the patch is
folded into the sources from release 2.0 on), each with the sign-off's
``--only`` for the check named.

================================  ===========================================
check                             result
================================  ===========================================
model unit tests                  59 passed
design and bench                  both pass, 12 runs, 7.8 s of simulation,
                                  ``bench_ctu_cycles`` 964
mutants                           27 of 30 caught over all modules (1
                                  proved equivalent, 1 set aside), 18 of
                                  20 in control logic (1 proved equivalent)
coverage                          lines 1,386 of 1,386 (100%), branches 621
                                  of 624 (99.5%)
idle check (``make own-idle``)    passes all 12 runs
================================  ===========================================

The mutant draw left the same five survivors as release 1.0 (see `Coverage
and mutants`_), and no new one. No drawn mutant lies in the logic of the
rate term, as ``mutants.csv`` names it. The branches not covered are two in
``rmd_ref_fetch.sv`` (lines 335 and 336) and one in ``rmd_reset_sync.sv``
(line 23).

The same bench and cases were run on the release 1.0 RTL (``rtl/`` as
committed, the 1.0 sources) in a scratch copy of the patched tree. In that copy, ``narrow`` and
``borders`` kept their release 1.0 words, so that the runs reach the new
cases. All twelve runs fail. ``narrow`` and ``borders`` pass and the
appended cases fail on their first CTU:

.. code-block:: text

  mismatch: case rounding CTU 0 PU 0 word 2 (result word 1514): got 06001c01, expected 06001c02
  mismatch: case rounding CTU 0 PU 3 word 0 (result word 1548): got 4a0101a0, expected 4a0005a0
  mismatch: case lambda_max CTU 0 PU 0 word 1 (result word 2269): got 0101395f, expected 01013960

The first line is the DC entry of PU 0 with a cost of 1 instead of 2. The
second is the header of PU 3, which takes candidate B from PU 7's best mode.
Its MPMs are DC, planar and 26 where 0, 1 and 26 are expected, because the
1.0 RTL ranked planar first at PU 7. The bench stops after eight
mismatches. A copy of the bench with that limit raised ran ``rounding``
alone on the 1.0 RTL and showed PU 7 itself:

.. code-block:: text

  mismatch: case rounding CTU 0 PU 7 word 1 (result word 85): got 02000001, expected 05000001

The first entry is planar tagged as MPM 1, where DC tagged as MPM 0 is
expected. That run stops at the end of CTU 0, so the flips of CTUs 1 to 5
were shown with the model only.

Gate-level simulation and the checks after it were not run for release
1.1. The four-state run takes the ``narrow`` case's beats and
configuration, which did not change, and was not repeated.
