Intra rough-mode-decision pre-selector
=======================================

The block ranks the 35 HEVC intra modes for every prediction unit (PU) of a
coding tree unit (CTU) and hands the best eight, plus the three most probable
modes (MPMs), to the encoder's rate-distortion stage. It works on 2:1
decimated luma from the encoder's downscaler. A 32x32 CTU arrives as a 16x16
sample block, and its 32x32, 16x16 and 8x8 PUs become one 16x16, four 8x8 and
sixteen 4x4 sample blocks, 21 PUs in all.

The same sources build two parts, which differ in one sizing parameter, the
number of SATD lanes (see `Parts`_). Both give the same result words for
every input. The 720p60 part has two SATD lanes. At 720p60 a frame has 40 x
22.5 CTUs, so 78 MHz leaves 1,444 cycles per CTU. The part must need at most
1,200 cycles per CTU sustained and is scheduled for about 1,000. From release
2.0 one layout of it serves two speed grades, the standard grade at 78 MHz and
a fast grade at 90 MHz (see `Speed grades`_). The 720p30 part has one SATD
lane, four source banks and an outline of its own, and runs at 78 MHz only.
At 720p30 the same clock leaves 2,888 cycles per CTU. That part must need at
most 2,100 and is scheduled for about 1,850.

This document is the specification. Ports and registers are tabulated in
:doc:`interface`, and the findings of the design review in
:doc:`design_review`. All sample coordinates below are in decimated samples.

Clocks and resets
-----------------

``core_clk`` runs at 78 MHz (12.82 ns) in the standard grade and at 90 MHz
(11.11 ns) in the fast grade of the 720p60 part, and at 78 MHz in the 720p30
part. It clocks everything except the configuration ring. ``ring_clk`` runs at
20 MHz (50 ns), is asynchronous to ``core_clk`` and clocks the ring, its
staging register and the live configuration. In scan shift (mode ``shift``)
both clocks run at 20 MHz.

``core_rst_n`` is active low. It is asserted asynchronously and released
through a two-flop synchronizer, so the core leaves reset on the second
``core_clk`` rising edge after the pin rises. ``ring_rst_n`` is active low.
The ring master may assert it at any time and releases it synchronously to
``ring_clk``, within 20 ns after a rising edge, as it changes the ring's
controls. The ring has no release synchronizer, so it acts on the first
``ring_clk`` edge after ``ring_rst_n`` rises.

``ring_clk`` may stop while no update is pending. Once ``ring_rst_n`` has been
asserted, though, it must give one more rising edge before it stops, because a
copy into the live table that the ring decided before the reset is made on
that edge (see `Configuration ring`_).

A reset of one domain alone leaves the other domain's state and the live
configuration untouched (see `Reset of one domain`_).

Speed grades
------------

The standard grade and the fast grade of the 720p60 part are the same netlist
and layout. The layout is built and closed with the fast grade's constraints
and signed off against each grade's limits. Only the functional core period
differs, 12.82 ns against 11.11 ns, and with it the SRAM power estimates, which
scale with the clock (5.8 mW for a 256x32 or 512x32 macro and 3.5 mW for the
1024x8 macro at 90 MHz). Port delays, uncertainties, OCV, corners, the clock
tree limits, the idle limits, the IR-drop limit and the 1,200 cycles per CTU
are the same in both, so a neighbour's logic sees the same budget at either
speed.

Both SDCs take the core period from one variable, ``CORE_PERIOD``, which
defaults to the fast grade's 11.11 ns. The clock-domain crossings are bounded
to one core period, the data-net slew limit is a tenth of it and the scan ports
get 40% of it, so all of these follow the grade. The hand-off carries one
Liberty model and netlist, and each grade its own SDCs.

At 90 MHz a path between two enable scan flops (``sedfxtp``, about 0.89 ns
from clock to output and 0.90 ns of setup at ss) has about 11.11 - 0.4
(uncertainty) - 1.8 (flops) - 0.5 (OCV on a 3.4 ns tree and the data) - 0.4
(skew) = 8.0 ns for its logic, against about 9.7 ns at 78 MHz. Release 1.1 met
78 MHz with 0.39 ns to spare, so any path with more than about 8 ns of logic
had to be repaired or cut. The port groups keep their absolute delays. A
source input has 11.11 - 4.5 = 6.6 ns left before the uncertainty and the
capture flop, and a result output 11.11 - 5.8 = 5.3 ns after the launch.

The 1.1 RTL was placed at 11.11 ns first, with scan flops, clock gates, OCV
and uncertainty in place. No endpoint was negative at ss, in any register
group or port group. The worst group was the DC sum (``active_left`` to
``dc_part``, ten full adders behind enable flops) at +0.27 ns with ideal
clocks, and the source inputs had +1.00 ns, because repair at the new period
sizes and buffers the paths that 1.1 never had to shorten. The routed trial
had +0.35 ns of setup slack at ss in the sign-off, and the released layout has
+0.22 ns (run 016), with the DC sum again the worst path. The RTL therefore
stays as in release 1.1. The cuts that were considered (registered DC partial sums, the
cost add a stage ahead of the rank update, source inputs captured beside the
pins, enable flops off the critical endpoints) have no failing path to answer,
and each would add flops to the scan chains and latency to the clock tree.
Run 014 has the path groups.

The scan chains therefore keep their flops (see `Scan chains`_).

Parts
-----

``SATD_LANES`` is one value for the whole design. Each part's design file
sets it through a single define that both the RTL and the testbench read, so
they are always built for the same part. Everything below holds for both
parts unless a section says otherwise.

==============================  ==================  ==================
item                            720p60 part         720p30 part
==============================  ==================  ==================
``SATD_LANES``                  2                   1
interpolation lanes             32                  16
predicted samples per cycle     32                  16
ranker lists                    2                   1
source banks                    8                   4
CTU slots in the window         32                  16
macros                          10                  6
scan ports (``scan_in``)        9                   10
cycles per CTU required         1,200               2,100
cycles per CTU scheduled        about 1,000         about 1,850
cycles per CTU measured         964                 1,736
core clock                      78 or 90 MHz        78 MHz
==============================  ==================  ==================

