fairywren-dfe specification
===========================

fairywren-dfe equalizes the uplink of a fixed-wireless base station sector. The radio FPGA sends
fractionally spaced samples of four antennas over a DDR port. For each of two spatial streams the chip
filters all four antennas, subtracts the feedback of both streams' past 64-QAM decisions, slices, and
adapts every weight once per symbol by sign-error LMS. The decisions go back to the FPGA over a 4-bit
SDR port. The core runs at 140 MHz and keeps the weights of 16 subscriber links in on-chip SRAM. Idle
power matters because the sector card runs from Power-over-Ethernet and most sectors are idle at night.

We build one flat level, ``dfe_chip``, which holds the pad ring and one ``dfe_core``. The size is set by
the parameter ``LANES`` of ``dfe_core`` (2 as built, 4 accepted). The interface specification gives
what is seen at the ports and registers.

Function
--------

A frame on the sample port is one symbol: two samples of each antenna at 10-bit I and Q. ``smp_rx``
captures it on both edges of the forwarded clock, checks its strobe pattern and writes it whole into
the asynchronous input FIFO ``smp_fifo``. On the core side, ``seq`` runs one pass per frame. A pass
writes the frame's two samples into the delay line, reads a 12-sample window of every antenna at the
programmed offset, and runs the feedforward filter on the ``fff_lane`` units, 8 complex taps per antenna
and stream. ``fff_sum`` adds the lane sums. During the pass ``fbf`` adds the older feedback terms, and
at the end ``slicer`` subtracts the newest feedback terms of both streams and slices both streams in
one core cycle. The decision word goes into ``dec_fifo`` and ``dec_tx`` sends it as four nibbles.

LMS runs inside the same pass. Every weight read for symbol n first receives the update of symbol n-2
and is then used and written back, so no extra memory pass is needed.

The per-stream symbol rate is 140 MHz x LANES / 64, which is 4.375 Msym/s at the two lanes that we build
and 8.75 Msym/s at four. We chose the lane count by the size rule of the plan: the first synthesis at four
lanes gave 47,309 logic cells (buffers and ties aside) and the same flow at two lanes 34,975, the nearer
to the estimate of 31,000. The run record of the cell count gives both. Both figures predate
the 32-word input FIFO, which adds 1,392 flip-flops at either lane count. The host reads the lane count in the
register ``CONFIG``.

Number formats
--------------

Every right shift is arithmetic (it rounds toward minus infinity). The two LMS steps are the only
values that round to nearest, with ties away from zero (section on LMS). The weight accumulators saturate and the slicer clamps its index. Nothing else saturates, so every other
intermediate value must be carried wide enough never to overflow (table below). Wider carries give
identical results.

=====================  ===================================================================================
quantity               format
=====================  ===================================================================================
sample component       10-bit two's complement
sample word            80 bits, antenna a (0 to 3) at [20a+19:20a], I at [20a+19:20a+10], Q at [20a+9:20a]
weight accumulator     16-bit two's complement per component, saturating to [-32768, 32767]
weight word            32 bits, I accumulator at [31:16], Q accumulator at [15:0]
applied weight         accumulator >>> 2, 14 bits
LMS step               rnd(v, mu), v / 2^mu rounded to nearest, ties away from zero
decision level         odd integer from -7 to 7 per component
decision code          6 bits {idxI[2:0], idxQ[2:0]}, idx in two's complement, level = 2 idx + 1
error sign             +1 when the error is zero or positive, -1 otherwise, per component
=====================  ===================================================================================

=======================================  =============
value                                    minimum width
=======================================  =============
complex product, weight times sample     25 bits
sum of 32 products before the shift      30 bits
feedforward output y                     22 bits
feedback sum F                           22 bits
slicer input z                           23 bits
=======================================  =============

Equalizer arithmetic
--------------------

The model and the RTL implement exactly the following. Symbol n is one frame. Its burst index b counts
the frames of its burst from 0. Stream s is 0 or 1, and so is the source stream src of a feedback term.
The complex product is (a + jb)(c + jd) = (ac - bd) + j(ad + bc), computed on exact integers.

Feedforward output of stream s, with w14 the applied feedforward weight and x_a(p) the sample of
antenna a at window position p, which is zero where masked (section on the window below)::

    y_s = ( sum over a = 0..3, t = 0..7 of  w14[link][a][s][t] * x_a(t) ) >>> 8

The shift applies to the whole sum, so lane sums are carried exact and shifted once in ``fff_sum``.

Feedback sum and slice, with b14 the applied feedback weight and d_src(n-k) the level of an earlier
decision::

    F_s   = sum over src = 0..1, k = 1..6 of  b14[link][s][src][k] * d_src(n-k)
    z_s   = y_s - F_s
    idx   = clamp(z >>> 10, -4, 3)            per component (I from the real part, Q from the imaginary)
    level = 2 idx + 1
    d_s(n)   = levelI + j levelQ
    err_s(n) = level * 512 - z                per component

d_src(n-k) is zero, and adds no term, when k > settled, that is when symbol n-k is not in the burst of
symbol n or is a warm-up pass (section on warm-up passes). At offsets 0 and 1, settled = b. The
decision code of stream s is {idxI[2:0], idxQ[2:0]}.

LMS
---

Weights used for symbol n are the stored weights updated with the error signs of symbol n-2, when an
update applies. An update applies when settled >= 2, the burst's ``lms_on`` is set (section on bursts) and
``CTRL.lms_en`` is 1. When it applies, the updated word is used and written back. Otherwise the stored
word is used and nothing is written.

With sgnI and sgnQ the error signs of err_s(n-2) of the destination stream s, the feedforward weight
W of stream s, antenna a and tap t is updated with xo = x_a(t+4) of symbol n, which is the sample that
met the weight at symbol n-2::

    stepI = rnd(sgnI * xoI + sgnQ * xoQ, mu_ff)
    stepQ = rnd(sgnQ * xoI - sgnI * xoQ, mu_ff)
    W     = sat16(W + step)                          per component

The feedback weight B of destination s, source src and tap k is updated with dd = d_src(n-2-k), which
is zero unless k + 2 <= settled::

    stepI = rnd((sgnI * ddI + sgnQ * ddQ) << 4, mu_fb)
    stepQ = rnd((sgnQ * ddI - sgnI * ddQ) << 4, mu_fb)
    B     = sat16(B - step)                          per component

