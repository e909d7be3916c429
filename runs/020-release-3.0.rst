Run 020: release 3.0
====================

Release 3.0 is the first release of the 720p30 part (``rmd_p30``), signed
off beside the 720p60 part's two grades (``rmd`` and ``rmd90``) at one
commit, 12550d7. The 720p60 part's layout is that of release 2.0.

020a: one sign-off of the 720p60 part, for its memory
-----------------------------------------------------

``make signoff`` used to start the three sign-offs and both parts' own
checks at once. Before the release we ran one whole sign-off of ``rmd`` alone
on the head's 720p60 build (92a2977, final DEF equal to 2.0's) with four jobs,
sampling every 5 s the resident memory of its process tree:

.. code-block:: text

  signoff run signoff/rmd.toml -D build=build --out ... -j 4
  SIGNOFF PASS rmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  peak resident memory of the tree 23.3 GB (07:59), 68 minutes in all

The sign-off's own process holds about 9 GB through the run, and the
routing check's tiles and the timing sessions add the rest. Two sign-offs of
the 720p60 part and one of the 720p30 part at once could therefore pass the
machine's 47 GB, and a run ended by memory is a failed run. The target now
runs the three sign-offs one after another, with both parts' own checks
beside them (4b5b2ad).

020: 12550d7, release
---------------------

The repository was cloned at 12550d7 into a new work tree, its build folder
linked to an empty folder, and there::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

The call exited 0 after 3 hours 8 minutes (08:58:50 to 12:06:57). The
layouts and views of both parts took about 10 minutes side by side, the own
checks of both parts then ran beside the sign-offs and had ended before the
third sign-off began, and the sign-offs took 42 minutes (``rmd_p30``), 69
minutes (``rmd``) and 67 minutes (``rmd90``), one after another. Each sign-off of the 720p60 part spends about an hour in its
DRC, which runs on two threads whatever the jobs.

Both layouts were built side by side from the empty folder, and both final
DEFs are the expected ones:

=================================  ======================  =====================================
layout                             final DEF (SHA-256)     compared with
=================================  ======================  =====================================
720p60 part, release clone         c8ca055e...             release 2.0 (run 016), the same
720p30 part, release clone         ae0ad2e6...             the main build of 7f68192 (run 019)
                                                           and a second clone of 7f68192 built
                                                           by one ``make PART=p30 gds``, the same
=================================  ======================  =====================================

The 720p30 part's layout inputs are the same at 7f68192 and 12550d7, which
add only the sign-off figures of run 019 (``runs/signoff.csv``), the
pictures and the sign-off sequence of the Makefile.

Sign-off verdict lines of ``rmd_p30``:

.. code-block:: text

  PASS  bench        16 of 16 items passed, 70 s
  PASS  coverage     4 of 4 items passed, 114 s
  PASS  equiv        6 of 6 items passed, 155 s
  PASS  slack        48 of 48 items passed, 302 s
  PASS  power        4 of 4 items passed, 346 s
  PASS  ir           2 of 2 items passed, 697 s
  PASS  mutants      2 of 2 items passed, 970 s
  PASS  lvs          12 of 12 items passed, 1595 s
  PASS  rtl          7 of 7 items passed, 2077 s
  PASS  drc          3 of 3 items passed, 2530 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rmd_p30: 30 passed; not applicable: frozen, rebuilt, levels, faults

Verdict lines of the 720p60 part, whose checks were those of release 2.0
(``rmd`` ended its DRC at 4,123 s, ``rmd90`` at 4,023 s):

.. code-block:: text

  PASS  drc          3 of 3 items passed, 4123 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 4023 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rmd90: 30 passed; not applicable: frozen, rebuilt, levels, faults

  rmd    setup/func/ss_100C_1v60 1.9292 ns, scan_in[7] to u_config.chain_high[531]/SCD
  rmd90  setup/func/ss_100C_1v60 0.21954 ns, u_front.u_ref_fetch.active_above[41] to u_predictor.u_projection.dc_part[20]
  both   hold/func/ff_n40C_1v95 0.109 ns; power 124.06 and 142.71 mW; drop/VDD 0.34% and 0.39%

Every figure of the 720p60 part is that of run 016. Its coverage is lower
than in 2.0 (1,406 of 1,410 lines and 630 of 635 branches, against 1,386 of
1,386 and 621 of 624), since the RTL now holds both parts' tables
(verification notes, Release 3.0).

Own checks on the same builds, both passed whole:

========================================  ==========================  ==========================
check                                     720p60 part                 720p30 part
========================================  ==========================  ==========================
rules 1, 2 and 3                          0, 0 and 0, RULES PASS      0, 0 and 0, RULES PASS
utilization                               43.0%                       44.9%
core_clk skew and insertion at ss         0.310 and 3.109 ns          0.215 and 2.680 ns
core_clk skew and insertion at ff         0.110 and 1.134 ns          0.083 and 0.964 ns
ring_clk skew and insertion at ss         0.203 and 2.737 ns          0.157 and 2.385 ns
scan shift through every chain            9 of 9 (916 to 952 flops)   10 of 10 (601 to 635)
four-state run after reset                no unknown control output   no unknown control output
                                          in 1,878 cycles             in 2,654 cycles
idle check (RTL)                          IDLE PASS, every run        IDLE PASS, every run
flops behind a clock gate                 8,301 of 8,319 (99.8%)      6,102 of 6,116 (99.8%)
idle standard-cell power, 78 MHz          2.103 against 45.145 mW     1.192 against 28.299 mW
                                          (4.7%)                      (4.2%)
SRAM read pin to capture flop             worst 49.8 um               worst 50.7 um
reference-copy proof                      (not part of its checks)    prove and cover pass
========================================  ==========================  ==========================

On the same release build, ``make compliance handoff-read`` and ``make
PART=p30 compliance handoff-read`` (eight threads, with the views as built)
wrote both compliance reports with no violation and read every hand-off view
cleanly at ss, tt and ff, both grades of the 720p60 part included. No port
check reads more than 2 ps better in the Liberty model than in the netlist
in either part. ``make PART=p30 integration-tables`` wrote the part's tables
of the integration notes from this build.

We sampled every 5 s the resident memory of the whole process tree of the
call, and the machine's memory in use. The tree peaked at 23.2 GB (11:19,
in ``rmd90`` with nothing else of the release running) and the machine at
24.2 GB, against 47 GB. The largest single process held 12.7 GB. No run was
ended by memory.

Not run
-------

The release clone did not run CI. CI (``.ci/run`` from a fresh clone of
11ff965, with an empty HOME) passed in 811 s, while only the DRC of ``rmd``
ran beside it, and the commits after 11ff965 change documents only. The
sign-offs at once, as the target ran them before, were not tried on the
release, so their joint peak was not measured. The 90 MHz idle share was not
measured again, since the layout is 2.0's (run 016 gives 4.7%).
