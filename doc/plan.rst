Cowbird-ENC implementation plan
===============================

Cowbird-ENC is the image encoder of the lander camera processor. It takes
wavelet coefficients from the wavelet block, codes them bit plane by bit
plane, and sends the compressed stream to the DMA. The image is cut into
segments of 2,048 coefficients, and every segment is coded on its own, so a
lost downlink packet costs one segment and never the rest of the image. The
block is built flat as one level, ``cowbird_enc``, in IHP SG13G2 at 120 MHz,
with seven SRAM macros and 59,888 cells at synthesis (see Size).

The coder is a context-modelling bit-plane coder in the family of the
JPEG 2000 block coder (*Area Efficient, High-speed VLSI Design for Ebcot Block
Coder in JPEG 2000*, Section II). We code one pass per plane in stripe-causal
mode (*A multi-level parallel high speed architecture for EBCOT tier-1*,
Section 2.2), and replace the arithmetic coder by 16 variable-to-variable bin
coders whose words are interleaved into one stream in decoder order. Two
bits are coded per cycle in each of three lanes.

Data flow
---------

- ``coef_ingest`` takes one stripe column (four 16-bit coefficients) per beat
  from the coefficient stream and writes the segment into the coefficient
  bank of a free lane.
- The ``scheduler`` hands descriptor *i* from the descriptor table to the
  *i*-th segment since the last start.
- Each ``lane`` scans the bit planes of its segment from the top plane down
  to the descriptor's last plane, forms a context for every bit, steps the
  context's probability state, and hands the bit to one of 16 bin coders.
  Its interleaver places the coders' 32-bit words in the lane's reorder
  buffer in the order the decoder will ask for them.
- The ``out_merger`` cuts each segment's words into packets with headers and
  sends them on the compressed stream, taking lanes in turn at packet
  boundaries.
- ``cfg_regs`` is the AXI4-Lite slave on cfg_clk. It holds the interrupt
  enable and passes every other access to the core clock domain.

Units
-----

=================  =======  ==========================================================
module             copies   function
=================  =======  ==========================================================
``coef_ingest``    1        stream slave, lane choice, bank writes, top plane, drops
``lane``           LANES    control of one segment from bank to reorder buffer
``lane_scan``      lane     plane, subband, stripe and column counters, read addresses
``lane_window``    lane     stripe columns and the row above, per-plane bit flags
``lane_context``   lane     neighbour significance, contexts and bin values of a pair
``context_loop``   lane     context states, two chained updates, coder select
``interleaver``    lane     slot reservation, pad, budget stop, flush, write queue
``bin_coder``      16/lane  run-length code of one probability interval, word packing
``scheduler``      1        descriptor table, run state, counters, interrupt
``cfg_regs``       1        AXI4-Lite slave on cfg_clk, toggle handshake to core_clk
``out_merger``     1        packets, headers, compressed stream master
``sram_bank``      lane     wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist
``sram_reorder``   lane     wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist
``sram_table``     1        wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist
``clock_gate``     many     wrapper of sg13g2_slgcp_1
``reset_sync``     2        reset synchronizer with scan bypass
``level_sync``     2        two-flop synchronizer of the other domain's reset
=================  =======  ==========================================================

LANES is 3. Four lanes were planned, and the specification accepts three,
with throughput in proportion, if the first synthesis runs large. The count
at first synthesis and the choice are recorded in the run records.

Size
----

The specification estimates about 31,500 instances, with four lanes and nine
SRAM macros. The RTL with three lanes synthesizes to 59,888 cells (commit 332ddbc, the
frozen RTL with the skid buffer behind m_cmp_tready, synthesis of run
``run3``), and 71,230 after routing (run ``run2``). The frozen RTL gave
59,764 (run ``clean-585ef88``).
scripts/cell_budget.py counts that netlist by unit: the cells of each module
times its copies, with the gating cell of every ``clock_gate`` counted in the
unit that instantiates it. The script fails unless its total matches the
synthesis report, cell type by cell type. Each row holds a unit's own cells,
without those of the units below it.

=================  ======  =====  ===========  ===========  ===========  ======
unit               copies  flops  clock gates  SRAM macros  other logic  cells
=================  ======  =====  ===========  ===========  ===========  ======
``coef_ingest``    1       271    0            0            952          1,223
``lane``           3       435    9            0            618          1,062
``lane_scan``      3       141    0            0            419          560
``lane_window``    3       462    0            0            2,736        3,198
``lane_context``   3       114    0            0            1,207        1,321
``context_loop``   3       534    0            0            3,926        4,460
``interleaver``    3       1,032  0            0            17,188       18,220
``bin_coder``      48      3,630  384          0            21,235       25,249
``scheduler``      1       85     0            0            479          564
``cfg_regs``       1       142    0            0            565          707
``out_merger``     1       384    0            0            2,566        2,950
``sram_bank``      3       192    0            3            9            204
``sram_reorder``   3       96     0            3            6            105
``sram_table``     1       32     0            1            3            36
``reset_sync``     2       4      0            0            10           14
``level_sync``     2       4      0            0            2            6
``cowbird_enc``    1       0      0            0            9            9
total                      7,558  393          7            51,930       59,888
=================  ======  =====  ===========  ===========  ===========  ======

A lane with its coders and both SRAM wrappers comes to about 18,130 cells, and
the units outside the lanes to 5,509.