rnd(v, mu) divides by 2^mu and rounds to nearest, ties away from zero::

    rnd(v, 0)  = v
    rnd(v, mu) = (v + 2^(mu-1) - 1) >> mu            when v < 0
    rnd(v, mu) = (v + 2^(mu-1)) >> mu                otherwise

For example rnd(-150, 6) = -2, rnd(50, 6) = 1, rnd(-3, 1) = -2 and rnd(-5, 2) = -1. We round because
a floored step (v >>> mu) drifts every weight by half an LSB per update, whatever the error, so a tap
that sees only noise walks steadily downward. In a model run of one long burst on one link
with floored steps, the weights walked until about nine decisions in ten were wrong after 5,000
symbols. The feedback step is exact at the reset value mu_fb = 4, but not above it.

``mu_ff`` and ``mu_fb`` are fields of CTRL with reset values 6 and 4. They are used as they stand in
each cycle, not held per pass (interface specification). The first o // 2 + 2 passes of a burst write
nothing, and the errors of a burst's last two symbols are never applied, because the next
burst starts again at b = 0. Since the update of tap k needs d(n-2-k), back to d(n-8), ``fbf`` keeps
the last eight decisions of each stream.

The error signs of n-2 and the decision history are latched in cycle 0 of each pass, because the
decision and error of n-1 arrive during it (cycle 9 at both lane counts, pass schedule below).

Bursts and tags
---------------

Each frame carries the tags link[3:0] and first (F) from the wire, and loss (L), which ``smp_rx``
sets. ``seq`` keeps the current link, the burst index b (saturating at 63) and ``lms_on``.

=================================================  ==========================================================
frame                                              effect in seq
=================================================  ==========================================================
F set                                              burst start, b = 0, link taken from the frame, lms_on = 1
F clear, link differs from the current link        burst start with lms_on = 0
first frame after any reset of seq                 burst start with lms_on = 0 (lms_on = 1 if F is set)
L set, F clear                                     lms_on = 0 for the rest of the burst, b keeps counting
L and F both set                                   as F alone, because the loss lies before the new burst
=================================================  ==========================================================

``smp_rx`` sets L on the next frame that it writes after it dropped any frame, for whatever reason
(full FIFO, framing error, core datapath or sample port in reset, MBIST, ``CTRL.run`` = 0). The first
frame written after any reset of either side also carries L. LMS therefore stops at the point of loss
and resumes only at a start marker. A link change without a start marker starts a burst with LMS off.

At every burst start ``seq`` also takes the window offset from ``OFFSET`` for the whole burst.

Every processed frame gives one decision word, tagged with the link of its own frame. Each symbol
carries its own burst index down the pipeline, and the feedback terms and updates of symbol n use
d(n-k) only for k <= settled (section on warm-up passes). When bursts follow back to back, the last symbol of the first burst keeps its
full feedback, and the second burst sees none of its decisions.

Delay line, window offset and masking
-------------------------------------

Every frame that the core processes writes its two samples into the delay line at a global sample
index counted modulo 256: sample 0 (beats 0 to 4) at 2m and sample 1 (beats 5 to 9) at 2m+1, where m
counts processed frames. ``u_dly_lo`` holds bits 47:0 of the sample word and ``u_dly_hi`` bits 79:48.

The window offset o is ``OFFSET[5:0]`` (0 to 63 samples), taken when the frame's tags show a burst
start and kept for the whole burst. A write to ``OFFSET`` in mid-burst therefore applies from the next
burst. The pass of
frame m, with burst index b, takes window position p (p = 0 is newest) from global index
2m + 1 - o - p. A position whose sample lies before the burst's first sample reads as zero::

    x(p) = 0   when  p > 2b + 1 - o

With this masking one link's samples never meet another link's weights. The offset delays the
decision within the burst's own stream. The last o samples of a burst never reach position 0, and
nothing drains at the burst end. Masked positions are read like the others and replaced by zero in
the lanes. They are never used as data, so the delay line needs no clearing after reset.

Warm-up passes
--------------

With an offset of 2 or more, the first o // 2 passes of a burst read only masked positions. Their
window is all zero, so y = 0, and because they get no feedback, z = 0 and both streams slice to code
0. Their decision words still go out as warm-up words, with code 0 in both streams (the word is
link x 4096). They carry no symbol.

Feedback and LMS count passes from the first full pass::

    settled = b - o // 2

The feedback of symbol n uses d_src(n-k) only for k <= settled, an update applies only when
settled >= 2, and the feedback update of tap k uses d_src(n-2-k) only when k + 2 <= settled. A warm-up
decision therefore never enters a feedback term or an update. Without this rule, at o = 4 the two
all-zero passes of a burst fed their decisions into the next ones, and with a two-symbol echo the first
18 symbols of a burst were all wrong in a model run. At offsets 0 and 1 there is no warm-up pass.

Because of the offset, the last o // 2 symbols of a burst are decided only by later passes of the same
burst. The source therefore sends o // 2 padding frames at the end of every burst, with the burst's
link and without F. Their samples never reach a window position that is used, so their content is
free. A burst of N symbols then gives N + o // 2 decision words: the o // 2 warm-up words first, then
the decisions of the N symbols in order. The receiver discards the warm-up words.


Sample port strobe
------------------

A frame is 5 ``smp_clk`` cycles of two beats each, the rising-edge beat first. Frames start on a rising
edge and may follow back to back or with gaps of whole cycles, in which the strobe is 0.

=============  ===============  ================
frame cycle    rising beat      falling beat
=============  ===============  ================
0              1                F
1              0                link[3]
2              0                link[2]
3              0                link[1]
4              0                link[0]
=============  ===============  ================

The start pattern is a 1 on a rising beat. Every tag bit travels on a falling beat, and rising beats
are 0 in every other cycle of a frame and in gaps, so no other strobe bit can form the pattern, whatever
the link or marker. Because ``smp_rx`` captures rising and falling beats in separate flops, it cannot
confuse the two. A 1 on a rising beat in cycles 1 to 4 is a framing error. The bit layout of the data
beats is in the interface specification.

Rate contract
-------------