The line buffer, the result buffer, the ports other than scan, the ring, the
clocks and the port budgets are the same in both parts, and so is every limit
but the cell ceiling and the cycles per CTU. The 720p60
part's elaboration is logically equal to the RTL frozen for release 2.0
(commit 1b400ad), so the 2.0 layout and its sign-off still describe it.

The 720p30 part runs each CTU in about twice the time, so its 16 window
slots hold as much time as the 32 of the 720p60 part. At the rate each part
must sustain, 32 x 1,444 and 16 x 2,888 cycles at 78 MHz both come to
0.59 ms, and the window absorbs the same jitter in the source's fetches.

Source interface and frame format
---------------------------------

Source data arrives on a valid/ready port. A beat is taken on a ``core_clk``
rising edge where ``src_valid`` and ``src_ready`` are both high. A beat is one
decimated row of 16 samples, sample ``x`` in ``src_data[8x+7:8x]``. A CTU is
16 beats, top row first.

``src_sof`` marks the first beat of a frame's first CTU. It is read only on a
CTU's first beat, and is ignored on the other 15. ``src_qp`` is read on each
CTU's first beat. A value above 51 is taken as 51.

CTUs arrive in raster order. The frame width ``W`` (1 to 51 CTUs) comes from
the configuration. A CTU with ``src_sof`` is at CTU position (0, 0). Every
other CTU follows the previous one in its row, and after ``W`` CTUs a new row
starts. The block does not know the frame height, and it counts CTUs only by
beats, so the source must send 16 beats for every CTU.

A picture whose height is not a multiple of 32 luma rows ends inside its last
CTU row. A 720p picture has 360 decimated rows, 22 full CTU rows and 8 rows
over. The source then repeats the picture's last row in every row below it
up to the end of the CTU. For a PU inside the picture this gives exactly the
references of H.265 clause 8.4.4.2.2 with the picture height known. The only
samples below the picture that such a PU reads are the left CTU's rows of its
left column, which the clause fills from the last available sample above
them, the same picture row that the source repeats. Inside the current CTU a
unit below row 7 never precedes a PU above it. The block outputs all 21 PUs
of such a CTU, and the encoder ignores the PUs that are not wholly inside the
picture, including the CTU's 32x32 PU. A source that sends only the picture's
rows shifts every later CTU of the frame by half a CTU, which the block cannot
detect.

Source window
~~~~~~~~~~~~~

Accepted CTUs wait in a window of CTU slots held in the source banks, each
of 256 words of 32 bits. The 720p60 part has 32 slots in eight banks and the
720p30 part 16 slots in four. A word holds four horizontally adjacent
samples, the leftmost in bits 7:0. Word (row ``r``, word column ``c``) of the
CTU in slot ``s`` is stored as follows:

===========  ================================  ==========================
part         bank                              address
===========  ================================  ==========================
720p60       ``(r + 4*(c & 1) + 2*(c >> 1))    ``s*8 + (r >> 3)*4 + c``
             mod 8``
720p30       ``(r + c) mod 4``                 ``s*16 + r``
===========  ================================  ==========================

In the 720p60 part a beat then writes four different banks, and both a 4-row
by 8-sample tile and an 8-row by 4-sample tile read eight different banks.
In the 720p30 part a beat writes all four banks, and a 4x4 block (four rows
of one word column) reads all four. Row ``4i + k`` of the block in word
column ``c`` lies in bank ``(k + c) mod 4``, so a rotation of the four words
by ``c`` puts them in row order. Horizontal modes read the transposed block,
which is made of the same four words, so transposition is wiring after that
rotation. Four consecutive rows of one word column, as a 4x4 PU's left
references need, also read all four banks. For example, word (6, 1) of the
CTU in slot 3 lies in bank 3 at address 54, and the last word of slot 15 at
address 255.

``src_ready`` is low before a CTU's first beat while every slot is in use,
during a core reset, and in the first two ``core_clk`` cycles after the core
leaves reset. The first beat after a core reset is therefore taken on the
third rising edge after the core leaves reset at the earliest, once the
request synchronizer (see `Configuration ring`_) has sampled the ring's
request with its clock running.
A slot is in use from the first beat written into it until it is released.
The slot of CTU ``k-1`` is released when CTU ``k-1`` has issued its last
source read and its bottom-row copy to the line buffer is done, and CTU ``k``
has read its left references or starts a new row. The window therefore holds
the CTU being processed, its left neighbour, and up to 30 CTUs ahead in the
720p60 part or 14 in the 720p30 part.

Line buffer
~~~~~~~~~~~

The line buffer (1,024 bytes) holds 20 bytes for each CTU column ``cx``:

==================  ==========================================================
address             contents
==================  ==========================================================
``20*cx + x``       bottom-row sample ``x`` (0 to 15) of the last CTU processed
                    in column ``cx``
``20*cx + 16 + c``  best mode (6 bits, upper bits zero) of the 8x8 PU in map
                    column ``c`` (0 to 3) of map row 3 of that CTU
==================  ==========================================================

Before CTU ``k`` starts, one read of the line buffer copies the 16 samples of
its own column (the row above the CTU), the 16 of the next column (above
right, when that column is inside the frame) and the four mode bytes of its
own column into line registers. Every PU of CTU ``k`` takes its above and
above-right references and its above modes from these registers. The corner
``p[-1][-1]`` of CTU ``k`` is byte 15 of CTU ``k-1``'s above row, which moves
into a corner register of its own as CTU ``k``'s read starts, before the line
registers take the new row. Both are reloaded for CTU ``k+1`` only once the
last PU of CTU ``k`` that reads them (the 16x16 PU at (8, 0), which runs
third from last) has its references in the reference store.

CTU ``k`` writes its bottom row into the buffer in its first PU, and its mode
bytes once its sixteen 8x8 PUs have been ranked. These writes go to the
buffer only, never to the line registers, so they cannot change a reference
of CTU ``k``. The read for CTU ``k+1`` waits until both writes are done,
which matters when ``W`` is 1 and CTU ``k+1`` reads the column that CTU ``k``
has just written. The loader never writes the line buffer.

Prediction units and availability
---------------------------------

A CTU's PUs are numbered in the order in which results leave the block:

=======  ==================  =====  ==========================================
PU       luma size           ``N``  position in the CTU
=======  ==================  =====  ==========================================
0        32x32               16     (0, 0)
1 to 4   16x16, z-order      8      ``8*(i & 1)``, ``8*(i >> 1)``
5 to 20  8x8, z-order        4      ``4*(j[0] + 2*j[2])``, ``4*(j[1] + 2*j[3])``
=======  ==================  =====  ==========================================

Here ``i`` is the 16x16 index (0 to 3) and ``j`` the 8x8 index (0 to 15),
with ``j[0]`` its least significant bit. The 16 8x8 PUs form the 4x4 best-mode
map, entry (column, row) = (``j[0] + 2*j[2]``, ``j[1] + 2*j[3]``).

The references of a PU at CTU position (``x0``, ``y0``) of size ``N`` are the
corner ``p[-1][-1]``, the above row ``p[x][-1]`` for ``x`` = 0 to ``2N-1``
and the left column ``p[-1][y]`` for ``y`` = 0 to ``2N-1``, taken from the
source samples (not reconstructed ones) at frame position (``16*cx + x0 + x``,
``16*cy + y0 + y``).

A sample at frame position (``X``, ``Y``) is available to the PU when
``X >= 0``, ``Y >= 0``, ``X < 16*W``, and its 4x4 unit precedes the PU in
coding order:

* a unit in a CTU row above precedes;
* a unit in the same CTU row and a CTU column to the left precedes;
* a unit in the same CTU precedes when its z-order index is less than the
  z-order index of the PU's top-left unit. The z-order index of the unit at
  (``u``, ``v``) (units of 4 samples) is ``u[0] + 2*v[0] + 4*u[1] + 8*v[1]``;
* any other unit does not precede.

Unavailable samples are substituted as in H.265 clause 8.4.4.2.2: when no
sample is available all take the value 128. Otherwise the scan runs from
``p[-1][2N-1]`` up to ``p[-1][-1]`` and then from ``p[0][-1]`` to
``p[2N-1][-1]``. An unavailable ``p[-1][2N-1]`` takes the first available
sample of the scan, and every other unavailable sample takes the value of the
sample before it in the scan. Reference smoothing (clause 8.4.4.2.3) is not
applied.

Predictors
----------

The predicted block ``pred[x][y]`` (``x`` column, ``y`` row, 0 to ``N-1``) is
computed from the substituted references as follows, with ``k = log2(N)``.

**Planar (mode 0)** as in H.265 clause 8.4.4.2.5::

  pred[x][y] = ((N-1-x)*p[-1][y] + (x+1)*p[N][-1]
               + (N-1-y)*p[x][-1] + (y+1)*p[-1][N] + N) >> (k+1)

**DC (mode 1)** without the edge filter::

  dc = (sum of p[x][-1] for x < N + sum of p[-1][y] for y < N + N) >> (k+1)

**Angular (modes 2 to 34)** as in H.265 clause 8.4.4.2.6, without the edge
filters of modes 10 and 26. The angle ``A`` and the inverse angle ``B`` of
each mode are as in H.265 Tables 8-4 and 8-5:

======  ======  ======
mode    A       B
======  ======  ======
2       32
3       26
4       21
5       17
6       13
7       9
8       5
9       2
10      0
11      -2      -4096
12      -5      -1638
13      -9      -910
14      -13     -630
15      -17     -482
16      -21     -390
17      -26     -315
18      -32     -256
19      -26     -315
20      -21     -390
21      -17     -482
22      -13     -630
23      -9      -910
24      -5      -1638
25      -2      -4096
26      0
27      2
28      5
29      9
30      13
31      17
32      21
33      26
34      32
======  ======  ======

A vertical mode (18 to 34) builds the reference array ``ref[i]``:

* ``ref[i] = p[i-1][-1]`` for ``i`` = 0 to ``2N``;
* when ``A < 0`` and ``(N*A) >> 5 < -1``, for ``i`` from ``(N*A) >> 5`` to -1,
  with ``m = (i*B + 128) >> 8``: ``ref[i] = p[-1][m-1]``.

Each predicted sample is then::

  t = (y+1)*A;  d = t >> 5;  f = t & 31
  a = ref[x+d+1];  b = ref[x+d+2]
  pred[x][y] = a + ((f*(b - a) + 16) >> 5)

All shifts are arithmetic, and the result equals
``((32-f)*a + f*b + 16) >> 5`` of the clause.

The close-reference approximation of the approximate angular prediction paper
(Section III) is not used. It replaces ``b`` with the boundary sample two
positions from ``a`` where the two taps are more than two positions apart,
which saves area in the paper's datapath of shared constant multipliers. Here
each lane takes ``a`` and ``b - a`` from consecutive entries of a window of
the reference array, so the substitutes needed registers and selection of
their own in the projection network and saved nothing. Without them the
projection network is smaller by the figure given under `RTL freeze`_.

A horizontal mode (2 to 17) uses the same procedure with the above row and
the left column exchanged (``p[x][y]`` read as ``p[y][x]`` throughout), and
its result is transposed.

Cost and ranking
----------------

**SATD.** The residual is ``src - pred`` for each sample. It is split into the
PU's aligned 4x4 blocks, and each block ``R`` is transformed as ``T = H R H``
with::

  H = [ 1  1  1  1 ]
      [ 1 -1  1 -1 ]
      [ 1  1 -1 -1 ]
      [ 1 -1 -1  1 ]

The SATD of a mode is the sum of ``|T|`` over all coefficients of all the
PU's blocks, without normalization. It is at most 261,120 for ``N`` = 16.

**Cost.** With ``q = min(src_qp, 51)`` of the CTU and ``lambda[q]`` the
12-bit table entry (unsigned, four fractional bits)::

  cost = SATD + ((lambda[q] * bits + 8) >> 4)

where ``bits`` is 2 for MPM 0, 3 for MPMs 1 and 2, and 6 for every other mode.
The rate term is rounded to nearest. At ``lambda[q]`` = 4095 it reaches 512
for MPM 0, 768 for MPMs 1 and 2 and 1,536 for the other modes. A cost fits in
19 bits.

