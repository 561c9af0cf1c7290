Correlation accumulators
========================

The correlation accumulator unit ``pcc_accum`` forms the per-segment sums of the
least-squares fit and sends them, weighted, into the solver's normal equations.
In the initial sweep it sums the reference correlations R_aa, R_ar and R_rr, stores
them in the correlation memory ``u_corr`` and sends them with unit weight. In each
transfer it sums R_ab, R_bb and R_br, reads the stored sums back, and sends every
entry of the segment multiplied by the segment's weight. The lane array is the
largest part of the block.

In this section L is the tap count ``TAPS`` from ``pcc_pkg`` (6 to 10), a segment s
holds the samples n = 512s to 512s+511 (pairs j = 256s to 256s+255), and every
product is conj(X)·Y.

Ports
-----

=================  =====  ===============  ====================================================
Port               Dir    Width            Use
=================  =====  ===============  ====================================================
clk                in     1                unit clock (a gated copy of the core clock)
rst                in     1                synchronous reset, active high
test_en            in     1                passed to the correlation memory wrapper
mode               in     2                0 idle, 1 INIT, 2 PASS, 3 XFER
sweep_start        in     1                one-cycle pulse before the first pair of a sweep
p_valid            in     1                pair j is on the pair inputs
p_j                in     14 signed        pair index, -5 to 4095
a0_i .. a1_q       in     12 signed        reference samples a[2j], a[2j+1]
r0_i .. r1_q       in     12 signed        received samples r[2j], r[2j+1]
b0_i .. b1_q       in     12 signed        soft waveform b[2j], b[2j+1]
vb0, vb1           in     12 unsigned      waveform variance vb[2j], vb[2j+1]
wt_seg             out    4                segment whose weight is needed
wt_mant            in     16 unsigned      weight mantissa, valid the cycle after wt_seg
wt_shift           in     6 unsigned       weight shift, valid the cycle after wt_seg
wt_ready           in     1                the weight table is complete
madd_valid         out    1                one normal-equation entry this cycle
madd_row           out    4                row index, never greater than madd_col
madd_col           out    4                column index
madd_re, madd_im   out    48 signed        weighted entry
accum_done         out    1                one-cycle pulse after the sweep's last entry
=================  =====  ===============  ====================================================

Every output comes from a flop. The unit has no registers of its own.

Products per sample
-------------------

In INIT each sample n contributes the products below, so a segment holds
L(L+1)/2 + L + 1 sums (45 at L = 8).

==========  =====================  ================  =======
Sum         Product                Entries           Kind
==========  =====================  ================  =======
R_aa[k][l]  conj(a[n-k]) a[n-l]    0 <= k <= l < L   complex, real for k = l
R_ar[k]     conj(a[n-k]) r[n]      0 <= k < L        complex
R_rr        \|r[n]\|^2             one               real
==========  =====================  ================  =======

In XFER each sample contributes L + 2 products.

==========  ==========================  ================  =======
Sum         Product                     Entries           Kind
==========  ==========================  ================  =======
R_ab[k]     conj(a[n-k]) b[n]           0 <= k < L        complex
R_bb        \|b[n]\|^2 + (vb[n] << 12)  one               real
R_br        conj(b[n]) r[n]             one               complex
==========  ==========================  ================  =======

The shift of vb by 12 bits brings the variance (1.0 = 1024) to the scale of
\|b\|^2 (1.0 = 2048, squared 2^22). All sums are exact integers.

Pre-roll pairs (p_j < 0) only shift the reference history, which holds
a[2j+1-m] for m = 0 to L. The pre-roll delivers a[-10] to a[-1], so the history is
complete at pair 0 for every L up to 10. In PASS the unit ignores the pair stream.

Lane array and schedule
-----------------------

The array has two kinds of lanes, and every lane has two accumulators. A complex
lane forms one conj(x)·y product per cycle from three real multipliers:

    k1 = y_i (x_i - x_q),  k2 = x_i (y_i - y_q),  k3 = x_q (y_i + y_q)

    re = k1 + k3,  im = k1 - k2