The core takes one frame per 64/LANES core cycles (16 at four lanes, 32 at two). Back-to-back frames
arrive every five ``smp_clk`` cycles, which at most periods is faster, so the source must keep to this
bound: every interval of T core cycles holds at most T x LANES / 64 + 6 frames, and a frame counts in
the interval when all five of its ``smp_clk`` cycles lie in it. From an empty FIFO at 50 MHz this allows
48 back-to-back frames at four lanes and 10 at two. The count grows as ``smp_clk`` slows (28 at two lanes
with a 36 ns period, 160 at 44 ns), and above 45.7 ns at two lanes and 22.9 ns at four the source cannot
run ahead of the passes at all.

``smp_fifo`` holds 32 words (16 frames) at either lane count. Besides the contract's surplus of six
frames (12 words), the write side still counts as used the words of the frame whose pass has started,
which leave only in pass cycles 11 and 13, and the pops that have not yet come back through the read
pointer's two-flop synchronizer. That synchronizer takes 2 to 3 ``smp_clk`` cycles, so the lag grows
with the ``smp_clk`` period and is largest near the slowest period at which the source can still run
ahead. The count that ``seq`` reads is five bits wide and saturates at 31.

``make check-rate-contract`` runs the contract's limit in RTL simulation at 140 MHz over the ``smp_clk``
range at both lane counts, and again with three-flop pointer synchronizers as a stand-in for
synchronizers that resolve a cycle late. No frame is dropped, and the write side's count peaks at 16 of
the 32 words at either lane count with either synchronizer. From an empty FIFO at 50 MHz, 111 to 112
back-to-back frames are kept at four lanes and 26 at two, against the contract's 48 and 10.

The sector card keeps to the contract by deriving both clocks from one reference or by pacing its
bursts. A frame that finds fewer than two free words is dropped whole (interface specification, full
input FIFO).

Pass schedule
-------------

``seq`` starts a pass when the FIFO holds a whole frame beyond the words still owed to passes already
started, ``dec_fifo`` has room for its word beside the words that passes in flight still owe (one at
two lanes, two at four, since a pass writes its word 64/LANES + 15 cycles after it starts, and a word
written in the cycle of the decision still counts as owed) and the datapath is not held. It decides in the last cycle of a pass
period, and while nothing runs it checks in every cycle. Back-to-back passes start every 64/LANES
cycles, and each pass overlaps the next one with its tail (the last write-backs, the lane sum and the
slice).

Cycles are counted from the cycle in which the pass's first weight read is presented at port A (cycle
0). A memory access is given in the cycle in which the macro's inputs are presented, one cycle after
``seq`` drives it, and a FIFO pop in the cycle in which the read pointer moves and the delay line takes
the head word. All lanes and both feedback memories run on this one count, because no register stage
sits between ``seq`` and any lane. Samples cross the macro rows from the delay line's output register
straight into the lane window registers, and lane sums go from the lane accumulators into the capture
register of ``fff_sum``, so each crossing has a full cycle.

===========================================  =========  =========
event of pass n                              LANES = 4  LANES = 2
===========================================  =========  =========
start decided in seq                         -7         -7
frame tags read at the FIFO head, no pop     -2         -2
history and error signs of n-2 latched       0          0
feedforward weight reads, port A of u_wff    0 to 15    0 to 31
feedback weight reads, port A of u_wfb       4 to 15    20 to 31
word 0 (sample 0) leaves smp_fifo            11         22
word 1 (sample 1) leaves smp_fifo            13         27
sample 0 written into the delay line (2m)    20         24
sample 1 written into the delay line (2m+1)  21         28
last write-back on port B                    18         34
lane sums captured in fff_sum                21         37
slice of both streams                        24         40
decision word written into dec_fifo          25         41
===========================================  =========  =========

Delay line
~~~~~~~~~~

The window is read in the order 11, 7, 10, 6, 9, 5, 8, 4, 3, 2, 1, 0, in these cycles:

===============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
window position  11   7    10   6    9    5    8    4    3    2    1    0
===============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
LANES = 4        -5   -3   -2   -1   0    1    2    3    6    8    10   12
LANES = 2        -5   -3   -2   -1   1    2    5    6    13   17   21   26
===============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

* A word read in cycle c is registered beside the macro in c + 1, goes onto the sample bus in c + 2
  and sits in the lane's window registers from c + 4. Position t + 4 (for the update of tap t) is
  there by the cycle of tap t's first weight read, and position t (for the product) two cycles later.
* A lane holds at most five samples, one register for positions 11 to 8 and four for positions 7 to 0,
  used in turn. This also holds across back-to-back passes.
* At offset 0, positions 1 and 0 are the two words just popped from ``smp_fifo``, and at offset 1
  position 0 is word 0. These positions are not read from the macro. The popped word goes onto the
  sample bus in the cycle that the macro word would have used (read cycle + 2), because it is written
  into the macro only after it is needed.
* A write never meets a read in one cycle, and each write comes at least two cycles before the first
  macro read of its sample. At four lanes they fall in cycles 4 and 5 of the next pass.
* At four lanes the macro is busy in 14 of every 16 cycles at offsets of 2 and more, 13 at offset 1 and
  12 at offset 0.

Weight memories
~~~~~~~~~~~~~~~

Each lane presents one weight read per cycle. Word L + w is word w of the current link (L = link x 16),
and P + w is a word of the link of the previous pass. At four lanes, lane a reads ``u_wff[a]`` in cycle
c at word L + stream x 8 + tap, with tap = 7 - c // 2 and stream = c mod 2. At two lanes, lane l
reads ``u_wff[l]`` in even cycles and ``u_wff[l+2]`` in odd cycles, with tap = 7 - c // 4 and
stream = (c mod 4) // 2, so taps 1 and 0 of every antenna still close the pass.

A word read on port A in cycle c is written back on port B of the same memory in cycle c + 3, when the
pass updates: DOUT is registered in c + 1, the step is added and saturated in c + 2, and port B is
presented in c + 3. The same lag holds in ``fbf``. The last three write-backs of a pass fall in cycles 0
to 2 of the next pass. Each word is read once per pass, so port A and port B never address one word in
one cycle. At two lanes each ``u_wff`` memory is read in cycles of one parity and written in cycles of
the other.

Both feedback memories read the same word in each cycle, each for its own destination stream. The
order is taps 6 to 2 of source 0, taps 6 to 2 of source 1, then tap 1 of source 0 and tap 1 of source 1.
``fbf`` accumulates the ten older terms, and turns the two tap-1 words into the multiples 1, 3, 5 and 7
of the tap. Both are ready in cycle 64/LANES + 3 (19 at four lanes), and the slice uses them in cycle
64/LANES + 8.