The estimate fell short in the coders and the interleavers, which hold 73% of
the cells. Each of the 48 coders keeps its 32-bit word in four clock-gated byte
registers with a 7-bit tail and a 5-bit fill count, three 8-bit slot numbers
(current, next and the last word written) and its run counter, 73 + m flops,
and works out its reservation and completion tests for all 16 bit counts, so
it takes 377 to 596 cells against about 140 in the estimate. Each interleaver
adds 128 flops of registered bin selects and LPS flags for its coders, span
tests on the two slots of every coder, a 16-way selection of the 50-bit word
written to the reorder buffer, and budget, room and span rules registered one
cycle ahead for every growth of *n*, about 6,000 cells a lane.

Segment layout
--------------

A segment is a 32-row by 64-column region after three levels of wavelet
decomposition. Its ten subbands are held in priority order, each as whole
stripes of four rows. Stripe column *c* of stripe *s* of a subband is one
64-bit bank word at address ``base + s * width + c``. The coefficient of row
*r* (0 to 3) lies in word bits ``16r + 15`` down to ``16r``: bit 15 of the
coefficient is the sign (1 is negative) and bits 14 to 0 are the magnitude.

=====  ========  ===========  =======  =====  ====
index  subband   orientation  stripes  width  base
=====  ========  ===========  =======  =====  ====
0      LL3       LL           1        8      0
1      HL3       HL           1        8      8
2      LH3       LH           1        8      16
3      HH3       HH           1        8      24
4      HL2       HL           2        16     32
5      LH2       LH           2        16     64
6      HH2       HH           2        16     96
7      HL1       HL           4        32     128
8      LH1       LH           4        32     256
9      HH1       HH           4        32     384
=====  ========  ===========  =======  =====  ====

The wavelet block sends the 512 words in address order, and ingest writes
beat *k* to address *k*.

Bit-plane scan
--------------

The top plane of a segment is the index of the highest one in the OR of all
2,048 magnitudes (0 to 14), or 15 when every magnitude is zero. Coding starts
at the top plane and ends after the descriptor's last plane. A segment whose
top plane is 15, or lies below the last plane, codes no plane at all.

Within a plane the lane visits the subbands in index order, the stripes of a
subband from top to bottom, and the columns of a stripe from left to right.
Each stripe column is coded as two bit pairs, rows 0 and 1 and then rows 2
and 3, one pair per cycle. A plane is therefore exactly 1,024 pairs, and the
scan has no gap at stripe, subband or plane boundaries. The pairs of a plane
are numbered 0 to 1,023 in scan order.

Significance
------------

A coefficient *x* coded at plane *p* is *significant before p* when its
magnitude has a one above bit *p*, that is ``mag >> (p + 1) != 0``.

Neighbours are the eight coefficients around *x* in the same subband.
Neighbours outside the subband, and those in the stripe below (row 0 of the
next stripe, seen from row 3), count as insignificant. This is the
stripe-causal rule, so a lane never reads ahead by a stripe. A neighbour *n*
is significant at plane *p* when

- ``mag(n) >> (p + 1) != 0``, or
- *n* comes earlier in scan order than *x* and bit *p* of ``mag(n)`` is one.

Earlier in scan order means: in the stripe above, in the column to the left
in the same stripe, or above *x* in the same column. The column to the right
and the rows below *x* in its column come later. Significance is thus a
function of the magnitudes alone, which the lane already holds, and no state
memory is needed.

For each coefficient we count *H* (significant left and right neighbours,
0 to 2), *V* (above and below, 0 to 2) and *D* (the four diagonals, 0 to 4).

Contexts
--------

Every bit of plane *p* gives one magnitude bin, and a coefficient that turns
significant gives a sign bin after it. There are 17 contexts.

A coefficient that is significant before *p* gives a refinement bin, whose
value is bit *p* of its magnitude:

=======  =====================================================================
context  condition
=======  =====================================================================
14       first refinement (``mag >> (p + 1) == 1``), no significant neighbour
15       first refinement, at least one significant neighbour
16       any later refinement
=======  =====================================================================

Any other coefficient gives a significance bin, whose value is bit *p* of
its magnitude, in context 0 to 8. For LL and LH subbands the table below
applies as written. For HL subbands *H* and *V* are exchanged first.

=======  ===========================
context  LL, LH (HL with H and V swapped)
=======  ===========================
8        H = 2
7        H = 1, V >= 1
6        H = 1, V = 0, D >= 1
5        H = 1, V = 0, D = 0
4        H = 0, V = 2
3        H = 0, V = 1
2        H = 0, V = 0, D >= 2
1        H = 0, V = 0, D = 1
0        H = 0, V = 0, D = 0
=======  ===========================

=======  ===========================
context  HH
=======  ===========================
8        D >= 3
7        D = 2, H + V >= 1
6        D = 2, H + V = 0
5        D = 1, H + V >= 2
4        D = 1, H + V = 1
3        D = 1, H + V = 0
2        D = 0, H + V >= 2
1        D = 0, H + V = 1
0        D = 0, H + V = 0
=======  ===========================

When a significance bin is one, a sign bin follows in context 9 to 13. Each
significant horizontal neighbour adds +1 if it is positive and -1 if it is
negative, and the sum is clipped to -1..1 to give *h*. Vertical neighbours
give *v* in the same way (the below neighbour of row 3 is insignificant).
The bin value is the coefficient's sign bit XOR the flip bit.

