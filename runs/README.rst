Runs
====

One row for each run that decided something, newest last. Slack is setup at
ss 1.60 V 100 C unless marked, hold at ff -40 C 1.95 V. Area is the
standard-cell area as the run reported it: with taps for run 002 (the flow's
report), without taps for runs 003, 006, 009, 010 and 011 (the sign-off's cell area). Runs
004 and 005 are scratch builds of the flow that landed in 98b0aa1. Runs 007
and 008 give the flow's own timing report (run 008 on run 006's placement),
runs 006, 009, 010 and 011 the sign-off's figures. Run 011 is release 1.0,
whose sign-off passed with the release bars. Runs 010a to 010c are the
scratch builds of the slew-limit attempt, with the flow's own timing report.
Runs 012a, 012 and 013 are of the release 1.1 ECO on the 1.0 database, with
the ECO configuration's figures; their overflow is that of the released
global route, to which the ECO added no congestion marker. Run 013 is release
1.1, in which release 1.0 was signed off again as well (SIGNOFF PASS, the
figures of run 011). From run 014 on the layout is
closed at 90 MHz, and WNS is the setup slack of the fast grade (``rmd90``,
11.11 ns) at ss: run 014 from a partial sign-off, 015a from the flow's own
report, 015 to 016 from the sign-off of both grades (the standard grade read
+1.745 ns at 12.82 ns in run 015 and +1.929 ns in run 016). Run 016a was
stopped after its antenna failure, 016r signed off the figures' checks only
(``--record --only``), and 016 is release 2.0, SIGNOFF PASS for both grades. Overflow from run 014 on counts gcell edges over their
derated capacity after global routing. Run 017 measured the 2.0 layout again
(the idle share at 78 MHz, and the 90 MHz setup after the tree and global
routing of rebuilt clock-tree stages, whose global-route figure it shows).
Runs 018a to 018 are of the 720p30 part at 12.82 ns: 018a and 018b on the
working core (the flow's layout checks of the sign-off, and a whole
sign-off), 018c the freeze RTL on the working core with the flow's own
report, and 018 the freeze layout with its whole sign-off.
Runs 019a to 019c are placement attempts of the 720p30 part judged at global
routing, with the flow's setup and hold after global routing; 019d and 019e
set its hold margin, with a partial sign-off (``--only slack``); 019 is its
closed layout with a whole sign-off whose figures were recorded. Run 020a
is one sign-off of ``rmd`` alone, for its memory, on the 2.0 layout (WNS at
78 MHz), and 020 is release 3.0, SIGNOFF PASS for ``rmd_p30``, ``rmd`` and
``rmd90``, with the 720p30 part's figures in its row. Run 021 is release
2.0's 720p60 layout rebuilt and read whole, with a partial sign-off. Runs
022b to 022o are layouts of the 720p60 part's recovery made in scratch work
trees of 6f9412b (022o of 98eac19), with partial sign-offs (``--only slack,placement``). The
settings of 022n and 022o were then committed (98eac19 and 13a903f), and the
main builds of those commits gave the same final DEFs. 022o, on the main
build, and 022p were recorded (``--record --only``). Run 023 is release 4.0,
with the 720p60 part's figures in its row. Runs 024a to 024 are both parts
laid out anew after the configuration ring's mend, in the main build, with
partial sign-offs of ``rmd90`` (024a's slack check failed in shift mode, and
024b, a variant of it that was not committed, failed its slew check); 024 is
the layout of 7d74f2c, recorded at 4f749f0 and signed off with the release
bars on a clone, with the 720p60 part's figures in its row.

