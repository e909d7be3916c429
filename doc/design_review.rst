Design review
=============

The plan was reviewed against the requirements before design work started.
Each row below is one fault that the review showed with a failing case, the
fix that went into :doc:`plan`, and the test or run that covers it. A row
whose cover is still missing says so.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - MPM candidates were taken at (x-1, y+h-1) and (x+w-1, y-1), the
       H.266 positions. For the 16x16 PU at luma (16,0), with map entry
       (1,1) = 26, map entry (1,0) = 10 and line-buffer mode 18 above, that
       gave MPMs {26, 18, 0}, where clause 8.4.2 gives {10, 1, 0}, moving
       the cost of two modes by 4 lambda.
     - serious
     - Candidates at (x-1, y) and (x, y-1). Above the CTU's top edge the
       above candidate is the line buffer's mode byte, a stated departure
       from the clause (the line buffer carries best modes for MPM
       derivation). With it the case gives {10, 18, 0}.
     - model unit test of the worked case; bench run ``borders`` (distinct
       modes at every CTU border)
   * - O2
     - With one 16-entry best-mode map, the 16x16 PU at (0,16) reads the
       left CTU's column 3 at about cycle 856, after the current CTU's
       entries (3,2) and (3,3) replaced it (cycles 744 and 784). The line
       buffer's mode bytes had the same fault.
     - serious
     - A 4-entry left-column register, loaded from map column 3 at each CTU
       boundary. The four above modes are latched at the CTU's first
       line-buffer read, and the CTU writes its own modes only after it.
     - bench run ``borders`` (left CTU's column 3 differs from the current
       CTU's); RTL assertion on map entries used by the MPM derivation
   * - O3
     - When wavefront slot 3 ends at cycle T, slot 4 ranks its first cost at
       T+1, but writing 2 x (8 + 3) words through one result-buffer port
       takes 22 cycles, so the lists were overwritten.
     - serious
     - A per-lane output copy of the eight entries, loaded in the cycle the
       PU ends and written out with its MPM entries during the next 36-cycle
       slot (ranker estimate raised by 700 cells).
     - bench run ``workload`` (every result word compared)
   * - O4, L3
     - The last CTU of a row was never released, because the next CTU
       (column 0) fetches no left references, so one slot leaked per row and
       the window deadlocked in the second 720p frame. Releasing slot k-1 at
       CTU k's left fetch also freed it while CTU k-1's last 16x16 PU still
       read it.
     - serious
     - Slot k-1 is released once CTU k-1's last source read has issued, its
       bottom-row copy is done, and CTU k has read its left references or
       starts a new row.
     - bench runs ``workload`` (two frames) and ``stalls`` (window full,
       ``res_ready`` low); RAM wrapper assertion that no address is read and
       written in one cycle
   * - B1, O5
     - The two 4x4 blocks of a wavefront slot always share source banks
       (start banks equal or two apart on an anti-diagonal), so each mode
       took two source reads: 720 cycles for the wavefront and 1,360 per
       CTU.
     - serious
     - Each 4x4 PU's 16 samples are loaded once into double-buffered
       per-lane source registers during the previous slot and held for all
       36 mode slots. Horizontal modes transpose by wiring.
     - ``FIGURE ctu_cycles`` of bench run ``workload`` at or below 1,200
       (sign-off goal ``bench_ctu_cycles``)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The ring copied its chain into the table at the acknowledge, about
       8 ms after ``ring_update``. A status read in between left the table
       rotated or full of status bits, and a second update right after a
       copy tore the core's read.
     - serious
     - ``ring_update`` copies the chain into a staging register, and the
       live table takes the staging contents only at the core's acknowledged
       pause. Further updates are ignored, with a status bit, until the
       acknowledge has been seen low.
     - bench run ``config`` (status read and second update while one is
       pending)
   * - L2
     - An update meant for the next frame landed on whichever frame
       processing reached first. With the loader up to 31 CTUs ahead, a
       frame could run with the wrong width or lambda.
     - serious
     - The loader tags the first ``src_sof`` it accepts after the
       synchronized request, and the core switches tables at that CTU. The
       specification states how long before a frame an update must come.
     - bench run ``config`` (width and lambda changed between frames with
       the window full)
   * - L4
     - A core reset in mid-CTU left upstream sending beat 9 and downstream
       holding a partial CTU with no start marker, so framing was lost on
       both ports.
     - serious
     - After a core reset the loader drops beats until ``src_sof``. The
       output ``res_first`` marks a CTU's first word, and a CTU cut short by
       the reset ends without ``res_last``.
     - bench run ``core_reset`` (reset alone in mid-traffic, a beat in the
       first cycle after release)
   * - L5
     - The ring master shifts on the first edge after ``ring_rst_n`` rises,
       while a two-flop release kept the ring in reset for two more edges.
       Two bits were lost and every field loaded two places off.
     - serious
     - ``ring_rst_n`` is released synchronously by the ring master and timed
       as a ring input (20 ns budget), so the first edge after release
       shifts.
     - bench runs ``ring_reset`` (shift on the first edge after release)
       and ``withdrawn`` (an update withdrawn by a ring reset)
   * - L6
     - A ``src_qp`` of 52 to 63 indexed past the 52-entry table (unknown in
       RTL, arbitrary in gates), and a width of 0 or above 51 wrapped
       line-buffer addresses.
     - minor
     - QP above 51 is taken as 51. An update with a width outside 1 to 51 is
       refused and flagged in status. The four-state run loads the ring
       first.
     - bench run ``limits`` (QP 63, widths 0 and 52 refused during frame 0
       and again between frames 0 and 1 with the core idle)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B2
     - A west-column bank's read data travelled 715 to 909 um to the
       channel mouth, about 155 to 197 fF, against the macros' limit of
       27.56 fF on every data output.
     - serious
     - Capture flops inside each RAM wrapper, placed in the channel over the
       macro's data-out pins with no logic in front, and a full cycle to
       carry the data on. The same holds for the line and result buffers.
     - placed-design check in CI (one load per SRAM data output, capture
       flop within 100 um of its pin), which failed on the layout placed
       from commit 65f8b09 (273 of the 296 ``dout1`` pins behind buffers
       added in global placement, flops up to 1,284 um away) and passes
       since the floorplan holds the flops over their pins (R6); sign-off
       capacitance items
   * - B3
     - Every macro has pins on all four sides, so a macro flush with the
       core edge strands pins, and the 0.04 ns slew limit on address and
       mask pins needs a strong driver at the pin.
     - serious
     - Channels on every macro side, sized from the nets that use them, and
       no macro at the core edge. Address and mask pins are driven by strong
       cells at the pin, and pins that no cell can meet are listed as macro
       pins with the reason.
     - placed-design check in CI (keep-outs); sign-off slew items on the
       kit's SRAM Liberty, with the address and mask pins listed under the
       sign-off's macro-pin entry (203 pins in the 720p60 part, 123 in the
       720p30 part), first in run 003
   * - B4
     - All 952 bank signal pins and the 137 source pins crossed the east bank
       column to reach the datapath, on met1 and met3 only. The five channels
       give about 880 usable tracks for 1,089 nets, and the write channel
       between rows 1 and 2 alone needs 292.
     - serious
     - Loader and write logic in a strip west of the banks, beside the source
       pins. Port 0 only writes, its data outputs unconnected. Reference and
       bottom-row reads use port 1 in the wavefront.
     - global-route overflow, run 003: 27 tracks over the derated capacity
       and none over the real tracks, congestion map in ``doc/images``;
       detailed routing clean
   * - B5
     - The outline left out the tap cells (about 0.055 mm2), so 2,840 x
       1,890 um came to 46.2%, and the bank column with its channels needs
       about 1,890 um of height.
     - minor
     - Taps count in the outline. The bank column height is a floor checked
       at RTL freeze, with three columns as the fallback.
     - utilization check on the placed and routed layout (48.2% on run
       003, open against 45%)