=====  =====  =======  ====
h      v      context  flip
=====  =====  =======  ====
1      1      13       0
1      0      12       0
1      -1     11       0
0      1      10       0
0      0      9        0
0      -1     10       1
-1     1      11       1
-1     0      12       1
-1     -1     13       1
=====  =====  =======  ====

The bins of a pair go to the coders in this order, which is also the order
of decoding: magnitude bin of the upper row, its sign bin if any, magnitude
bin of the lower row, its sign bin if any. A pair has two to four bins.

Probability states
------------------

Each context holds a state *s* (0 to 31) and a most probable symbol MPS. All
17 contexts start every segment at *s* = 0 and MPS = 0. A bin is given to bin
coder ``k = s >> 1`` as an LPS flag (1 when the bin value differs from MPS),
with the state before the bin's own update. The update is:

- bin equal to MPS: ``s = min(s + 1, 31)``
- bin differing from MPS and *s* = 0: MPS is inverted, *s* stays 0
- bin differing from MPS and *s* > 0: ``s = s >> 1``

With this update a source whose LPS probability is *q* settles near
``s = 2(1 - q) / q``, so the state index works as a logarithmic estimate.
The two magnitude bins of a pair may use one context, and so may its two
sign bins. The second bin then sees the state that the first one left. The
magnitude contexts (0 to 8 and 14 to 16) and the sign contexts (9 to 13) are
kept in separate tables, so each table is stepped at most twice per cycle.

Bin coders
----------

Coder *k* uses a run-length code with parameter ``m`` from the table below,
and run limit ``L = 2^m``. Its source words are a run of *L* MPS flags, or a
run of *i* MPS flags (0 <= *i* < *L*) ended by an LPS flag.

===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
k    0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
m    0    1    1    2    2    2    2    3    3    3    3    3    4    4    4    5
===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

============================  =============================================
source word                   codeword
============================  =============================================
*L* MPS flags                 ``1``
*i* MPS flags, then LPS       ``0`` followed by *i* in *m* bits, MSB first
============================  =============================================

The longest codeword of coder *k* is ``1 + m`` bits. For *m* = 0 each flag is
its own source word and the codeword is the inverted flag. The coder keeps a
run counter (MPS flags of the open source word). A bin that arrives with the
counter at zero is the *first bin* of a source word. The codeword is known
only at the last bin of the source word.

Each coder writes its codewords, in order and MSB first, into 32-bit words:
the first bit of a word is bit 31.

Slot reservation
----------------

A decoder reads the stream word by word. It must find coder *k*'s next word
in the stream before it needs its first bit, which is at the first bin of a
source word, while the encoder has the codeword only at its last bin. The
encoder therefore assigns words to stream positions (slots) when they are
opened, not when they are full:

- At the first bin of a source word, coder *k* reserves a new slot if its
  *free bits* (bits of its reserved words not yet written) are fewer than
  ``1 + m``, its longest codeword.
- Slots are numbered 0, 1, 2 ... in order of reservation, in bin order
  within a pair, also when a split pair codes its bins in separate cycles.
  The number of slots reserved so far in the segment is *n*.
- Slot *j* is word *j* of the segment's payload, whatever order the words
  fill in.

The decoder asks for a new word under the same test at the same bin, so its
*j*-th request is the encoder's *j*-th reservation. After a reservation a
coder has at least 32 free bits, so a coder holds at most two words (its
current word and a next one) and reserves at most once per pair.

Pair split
----------

A bin coder takes at most eight codeword bits in a cycle. The interleaver
finds the pairs that could bring one coder more than that from the coder
numbers and LPS flags of the pair alone, and codes such a pair one bin per
cycle, in bin order. A pair is split when one coder gets these bins:

=====  ==============================================  ===============
m      bins of the pair at one coder                   codeword bits
=====  ==============================================  ===============
0, 1   never split                                     at most 8
2      three LPS bins                                  9 or more
3      three or four bins, at least two of them LPS    8 or more
4, 5   two LPS bins                                    10 or more
=====  ==============================================  ===============

The test does not read the run counters, so a pair with m = 3 is also split
when its third bin does not end a run and the coder gets exactly eight bits.
A split pair of *b* bins takes *b* cycles, so it adds at most three. For
example, an upper magnitude bin and a lower magnitude bin that both go to
coder 15 as LPS, with the upper sign bin between them, take three cycles.
The coders see the bins in the same order either way, so a split never
changes the coded stream.

The budget check, the pad rule and the reorder buffer hold come only before
the first bin of a pair. The later bins of a split pair follow in the next
cycles and wait only for the write queue (see Reorder buffer). Nothing is
padded between them, because a pad there would differ from the decoder's,
which pads only before a pair, and would move every later slot.

The context loop is not held by the split itself. It steps the contexts of a
pair when it computes the pair's coders, before the interleaver takes the
bins. A pair that must wait stays in the loop's output register, the next
one in its held register, and the loop then stops. The waiting pairs
therefore already carry the coders that the states after the split pair
give.

Pads and flush steps are not split. Each writes at most one codeword of
``1 + m`` bits and completes the word, with zeros where needed, in the same
step.

Pad rule
--------