Release 1.0 truncated the rate term, ``(lambda[q] * bits) >> 4``, which is
smaller by one wherever the discarded fraction is a half or more. With
``lambda[q]`` = 24 (1.5), for example, the rate term of an MPM 1 is 5 in 1.1
and 4 in 1.0. Release 1.1 changes only this term. Ports, result format,
schedule and ring are as in 1.0.

**MPMs.** The MPMs of a PU follow H.265 clause 8.4.2 with candidate A at
(``x0-1``, ``y0``) and candidate B at (``x0``, ``y0-1``), where the
neighbour's mode is the best mode of the 8x8 PU (map entry) that covers that
position:

* A inside the current CTU reads the current map; A in the left CTU reads
  that CTU's map column 3; A left of the frame is DC (1).
* B inside the current CTU reads the current map; B above the CTU reads the
  line buffer's mode bytes of this CTU column (the CTU above's map row 3);
  B above the frame is DC.

Taking B from the line buffer above the CTU's top edge departs from the
clause, which would give DC there. Then, as in the clause::

  if A == B:
      if A < 2:  MPM = {0, 1, 26}
      else:      MPM = {A, 2 + ((A + 29) % 32), 2 + ((A - 2 + 1) % 32)}
  else:
      MPM0 = A; MPM1 = B
      MPM2 = 0 if neither is 0, else 1 if neither is 1, else 26

The best mode of an 8x8 PU is its rank-0 mode. A PU's map entry is final when
its last mode has been ranked. The map of one CTU is used by the PUs of the
same CTU and by the next CTU (column 3).

**Ranking.** The 35 modes of a PU are ordered by cost, and equal costs by
mode number (planar 0, DC 1, then 2 to 34). The first eight form the PU's
list. The MPMs that are not among them are appended in MPM order, giving 8 to
11 entries.

Result format
-------------

Each CTU gives 252 result words: a record of 12 words for each of its 21 PUs
in PU order. ``res_first`` is high on the first word of a CTU and
``res_last`` on the last. Results of a CTU leave after the CTU has been
processed, and CTUs leave in the order they arrived.

Word 0 of a record is the header:

=========  ================================================================
bits       field
=========  ================================================================
31:30      size: 0 for the 32x32 PU, 1 for 16x16, 2 for 8x8
29:26      index within its size (z-order), 0 for the 32x32 PU
25:22      entry count ``n`` (8 to 11)
21:16      MPM 0
15:10      MPM 1
9:4        MPM 2
3:0        zero
=========  ================================================================

Words 1 to ``n`` are the entries in list order:

=========  ================================================================
bits       field
=========  ================================================================
31:26      mode
25:24      MPM tag: 0 for no MPM, 1, 2 or 3 for MPM 0, 1 or 2
23:19      zero
18:0       cost
=========  ================================================================

Words ``n+1`` to 11 are ``32'hFC00_0000`` (mode field 63, all else zero).

Configuration ring
------------------

The ring is a 630-bit shift chain on ``ring_clk``. On a ``ring_clk`` rising
edge the ring does one of the following, in this order of priority:

* ``ring_capture`` high: bits 15:0 of the chain take the status word. The
  other bits are kept.
* ``ring_update`` high: an update request (below).
* ``ring_shift`` high: bit ``i`` takes bit ``i+1``, and bit 629 takes
  ``ring_in``.

``ring_out`` is chain bit 0, straight from its flip-flop. A value is loaded by
shifting in its bit 0 first and bit 629 last, and status is read by a
capture followed by 16 shifts, status bit 0 first.

=============  ==================================================
chain bits     field
=============  ==================================================
12q+11:12q     ``lambda[q]`` for ``q`` = 0 to 51 (Q8.4)
629:624        frame width ``W`` in CTUs
=============  ==================================================

The status word:

=====  ==============================================================
bits   field
=====  ==============================================================
0      pending: an accepted update is not yet complete
1      ignored: an update arrived while one was pending (sticky)
2      refused: an update had a width outside 1 to 51 (sticky)
8:3    live frame width
15:9   count of applied updates, modulo 128
=====  ==============================================================

Ring reset clears pending, ignored, refused and the count. The chain, the
staging register and the live table have no reset. The live table is unknown
at power-up, so the ring must take one update (``ring_update`` with a valid
width) more than three ``core_clk`` cycles before the first frame's
``src_sof`` beat is accepted. That frame then runs under it, even when the
update was requested while the core was in reset.

**Update.** An update while pending is ignored, whatever its width, and sets
only ``ignored``. An update whose width field is outside 1 to 51 is refused,
sets ``refused`` and changes nothing else. Any other update copies the chain
into the staging register, clears ``ignored`` and ``refused``, sets
``pending`` and raises a request to the core. A status read or further
shifting after that leaves the staging register alone.

**Switch-over.** The request crosses into the core through a two-flop
synchronizer. The loader tags the first CTU with ``src_sof`` that it accepts
while the synchronized request is high and no CTU carries a tag for it yet.
When the sequencer reaches the tagged CTU, before reading any configuration
for it, it raises the acknowledge and waits. The acknowledge crosses into the
ring through a two-flop synchronizer of its own. On the first ``ring_clk``
edge after the synchronized acknowledge rises, the ring decides the copy, and
on the next edge it copies the staging register into the live table and frame
width, increments the count and drops the request. The core, on seeing the
request low, drops the acknowledge and starts the CTU with the new
configuration. The ring clears ``pending`` once it sees the acknowledge low.
The ring counts an acknowledge only from a sample taken at least one
``ring_clk`` cycle after its request rose, so that an acknowledge left over
from a withdrawn request is never taken for a new one (see below).

So an update takes effect at the first frame whose ``src_sof`` beat is
accepted more than three ``core_clk`` cycles after the ``ring_clk`` edge that
took ``ring_update``. A frame whose ``src_sof`` beat is accepted earlier runs
with the old configuration, and one accepted within those three cycles may run
with either. An update taken on the edge that makes a copy decided before a
ring reset (the first edge after a reset that spans no rising edge) raises its
request on the following ``ring_clk`` edge, so that the core sees the request
low in between. That update takes effect at the first frame accepted more than
three ``core_clk`` cycles after the following edge. The core reads
``lambda[q]`` and ``W`` from the live table only at the start of a CTU and
never while it acknowledges, so it never reads the table while it changes.