The tables give one period with passes back to back: pass n of link L follows pass n-1 of link P. Port B
shows a write-back only when its pass updates. The last column gives the latch of pass n and the tail of
pass n-1.

Four lanes (lane a, antenna a):

=====  ============  ============  =============================  ==========  =================  ============  ==================================
cycle  u_wff port A  u_wff port B  delay line                     smp_fifo    u_wfb port A       u_wfb port B  pass n-1 and pass n
=====  ============  ============  =============================  ==========  =================  ============  ==================================
0      L+7           P+9           read p9                                                       P+7           history and error signs latched
1      L+15          P+0           read p5                                                       P+0
2      L+6           P+8           read p8                                                       P+6
3      L+14          L+7           read p4
4      L+5           L+15          write 2m-2 (pass n-1)                      L+5 (src 0, k 6)
5      L+13          L+6           write 2m-1 (pass n-1)                      L+4 (src 0, k 5)                 n-1: lane sums captured
6      L+4           L+14          read p3                                    L+3 (src 0, k 4)                 n-1: lanes summed
7      L+12          L+5                                                      L+2 (src 0, k 3)   L+5           n-1: shift, older terms subtracted
8      L+3           L+13          read p2                                    L+1 (src 0, k 2)   L+4           n-1: newest terms, slice
9      L+11          L+4                                                      L+11 (src 1, k 6)  L+3           n-1: decision written
10     L+2           L+12          read p1 (not at offset 0)                  L+10 (src 1, k 5)  L+2
11     L+10          L+3           read p11 of n+1                pop word 0  L+9 (src 1, k 4)   L+1
12     L+1           L+11          read p0 (not at offsets 0, 1)              L+8 (src 1, k 3)   L+11
13     L+9           L+2           read p7 of n+1                 pop word 1  L+7 (src 1, k 2)   L+10
14     L+0           L+10          read p10 of n+1                            L+0 (src 0, k 1)   L+9
15     L+8           L+1           read p6 of n+1                             L+6 (src 1, k 1)   L+8
=====  ============  ============  =============================  ==========  =================  ============  ==================================

Two lanes (lane l serves antennas l and l + 2; [l] and [l+2] name ``u_wff[l]`` and ``u_wff[l+2]``):

=====  ============  ============  =============================  ==========  =================  ============  ==================================
cycle  u_wff port A  u_wff port B  delay line                     smp_fifo    u_wfb port A       u_wfb port B  pass n-1 and pass n
=====  ============  ============  =============================  ==========  =================  ============  ==================================
0      [l] L+7       [l+2] P+0                                                                   P+7           history and error signs latched
1      [l+2] L+7     [l] P+8       read p9                                                       P+0
2      [l] L+15      [l+2] P+8     read p5                                                       P+6
3      [l+2] L+15    [l] L+7
4      [l] L+6       [l+2] L+7
5      [l+2] L+6     [l] L+15      read p8                                                                     n-1: lane sums captured
6      [l] L+14      [l+2] L+15    read p4                                                                     n-1: lanes summed
7      [l+2] L+14    [l] L+6                                                                                   n-1: shift, older terms subtracted
8      [l] L+5       [l+2] L+6                                                                                 n-1: newest terms, slice
9      [l+2] L+5     [l] L+14                                                                                  n-1: decision written
10     [l] L+13      [l+2] L+14
11     [l+2] L+13    [l] L+5
12     [l] L+4       [l+2] L+5
13     [l+2] L+4     [l] L+13      read p3
14     [l] L+12      [l+2] L+13
15     [l+2] L+12    [l] L+4
16     [l] L+3       [l+2] L+4
17     [l+2] L+3     [l] L+12      read p2
18     [l] L+11      [l+2] L+12
19     [l+2] L+11    [l] L+3
20     [l] L+2       [l+2] L+3                                                L+5 (src 0, k 6)
21     [l+2] L+2     [l] L+11      read p1 (not at offset 0)                  L+4 (src 0, k 5)
22     [l] L+10      [l+2] L+11                                   pop word 0  L+3 (src 0, k 4)
23     [l+2] L+10    [l] L+2                                                  L+2 (src 0, k 3)   L+5
24     [l] L+1       [l+2] L+2     write 2m                                   L+1 (src 0, k 2)   L+4
25     [l+2] L+1     [l] L+10                                                 L+11 (src 1, k 6)  L+3
26     [l] L+9       [l+2] L+10    read p0 (not at offsets 0, 1)              L+10 (src 1, k 5)  L+2
27     [l+2] L+9     [l] L+1       read p11 of n+1                pop word 1  L+9 (src 1, k 4)   L+1
28     [l] L+0       [l+2] L+1     write 2m+1                                 L+8 (src 1, k 3)   L+11
29     [l+2] L+0     [l] L+9       read p7 of n+1                             L+7 (src 1, k 2)   L+10
30     [l] L+8       [l+2] L+9     read p10 of n+1                            L+0 (src 0, k 1)   L+9
31     [l+2] L+8     [l] L+0       read p6 of n+1                             L+6 (src 1, k 1)   L+8
=====  ============  ============  =============================  ==========  =================  ============  ==================================

SPI weight accesses use port B only in the slots that the interface specification gives: while the
equalizer is idle, or in a cycle where no pass of burst index 2 or more can still write back. A pass
whose tags have not been read yet counts as one that writes back. The access is held one more cycle
when port A presents the same word in the cycle the access would use. Three lanes cannot share four
antennas evenly, so ``LANES`` takes only 2 or 4.

Latency
-------

We count latency from the pop of the last sample of the frame that starts a pass (word 1 leaving
``smp_fifo``) to the write of that pass's decision word into ``dec_fifo``. The customer's requirements
(fixed latencies) allow at most 26 core cycles, at every window offset. The RTL keeps the worst value in
``LATMAX``. At four lanes the chain is:

===============================================  =====  ======
step                                             cycle  cycles
===============================================  =====  ======
second word popped                               13
last weight read presented at port A             15     2
weight DOUT registered beside the macro          16     1
LMS step added and saturated                     17     1
complex products                                 18     1
products combined into one complex term          19     1
lane accumulator                                 20     1
lane sums captured in ``fff_sum``                21     1
sum over the lanes                               22     1
shift by 8, older feedback terms subtracted      23     1
newest feedback terms and slice, both streams    24     1
decision word written into ``dec_fifo``          25     1
total                                                   12
===============================================  =====  ======

At two lanes the second word is popped in cycle 27 and the last weight read comes in cycle 31, so the
same chain gives 14 (decision written in cycle 41). The schedule is fixed, so every pass has this
latency. RTL simulation against the model measured 12 cycles at four lanes and 14 at two. The slicer loop
(a mux of tap multiples, a five-input carry-save sum, a carry-propagate add and the slice) closes in one
cycle with no timing exception, about 5.3 ns of 6.6 ns usable at the slow corner.

The window offset is a programmed delay and not part of the latency. Pass m decides on global sample
2m + 1 - o at window position 0, so the decided samples are o / 2 symbol periods older than the frame
that starts the pass, while the pass itself keeps the chain above. Counted from the window's newest
sample instead, the 256-sample delay line could serve no offset above 1 within 26 cycles.

Resets
------

A reset of one part never lets a port accept a transfer while the logic behind it is in reset. Only
``rst_n`` clears FIFO pointers, on both sides at once. A software reset of one side flushes instead: the
reading side discards words one per cycle and the writing side stops at a frame boundary, so the other
side never sees a pointer jump, a phantom word or a replay.

=============  ============================  ==================================================  ==========================
reset          source                        clears                                              minimum length
=============  ============================  ==================================================  ==========================
rst_n          pad, asynchronous assertion   every flop except the TAP's, the retimed MBIST      200 ns (10 smp_clk cycles)
                                             start strobe and the spi_cs_n synchronizer,
                                             including both FIFOs' pointers and the core_clk
                                             end of the MBIST start, released through rst_sync
                                             in core_clk and smp_clk
trst_n         pad, asynchronous assertion   the TAP (as do 5 TCK cycles with TMS high) and the  100 ns (one TCK cycle)
                                             retimed MBIST start strobe, both on tck
dp_reset       CTRL[2], level                seq, delay-line control, lanes, fbf, slicer         64 core cycles
sp_reset       CTRL[3], synchronized         smp_rx and dec_tx                                   16 smp_clk cycles
=============  ============================  ==================================================  ==========================

The minimum lengths cover every synchronizer and the in-flight words of a frame (two words, two
synchronizer stages each way). A software reset is a register bit, set by one SPI frame and cleared by
another, so it always lasts at least 2.4 us at 10 MHz, far above its minimum.

What each reset does in mid-traffic:

* ``rst_n`` abandons every transfer. The pass in progress gives no decision, and pending weight
  accesses and write-backs are lost. The SRAM contents are not cleared, but a word being written in
  the cycle in which ``rst_n`` falls may be corrupt, because the assertion is asynchronous to the SRAM
  clock. The host therefore rewrites the weights after a reset in traffic.
* ``trst_n`` abandons a TAP shift. EXTEST and SCAN end, so the pads return to the core. An MBIST run
  continues.
* ``dp_reset`` ends every pass in progress, two where a pass's tail overlaps the next, without a
  decision. Only a decision word due in the first cycle of the reset is still written. Write-backs not
  yet presented are dropped, so each weight word holds its value from before or after the interrupted
  update. The core side of ``smp_fifo`` discards words, ``dec_fifo`` is not written, and ``smp_rx``
  drops frames.
* ``sp_reset`` lets a frame that is being written into ``smp_fifo`` complete and drops later frames.
  The word on the decision port is cut: ``dec_valid`` is low from the first ``smp_clk`` cycle in
  which ``dec_tx`` sees the reset, and its remaining nibbles are never sent. ``dec_fifo`` is drained
  one word per cycle, and the core keeps processing the frames it holds.

What the first access after each reset sees:

* After ``rst_n``, registers read their reset values (``CTRL.run`` = 0). The SPI slave is armed once
  it has seen ``spi_cs_n`` high through its own synchronizer, which has no reset and so follows the pin
  during the reset. A frame whose ``spi_cs_n`` fell 5 ns or more before the release is therefore
  ignored whole, with ``spi_miso`` undriven, and a frame whose ``spi_cs_n`` falls 15 ns (two
  ``core_clk`` periods) or more after the release is accepted, with the frame timing of the interface specification. Without metastability
  the level of ``spi_cs_n`` at the first ``core_clk`` rising edge after the release decides, and the
  two periods cover one more cycle lost to metastability in ``rst_sync``. Between 5 ns before and
  15 ns after the release a frame is accepted whole or ignored whole, and the 5 ns cover the skew
  between the ``rst_n`` and ``spi_cs_n`` input paths. ``smp_rx`` waits for a start
  pattern, and the first frame written carries L.
* After ``trst_n``, the TAP is in Test-Logic-Reset with IDCODE in the IR. The core is unaffected.
* After ``dp_reset``, registers and weights are as before. A pending weight access was served during
  the reset. The first frame written after the release carries L and starts a burst, with LMS on only
  if F is set.
* After ``sp_reset``, ``smp_rx`` waits for a start pattern and the first frame written carries L. The
  first symbol sent is a whole word written after the release.

The TAP raises its MBIST start strobe on the falling TCK edge in Update-DR. A tck flop,
``tap_mbist_start_n``, inverts it and retimes it onto the rising edge that leaves Update-DR (E below),
so the strobe is low for one TCK period from E, at least 14 ``core_clk`` cycles. ``trst_n`` clears this
flop to 1. ``strobe_sync`` takes the strobe into ``core_clk`` through a two-flop synchronizer and an
edge flop, and a one-cycle pulse on the falling edge of the synchronized level is registered in
``tap_mbist_start_core``, which starts MBIST. These three flops are on the core reset and clear to 0,
the strobe's active level. No ``core_clk`` flop takes ``trst_n``.

* ``rst_n`` clears the ``core_clk`` end of the start together with MBIST, also with ``core_clk``
  stopped. A strobe that is already low at the release gives no falling edge, so it starts no run,
  however long TCK then stays in Run-Test/Idle. A start held in Update-DR across ``rst_n`` has no
  strobe until E, so it runs at E and the bounds below count from that edge.