A coder that is seldom used can hold the oldest open word while every other
coder fills slots behind it. The *span* is ``n`` minus the slot number of
the oldest word not yet complete (0 when every reserved word is complete).
Before every pair, while the span exceeds 188, the oldest incomplete word is
padded, one word at a time. Pads are applied while the pair waits, also when
the pair is held for any other reason:

1. Its coder, if its run counter is not zero (*i* MPS flags pending), writes
   the codeword for *i* MPS flags followed by an LPS, and clears the counter.
2. If the word is still not complete, its remaining bits are set to zero and
   it is complete. The coder's next word, if it holds one, becomes current.

A pad takes two cycles, whatever steps it uses: the cycle in which the span
test finds it and the cycle in which the coder makes it. The span is tested
again in the cycle after that. The pad step waits for the write queue like
a bin step.

A word is complete when the encoder has written its last bit, at the last
bin of a source word or by a pad. The decoder counts completion the same
way, so a word whose bits it has read whole at the first bin of a source
word stays incomplete until that source word ends.

The decoder applies the same rule at the same place. In step 1 it drops the
LPS flag that it decoded but that was never coded, and in step 2 it skips the
rest of the word. A pair reserves at most four slots, so the span never
exceeds 192. The limit of 188 also keeps at least 64 complete words at the
head of the reorder buffer whenever it is too full to take another pair
(see the reorder buffer section), so the merger can always send a packet.

Budget stop and flush
---------------------

The descriptor gives a byte budget *B*. Before every pair (and before the
pad rule), if ``n + 4 > floor(B / 4)`` the lane stops coding, because that
pair might reserve four more slots. Otherwise it codes every pair down to the
last plane.

When coding ends, by stop or at the end of the last plane, every coder with
a non-zero run counter writes its padding codeword as in step 1 of the pad
rule, and every reserved word is completed with zeros. The segment's payload
is then exactly *n* words (``T = n``), never more than ``floor(B / 4)``.

The flush starts in the cycle after the last bin of the last pair, of a
split pair too. It completes one word per cycle, the lowest-numbered coder
that holds a word first and a coder's current word before its next one,
and waits for the write queue like a pad.

The last packet reports where coding ended: the plane in which it ended and
the number of pairs coded in that plane. A segment coded to its last plane
reports the last plane and 1,024 pairs. A budget stop before pair *j* of plane
*p* reports *p* and *j*. A segment that codes no plane reports its top plane
and 0. The decoder codes the planes above PLANE whole and the first PAIRS
pairs of PLANE, and needs both figures because a budget stop can fall
anywhere in a plane.

Reorder buffer
--------------

Slot *j* is held in the lane's 256-word reorder buffer at address
``j mod 256``. Each coder keeps a complete word until it is written, and
the buffer takes one write per cycle, the lowest-numbered coder first. This
is the write queue. A bin step, a pad or a flush step is taken only in a
cycle in which at most one complete word waits, and that word is written in
the same cycle. A step that completes *w* words (up to four in a pair, one
in a pad) therefore holds the lane for ``w - 1`` cycles. A written flag per slot tells
the merger which words have reached the buffer, and the merger reads only
the written words at the head, in slot order. A pair is held back (the lane
stalls, which never changes the coded stream) while ``n + 4 - d > 256``,
where *d* is the number of words the merger had read by the cycle before,
or while more than one complete word waits to be written.

When the lane is stalled this way the pad rule guarantees that at least
``253 - 188 = 65`` words at the head are complete, once the pads that are
due have been made and written, so a packet can leave and the lane can go
on. This holds because pads go on while the pair is held. When the hold
starts the span can still be up to 192, so up to four pads (eight cycles)
and their writes can come first.

Packets
-------

A segment of *T* payload words is sent as ``max(1, ceil(T / 64))`` packets.
Every packet but the last carries exactly 64 payload words. The last carries
the rest (1 to 64 words, or none when *T* is 0). The segments interleave on
the stream at packet boundaries, and the packets of one segment leave in
order. Every packet starts with a header word. The last packet of a segment
adds a status word and the region word before its payload. tlast marks the
last word of every packet.

Header word:

=======  ========  ===========================================================
bits     field     meaning
=======  ========  ===========================================================
31       LAST      1 on the last packet of the segment
30:24    SEGMENT   descriptor index of the segment
23:16    PACKET    packet number within the segment, from 0
15:0     BYTES     payload bytes of the segment up to the end of this packet
=======  ========  ===========================================================

Status word (last packet only):

=======  ========  ===========================================================
bits     field     meaning
=======  ========  ===========================================================
31:30    CAUSE     0 coded to the last plane, 1 budget stop, 2 dropped
29:26    TOP       top plane, 15 for an all-zero or dropped segment
25:22    PLANE     plane in which coding ended, TOP when no plane was coded
21:11    PAIRS     pairs coded in PLANE (0 to 1,024)
10:0     zero
=======  ========  ===========================================================

The region word is word 0 of the segment's descriptor, passed on unchanged
so the decoder can place the segment. The BYTES field of the last packet is
the segment's byte count, ``4 * T``.

The payload length of a packet follows from its header alone: 64 words for
a packet with LAST clear, and ``BYTES / 4 - 64 * PACKET`` words for the last
packet.