The loader clears every tag in the window in the cycle after it sees the
synchronized request fall, whether the fall follows the ring's copy or a ring
reset. A tag in the window therefore always belongs to the request that is
high at the time.

A ring reset during an update loses the update if the ring has not yet decided
the copy. The reset withdraws the request, and the tagged CTU starts with the
old configuration, either without a handshake or once the core has dropped its
acknowledge. If the ring has decided the copy, the copy is made whole on the
next ``ring_clk`` edge, during or just after the reset, and the update is in
effect. The request line to the core stays high until that edge, so the live
table still changes only while the core acknowledges. Either way the status
then reads ``pending`` 0, count 0 (a copy made after the assertion is not
counted) and the live width, which shows whether the update took effect. A
later update tags the first frame accepted after its own request, even when
the withdrawn tag's CTU is still waiting in the window.

After a ring reset the request stays low from the assertion, or from the edge
of a decided copy, to the first ``ring_clk`` edge after the release. That is at
least 30 ns, because the release comes at most 20 ns after an edge, and an
update taken on the edge of a copy raises its request a cycle later. Both are
more than two ``core_clk`` periods (12.82 and 11.11 ns), so the core always
sees the fall. It drops any acknowledge within four ``core_clk`` cycles of
the fall, at most about 51 ns at 78 MHz, and the first sample that the ring
counts for a new request is taken at least 80 ns after the fall.

Reset of one domain
-------------------

The core is reset at power-up. A core reset drops every CTU in the window and in flight, empties the result
buffer and clears the core's handshake state. ``src_ready`` and ``res_valid``
are low while the core is in reset. After it the loader accepts and drops
beats until one with ``src_sof``. A CTU whose results were being sent when the
reset came ends without ``res_last``, and the next result word sent is a
CTU's first, with ``res_first``. The ring, the staging register, the live
table and a pending update are unchanged. A request still pending is served by
the first frame accepted after the reset.

A ring reset clears the ring's control state and withdraws a pending request,
unless the ring has already decided its copy (see `Configuration ring`_). It
does not clear the acknowledge synchronizer, so the ring sees the core's
acknowledge as it is. The reset itself leaves the chain, the staging register,
the live table and the core unchanged. During a ring reset, shift and capture
act on the chain, and ``ring_update`` takes no effect.

Processing schedule
-------------------

Each SATD lane takes one 4x4 block per cycle, and the interpolation lanes
predict 16 samples per cycle for each SATD lane. An operation predicts one
tile of a PU in one mode. In the 720p60 part a tile is 32 samples (4 rows by
8), and in the 8x8 phase each lane takes a 4x4 PU of its own. In the 720p30
part a tile is one 4x4 block. Tile ``t`` of a PU of side ``N`` then covers
rows ``4*(t div (N/4))`` to ``+3`` and columns ``4*(t mod (N/4))`` to ``+3``
of the prediction frame (transposed for modes 2 to 17), so a mode takes 16,
4 or 1 cycles. Modes run in the order planar, DC, 2 to 34. Planar takes two
passes per tile, the second in the cycle after the first, so a PU takes 36
mode slots. Every CTU is processed in four phases.

720p60 part:

==================================  =====  ========  =====  ======
phase                               PUs    cycles    mode   cycles
                                           per mode  slots
==================================  =====  ========  =====  ======
32x32 PU, both lanes, one list      1      8         36     288
first 16x16 PU                      1      2         36     72
8x8 PUs by anti-diagonal, one PU    16     1         36     360
per lane, two lists                                  x 10
gaps between diagonals                                      24
other three 16x16 PUs               3      2         36     216
reference loads and pipeline fill                           40
total                                                       1,000
==================================  =====  ========  =====  ======

720p30 part:

==================================  =====  ========  =====  ======
phase                               PUs    cycles    mode   cycles
                                           per mode  slots
==================================  =====  ========  =====  ======
32x32 PU                            1      16        36     576
first 16x16 PU                      1      4         36     144
8x8 PUs by anti-diagonal, one at a  16     1         36     576
time                                                 x 16
gaps before diagonals 1 and 6                               8
other three 16x16 PUs               3      4         36     432
reference loads and pipeline fill                           110
total                                                       1,850
==================================  =====  ========  =====  ======

The 720p60 part issues 960 cycles per CTU and its workload run measures 964,
so its reference loads and pipeline fill cost 4 cycles, well under the 40
planned. The 720p30 part issues 1,736 cycles, and its workload run measures
exactly that (RTL of commit 25ba434), so the 110 cycles kept for loads and
fill go unused. Even the planned 1,850 would leave 250 cycles to the
required 2,100, and 2,888 are available at 720p30.

The first 16x16 PU (z-index 0) needs no map entry of the current CTU, so it
runs before the 8x8 PUs. The other three 16x16 PUs read map entries (1, 0),
(0, 1), (1, 2) and (2, 1) and run last, hundreds of cycles after those
entries are final.

Order of the 8x8 PUs
~~~~~~~~~~~~~~~~~~~~

An 8x8 PU reads its MPM candidates from the map entries of its left and
above neighbours, which lie on the anti-diagonal (``column + row``) before
its own. A map entry is final in the cycle after the last cost of its PU is
ranked, and a PU that reads it must rank its first cost at least four cycles
(``DEP_GAP``) after that. The ranker asserts this for every PU. Both parts
therefore run the 8x8 PUs by anti-diagonal, 0 to 6, and put four idle issue
cycles before a PU that would otherwise directly follow a PU it reads.

In the 720p60 part two PUs of one diagonal run in one slot, one per lane, and
a gap goes before every diagonal after the first (six gaps, 24 cycles). No
PU then runs in the slot directly after one it reads without a gap.

In the 720p30 part the PUs run one at a time, 36 cycles each, and every
diagonal is swept with ``x`` descending:

========  ===============================  ===================
diagonal  PUs in issue order (map column,  idle cycles before
          row)
========  ===============================  ===================
0         (0, 0)                           0
1         (1, 0), (0, 1)                   4
2         (2, 0), (1, 1), (0, 2)           0
3         (3, 0), (2, 1), (1, 2), (0, 3)   0
4         (3, 1), (2, 2), (1, 3)           0
5         (3, 2), (2, 3)                   0
6         (3, 3)                           4
========  ===============================  ===================