* ``trst_n`` clears only the TAP and the retimed strobe. It may fall at any time, and it never starts
  or stops a run. MBIST's start input never changes off a ``core_clk`` edge.
* Neither reset can make the synchronized level fall, so ``rst_n`` alone, ``trst_n`` alone, or both in
  either order start no run that the TAP did not request.

MBIST's start input rises two to three ``core_clk`` periods after E (14.3 to 21.4 ns), and MBIST goes
busy one period later (at most 28.6 ns). Metastability in the synchronizer can add one period, and the
pad and clock tree delays add about 1 ns. A start needs ``core_clk`` running during the TCK period after
E, while its strobe is active, and is lost without it.

The outcome of a start around a reset depends on the time of E, with R the release of ``rst_n``. The
``rst_n`` rows hold at any TCK rate and with TCK stopped in Update-DR or in Run-Test/Idle.

======  ==============================================  ======================================
reset   time of E                                       outcome of the start
======  ==============================================  ======================================
rst_n   40 ns or more before rst_n falls                a run starts, and rst_n stops it
rst_n   after rst_n falls, up to 10 ns after R          lost
rst_n   22 ns or more after R, core_clk running         exactly one run
rst_n   between these bounds                            one run or none, never two
trst_n  at or after the fall of trst_n                  lost
trst_n  15 ns or more before trst_n falls               exactly one run
trst_n  less than 15 ns before trst_n falls             one run or none, never two
======  ==============================================  ======================================

The 22 ns bound leaves 0.6 to 1.6 ns of margin by the design review's estimate on release 1.0's delays
(RG3-6), and no timing constraint holds that margin. ``trst_n`` must be low at power-up, with
``rst_n``, so that the TAP and the retimed strobe start known.

Resets together follow from these. ``rst_n`` clears CTRL, so it ends both software resets. ``dp_reset``
and ``sp_reset`` together drain both FIFOs and may be released in either order. ``trst_n`` and
``rst_n`` clear separate logic, and the MBIST start crosses from the one to the other as above. MBIST
holds the datapath in the ``dp_reset`` state for its whole run, so the first frame after a run is
handled as after ``dp_reset``.

Floorplan
---------

The core is sized at the specification's 53% starting utilization, cells and macros over the core area
at the floorplan stage. The floorplan script also computes the sides that the macro rows and columns
need and reports which of the three binds.

======================================  ==================  ==================
item                                    size (um)           area (um2)
======================================  ==================  ==================
RM_IHPSG13_2P_256x32_c2_bm_bist (x6)    702.83 x 136.97     96,267 each
RM_IHPSG13_1P_256x48_c2_bm_bist         596.48 x 118.78     70,850
RM_IHPSG13_1P_256x32_c2_bm_bist         416.64 x 118.78     49,488
all eight macros                                            697,938
standard cells (31,000 at 16 to 18)                         496,000 to 558,000
hold repair on SRAM inputs                                  18,000
======================================  ==================  ==================

With the synthesized netlist and its scan flops (815,364 um2 of cells, run R33) the 53% side is
1,689.8 um. The core takes the nearest whole sites and rows, 3,520 sites and 447 rows, so it is
1,689.60 x 1,689.66 um and starting utilization is 53.0%. The floorplan check holds that figure within
the rounding to sites and rows (52.87% to 53.13%) and lets timing repair at placement add 5% to the
target, 58%, on the placed database. The clock tree and the ECO stages add more: in R33 cells and macros
fill 59.2% of the core after the clock tree stage and 59.5% at sign-off. The
widest macro row is two 2P macros, 1,405.66 um. A column holds one 2P and the 256x48 macro turned,
702.83 + 2 + 596.48 = 1,301.31 um, and with the two rows (2 x 136.97 um), 20 um of clearance at each end
and a row of rounding at each, it needs 1,622.8 um. Neither binds.

The die adds 370 um a side: a 50 um margin for the core ring (two TopMetal rails of 10 um with the 5 um
spacing of TM2.bR, plus clearances), the 180 um pad, and 140 um for the 70 um bond pad and the seal-ring
offset. The die is 2,430 um square (5,904,900 um2, against the goal of at most 5,920,000 um2). Thirteen
80 um pads and two 180 um corners need 1,400 um a side, so the pad ring does not bind. The die leaves
15,100 um2 of the goal, so about 3,200 um2 more cells would take the nearest row count over it. The
script then takes the site or row below, which keeps starting utilization within the check's band.

Macros, from north to south:

1. ``u_wff[0]`` and ``u_wff[2]`` abutted at the middle of the north core edge, pins facing south (R0).
2. The west column on the west core edge: ``u_wfb[0]`` on top and ``u_dly_lo`` below it, 2 um apart,
   turned R90 so that their pins face east.
3. The east column on the east core edge: ``u_wfb[1]`` on top and ``u_dly_hi`` below it, 2 um apart,
   turned MXR90 so that their pins face west.
4. ``u_wff[1]`` and ``u_wff[3]`` abutted at the middle of the south core edge, pins facing north (MX).

Each column is centred between the rows and snapped to whole rows. The west column leaves 57 and 52 um
to the north and south rows, and the east column 148 and 143 um. The rows end 142 um short of the west
and east core edges, about 5 um past the columns' inner edges.

At two lanes lane l owns ``u_wff[l]`` and ``u_wff[l + 2]``, so each lane's pair shares a row. All logic
lies in one region of about 1,415 x 1,413 um between the rows and columns, with no placement blockage
and no wiring gap, so the placer puts every unit next to the macros that it reads and writes. In the
earlier plan the feedback and delay-line macros formed two middle rows with a 280 um gap at the centre.
Every net between the two channels passed that gap (266 on the R15 placement), the gap set the core at
1,686 um (51%), and at the 223 um that a 53% core leaves it overflowed in global routing (runs R08, R09
and F1). Macro turns and pin sides are held by the floorplan check.

Every SRAM pin lies on one long edge on Metal2, and the SRAMs obstruct Metal1 to Metal4, so only Metal5
(east to west) routes over them. The east and west signal pads therefore reach the logic over a column
on Metal5, about 137 um. A turned SRAM's pins stand on a vertical edge at a pitch of 0.51 um or more, and
the router reaches them with short Metal2 stubs and Metal3. The macro halo of 10 um keeps rows and cells
away from every macro, and the 2 um between the macros of a column keeps their edge shapes apart: abutted,
the SRAMs broke Metal2 and Metal4 spacing (M2.b, M4.a, M4.b) along the whole seam.