A core reset can cut a packet. After the reset, and before any new header,
the merger completes the cut packet with abort words (``0xFFFFFFFF``), the
last with tlast. Abort words count against the words owed, so however many
core resets cut the packet, it ends one word longer than its header
promises. The receiver therefore sees a packet longer than its header
promises, which no good packet is, and drops it. A payload word can itself
be ``0xFFFFFFFF``, so a single abort word would not be enough. The merger
keeps a packet-open flag (a header has gone out without its tlast) and the
count of words still owed. A core reset alone clears neither. Both are
cleared while the core domain is in reset and sees the cfg side in reset,
which within the limits of Cowbird-ENC interface, section Resets, happens
only when both are reset together.

Descriptors and the run state
-----------------------------

The descriptor table holds 128 descriptors of two words (table word *2i* and
*2i + 1* for descriptor *i*):

======  =======  ==========  =================================================
word    bits     field       use
======  =======  ==========  =================================================
0       31:0     REGION      origin and size of the segment in the image, sent
                             unchanged in the status packet (origin x in 11:0,
                             origin y in 23:12, size code in 31:24 by convention
                             of the image format)
1       15:0     BUDGET      byte budget of the segment's payload
1       19:16    LASTPLANE   lowest plane to code (0 to 14, 15 codes nothing)
1       31:20    unused      stored, never read by the coder
======  =======  ==========  =================================================

A write of COUNT (1 to 128) to the CONTROL register starts a run: the taken,
finished and dropped counters and the interrupt are cleared, and the RUN bit
is set. A start is taken only while the block is idle, that is with RUN clear
and the finished counter equal to the last COUNT (both hold after reset). A
start with any other count, or while a run is active or its segments are not
all finished, gets SLVERR and changes nothing. A run is therefore over, with
every segment finished, before the next one starts, and irq always belongs
to one run.

Ingest takes segments only in the run state and only COUNT of them. The
scheduler reads descriptor *i* when the first beat of segment *i* arrives
(for a resynchronizing segment, at its 512th beat) and hands it to the lane
before coding starts. The run state ends when COUNT segments have
been taken (their last beat accepted) and the last descriptor has been read.
When the finished counter reaches COUNT the DONE interrupt is raised. If a
write of one to DONE meets the setting of DONE in the same cycle, DONE is
set.

The table is single ported. Table writes from AXI4-Lite get SLVERR while RUN
is set, so a descriptor is never torn. Table reads are allowed at any time and
wait behind the scheduler's reads.

Ingest and dropped segments
---------------------------

The first beat of a segment goes to the lowest-numbered free lane after the
last lane used (lane 0 after reset). A lane is free when its bank is not
being filled or coded. s_coef_tready is low while no lane is free for a new
segment, outside the run state, and in core reset.

A segment ends at its first tlast or at its 512th beat, whichever comes
first, and the next beat starts the next segment. A segment is good when
both coincide. A segment whose tlast comes before its 512th beat, or whose
512th beat has no tlast, is dropped. A dropped segment uses up its
descriptor, counts as taken and finished, increments the dropped counter,
and leaves one packet with CAUSE 2, TOP 15, PLANE 15, PAIRS 0 and no
payload, so later segments keep their descriptors and the interrupt still
comes. Framing by the 512th beat keeps a lost tlast to one dropped segment.
A source that sends more than 512 beats before a tlast loses its next
descriptor as well, because the beats after the 512th form a short segment
that is dropped in turn.

A core reset does not reset the wavelet block, which can still hold the rest
of a segment that the reset cut. After every core reset, power-up included,
ingest is therefore resynchronizing. The first segment that it takes after
the reset (in the run state, under the usual s_coef_tready rules) is handled
as follows:

- If it ends at a tlast before its 512th beat, it is discarded whole. Its
  beats are accepted, but it uses no descriptor, is not counted as taken,
  finished or dropped, sends no packet and leaves no trace except that the
  next beat starts a new segment, which gets descriptor 0.
- If it reaches its 512th beat, it is handled like any other segment, with
  descriptor 0: good with tlast on the 512th beat, dropped without.

Resynchronizing ends at the end of that first segment either way. A source
that restarts at a segment boundary loses nothing. A resynchronizing segment
is written to lane 0 but claims the lane and asks for its descriptor only
at its 512th beat, so the first beat of the segment after it waits a few
cycles for that read.

Lane sequence
-------------

A lane fills its bank (512 beats), waits for its descriptor and for the
last packet of its own previous segment to leave, codes, flushes, and
releases its bank as soon as coding ends. The next fill can therefore overlap the flush and
the packets of the previous segment. Coding a segment of *P* planes takes
``1024 P`` cycles in which a pair starts, plus every cycle in which none
starts, each counted once even when it has two causes:

- one cycle for each bin after the first of a split pair
- two cycles for each pad
- ``w - 1`` cycles of write queue hold after a step that completes *w* words
- each cycle of a reorder buffer hold
- a few cycles of pipeline fill

The first cycle of a pad can fall in a write queue hold. On the sixteen
12-plane segments of the workload vectors, with the stream taken at the
rate it is made, the pads, split pairs and write queue holds add 25 to 39
cycles (9 to 12 pads, up to 6 split cycles, 4 to 13 hold cycles), counted
on the reference model's events by the rules above (model test
``test_added_cycles_of_the_workload_segments``). Data made to split many
pairs is not covered by this figure, since each split pair can add three
cycles.

The lane time that the specification limits to 13,000 cycles is measured
by the bench run ``test=workload``: the mean interval between the finishes
of segments 3 and 15, times the number of lanes. It includes each
segment's 512-beat fill.