PUs of one diagonal never read each other, so only the first PU of a
diagonal can follow a PU it reads. With every diagonal swept the same way,
that happens in two places only. Diagonal 1 starts with (1, 0), which reads
(0, 0), and diagonal 6 is (3, 3) alone, which reads (2, 3) and (3, 2). A gap
goes before each of them, and every other PU has at least one whole PU (36
cycles) between it and any PU it reads.

Take (3, 3). Its candidate A is (2, 3) and B is (3, 2), both on diagonal 5,
so whatever the order of that diagonal, (3, 3) follows a PU it reads. Say
(2, 3) issues mode 34 in cycle ``T``. Without a gap, the first pass of
planar for (3, 3) would issue in ``T + 1`` and its second pass, whose cost is
ranked first, in ``T + 2``, so the entry would be final one cycle ahead of
the first cost, not four. The RTL assertion would fire in every CTU, and
without it (3, 3) could take its mode bits from the previous CTU's entry.
With the gap, (3, 3) issues from ``T + 5`` and the entry is final five cycles
ahead. The entry of (3, 2), 36 cycles earlier, is final 41 cycles ahead.
Sweeping directions must not be mixed. Diagonal 2 swept ``x`` ascending after
diagonal 1 would put (0, 2) directly after (0, 1), which it reads.

The 16 samples of each 4x4 PU are loaded into the idle half of double-buffered
source registers during the previous slot in the 720p60 part, because the two
PUs of one slot always share source banks. In that part's 8x8 phase the
source port of the banks is free for the next PUs' references, the next
CTU's left column and this CTU's bottom row. Horizontal modes run the
vertical path with the references exchanged, against the transposed source,
which the 8-row by 4-sample tile reads in the 720p60 part and the same 4x4
block in the 720p30 part.

A CTU needs its result-buffer slot free (the CTU two before it fully sent)
before it starts, so a low ``res_ready`` stalls processing and then input,
but never loses data.

Microarchitecture
-----------------

=====================  ======================================================
unit                   function
=====================  ======================================================
source loader          skid buffer, slot allocation, bank writes, ``src_sof``
                       and configuration tags, CTU queue
sequencer              CTU and PU order, mode and tile counter, slot release,
                       configuration handshake, CTU context
reference fetch        reference reads from banks and line buffer,
                       availability and substitution, double-buffered
                       reference store, line-buffer writes, corner latch
source tile path       bank capture, word rotation, transposition, 4x4 source
                       registers
projection network     reference extension for negative angles, coarse
                       window per tile, fine window per row, DC sum
interpolation lanes    16 two-tap predictors ``a + ((f*(b-a) + 16) >> 5)``
                       per SATD lane; planar in two passes
SATD lanes             residual, two Hadamard stages, absolute sum,
                       per-mode accumulation
ranker                 cost, an eight-deep sorted list with its output copy
                       per SATD lane, best-mode map, left-column register,
                       MPMs, result writes
result port            result-buffer reads, valid/ready output
configuration          ring, staging, live table, request and acknowledge
                       synchronizers, status
=====================  ======================================================

Bank reads give data after the falling edge, so each bank's read data is
captured by the rising edge that ends the read cycle (half a cycle) in flops
placed over the data pins, and a full cycle carries it on. The lanes form a
fixed-latency pipeline: tile issue, bank capture, rotate and transpose,
projection (extension and coarse window), fine window, interpolation, residual
and first Hadamard stage, second stage and absolute value, block sum,
accumulation and rank. The rank update adds the CTU's precomputed rate term
``(lambda*bits + 8) >> 4`` for the mode's MPM class, compares the cost with all eight
entries and shifts, in one cycle, because in the wavefront 4x4 costs arrive
every cycle. When a PU ends, its eight entries move to the lane's output copy
in the same cycle and are written out with its MPM entries during the next
slot. In the 720p30 part one list ranks every PU. A PU there takes at least
36 cycles and its record at most 11 writes, so the single output copy is
always written out before the next PU ends.

Memories
~~~~~~~~

The macros are ``1rw1r`` and sit behind one wrapper per kind, ten in the
720p60 part and six in the 720p30 part, which has four source banks. No cycle
reads and writes one address of a macro.

=======================================  =====  ==============================
macro                                    count  use
=======================================  =====  ==============================
``sky130_sram_1kbyte_1rw1r_32x256_8``    8, 4   source banks: port 0 written
                                                by the loader, port 1 read by
                                                the tile path and reference
                                                fetch
``sky130_sram_1kbyte_1rw1r_8x1024_8``    1      line buffer: port 0 written,
                                                port 1 read by reference fetch
``sky130_sram_2kbyte_1rw1r_32x512_8``    1      result buffer: two CTU slots
                                                of 256 words, record of PU
                                                ``p`` at ``256*slot + 12*p``
=======================================  =====  ==============================

Every data output in use (``dout1`` of every macro) drives exactly one
load, the D pin of its capture flop, with no buffer or other cell in front.
The write ports' ``dout0`` outputs have no load. The macros allow 27.56 fF on
a data output, and the capture flop (``sdfxtp_1`` or ``sdfxtp_2``) takes at
most 1.69 fF at its D pin at ss, which leaves 25.87 fF for the wire. The
router takes such a net from its met4 pin on met1 to met4, and the highest
capacitance among these in the layout flow's layer RC values for sky130hd is
met3's 0.215 fF/um, so the wire may be 120 um long. With 20% allowed for the
detour from Manhattan distance to routed length, the capture flop's D pin must
lie within 100 um (Manhattan) of the centre of the macro pin that it captures.

Clocking, power and test
------------------------

Root-level clock gates (``sky130_fd_sc_hd__sdlclkp``, test enable
``scan_mode``) follow the clock port and stop each unit's whole subtree when
it is idle. Synthesis adds fine gates on register enables, so that at least
90% of the flops are behind a gate. Only the wake-up logic and the
synchronizers run ungated. Datapath registers have no reset.