Most signal pads face a macro row or column (13 of the 17 on the north and south sides stand in front
of a row), and their nets reach the logic over it on Metal5 or past its end. ``mbist`` sits in the centre and the TAP at the north-west pads.

Clocking
--------

=========  ================  ========  =====================  =======================================
clock      source            period    modes                  use
=========  ================  ========  =====================  =======================================
core_clk   port core_clk     7.14 ns   func                   datapath, SPI oversampling, MBIST
smp_clk    port smp_clk      20 ns     func                   sample capture, FIFO sides, dec_tx
dec_clk    port dec_clk      20 ns     func                   generated from smp_clk, returned clock
tck        port tck          100 ns    func, shift, capture   TAP and boundary scan
scan_clk   port core_clk     40 ns     shift, capture         every scanned flop, through clk_mux
=========  ================  ========  =====================  =======================================

``core_clk`` enters on the north side and runs as a trunk to the core centre, where root clock gates
feed each lane's multiply-accumulate registers, each lane's LMS registers, the delay line, and ``fbf``
with the slicer. Synthesis adds leaf gates below them. At least 90% of all flops sit behind a gate.

A root gate sees the clock early while the flops that would compute its enable see it late. Each root
gate's enable is therefore a flop output with no logic after it, computed one cycle ahead in ``seq``
and placed beside the gate. The gating check is timed at every corner.

From release 1.2 a seventh root gate, ``u_cg_seq``, clocks ``seq`` and ``mbist``. Its enable is a flop on
the free-running clock, set while a word waits in the sample FIFO, a pass is in flight, an SPI frame is
in progress, the datapath is held (software reset or MBIST) or a start comes from the TAP, and held for
three cycles after the last of them. With the gate closed, ``seq`` holds the other root gates' enables
low. In idle only the SPI slave, the register file, the FIFO ends on ``core_clk``, the synchronizers and
the trunk to the root gates keep a running ``core_clk``. A frame that arrives with the gate closed opens it two
edges later, so the first pass of a burst after idle starts one or two cycles later than it would with
a free-running sequencer. Latency counts from the pop and is not changed.

Each SRAM is clocked from its unit's root gate ahead of the register subtree, at most 0.3 ns before its
registers, and its DOUT is registered beside its pins with no logic between.

========================================================  =======================================================
path at the slow corner                                   budget
========================================================  =======================================================
insertion delay, pad to sink                              pad 0.8 + trunk 0.7 + root gate 0.3 + subtree 1.2 =
                                                          3.0 ns, limit 3.5 ns