Only a segment that codes no plane skips the budget check, so it reports
CAUSE 0 whatever its budget.

Resets
------

core_rst_n and cfg_rst_n are active low and asynchronous to both clocks.
Each passes through a ``reset_sync`` of its own domain, two flops on that
domain's clock without an asynchronous clear, which synchronize assertion as
well as release. A domain enters reset two of its own clock cycles after its
port falls and leaves it two cycles after the port rises (one cycle more when
the port changes close to an edge). The synchronizer's output is the only
reset used in its domain, so every clear in the block is launched by a flop
and timed against its clock, including those that reach the table and bank
inputs, the crossings and the ports. We do not let the port clear flops
directly, because an assertion inside the SRAM's hold window could change
the table address during an access and corrupt a descriptor, and two flops
of one domain could disagree on whether the reset came before a clock edge.

A core reset alone clears every lane, ingest, the scheduler (run state,
counters and interrupt) and the merger, except the merger's packet-open
flag and owed count. Segments in flight are lost, and s_coef_tready and
m_cmp_tvalid are low while the core domain is in reset. The descriptor table
memory keeps its contents. The AXI4-Lite slave is in the cfg domain, so it
still takes accesses. While it sees the core in reset, those that reach
core-domain registers or the table (every address but IRQ_ENABLE, unmapped
ones included) get SLVERR and change nothing. An access that is waiting for
the core when the slave sees the reset gets SLVERR too, unless the core had
already carried it out and acknowledged it, in which case its own response
is given.

A cfg reset alone holds the AXI4-Lite ready signals low, clears IRQ_ENABLE
(so irq falls) and drops any access in progress. Coding continues, and an
access that the slave had already passed to the core is completed by the
core.

The access path from cfg_clk to core_clk is a request toggle with the
address, data and strobes held until the acknowledge toggle comes back. The
two toggles and the held fields are cleared only while both domains are in
reset, and synchronously, so a reset of one domain alone never changes them.
Each receiving copy follows its toggle every cycle, and a change is taken only
while neither domain is in reset, so a change made during a reset is never
taken later.

Each domain sees the other's reset through a ``level_sync`` on its own
clock. Its input is the other domain's synchronized reset, not the other
reset port, so the view follows the other domain's real state at the second
edge of the watching clock, on entry and on release alike. A domain
therefore never acts on the other's reset before that domain is in it, and
never takes the reset as over before it is. With the port as input, the
core would see a cfg reset a few core_clk cycles before the cfg domain enters
it, and drop a request that the still running cfg side accepts and passes on
in those cycles. That access would be neither done nor answered. The price
is that the slave sees the end of a core reset only at the second cfg_clk
edge after the core domain leaves it, and answers SLVERR until then.

The cfg side takes an acknowledge that has arrived before it answers SLVERR
for a core reset. A reset of one side therefore never makes, repeats or
loses an access: an access is either done once with its response, or
answered SLVERR and not done, or (in a cfg reset) done without a response.

Each reset must be held low for at least eight core_clk cycles (four cfg_clk
cycles), and that is still enough with the synchronized assertion. Each
domain is then in reset for at least three cfg_clk cycles, which the other
domain's synchronizer always sees. When both ports are low together for that
long, each domain sees both in reset for at least two edges of its own
clock, and one edge is all that the synchronous clears of the handshake and
of the merger's packet record need.

Timing of the clears
^^^^^^^^^^^^^^^^^^^^

Every clear is launched by the last flop of a reset_sync, so the paths
through the registers' clear pins are timed in func mode like data paths.
Those that end at a register cleared by the same domain reset, or at a clock
gate's enable, are false, for this reason:

- Every register with a clear is cleared by the reset_sync of its own clock
  domain, and every register behind a clock gate has a clear. The flow's
  constraint check traces both on the netlist.
- The reset tree reaches every clear pin within one cycle, because the
  release through the same tree meets its recovery check.
- A register R is therefore in reset from the edge after the one at which
  the domain reset asserts. The clears of the other registers start at that
  same edge, so whatever they set off reaches R, or a gate in front of R,
  only while R is held. R is held for at least two more cycles of its own
  clock, because each port is held for at least eight core_clk cycles, and
  by its release every cleared value has settled.

Clears into the SRAMs, into the other domain, into registers without a
reset and into the ports stay timed.

The flow reads the SDC once before it swaps every flop for its scan twin,
which gives the registers new pins. These exceptions are therefore made only
once every register is a scan flop, and the flow reads the SDC again after
the swap; scripts/check_written_sdc.py checks the SDC that each stage writes
for an exception that lost its objects. Until 4dc6caa the floorplan's SDC
lost them, and the flow read the result as a false path to every clock gate
enable.

Clocks and modes
----------------

======== ===================================================  ===================
clock    func                                                 shift
======== ===================================================  ===================
core_clk 120 MHz (8.333 ns) from the southwest corner         20 MHz (50 ns)
cfg_clk  60 MHz, core_clk divided by 2 off the block,         20 MHz, same
         rising edges aligned                                 waveform as core_clk
======== ===================================================  ===================

cfg_clk arrives as a port, so the AXI4-Lite ports are timed on the clock
they have at the boundary. Paths between the two clocks are synchronous and
are timed as such. There are no asynchronous clocks.