The SRAM clock pins hang on a clock tree of their own, one leaf buffer per
pin, fed from a net of the register tree. Built as sinks of the register
tree, the 20 pins spread over the west half and the bottom of the die made
the whole tree about three levels deeper, and the insertion delay at ss
reached 3.59 ns against its 3.5 ns limit. A diode sits beside every SRAM input
pin. With the gate area of 0.06 um2 that the run-time SRAM LEF gives each
input, about 15 um of met4 on such a net exceeds the side-area ratio of 400
unless a diode protects it.

Data nets may reach a tenth of the core period of slew, 1.11 ns in the fast
grade under which the layout is built, which stays inside the 1.5 ns that the
library is characterized for. The clock trees are built as if every net were
held to 0.5 ns. Until run 010 every net was held to 0.5 ns. At the slow
corner an ordinary driver with a few hundred microns of wire exceeds that, and
the layout's repair then added about 19,000 buffers and inverters, close to a
third of the block's cells.

The SRAM inputs are held to 0.5 ns, the SRAM library's default limit. The
kit's Liberty of each SRAM limits the address and mask pins (``addr0``,
``addr1``, ``wmask0``) to 0.04 ns and indexes their delay tables at 0.04 ns
only, which no cell of the library meets. An SDC cannot put a limit on one
pin, so the 0.5 ns is the layout flow's, set on each SRAM input pin in
run-time copies of the Liberty. The sign-off reads the kit's Liberty as
installed and lists the address and mask pins as macro pins with that reason,
which holds them to the SDC's limit of a tenth of the core period.

Full scan uses ``sdfxtp`` and ``sdfrtp``, swapped in after the floorplan and
stitched by location after global placement, one clock domain per chain, with
chains within 10% of each other in length (the longest at most 1.1 times the
shortest). ``scan_mode`` holds the clock gates open, bypasses the core reset
synchronizer and deselects the macros.

Scan chains
~~~~~~~~~~~

In the 720p60 part the two ``ring_clk`` chains hold 951 and 952 flops and the
seven ``core_clk`` chains 916 or 917, nine chains in all.

The 720p30 part has the same 1,903 ``ring_clk`` flops, because the ring and
the live table do not shrink, but only about 4,000 to 4,300 ``core_clk``
flops by estimate. With the ring in two chains, every core chain would have
to hold 866 to 1,046 flops (952 / 1.1 rounded up, 951 x 1.1 rounded down).
Four core chains would then take 3,464 to 4,184 flops and five 4,330 to
5,230, and a count in between fits neither. The part's ring is therefore
stitched as three chains of 634, 634 and 635 flops, and each core chain then
holds 578 to 697 flops (635 / 1.1 = 577.3 and 634 x 1.1 = 697.4). With the
flops shared evenly, ``k`` core chains take ``578*k`` to ``697*k`` flops.
From five chains on these ranges overlap, so every count from 2,890 up
fits:

===========  ==============
core chains  core flops
===========  ==============
6            3,468 to 4,182
7            4,046 to 4,879
8            4,624 to 5,576
===========  ==============

The chain plan is fixed from the ``core_clk`` flop count ``F`` of the part's
first synthesis, before its first placement. ``F`` is split evenly over the
fewest chains that fit, ``ceil(F / 697)``, and the part has three more scan
ports than core chains.

The part's first synthesis gave 4,221 ``core_clk`` flops, so ``ceil(4,221 /
697)`` = 7 core chains of 603 flops. The freeze RTL (see `RTL freeze`_) has
4,213, which the layout stitches as seven core chains of 601 or 602 flops
and three ring chains of 634, 634 and 635, ten chains and ten scan ports in
all. The longest chain is 1.057 times the shortest. The count follows the
same define as the rest of the part, so the RTL and the testbench cannot
disagree on it.

Idle core
~~~~~~~~~

The core is idle on a ``core_clk`` rising edge when the core has left reset
before the edge (the third edge after ``core_rst_n`` rises, or later),
``src_valid`` and ``res_valid`` are low, and every CTU whose beats were
accepted has been sent in full. No CTU then waits in the window or is in
flight, and the result buffer is drained. A pending configuration update does
not count, since the core acts on it only when a tagged CTU arrives.

On every idle edge the core does the following, from the first idle edge on,
with no cycles to settle:

===========================  ==================================  ===============
part                         opened by                           while idle
===========================  ==================================  ===============
front end root gate          sequencer, reference fetch or       closed
(sequencer, reference        tile path busy, a map to take
fetch, tile path)            in, core reset
source loader root gate      a beat taken, a CTU popped, a       closed
                             slot released, a bank write, the
                             fall of a tagged request, core
                             reset
predictor gate               an operation issued or in its       closed
                             four stages, core reset
cost unit gate               a prediction arriving, SATD         closed
                             stages or ranker busy, core
                             reset
result port root gate        a CTU start or end, a read          closed
                             issued, in flight or arriving, a
                             transfer, core reset
RAM capture gates (banks,    a read on the edge before           closed
line and result buffer)
SRAM ports (every macro)     ``csb0`` for a write, ``csb1``      neither
                             for a read                          selected
result port output register  a word arriving or waiting          not loaded
===========================  ==================================  ===============

A capture gate passes exactly the edge after a read of its macro, idle or
not. The output register loads only with a word, and ``res_valid`` is high
after every load. So ``res_data``, ``res_first`` and ``res_last`` hold
while ``res_valid`` stays low. ``res_data`` holds through a core reset as
well, while the reset clears the two markers.

Flops on the ungated ``core_clk`` keep running while idle: the reset and
request synchronizers, the loader's ``src_ready`` and settling flops, and the
read flag of each RAM wrapper, which drives its capture gate. In the
``ring_clk`` domain the configuration's root gate is open while
``ring_shift``, ``ring_capture`` or ``ring_update`` is high, while an update
is pending, while a decided copy waits for its edge, and during a ring reset.

RTL freeze
----------