scan_clk into the sample domain, pad to sink              pad and test branch to the mux's test input 1.3 + mux
                                                          and sample subtree 2.1 = 3.4 ns on placement
                                                          estimates (R33's clock tree stage), 3.41 ns on the
                                                          sign-off extraction (R33), limit 3.5 ns
skew over all sinks, SRAM clock pins included             0.6 ns
SRAM DOUT to register                                     7.14 + 0.3 early clock - 0.2 uncertainty - 5.61 access
                                                          - 0.35 setup = 1.28 ns for wire
register to SRAM input, hold                              about 1.0 ns of hold against 0.3 ns of clock advance
                                                          and clock-to-Q, about 0.3 ns repaired per input (one
                                                          delay cell on each of about 1,100 inputs)
root gate enable                                          7.14 - 3.0 insertion difference - 0.4 clock-to-Q
                                                          - 0.2 setup - 0.2 uncertainty - 0.3 wire = about 3 ns
sample capture                                            10 ns per beat - 4.0 ns outside = 6 ns for pad and wire
decision output                                           20 - 8 ns outside = 12 ns for setup, and hold needs
                                                          at least 0.5 ns of fixed delay at fast against -0.4 ns
TDO                                                       100 ns to the probe's next falling edge - 50 ns outside
                                                          leaves about 44 ns after pad and flop
========================================================  =======================================================

``smp_clk`` enters at the south-west corner. The capture flops sit beside their pads and capture each
beat on the following edge, and hold is repaired with delay on the data. The output FIFO's read side
and ``dec_tx`` sit at the east pads. ``dec_clk`` leaves through the same pad type from the branch that
clocks ``dec_tx``. Data and clock leave on the same edge, so ``dec_data`` and ``dec_valid`` pass a fixed
delay of at least 0.5 ns at the fast corner (placed delay cells behind ``dly_fixed``).

In shift and capture modes the ``core_clk`` pad clocks every scanned flop through ``clk_mux``, and the
synchronized resets follow ``rst_n``, the ``core_clk`` end of the TAP's MBIST start included. The scan
load leaves that end's flops arbitrary, so a scan session ends with ``rst_n`` low for at least 200 ns,
falling no later than the ``trst_n``, or the five TCK cycles with TMS high, that ends SCAN.
``core_clk`` may run or be stopped. If ``trst_n`` falls first, a loaded pending start can run in the
gap. The TAP and the retimed start strobe on tck are not scanned, and no chain ends on the first stage
of a synchronizer. The four chains are balanced and stitched by location. Insertion delay and skew are
measured at every corner and mode, and so is the clock slew at every pin of the tree.

Power
-----

No SRAM is enabled while the equalizer is idle, and each is enabled only in cycles that access it.
Standard-cell power is the total less macro and pad power.

===========  =================================================================  =====================
workload     definition                                                         standard-cell power
===========  =================================================================  =====================
full         passes back to back, both streams, LMS on, bursts of 64 symbols    reference
             of changing links
quarter      the full workload in one slot of four (a slot is 64 passes), idle  at most 40% of full
             in the other three
idle         clocks running, no frames, SPI quiet                               at most 15% of full
===========  =================================================================  =====================

A core ring on TopMetal1 and TopMetal2 joins the five VDD and five VSS core pads, which are spread over
all four sides. TopMetal1 and TopMetal2 straps form the mesh, and Metal1 follows the rows. The SRAMs'
supply pins run across their short side on Metal4. In the rows, Metal5 straps (2 um at a 20 um pitch)
cross them and rise to TopMetal1. In the turned columns the pins run east to west, so TopMetal1 straps of
the same width and pitch cross them with via stacks through Metal5 and join TopMetal2. No signal or clock
runs above Metal5.

Static drop must stay under 2% per rail at 1.25 times full-load power. Drop is linear in current, so
the limit at full load is 2% / 1.25 = 1.6% (19.2 mV at 1.20 V). The chip is one level, so the whole
budget is its own. We also draw the drop map at 1.25 times full load.

TopMetal2 lines wider than 5 um keep 5 um from a parallel neighbour where they run side by side for
over 50 um (the kit's TM2.bR). This holds for rings and straps too, and a project script measures it
on the final layout.

Release 1.1 ECO
---------------

Release 1.0 (commit 7ffe1c5) is frozen. Its RTL and scripts stay as they are, so that make rebuilds its
final database, and release 1.1 is a functional ECO on that database. The ECO replaces 1.0's crossing of
the TAP's MBIST start, a toggle whose ``core_clk`` end was cleared by ``trst_n`` synchronized into
``core_clk`` (``u_rst_sync_tap``), by the level crossing described under resets. In 1.0 ``trst_n``
cleared the start pulse register asynchronously to MBIST, a reset-domain crossing (design review, RG-2).

At commit 289a925 the RTL and bench changes are patches in ``eco/``, and make builds release 1.1 in
these steps. From release 1.2 on, the changes are folded into ``rtl/`` and ``tb/``, and ``eco/``, the ECO
stage and its configuration are no longer in the head of main.

1. Copy ``rtl/``, ``tb/`` and ``design.json`` into ``build/eco1`` and apply ``eco/rtl.patch`` and
   ``eco/tb.patch``. A patch that needs an offset or fuzz fails.
2. Synthesize the copy with the unchanged synthesis script and settings.
3. Compare the registers of both RTLs on generic gates (``flow/eco1_generic.tcl``,
   ``flow/eco1_diff.py``), where a small change leaves the rest of the chip alone. Four registers
   change, one is added and four cells are removed. The cones of the changed registers are taken from
   the copy's synthesis netlist and written as the patch for the ECO stage.
4. Run the ECO stage (``flow/eco1.tcl``) on release 1.0's final database. It writes its own database,
   DEF, netlist and parasitics under ``build/eco1`` and leaves 1.0's in place.
5. Write the GDS with seal ring and fill, and the hand-off views, with release 1.0's rules run on the
   ECO's database.

The ECO stage does the following:

* It removes the four cells (the source toggle, the two flops of ``u_rst_sync_tap`` and its bypass
  mux) and then sweeps the nine gates and buffers left driving nothing: the old toggle's gates, its
  clock gate and clock branch, two hold buffers on the removed flops' scan outputs and a reset buffer.
* It adds the new gate (an AND-NOT) and the new tck flop with its output inverter, and rewires the four
  registers. A rewired clear pin takes the net of the core reset tree nearest to its flop whose
  driver is within the fanout limit.
* The new flop takes the leaf of tck's tree, ahead of its clock gates, whose latency lies nearest the
  middle of the tree's leaves, and sits beside it. The registers behind the gates see their delay too,
  so clock delay cells go on the flop's clock pin until its latency at the slow corner reaches the
  middle of theirs, timed on placement parasitics (one cell on R19's database).
* It closes the scan chain round the two removed scan flops and rebalances the four chains to 1,598
  flops each. Two flops move into the shortened chain, each into a link whose two flops share its
  clock net, so no lockup latch is needed, and each gets a hold delay cell on its new link.
* It places only the new cells, with every start cell locked, and stops if any start cell has moved.
* It routes again only the nets whose pins changed, repairs antennas and fills the empty sites.

Pins, pin order, outline and LEF are those of release 1.0. Release 1.1 has its own sign-off
configuration, ``signoff/dfe_chip_eco1.toml``, with the same locked limits. Its ``[frozen]`` table holds
ports, pins, pin order, outline and placement to release 1.0's database, apart from the cells that the
ECO removes or adds, and its goals bound the cells added, removed, resized and moved and the nets
routed again. It reads the kit's standard-cell Liberty (revision 0.1.4), as the flow and the hand-off
views do. ``make signoff`` rebuilds release 1.0, applies the ECO, runs both sign-off configurations side
by side and runs the project's checks on the ECO's database.

Release 1.2
-----------

Release 1.2 recovers idle power and is built from RTL within release 1.1's outline and pad ring. A
breakdown of release 1.1's idle power (runs/power_breakdown_r23.rst) found all of it in the clocks:
3.18 mW in the ``core_clk`` tree buffers and 2.10 mW in the clock pins of 353 ``core_clk`` flops that
hold their value, the sequencer's 1.01 mW the largest. The changes are:

* the sequencer clock gate described under clocking;
* the SPI slave clears its frame state once at the end of a frame, and the register file loads each
  weight data register under one enable, so synthesis puts both behind leaf gates (their ports behave
  as before, cycle by cycle);
* placement builds a tree of fanout 8 for a net with more than 64 macro pins before timing-driven
  placement, and holds the tree's nets through it. MBIST's write data drives 464 SRAM data pins, and
  the placer's own buffering made a chain over 30 buffers deep of it; before the nets were held, that
  buffering also took the tree out again;
* the clock buffers are sized down at the second ECO stage, each sink kept within a window set by the
  setup slack of the paths it launches and captures;
* the second ECO stage takes out the chains of single-load buffers that timing repair strings on a
  path (28 in series on one multiplier path of run R25) and repairs again without buffering.

The bench is release 1.1's, locked, and every power figure is taken on its three workloads. Before
routing, power is judged on the clock-tree database with ``make power-estimate``, which times the
database on placement parasitics with the gate-level activity of each workload. On release 1.1's final
database this estimate read 6.380 mW idle and 44.343 mW at full load, against signoff's 6.398 mW and
44.812 mW.

Verification status
-------------------

The reference model implements the arithmetic, the LMS rounding, the warm-up passes and the offset
taken at burst start, and its 16 unit tests run and pass. The pass schedule above is read from the RTL
(``seq``, the lanes and ``fbf``), and the latency of 12 and 14 cycles was measured in RTL simulation
against the model at both lane counts. The rate-contract frame counts are measured by ``scripts/rate_contract`` (the
RTL at four and two lanes, back-to-back frames from empty and paced bursts at the contract's limit, over
16 clock phases and with ``smp_clk`` up to 1% slow), which make signoff and CI run.