core_clk and cfg_clk enter by separate ports, so their rising edges can
arrive apart. The chip's clock generator and routing must deliver them to
the two ports within 0.2 ns of each other, either way. Block timing adds
the 0.2 ns to the setup and to the hold uncertainty of every path between
the two clocks, in both modes.

With test_mode at 1, each ``reset_sync`` drives its domain reset straight
from its port, which the tester holds inactive, so scan data passing through
the synchronizer flops never resets the design. Scan has eight chains, every
flop on one, balanced within one flop.

Clock gates (``clock_gate``, test enable from scan_en) stop each idle lane
and each idle bin coder. A lane's gate is open while it is filled, coding,
flushing or has words left to send. A bin coder's gate opens on a bin, a pad
or a flush, and only while its lane's segment is started, coded or flushed,
so its enable depends on no other unit. The lane registers each read of the
merger before it counts it, and adds that register back to the count, so *d*
of the reorder buffer rule is unchanged. The SRAMs are clocked from the
ungated branch, with MEN as their enable.

Floorplan
---------

The core is a 1.4:1 rectangle sized for 53% utilization, counted as cells and
macros over the core area on the scan-replaced netlist at global placement,
before the clock tree and repair. Counting before scan replacement would read
about 3 points low on the placed design.

==================================================  ============
quantity (three lanes, count of commit 809f10e)      area (um2)
==================================================  ============
standard cells at global placement, scan flops in   918,487
three banks, three reorder buffers, one table       788,596
total                                               1,707,083
==================================================  ============

1,707,083 um2 / 0.53 is 3.221 mm2. At 1.4:1 that is a height of 1,516.8 um,
which on the grid becomes 401 rows of 3.78 um (1,515.78 um) and 4,421 sites
of 0.48 um (2,122.08 um). The first count, before the interleaver's accept
tests were registered, gave 1,592,644 um2 and a core of 2,049.12 x
1,466.64 um. The core follows the count whenever the floorplan check sees
utilization drift by more than a point.

- A south band 160 um tall holds the descriptor table (pins facing north),
  the scheduler, cfg_regs, the reset synchronizers and the clock entry.
- Above it, three lane strips of 451.9 um, lane 0 at the south. Each strip
  has its bank at the west end and its reorder buffer at the east end, both
  along the strip's north side in R0, with their pins facing south to the
  lane logic.
- An 80 um channel along the west edge holds ingest and its fan-out to the
  banks, and one along the east edge the merger.
- The macro rows close the vertical layers to global routing, so a net
  that joins the lanes' east ends to each other or to the merger crosses a
  row only beside its macros. Each reorder buffer therefore stands 100 um
  west of its halo's place against the merger's channel, which leaves a
  corridor of 130 um between buffer and channel (runs/route-detours.rst).
- Macros keep a halo of 30 um. Lane logic is kept in its strip by a placement
  region, which also holds the lane's own macros so that the placer never
  puts cells over them.
- Ingest and the merger are held in their channels by placement regions,
  like the lanes in their strips, until repair starts.
- Placement density is capped at 0.55, with a one-site gap between cells at
  every legalization, so that repair cannot fill the bins next to the
  macros. This leaves room for hold buffers at the SRAM inputs and for the
  ECO revision.
- Pins follow the data flow: coefficients on the west edge, the compressed
  stream on the east edge, AXI4-Lite, irq and the test ports on the south
  edge, clocks at the southwest corner.

Clock tree
----------

core_clk enters at the southwest corner and reaches 7,407 register and SRAM
clock pins spread over the whole 2,122 x 1,516 um core. The farthest of
them, in the northeast reorder buffer and the merger, lie about 3.5 mm of
Manhattan distance from the pin. The tree must stay within 2.7 ns of
insertion and 0.6 ns of skew at the slow corner. cfg_clk enters beside it
and clocks 109 registers in the south band.

The tree builder, left to itself, put a single root in the middle of the
core and balanced the ungated registers against the deepest gated branch
with chains of delay buffers. Its tree read 2.74 ns and 0.42 ns on the
placement estimate and 3.22 ns and 1.01 ns once routed and extracted. We
therefore build the upper levels by script (flow/clock_trunk.tcl) and leave
the builder only the leaves:

=============  ====================================================  =====  ==============
part           structure                                             cells  slow (ns)
=============  ====================================================  =====  ==============
trunk          sg13g2_buf_16 at the pin, then one every 450 um east  5      0.77
               along the south band and north to the middle of the
               rows
branch         one sg13g2_buf_16 per row (south band, three lane     4      0.24
               strips) in the middle of the core width, at the
               height of the row's sinks
tap            one sg13g2_buf_16 per quarter of the core width in    15     0.19
               each row, at its sinks' centroid
leaves         the builder's clusters of at most 8 within 60 um,            0.43
               three levels from a tap to a clock gate
clock gate     the one gate level of the RTL (sg13g2_slgcp_1)        393    0.21
gated leaves   the builder's tree of each gated net                         0.29
=============  ====================================================  =====  ==============

The figures are the slow-corner stage delays of the trial ``trunk3`` on the
placement of run ``route7`` (placement estimate, clock nets as Metal4), so a
gated register sees about 2.1 ns. The rest of the design is balanced to the
gated registers:

- Ungated registers sit behind a buffer of their own at each tap, each SRAM
  clock pin behind one beside its macro.
- Gates with more than 32 registers hang on the branches, one level above the
  taps, behind a buffer of their own. Each lane gate (790 registers spread
  over its whole strip) sits at its branch point and drives one tap per
  column through an sg13g2_buf_16.