The RTL of the 720p30 part is frozen as of commit 7693a1c. Its first full
pass (run 018) met 12.82 ns at ss after placement, after the clock tree and
after routing, and called for one RTL change only: with one lane, the
reference fetch's pending vector had four bits for the second PU's actions
that could never be set, which synthesis kept as eight constant flops. They
were numbered out of the vector in 7693a1c. The freeze fixes the scan chain
count (see `Scan chains`_) and the part's outline (see `Floorplan of the
720p30 part`_). The 720p60 part's elaboration of the same RTL is proven equal
to the 2.0 freeze (1b400ad), and its synthesized netlist is byte for byte
that of release 2.0.

Release 2.0 keeps the RTL of release 1.1, with the rounded rate term folded
into ``rtl/`` as of commit 1b400ad, which is the RTL freeze of 2.0. The 90 MHz
trial called for no RTL change (see `Speed grades`_).

The RTL in ``rtl/`` was first frozen as of commit 25b6136. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.

Two findings of the second review of the plan (S2 and S3 in
:doc:`design_review`) changed the RTL after the freeze. The source loader
holds ``src_ready`` low one cycle longer after a core reset, so that the first
frame sees a pending update, which adds one flop. The projection network lost
the close-reference substitutes, because they cost area here. Synthesized
alone, the network has 6,393 cells, 773 flops and 62,235 um2 without them,
against 6,878 cells, 833 flops and 66,095 um2 with them. In the flat synthesis
of the whole block the difference is lost in the mapping's variation (35,452
cells with 8,318 flops, against 34,981 cells with 8,377 flops). The outline
stays as fixed at the freeze.

Floorplan
---------

Utilization counts standard cells and taps (fill and decap excluded) and macros
over the core. In the 720p60 part the macros take 2.014 mm2 (eight banks of
479.78 x 397.5 um, the line buffer of 455.3 x 446.46 um and the result buffer
of 683.1 x 416.54 um). With an estimated 0.47 mm2 of cells and taps, 45%
utilization needs a core of about 5.5 mm2, about 2,870 x 1,910 um at 1.5:1. The
outline was fixed at RTL freeze from the routed layout of that RTL, which has
657,362 um2 of cells and 61,185 um2 of taps (1.7% of the row area). Rows cover
the core but for the macros and 50,579 um2 of halos and row ends beside them,
so 45% utilization needs a core of 6.087 mm2. At 1.5:1, rounded up to whole
sites and rows, the core is 3022.2 x 2015.5 um. Four banks and their channels
stack to about 1,930 um, which fits under the core height, so the fallback of
three bank columns is not needed.

The eight banks stand in two columns of four near the west edge, with the
loader and write logic in a strip west of them beside the source pins. Rows
alternate R0 and MX, so that rows 0 and 1, and rows 2 and 3, face their read
ports into a shared channel. The line buffer sits south, east of the banks,
and the result buffer at the east edge with its read port beside the output
logic and the result pins. The datapath runs west to east between them, and
the configuration logic lies along the north edge by the ring pins. Every
macro side gets a channel of at least 14 um so that rows there get taps, and
no macro touches the core edge.

Signals route on met1 to met4, and met5 carries power only. The grid is met1
rails, met4 straps and met5 straps, with met5 straps over each macro joined to
its met4 ring. The met5 straps are the supply pins and run from the west edge
to the east edge of the die. Met5 is the kit's top metal, so the chip can join
them only where its own met5 meets them at those edges, and the supplies are
taken to enter at both ends of every strap. The static drop is at most 3% per
rail with that feed, with 5 mW for each 256x32 or 512x32 macro and 3 mW for
the 1024x8 macro.

The product's manufacturability rules are applied by script:

1. Clock nets from the root through every gate and buffer above the leaf
   drivers get a non-default rule of twice minimum spacing and the met3 to
   met4 layer range. Leaf nets are free.
2. Cells with six or more signal pins get one site of padding on each side at
   every legalization.
3. Every fifth met4 track (``x = 0.46 + 4.6*m`` um) is blocked across the die
   outside macro footprints. Met4 straps use a pitch that is a multiple of
   4.6 um and sit between reserved tracks. Metal fill keeps one met4 spacing
   from each track as well, so that a chip wire fits on it, and the block's
   abstract leaves the tracks open.

Floorplan of the 720p30 part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six macros take 1.251 mm2: four banks of 0.1907 mm2, the line buffer of
0.2033 mm2 and the result buffer of 0.2845 mm2. The part's cells and taps
are estimated at 0.40 to 0.50 mm2. The lower figure is scaled from the first
estimate of the 720p60 part, the upper from its routed layout (about 0.72
mm2 of cells and taps with about 43,600 placed cells, against about 30,000
planned here). At 45% utilization the core needs

* (1.251 + 0.40) / 0.45 = 3.67 mm2, about 2,346 x 1,564 um at 1.5:1, or
* (1.251 + 0.50) / 0.45 = 3.89 mm2, about 2,416 x 1,611 um.

Channel and pin counts were taken on the larger core, so that a smaller
measured area could only leave more room. Until the freeze the floorplan
used that core, rounded up to ten sites and whole rows as in the 720p60 part,
at 2419.6 x 1612.96 um.

The outline was fixed at the part's RTL freeze from the freeze RTL routed on
that working core (run 018), in the same way as for the 720p60 part. That
layout has 345,740 um2 of cells and 44,341 um2 of taps (1.691% of the row
area), and rows cover the core but for the 1,250,662 um2 of macros and
30,632 um2 of halos and row ends beside them. At 45% utilization

  0.45 core = 345,740 + 1,250,662 + 0.01691 (core - 1,250,662 - 30,632),

so the core takes 3.636 mm2, 2335.4 x 1556.9 um at 1.5:1. Rounded up to ten
sites and whole rows, the core is 2336.8 x 1558.56 um, and with the pin
margins (9.2 um at the sides and 8.16 um at the top and bottom) the die is
2355.2 x 1574.88 um, 3,709,157 um2. The freeze RTL routed on that outline
reads 45.1%.

Four banks in one column stand about 1,650 um high with their channels,
which neither core height reaches. The banks therefore stand in two columns
of two near the west edge, about 850 um high, the two banks of a column
facing their read ports into the channel between them. The loader and write
logic lie west of the banks by the source pins. The line buffer sits south
of or beside the banks near the reference fetch, and the result buffer at
the east edge by the result pins. The datapath runs west to east between
them, with the configuration logic along the north edge by the ring pins.
Pin sides, channel rules, the grid, the three manufacturability rules and
their compliance report, the clock structure (root gates and the SRAM leaf
tree) and the IR-drop limit are those of the 720p60 part.