which is exact for integers. A square lane forms x_i^2 + x_q^2 from two squarers
and has no imaginary part. In XFER the products are fixed by the lane: complex lane
2e+p forms R_ab[e] of sample 2j+p (e = 0 to L-1), complex lanes 2L and 2L+1 form
R_br of samples 2j and 2j+1, and square lanes 0 and 1 form R_bb of the two samples.
The array is sized so that the XFER products have one lane each and the INIT sums
two accumulators each, with complex sums in complex lanes:

==  ===========  =============  ============  ===========  ==============
L   INIT sums    Complex lanes  Square lanes  Multipliers  Squarers
==  ===========  =============  ============  ===========  ==============
6   28           14             2             42           4
7   36           16             2             48           4
8   45           18             5             54           10
9   55           23             5             69           10
10  66           28             5             84           10
==  ===========  =============  ============  ===========  ==============

There are max(2L + 2, ceil(L(L+1)/4)) complex lanes. The L + 1 real INIT sums
(the diagonal of R_aa and R_rr) fill the square lanes first and any spare complex
slots after that, and there are at least two square lanes.

In INIT a pair arrives at most once every 4 cycles and is worked in four phases,
one product per lane and cycle:

=====  ============  ==========
Phase  Accumulator   Sample
=====  ============  ==========
0      0             2j
1      1             2j
2      0             2j+1
3      1             2j+1
=====  ============  ==========

The reference history holds a[n-m] for m = 0 to L, where n is the sample being
worked. In INIT it shifts by one sample when a pair is taken and again after
phase 1 (a[2j+1] waits in a holding register), and the r register of the current
sample follows it. In XFER it shifts by a pair, so sample 2j+p reads a[2j+p-e] at
tap e+1-p. A sum R_aa[k][l] or R_ar[k] therefore reads tap k in both samples of a
pair.

Every INIT sum is placed at elaboration by the function ``lane_plan``. R_ar[k]
goes to a complex lane whose XFER x operand is tap k, and R_aa[k][l] to a lane with
tap k or, formed as conj(a[n-l]) a[n-k] with k2 and k1 exchanged in im, with tap
l. A sum that finds no such lane takes any free complex slot. With this placement
most complex lanes see a single x source in both modes, and the y operand selects
from at most three sources (b of the lane's sample, and the y operands of its two
INIT sums). The sum and difference of each component pair are formed once per
source and registered with the operands, so the lanes hold no pre-adders.

In XFER one pair can arrive every cycle, with gaps of any length. Each XFER lane
accumulates segment s in accumulator s mod 2. The two accumulators therefore act
as a ping-pong pair, so that segment s can be read out while segment s+1
accumulates and the pair stream never has to pause. The sum of an XFER entry is
the sum of its two lanes. Lanes that have no XFER product keep running in XFER,
and their sums are never read.

A lane has four pipeline stages:

#. The operands are selected and registered.
#. Each 12 by 13 product is formed as 13 rows, one per bit of the second factor,
   and the rows of each term are reduced to three in six levels of carry-save
   adders. re takes the rows of k1 and k3, im those of k1 and the inverted rows
   of k2. A square lane does the same with the 24 rows of x_i^2 and x_q^2 and the
   row of vb << 12 in the two R_bb lanes.
#. The three rows are added into the re and im terms (26 bits, or 25 bits
   unsigned in a square lane). The add is split into a lower and an upper slice
   of about 13 bits, and the upper slice is formed for both carries.
#. The term is added into the selected accumulator through one adder that both
   accumulators share. The adder works in three slices of 11 bits, the upper two
   formed for both carries into them. Lanes that sum conj(y) x subtract im here.

Each row keeps the inverse of its sign bit in place of a sign extension, and one
constant row per term restores the sum. No stage holds a carry chain longer than
14 bits, so the three arithmetic stages have about the same depth. The slices of
each add carry the ``keep`` attribute, because logic optimization would otherwise
fold them back into one carry chain as long as the word. The row reductions are
instances of ``pcc_carry_save`` and the sliced adds of ``pcc_slice_add``, which
the replica and the solver multipliers use as well.

The first product of each accumulator in a segment overwrites it, so the
accumulators are never cleared.