=====  =======  ==================  =========  ========  =========  ========  =====  ==========  ==================================
run    commit   stage reached       WNS (ns)   TNS (ns)  hold (ns)  overflow  DRC    area (um2)  record
=====  =======  ==================  =========  ========  =========  ========  =====  ==========  ==================================
001    33d7330  bench, eight runs   n/a        n/a       n/a        n/a       n/a    n/a         `001-first-integration.rst`
002    51aa091  detailed placement  +0.12      0         +0.05      n/a       n/a    655,404     `002-placement.rst`
003    db963c3  GDS, sign-off       +0.70      0         +0.10      27        0      657,362     `003-first-signoff.rst`
004    98b0aa1  GDS (scratch b4)    +0.61      0         +0.10      2         0      n/a         `004-outline-and-sram-access.rst`
005    98b0aa1  GDS with ECO        +0.40      0         +0.11      n/a       0      n/a         `005-clock-trunk-rule.rst`
006    98b0aa1  GDS, sign-off       +0.47      0         +0.10      5         0      658,564     `006-final-build.rst`
007    a660ee8  GDS (scratch)       +0.82      0         +0.14      8         n/a    n/a         `007-second-review-rtl.rst`
008    b9d5e3e  GDS (scratch)       +0.42      0         +0.13      n/a       n/a    n/a         `008-sram-clock-tree.rst`
009    f2c338b  GDS, SIGNOFF PASS   +0.93      0         +0.12      0         0      658,066     `009-release-build.rst`
010a   08bdf5b  GDS (scratch)       +0.26      0         +0.14      1         0      n/a         `010-slew-limit.rst`
010b   08cd48c  GDS (scratch)       +0.26      0         +0.14      1         0      n/a         `010-slew-limit.rst`
010c   b7017b8  GDS (scratch)       +0.34      0         +0.14      4         0      n/a         `010-slew-limit.rst`
010    2d4e93a  GDS, SIGNOFF PASS   +0.39      0         +0.09      4         0      528,433     `010-slew-limit.rst`
011    756bff4  GDS, SIGNOFF PASS   +0.39      0         +0.09      4         0      528,433     `011-release-1.0.rst`
012a   8e03265  ECO, sign-off       +0.39      0         +0.09      4         0      529,913     `012-eco-rate-round.rst`
012    2a6c99c  ECO, SIGNOFF PASS   +0.39      0         +0.09      4         0      529,913     `012-eco-rate-round.rst`
013    ccab77e  ECO, SIGNOFF PASS   +0.39      0         +0.09      4         0      529,913     `013-release-1.1.rst`
014    65f8b09  GDS, partial        +0.355     0         +0.114     2         0      n/a         `014-trial-90mhz.rst`
015a   695fc0c  GDS (scratch)       +0.290     0         +0.131     2         0      n/a         `015-capture-and-trunks.rst`
015    3e47891  GDS, sign-off       +0.437     0         +0.120     2         0      544,649     `015-capture-and-trunks.rst`
016a   597d195  GDS, sign-off       +0.220     0         +0.109     2         n/a    n/a         `016-release-2.0.rst`
016r   f8d239e  GDS, record         +0.220     0         +0.109     2         n/a    538,008     `016-release-2.0.rst`
016    9b83ee4  GDS, SIGNOFF PASS   +0.220     0         +0.109     2         0      538,008     `016-release-2.0.rst`
017    9b83ee4  CTS, power (2.0)    +0.158 GR  0         n/a        n/a       n/a    n/a         `017-2.0-idle-and-setup.rst`
018a   4a327d1  GDS, layout checks  +0.604     0         +0.134     0         0      n/a         `018-p30-first-pass.rst`
018b   17d343a  GDS, sign-off       +0.604     0         +0.134     n/a       0      354,008     `018-p30-first-pass.rst`
018c   7693a1c  GDS (scratch)       +0.36      0         n/a        n/a       0      345,740     `018-p30-first-pass.rst`
018    c1cc170  GDS, SIGNOFF PASS   +0.452     0         +0.133     2         0      352,975     `018-p30-first-pass.rst`
019a   42c3875  global routing      +0.612     0         +0.144     0         n/a    n/a         `019-p30-closure.rst`
019b   42c3875  global routing      +0.272     0         +0.149     0         n/a    n/a         `019-p30-closure.rst`
019c   42c3875  global routing      +0.418     0         +0.145     3         n/a    n/a         `019-p30-closure.rst`
019d   444e2b1  GDS, partial        +0.405     0         +0.091     2         0      348,648     `019-p30-closure.rst`
019e   ea0a05a  GDS, partial        +0.396     0         +0.086     3         0      348,683     `019-p30-closure.rst`
019    7f68192  GDS, SIGNOFF PASS   +0.863     0         +0.070     2         0      345,108     `019-p30-closure.rst`
020a   92a2977  GDS, SIGNOFF PASS   +1.929 78  0         +0.109     2         0      538,008     `020-release-3.0.rst`
020    12550d7  GDS, SIGNOFF PASS   +0.863     0         +0.070     2         0      345,108     `020-release-3.0.rst`
021    6f9412b  GDS, partial        +0.220     0         +0.109     2         n/a    538,008     `021-2.0-diagnosis.rst`
022b   6f9412b  GDS, partial        +0.603     0         +0.092     1         n/a    558,780     `022-p60-recovery.rst`
022c   6f9412b  GDS, partial        +0.341     0         +0.087     2         n/a    537,140     `022-p60-recovery.rst`
022e   6f9412b  GDS, partial        +0.997     0         +0.102     3         n/a    554,420     `022-p60-recovery.rst`
022f   6f9412b  GDS, partial        +0.375     0         +0.095     5         n/a    541,320     `022-p60-recovery.rst`
022g   6f9412b  GDS, partial        +0.364     0         +0.092     6         n/a    535,720     `022-p60-recovery.rst`
022k   6f9412b  GDS, partial        +0.381     0         +0.074     2         n/a    544,060     `022-p60-recovery.rst`
022l   6f9412b  GDS, partial        +0.552     0         +0.056     2         n/a    543,490     `022-p60-recovery.rst`
022n   98eac19  GDS, partial        +0.404     0         +0.108     1         n/a    532,080     `022-p60-recovery.rst`
022o   13a903f  GDS, record         +0.318     0         +0.105     2         n/a    529,180     `022-p60-recovery.rst`
022p   fed97f4  GDS, record         +0.404     0         +0.107     2         n/a    536,110     `022-p60-recovery.rst`
023    9d7368d  GDS, SIGNOFF PASS   +0.404     0         +0.107     2         0      536,110     `023-release-4.0.rst`
024a   72d5973  GDS, partial        n/a        n/a       n/a        n/a       n/a    n/a         `024-ring-mend.rst`
024c   d24a58d  GDS, partial        +0.362     0         +0.102     n/a        n/a    532,160     `024-ring-mend.rst`
024d   f7b31c3  GDS, partial        +0.358     0         +0.097     n/a        n/a    536,150     `024-ring-mend.rst`
024    7d74f2c  GDS, SIGNOFF PASS   +0.358     0         +0.097     2         0      536,149     `024-ring-mend.rst`
=====  =======  ==================  =========  ========  =========  ========  =====  ==========  ==================================