- A gate whose registers lie in groups more than 300 um apart (single
  linkage) gets a copy of itself at the centre of each further group of two
  or more registers, with the same clock, enable and test enable, before the
  tree is built: 70 gates and 72 copies on the placement of run runH, most of
  them word gates whose three word_slot registers sit away from the other
  eight, and the three descriptor gates, whose four last_plane registers lie
  1,500 um from the other 53. The tree builder moves each gate that drives
  one of its root nets to the middle of its registers; after it, the buffer
  ahead of each large gate moves beside its gate again, and a gate that the
  builder cloned gets a buffer and a balance group of its own
  (runs/clock-gates.rst).
- The builder can leave the root buffer of a gate's own tree where the gate
  stood before it moved, so the gate, of the kit's weakest drive, drives a
  long wire (256 um and 3.33 ns of insertion in run runY). After the tree is
  built, every gate tree root more than 20 um from its gate is put beside
  it (runs/runY.rst).
- After the tree is built, each of these groups is delayed to the mean
  arrival of the gated registers by sg13g2_buf_4 stages of about 0.13 ns.
- cfg_clk gets its own trunk to its registers and is delayed the same way,
  so that the paths between the two clocks see the trees end together. The
  own check judges the skew over both clocks' sinks.

The trunk, branch and tap nets are routed with double width and spacing on
Metal4 and Metal5, and every clock net is kept on Metal3 to Metal5. The
placement estimate read 0.48 ns short of the routed extraction on the
builder's tree, most of it on leaf wires that the estimate takes as Metal4.
The trial's 2.40 ns and 0.45 ns leave 0.30 ns of insertion and 0.15 ns of
skew for that. The routed figures are in the run records.

The last round of the post-route ECO stage may lend a register time from
the paths it launches: where sizing leaves a setup path under 0.2 ns and
the capturing register launches its own paths with that much to spare, one
sg13g2_buf_2 at a time (about 0.1 ns at slow) goes ahead of its clock pin,
never past the latest register clock of the design, so that insertion and
skew stay as the tree left them (flow/useful_skew.tcl). The interleaver's
registers are clocked 0.13 to 0.36 ns earlier than the coders' fill
registers behind their clock gates, which launch its longest paths
(runs/eco-rounds.rst, trials E20 to E22).

RTL freeze
----------

The RTL is frozen at commit 8c110cf. Later RTL changes need a reason from a
report, a review or a failing test. Since then two changes were made: the
skid buffer behind m_cmp_tready (332ddbc), for review finding R-1, which
adds 124 cells, and the lane's own register of the merger's reads (0bb0908),
so that no merger register reaches a coder gate enable in one cycle (run2
missed that path by 0.91 ns on global-route parasitics), 27 cells more. The
third change is the interleaver and coder timing work (7da7dd1): the routed
design of run3 missed setup by 3.7 ns in the interleaver's write word, its
rule picks and the coders' slot and reservation tests, which ran through
about ten levels of single-drive gates. The coders' reservation and
completion tests are sums of register terms, the rule picks use at-least-k
terms, slot offsets come from a two-bit register per coder, and the write and
flush picks share one lowest-bit function. Standard-cell area at synthesis
grows by 2.4%, utilization at global placement reads 53.77%, and every
boundary event of a lane falls in the same cycle as before in all twelve
bench runs (runs/interleaver-timing.rst). The fourth change (995c8b4)
removes state that synthesis had merged away, so that sign-off's rtl check
can pair every register: the interleaver held the bins still to code and the
bins of the current step in two registers whose bit 0 always held equal
values, and the coder numbers of bin 0 for later steps, which no later step
reads (bin 0 is always coded first); it now keeps only the later bins 1 to 3
and their coder numbers (step_later, step_coder[15:4]). The merger's lane_q
always equalled turn_q while a packet was under way and is gone. Bit 0 of
the interleaver's write pick always equalled pending[0] (coder 0 is the
lowest whenever it is pending), so that bit is now pending[0] itself. Sign-off's
rtl check had failed on 19 RTL bits with no netlist register (run runD). The
bench, coverage and mutants (same two survivors, both proved) pass on it.
The fifth change (ea3c77f) mends two faults that the bench tests
reset_access and lanes_busy found. The scheduler took a register access
from the cfg side in the first cycle of a core reset, when its run state and
counters had already cleared but the request had not, so a TABLE write with
RUN set was done and register reads returned zeros, all with OKAY. The
request is now taken only outside the core reset. Ingest set s_coef_tready
from its skid buffer alone and took beats of a new segment while every lane
was busy, so TAKEN and RUN waited thousands of cycles for a lane. A beat that
needs a lane is now offered ready only while a lane is free, unclaimed and
not wanted by a beat that waits in the stage or skid register. The workload
segment takes 4,284.2 cycles instead of 4,283.5.
The frozen RTL gives:

==========================================  ==============================
quantity                                    value
==========================================  ==============================
cells at synthesis                          59,764 (7 of them SRAMs)
standard-cell area at synthesis             827,279 um2
standard cells at global placement          920,296 um2, scan flops in
die                                         2,142.24 x 1,538.46 um
core                                        2,122.08 x 1,515.78 um (1.400:1)
utilization at global placement             53.13%
scan                                        8 chains of 938 or 939 flops
==========================================  ==============================