The timing check maps the unit without buffering, so every control signal that
reaches a wide register group has its own copy. Each lane holds its own copies of
the valid, first and select bits and of the operand selects, about one flop per 33
loads. The copies carry the ``keep`` attribute, because Yosys would otherwise
merge identical flops back into one.

Accumulator widths
------------------

The bounds below follow from 12-bit samples in -2048 to 2047.

==============================  =================================  =========================
Sum                             Range                              Accumulator
==============================  =================================  =========================
INIT re, 512 products           -4,292,870,144 to 2^32             33 bits, see below
INIT im, 512 products           \|im\| <= 4,293,918,720 < 2^32      33 bits signed
XFER lane re and im, 256        \|v\| <= 2^31                        33 bits signed
Square lane, INIT               0 to 2^32                          33 bits unsigned
Square lane, R_bb, 256          0 to 6,441,402,368 < 2^33          33 bits unsigned
XFER entry, two lanes           R_bb up to 12,882,804,736 < 2^34   35 bits signed
==============================  =================================  =========================

The real part of an INIT sum reaches +2^32 when both operands stay at
-2048 - 2048j for a whole segment, which a 33-bit signed register cannot hold.
Because no sum can reach -2^32, the complex lane keeps re modulo 2^33 and reads
the pattern of -2^32 as +2^32 when it extends the sum to 34 bits. An R_bb term is
at most 2^23 + 4095 · 2^12 = 25,161,728.

Segment boundaries
------------------

A segment ends with pair 256s+255. Its last product reaches the accumulators
4 cycles after it is issued. In INIT that is phase 3 of the pair, so the sums are
final 8 cycles after p_valid of the pair. In XFER they are final 5 cycles after it.

In INIT the first pair of segment s+1 must arrive no earlier than 4 + SEG_PAUSE
cycles after the last pair of segment s. ``SEG_PAUSE`` in ``pcc_pkg`` is 16, so the
spacing is 20 cycles. The drain reads accumulator 0 of every lane until the cycle in
which the first product of the next segment overwrites it, and the unit test runs at
exactly this spacing.

INIT drain and word layout
--------------------------

When the sums of segment s are final, the unit computes the segment's exponent e_s
in one cycle and then writes the 16 words of the segment in 16 consecutive cycles
(addresses 16s to 16s+15). Each word is packed from the accumulators in the cycle
in which its address is presented to ``u_corr``, and the wrapper registers it next
to the macros. Word w is read 9 + w cycles after p_valid of the segment's last
pair, so word 15 is read in the last cycle before the next segment's first product
arrives at the spacing given above. No copy of the accumulators is needed.

A segment has 128 slots of 32 bits. Slot t lies in word 16s + t div 8, bits
32(t mod 8)+31 to 32(t mod 8). The sums take the slots in this order:

#. R_aa[k][l] for k = 0 to L-1 and l = k to L-1 (row by row). A diagonal entry
   takes one slot (the real part) and an off-diagonal entry two (real, then
   imaginary).
#. R_ar[k] for k = 0 to L-1, two slots each.
#. R_rr, one slot.

The sums take L^2 + 2L + 1 slots (81 at L = 8, 121 at L = 10). The remaining slots
are written as zero, except slot 127, which holds e_s as an unsigned integer.

Every slot holds the mantissa m = v >>> e_s (arithmetic shift, so the value is
rounded toward minus infinity), taken as a 32-bit two's complement number. e_s is
the least shift for which every stored value of the segment lies in
[-2^31, 2^31 - 1]. With 34-bit sums e_s is 0, 1 or 2. A stored value reads back as
m << e_s.

Reweighting
-----------

A reweight job is queued when the INIT drain of a segment ends, or when the sums
of an XFER segment are final. The job runs when the engine is idle and, in XFER,
when ``wt_ready`` is high. It drives ``wt_seg`` with the segment and captures
``wt_mant`` and ``wt_shift`` 3 cycles later. INIT uses wt_mant = 32768 and
wt_shift = 8, so every INIT contribution is exactly 128 times the stored value.