Second review
-------------

A second reading of the plan against the requirements found the faults
below. Two more cases it raised did not hold for the plan as written, and
have bench runs all the same (``withdrawn`` for a tag left by a withdrawn
request, ``above_rows`` for the line buffer's bottom-row copy).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A 720p picture has 360 decimated rows, so its last CTU row holds 8
       picture rows. The plan only said that the encoder pads. A source
       that sent the 8 rows alone would shift every later CTU by half a
       CTU, unseen, and padding of any other content gives the first 16x16
       PU a below-left reference that H.265 substitution would not.
     - serious
     - The source sends 16 beats for every CTU and repeats the picture's
       last row below it, which equals the clause's substitution for every
       PU inside the picture. The block outputs all 21 PUs, and the encoder
       ignores those not wholly inside the picture.
     - model unit test (repeated rows against substitution with the picture
       height known, and zero rows seen to differ); bench run ``half_row``
   * - S2
     - With an update pending while the core is in reset and ``src_sof``
       offered at once, the first beat was taken on the second edge after
       the core left reset, while the request synchronizer, cleared by the
       reset, still read 0. Frame 0 ran on the unreset live table, and the
       update landed a frame late. A core reset that dropped a tagged frame
       had the same effect on the next one.
     - serious
     - ``src_ready`` stays low for the first two cycles after the core
       leaves reset, so the synchronizer has sampled the request before the
       first ``src_sof`` can be tagged.
     - bench run ``reset_update`` (an update requested while the core is in
       reset at power-up, then a core reset that drops a tagged frame)
   * - S3
     - The close-reference approximation, allowed only where it saves area,
       added substitute registers and selection to the projection network,
       because each lane takes its taps from a window of consecutive
       reference entries.
     - minor
     - Exact angular prediction in the specification, the model and the
       RTL. The network synthesized alone lost 60 flops and 3,860 um2.
     - every bench run (all nine earlier runs fail on the old projection);
       model unit tests of the second tap inside the projected part and at
       the corner

Release review
--------------

A reading of release 1.0 with a repeat of its sign-off from a clean checkout
(SIGNOFF PASS, the figures of run 011 to the last digit) found the faults
below in what was handed off and documented.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The Liberty model read ``core_rst_n`` up to 3.474 ns, and
       ``scan_in[7:8]`` and ``scan_out[7:8]`` up to 1.84 ns, better than the
       netlist at ss. The model writer puts the block's own clock tree into
       every arc, and the model SDCs copied the latency-free bounds of these
       ports unchanged, so the tree delay was credited to them. A chip team
       timing its top with the model would have missed it.
     - serious
     - The model SDCs carry each bound resolved per port and corner, lowered
       by the model's tree delay to the port's registers (and by the
       reference arrival for outputs). The hand-off read fails where any
       port reads more than 10 ps better in the model.
     - ``make handoff-read`` on the 1.0 database (no port above 2 ps) and on
       the 1.1 ECO database (run 013)
   * - R2
     - The own power check's workload power rose from 57.6 to 61.7 mW
       between runs 009 and 010 while the sign-off's fell, and it left 96,147
       of 166,279 pins without activity from the workload.
     - moderate
     - The simulator's dump left out every name that begins with an
       underscore, which is every synthesized cell. The dump now keeps them,
       and the check counts pins by the source of their activity and fails
       below 99% from the file. The 1.0 workload figure is 46.3 mW, and idle
       is 4.8% of it.
     - ``make own-power`` on the 1.0 layout (doc/verification.rst,
       Idle-power check) and on both layouts in run 013
   * - R3
     - The release notes said that run 011 passed 29 checks, where its record
       and the README say 30.
     - minor
     - Corrected to 30.
     - reading of ``doc/release.rst``
   * - R4
     - The comment over ``SLEW_MARGIN`` cited a net at 0.521 ns against a
       0.5 ns limit, which no longer holds for data nets.
     - minor
     - The comment gives the limits as they are (1.28 ns on data nets,
       0.5 ns at the SRAM inputs).
     - reading of ``flow/config.mk``; the 1.0 database rebuilt with it is
       identical to run 011's
   * - R5
     - Global routing of 1.0 ends with an overflow of 4 in two datapath hot
       spots while the north-east of the die is empty. An ECO that added to
       them could leave routing faults.
     - moderate
     - The ECO places its cells beside the cells they connect to, routes only
       the changed nets and reports its global route's congestion.
     - ECO stage of run 013: the incremental global route stored no
       congestion marker, and detailed routing ended with 0 violations

Review of the 90 MHz grade
--------------------------

The plan of the fast grade (`Speed grades` in :doc:`plan`) was read against
the requirements for faults in its budgets and mode changes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The budget counted register-to-register paths only. The source
       input delay stays at 4.5 ns, so the ``src_*`` inputs' setup slack at
       ss, +1.396 ns at 12.82 ns in the 1.1 hand-off read, would lose the
       whole 1.71 ns and end near -0.31 ns. ``src_valid`` reaches the
       loader's enables and its root clock gate in its arrival cycle, and
       ``res_ready`` keeps only about +0.39 ns.
     - serious
     - Every port group is timed at 11.11 ns from the first placement on,
       and a port group that fails gets its inputs captured beside the pins.
       None failed: repair at the new period closes the source inputs with
       about 1 ns to spare, so the loader is unchanged.
     - ``scripts/timing_groups.tcl`` by port group in the trial (run 014:
       ``src_*`` +0.998 ns placed, +0.976 ns after the tree); the sign-off's
       setup and port items of ``rmd90``
   * - G2
     - The two ``ring_clk`` chains hold 951 and 952 flops, so the seven
       ``core_clk`` chains can take at most 906 more flops than 1.1's 6,416
       within 10%. An input register, DC partial sums, registered costs and
       one more stage across the lanes can pass that.
     - minor
     - Every cut's flops are counted against 906, and a tenth chain is
       decided before the first placement. The 2.0 RTL adds no flop.
     - placed-design check in CI (916 to 952 flops); own scan shift through
       every chain
   * - G3
     - The power check holds the workload to the SDC's period within 1%.
       Both grades read the design file's 12.82 ns, 15% off the fast
       grade's 11.11 ns, so the fast grade's power item fails.
     - minor
     - The fast grade's sign-off runs its power workload at 11.11 ns. The
       design file keeps 12.82 ns for the standard grade.
     - power items of the ``rmd90`` sign-off
   * - G4
     - The lock now holds the 2.0 bench, its cases and the fast grade's
       limits. At the 1.0 and 1.1 commits those files differ or are missing,
       so a sign-off there with the present lock beside it fails.
     - minor
     - The 1.x commits were signed off against the lock of their release and
       are signed off again only without the present lock. The standard
       grade ships from 2.0 on.
     - README and :doc:`release`

The reading of release 1.1 found four more points.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R6
     - The distance from the SRAM read pins to their capture flops (B2) was
       never checked, and the half-cycle bank read loses 0.86 ns at 90 MHz.
       Once checked, 273 of the 296 read pins of the trial placement reached
       their flops through repair buffers, up to 1,284 um away.
     - serious
     - A bound of 100 um is derived in :doc:`plan` (Memories) and checked on
       the placed design. The floorplan holds the capture flops in boxes
       over their pins and keeps the read nets from repair.
     - placed-design check, seen to fail on a moved flop, a second load and
       disconnected outputs; worst 49.8 um from run 015 on
   * - R7
     - The core SDCs wrote 12.82 ns in nine places, and the slew comment
       derived 1.28 ns from the period, so two grades could drift apart.
     - moderate
     - One variable, ``CORE_PERIOD``, sets the period, and the crossings'
       bounds, the scan budget and the slew limit follow it.
     - the sign-off's ``sdc`` items of both configurations
   * - R8
     - The layout adds about 10,000 cells to synthesis's 33,561, and repair
       at 90 MHz adds more, without an account of which stage adds them.
     - minor
     - ``make cell-accounting`` is run on the 2.0 layout and compared with
       1.1's 43,584 placed cells.
     - run 016 (release 2.0): 45,318 cells against 34,662 synthesized,
       each added cell by stage and origin
   * - R9
     - A checkout of the repository shows no tags, so a release named only by
       its tag cannot be found.
     - minor
     - The release notes and the README name each release's commit.
     - :doc:`release`

The reading of release 2.0 found four more points.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R10
     - The own power check ran at 90 MHz only, so the standard grade's idle
       share, a target of the requirements, was not measured on the 2.0
       layout, and the reason given for the choice (switching power is
       largest at 90 MHz) did not say which grade is worst.
     - minor
     - The idle share was measured at 78 MHz on the 2.0 layout: 4.7%
       (2.10 mW against 45.1 mW), the same as at 90 MHz, since idle power
       is almost all clock power and follows the clock. The check now runs
       at the standard grade in both parts, with that reason.
     - run 017; own power check of the 720p30 part at 78 MHz (run 018)
   * - R11
     - Setup at 90 MHz fell from +0.437 to +0.220 ns when the capture-flop
       boxes came off before the clock tree, and the cause was not traced.
       The 720p30 part uses the same capture scheme.
     - minor
     - Traced to the timing repair after the tree, not the tree or the
       flops: without the boxes its buffering left 123 endpoints failing
       and its logic restructuring was taken back. Taking the boxes off
       after that repair gave +0.433 ns on a scratch layout. The released
       flow is unchanged, and the 720p30 part at 78 MHz was not rebuilt
       that way.
     - run 017
   * - R12
     - The 2.0 congestion map has three hot spots in the datapath, with the
       logic packed into the middle of the die and its north-east empty.
     - minor
     - The 720p30 part's floorplan places the units from the data flow, and
       its first congestion map was read before detailed routing. It shows
       the same packing (two hot spots, the north-east empty) but routes
       without a violation. Spreading the datapath is left to the part's
       closure.
     - run 018 (``doc/images/p30/congestion.png``)
   * - R13
     - The 2.0 layout adds 10,656 cells to synthesis, 7,017 of them buffer
       trees of repair, without saying which are needed.
     - minor
     - The 720p30 part adds about 5,550 cells. Without timing-driven
       placement it placed 1,629 fewer but missed 12.82 ns at 133 endpoints
       and the repair after the tree added 759 more than were saved; the
       slew margins added 367 buffers. Each class is kept, with that reason.
     - runs 018a and 018 (``make PART=p30 cell-accounting``)

Review of the 720p30 part
-------------------------

The plan of the 720p30 part (`Parts` in :doc:`plan` and the sections on the
part) was read against the requirements for faults in ordinary operation,
limits and mode changes, and the budgets. The bank mapping, the macro area,
the arrangement of the banks in two columns of two and the cycle count
(1,736 issue cycles, about 1,850 with loads and fill, against 2,100) were
worked through and hold. It found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - With one 8x8 PU at a time, the gaps were planned after the diagonals
       that hold a single PU. (3,3) reads candidate A from (2,3) and B from
       (3,2), both on diagonal 5, so whatever that diagonal's order, (3,3)
       directly follows a PU it reads. (2,3) ranks mode 34 in cycle T and
       (3,3) ranks planar in T+1, where the entry has to be final by T-3.
       The ranker's assertion fires in every CTU, and without it (3,3)
       takes wrong mode bits. Mixed sweep directions add more such pairs,
       for example (0,2) right after (0,1).
     - serious
     - Every diagonal is swept x descending, and four idle cycles go before
       diagonal 1 and before diagonal 6. Every other PU then has a whole PU
       (36 cycles) between it and any PU it reads.
     - model unit tests ``test_schedule_keeps_the_mpm_order``,
       ``test_worked_case_of_the_last_diagonal`` and
       ``test_bad_schedules_are_caught`` (pass, and seen to fail on a
       schedule with diagonal 2 swept the other way and on one without the
       gap before diagonal 6); ``test_workload_shows_every_early_map_read``
       (an early read changes words of ``workload`` for every pair); the
       part's twelve bench runs on the RTL of commit 25ba434, run by hand
       (all pass with the ranker's map-final assertion on, 1,736 cycles per
       CTU). On a scratch copy of that RTL without the gap before (3,3) the
       assertion fires in all twelve runs, and with it compiled out
       ``workload``, ``narrow`` and ``borders`` fail at the header of (3,3)
       in their first or second CTU. The part's sign-off at its freeze
       (run 018): bench, gate-level runs and mutants pass, 1,736 cycles per
       CTU
   * - P2
     - Chains must lie within 10% of each other, one clock domain per
       chain. With the ring's 951 and 952 flops in two chains, every core
       chain has to hold 866 to 1,046 flops, so four core chains take 3,464
       to 4,184 flops and five 4,330 to 5,230. A count such as 4,250 fits
       neither (1,063/951 = 1.118, 952/850 = 1.12). The plan also kept the
       ring chains fixed while it offered to split them.
     - serious
     - The part's ring is stitched as three chains of 634, 634 and 635
       flops, so each core chain holds 578 to 697 flops and every count
       from 2,890 up fits. The chain count is taken from the first
       synthesis before the first placement, and the scan port count
       follows the same define. The first synthesis gave 4,221 core
       flops, so seven core chains, ten scan ports.
     - chain lengths in the placed-design check in CI (run 018: ten
       chains of 601 to 635 flops, pass; it fails on a stand-in with
       chains of 726 and 634) and the own scan shift through every chain
       of the part (run 018b: 10 of 10 chains)
   * - P3
     - A run-time option for the window depth with a default of 32 is wrong
       for the part whenever a run leaves it out (an own harness or a make
       target): the bench offers a 17th CTU and expects ``src_ready`` high,
       or waits for a 32-slot fill that never comes. The scan port width
       also differs between the parts, and any change to the bench breaks
       its lock.
     - serious
     - The bench is compiled with the define that the design file gives the
       RTL, and takes the window depth (16 per SATD lane) and the scan port
       width (the package's chain count) from it, with no run-time default.
       That is its only change. It leaves the lock for this change and is
       locked again for all three configurations before the part's closure,
       with the 720p60 part's runs repeated at that commit.
     - a compile of the bench without the define, which stops at the
       window depth (run); the 720p60 part's twelve runs on the changed
       bench and the RTL of commit 8a44dff (run by hand, all pass, 964
       cycles per CTU); the part's twelve runs (run by hand on commit
       25ba434, all pass); the part's gate-level runs in its sign-off
       (run 018, pass); the relock for all three configurations, with the
       bench equal to this one (the lock compares 64 files), and the bench
       of all three configurations in the release sign-off (run 020)
   * - P4
     - The four-bank mapping, the single ranker list and the 16-slot full
       condition exist only in the part, so the 720p60 part's coverage
       never measures them, and CI had no coverage run for the part.
     - minor
     - CI runs the part's coverage from its RTL freeze.
     - model unit test ``test_source_banks`` of the four-bank mapping
       (run); CI's function checks of the part, with coverage from the
       freeze on (``P30_RTL_FROZEN`` set at dbdc381; 1,336 of 1,338 lines
       and 595 of 597 branches at 7693a1c)
   * - P5
     - The 0.40 mm2 of cells and taps was scaled from the 720p60 part's
       first estimate. Scaled from the placed cells of release 1.1 it is
       about 0.50 mm2, a core near 2,416 x 1,611 um, so channel and pin
       counts made on 2,346 x 1,564 um would come out short.
     - minor
     - The plan gives 0.40 to 0.50 mm2 and both cores, and channel and pin
       counts take the larger. The outline is fixed from the measured area
       at the part's RTL freeze.
     - the part's first placement on the working core of 2419.6 x
       1612.96 um (run 018a, 42.3%) and its outline at the freeze from the
       measured area, a core of 2336.8 x 1558.56 um (run 018c), which the
       layout fills to 45.1% (run 018)

A reading of the 720p30 part at its first full pass (692e99c) found four
more points.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R14
     - The part's datapath lies as one mass with two congestion hot spots
       (the router's tightest area at 113%, 236 gcells above their derated
       tracks), while the north-east, the pocket under bank column 0 and a
       hole inside the mass stay empty.
     - minor
     - Both spots are short of met2 alone, for the pins of small AOI and
       mux cells in the reference fetch and the projection's slope network,
       which the placer's area-based density does not see. The empty areas
       hold no blockage, and no net draws logic into them. The part's
       global placement gives every cell one site of room on each side.
     - runs 019a to 019c (three attempts, one kept) and 019 (67 gcells
       above 100%, tightest area 106%, worst placed setup +0.549 ns)
   * - R15
     - The part had 1,065 hold buffers, one for every four ``core_clk``
       flops, repaired to a 0.15 ns margin of which the sign-off still read
       +0.133 ns.
     - minor
     - 1,049 of them were on the ring's staging chain, which no failing
       path needed. The part's margin is set from the measured gap between
       the flow's hold after global routing and the sign-off's (0.054 ns,
       plus 0.02 ns), at 0.08 ns.
     - runs 019d, 019e and 019 (3 hold buffers, sign-off hold +0.070 ns
       at ff in both modes)
   * - R16
     - ``make signoff`` started three whole sign-offs and two own-check
       runs at once. One sign-off of the 720p60 part alone peaked at 23.3
       GB with four jobs, so the three together could pass the machine's
       47 GB, and a release run could end by memory.
     - moderate
     - The sign-offs run one after another, with the own checks beside
       them. The release run records its peak memory.
     - runs 020a and 020 (the release run peaked at 23.2 GB, and no run
       was ended by memory)
   * - R17
     - Run 017 found that taking the capture-flop boxes off after the timing
       repair, not before the tree, gives back about 0.2 ns of setup at
       90 MHz, and neither part's flow does so.
     - minor
     - None in release 3.0, which keeps the 720p60 part's layout of 2.0.
       Release 4.0 tried the order again on the 720p60 part's new hold
       margin, where the repair took another course and lost setup both
       times, so the boxes still go before the tree.
     - runs 022c and 022h (setup after the tree +0.337 against +0.363 ns,
       and -0.065 ns after global routing)

The plan of release 4.0, the recovery of the 720p60 part's layout, was read
before any change, and six points were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - The +0.40 ns goal is at sign-off, but the levers and the area
       recovery aim at the flow's timing after global routing. Recovery
       that brings paths down to +0.40 ns in the flow would leave many
       under it once detailed routing, extraction and the diodes add a gap
       like hold's.
     - serious
     - The setup gap at 90 MHz is measured endpoint by endpoint on the 2.0
       layout (0.069 ns), and the repairs and the recovery aim at 0.50 ns.
       Levers go in the plan's order, recovery last, and each kept lever
       is confirmed by a partial sign-off of setup and hold at 90 MHz.
     - setup gap report on the 2.0 layout (run 021); partial sign-offs of
       every kept lever (run 022); the ``rmd90`` sign-off of the release
       (run 023)
   * - R4-2
     - The clock tree lever was guarded only by setup. Skew on
       ``ring_clk`` and on short core paths is not limited by setup, and a
       rise would bring back hold buffers that the repair after the tree
       adds without charging them to the tree.
     - serious
     - Each tree is judged after the hold repair that follows it, by its
       power and cells with the hold buffers it brings back, by clock
       domain, and ``ring_clk``'s skew stays at or below 2.0's.
     - hold buffers by domain for every tree tried, and the clock check of
       022n, 022o and 022p (run 022; on the release layout ``ring_clk`` 0.200
       and 0.064 ns at ss and ff against 0.203 and 0.074 ns); the own clock
       check of the release (run 023)
   * - R4-3
     - A release that misses a target would still sign off, a lowered hold
       margin could leave one endpoint failing with no layout named to
       ship, and a layout worse than 2.0 on some figure could replace it.
     - serious
     - Sign-off bars and recovery goals are split. The new layout replaces
       2.0's only if it passes every bar and is no worse than 2.0 on any
       goal. Otherwise release 4.0 ships 2.0's layout.
     - the release run (run 023); the README and the release notes name the
       layout that ships and give both layouts' figures
   * - R4-4
     - A lower hold margin also lowers it on the SRAM input pins, where flow
       and sign-off read the same typical-only view, so the measured gap
       cannot show the view's error at ff.
     - minor
     - The SRAM input pins keep 2.0's 0.15 ns in the flow
       (``flow/sram_hold.tcl``), and their hold is reported apart as an
       estimate.
     - the hold report's SRAM group on both layouts (runs 021 and 023)
   * - R4-5
     - The plan's list of added cells did not close on the placed count.
     - minor
     - Cells added and removed per cause are given for 2.0 and 4.0, each
       closing on its placed count.
     - cell accounting of both layouts (runs 021 and 023)
   * - R4-6
     - 5% below 45.145 mW is 42.88 mW, and the plan's "at most 42.9 mW"
       accepted less. Its estimate of about 77 mW of standard cells did not
       agree with the own check's 45.1 mW.
     - minor
     - The goal is 42.88 mW. The own check's figure is reconciled with the
       sign-off's total and its annotated share before the layout is held
       to it.
     - power reconciliation on the 2.0 layout (run 021: 44.71 mW of
       standard cells and 79.36 mW of SRAMs in the sign-off's 124.06 mW)

Three faults were found in release 4.0 after it shipped, two in the
configuration ring's handshake and one in the sign-off's SRAM slew check. A
fourth came up in the layout of their mend.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - After a ring reset that spans no rising ``ring_clk`` edge, an update
       taken on the first or second edge after the release was copied into
       the live table on the acknowledge that the core still gave for the
       withdrawn request. A frame accepted before that update ran with its
       lambdas and width.
     - serious
     - The acknowledge synchronizer keeps the core's acknowledge through a
       ring reset, and the ring counts it only from a sample taken a
       ``ring_clk`` cycle after its request rose (262a7ae).
     - the bench's short-reset phase of the ``ring_reset`` run
       (``+phase=short_reset``), which fails on the RTL of 0f48044 and
       passes on 262a7ae in both parts (run 024)
   * - R5-2
     - An assertion of ``ring_rst_n`` in the live table's clock-gate setup
       window could cut the copy's clock short, since the gate's enable came
       from flops that the reset clears. Part of the table would take the new
       values.
     - serious
     - The copy is decided an edge ahead in a register that no reset clears,
       which enables the live gate, holds the root gate open and keeps the
       request line to the core high until the copy is made (262a7ae).
     - ``make check-ring-reset`` in CI (two paths on 0f48044's netlist, none
       on 262a7ae's); the sign-off's crossing check with both registers of
       the request line listed
   * - R5-3
     - The sign-off read the flow's SRAM Liberty copies, which drop the
       kit's 0.04 ns limit on the address and mask pins, so its slew check
       passed those pins without naming a waiver.
     - moderate
     - The sign-off reads the kit's Liberty, and the pins stand under its
       macro-pin entry with the reason. The flow's copies still hold every
       SRAM input to 0.5 ns, since an SDC cannot set a limit on one pin.
     - the sign-off's electrical check (203 and 123 listed pins);
       ``make sram-slew``, whose worst figures the README gives
   * - R5-4
     - On the first layout of the mend the repairs had stacked up to 23
       buffers in series on the reset port nets, and the shift mode's bound
       from ``core_rst_n`` failed at 90 MHz by 2.51 ns. The SRAMs' clock
       came 0.1 ns after the latest register, 3.52 ns at ss against the
       3.5 ns insertion limit.
     - serious
     - The reset port nets are left alone by the repairs after the tree and
       after global routing, and the SRAM tree may be fed from an earlier tap
       through a delay buffer.
     - the ``rmd90`` sign-off's slack check and the own clock check on the
       layout of run 024