The job reads word 16s+15 first for e_s, and then the words from 16s upwards.
Because the correlation memory has single-port macros, the reads hold one word in a
register and use the wrapper's read data as the next one, so that an entry that
straddles two words (slots 8w+7 and 8w+8) needs no extra read. A complex entry
uses at most two slots, so the next word is always requested 4 or more cycles
before it is needed and the reads never hold up the entries.

The entry is picked in one cycle (the 32-bit mantissa from the word pair, or the
two XFER lane sums) and registered. The next cycle forms R, the stored value
m << e_s or the 35-bit sum of the two lanes (added in 7-bit slices, each formed for
both carries). R is multiplied by the weight in one real multiplier (35 by 16). Its
first stage reduces one row per weight bit to three rows in carry-save adders, and
the following stage adds them in 8-bit slices formed for both carries:

    contribution = (R · wt_mant) >>> wt_shift

computed exactly in 52 bits, then taken as its low 48 bits (two's complement). The
real and imaginary parts of a complex entry share the multiplier, so a complex
entry takes two cycles (real part first) and a real entry one. The imaginary part
of a real entry is zero. With wt_shift >= 8 the result never wraps, because
\|R\| < 2^35 and wt_mant < 2^16.

Order on the madd port
----------------------

The entries of segment s leave in one burst and the segments leave in order 0 to
15. A real entry follows the previous entry in the next cycle, and a complex entry
one cycle later, so madd_valid is low for one cycle ahead of every complex entry.
The port has no back pressure, so the solver must accept an entry in any cycle. Each burst holds the stored entries in slot order,
then in XFER the transfer entries:

=========================  ========  ========  ==========
Entry                      madd_row  madd_col  madd_im
=========================  ========  ========  ==========
R_aa[k][l], k <= l         k         l         0 for k = l
R_ar[k]                    k         L+1
R_rr                       L+1       L+1       0
R_ab[k] (XFER only)        k         L
R_bb (XFER only)           L         L         0
R_br (XFER only)           L         L+1
=========================  ========  ========  ==========

A segment sends L(L+1)/2 + L + 1 entries in INIT and L(L+1)/2 + 2L + 3 in XFER
(45 and 55 at L = 8). ``accum_done`` is asserted for one cycle in the cycle after
the last entry of segment 15.

Reweight time
-------------

A job spends 5 cycles reading e_s and the first word, then one cycle per real
entry and two per complex entry, and its last entry leaves the port 5 cycles after
it is selected. An XFER job holds exactly as many complex entries as a segment
holds stored entries, N = L(L+1)/2 + L + 1. Counted from the cycle in which p_valid
carries the segment's last pair to the cycle of its last madd_valid, with
wt_ready already high, the reweight takes:

==  ==============  ==============
L   INIT segment    XFER segment
==  ==============  ==============
6   83 cycles       79 cycles
8   115 cycles      115 cycles
10  155 cycles      159 cycles
==  ==============  ==============

The XFER figure is 15 + 2N + L + 2 and the INIT figure 34 + N + L(L+1)/2.
Segment 15 of a transfer is reweighted in the inter-pass gap, so at L = 6 it
takes 79 of the gap's 1,000 cycles, counted from the transfer's last pair.

Weight timing
-------------

An XFER segment's accumulators are overwritten by the first product of segment s+2,
which reaches them at least 261 cycles after the last pair of segment s. The
reweight reads them as the last entries of the job. ``wt_ready`` must therefore be
high no later than W = 256 - 2N - (L + 2) cycles after the last pair of any
segment:

==  =========
L   W
==  =========
6   192
7   175
8   156
9   135
10  112
==  =========

From L = 6 to 8, W is longer than 150 cycles. At L = 9 and 10 the weights must be
ready within W. The unit queues one job only, and the same limit
keeps a second job from arriving before the first has started.

The unit test drives segment 1 of the transfer without gaps and raises
``wt_ready`` min(150, W) cycles after the last pair of segment 0, which is the
latest the rule allows. With ``+wt_delay=N`` on the simulation command line the
delay can be changed, and one cycle more than W ends in a mismatch.

Sweep start
-----------

``sweep_start`` clears the phase counter, the control pipeline, the drain and the
reweight engine. It does not clear the accumulators or the memory. ``mode`` must be
stable from ``sweep_start`` until ``accum_done``.

Verification
------------

The model ``model/accum.py`` holds the integer functions ``init_segments``,
``xfer_segments``, ``pack``, ``unpack``, ``memory_image``, ``madd_entries`` and
``normal_equations``. Its self-test (``python3 model/accum.py``) compares every sum
with a float computation at L = 6, 8 and 10, checks the exponent rule and the
normal equations, and shows that a corrupted reference and a 13-bit sample are both
caught.

The unit test ``tests/unit/accum/run.sh [--bad] [--wrapper] [taps]`` generates
vectors from the model, runs an INIT sweep and an XFER sweep of 4,101 pairs each
under Verilator, compares every madd entry in order and all 256 memory words bit
for bit, and checks that ``accum_done`` is asserted once per sweep. The test
signals are random with two full-scale segments, which drive e_s to 2, R_aa to
+2^32 and R_bb to its largest value. INIT pairs come at the closest legal spacing.
``--bad`` corrupts one expected entry and must end in FAIL. ``--wrapper`` builds
the test with the block's ``pcc_mem_corr`` and the project's macro model in place
of the stand-in.

==================================  ==========================================
Run                                 Result
==================================  ==========================================
model self-test                     PASS, and both bad inputs reported
run.sh, L = 6                       PASS, 448 + 576 entries, 256 words
run.sh, L = 8                       PASS, 720 + 880 entries, 256 words
run.sh, L = 10                      PASS, wt_ready after 112 cycles
run.sh --wrapper, L = 6 and 8       PASS
run.sh --bad, L = 6                 FAIL on entry 100, as intended
+wt_delay=W, L = 6 and 8            PASS (192 and 156 cycles)
+wt_delay=W+1, L = 6, 8 and 10      FAIL (193, 157 and 113 cycles)
==================================  ==========================================

The model self-test was not rerun after the pipeline change, because the model
did not change.

Synthesis
---------

The unit was synthesized alone at L = 6 with the commands of the flow's synthesis
script (the same Liberty files, ABC script, dont-use list and flops), with
``pcc_mem_corr`` and its clock gate included and the macros as black boxes.

==================================  ============  ======
Version                             ASAP7 cells   Flops
==================================  ============  ======
Half products (before rebalancing)  77,706        7,419
Rows and sliced adds                82,836        7,655
==================================  ============  ======

The counts are without placement, buffering or scan. The rows of a product cost
more cells than the booth-coded half products, and each sliced adder carries a
second copy of its upper slices. The XFER pair rate fixes the number of
multipliers, and every INIT sum needs an accumulator of its own, so a large
further reduction needs a lower XFER pair rate.

Timing
------

The stages are balanced for the 1.0 ns gate. The netlist of the synthesis above was
timed in OpenSTA at SS with an ideal 1.0 ns clock, 30 ps setup uncertainty, 5%
derates and every flop replaced by the scan flop of the same drive, without
placement, wires or buffering. The table gives the logic delay of the worst path
into each stage, from the output of the launching flop to the input of the
capturing flop, so that the unbuffered fan-out at a launching flop, which placement
repairs, does not hide the depth of the stage.

====================  ======================  ======================
Stage                 Logic delay, before     Logic delay, after
====================  ======================  ======================
lane products         972 ps                  588 ps
lane terms            933 ps                  537 ps
lane accumulators     904 ps                  641 ps
square products       865 ps                  560 ps
square terms          810 ps                  404 ps
square accumulators   876 ps                  599 ps
reweight product      1,109 ps                528 ps
reweight sum          909 ps                  526 ps
transfer pair sum     829 ps                  576 ps
====================  ======================  ======================

The accumulators stay the deepest stage, because their adder closes a loop that
cannot be split without changing the latency. The worst slack of the unit before
placement is still set by unbuffered fan-out, as it was before: the drain select
driven by ``mem_addr``, the XFER and mantissa picks (``pick_even``, ``pick_odd``,
``wt_seg``) and the wrapper's input registers. Placement buffers these nets. The
block has not been placed with these stages, so their slack after placement is not
known.
