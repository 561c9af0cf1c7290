Replica filter and canceller
============================

The replica unit (``pcc_replica``) works only in a residual pass. For each sample it filters the own
reference a[n] with the L complex taps c_k from the solver and subtracts the result from the received
sample r[n]. The saturated difference is the residual e[n], which goes through a small FIFO to the
block's residual port. In the same pipeline the unit also removes the remote carrier g b[n] from the
unsaturated difference and sums its power over each 512-sample segment for the solver's weights.
L is the package constant ``TAPS`` (legal values 6 to 10).

The unit takes one sample pair (samples 2j and 2j+1) at most every four cycles and works on half of
the taps of one sample a cycle, so it keeps up with the pass rate of one sample every two cycles.

Arithmetic
----------

All values are two's complement integers, and ``x >>> k`` is an arithmetic right shift (floor).
Complex products are formed per component, with (c (x) a) = (c_i a_i - c_q a_q, c_i a_q + c_q a_i).

For n = 0 to 8191 and each component:

.. code-block:: text

   S[n]    = sum_{k=0}^{L-1} c_k (x) a[n-k]
   rep[n]  = S[n] >>> 14
   d[n]    = r[n] - rep[n]
   e[n]    = saturate12(d[n])                  (-2048 .. 2047)
   gb[n]   = (g (x) b[n]) >>> 14
   e2[n]   = d[n] - gb[n]                      (not saturated)
   P_s     = min( sum_{n in s} (e2_i[n]^2 + e2_q[n]^2), 2^40 - 1 )
   V_s     = sum_{n in s} vb[n]

Segment s holds samples 512s to 512s+511, which are pairs 256s to 256s+255. a[n] for n from -9 to -1
comes from the five pre-roll pairs (j = -5 to -1). Both shifts act on the full sum of a component, so
rep and gb are each floored once.

The widths below hold for every legal L and every input value, so no intermediate result wraps.
You can therefore compute the model with unbounded integers and compare it bit for bit with the RTL.

.. list-table:: Word lengths
   :header-rows: 1

   * - Quantity
     - Format
     - Bound
   * - c_k, g
     - 18-bit signed, 14 fraction bits
     - from the solver
   * - a, r, b
     - 12-bit signed
     -
   * - vb
     - 12-bit unsigned
     -
   * - one real product c a or g b
     - 30-bit signed
     - magnitude at most 2^28
   * - S, per component
     - 34-bit signed
     - magnitude at most 2L x 2^28 < 2^33
   * - rep
     - 20-bit signed (bits 33:14 of S)
     -
   * - d
     - 21-bit signed
     -
   * - g (x) b, per component
     - 31-bit signed
     - magnitude at most 2^29
   * - gb
     - 17-bit signed (bits 30:14)
     -
   * - e2
     - 22-bit signed
     - magnitude below 2^20
   * - e2 squared
     - 40-bit unsigned
     - below 2^40
   * - P_s accumulator
     - 40 bits and a sticky carry
     - saturates at 2^40 - 1
   * - V_s
     - 22 bits, sent as 24
     - at most 1024 x 4095

The power accumulator keeps the sum of the squares as a sum row and a carry row of 40 bits, adding
each square with one level of full adders, and keeps a sticky flag set by any carry out of bit 39. The
two rows are added when the segment is reported. Because every term is positive, the flag or a carry
out of that final add marks exactly a true sum of at least 2^40, and then nz_pwr is all ones. This
gives the min() of the equation above. The report register holds the sum and the saturation bit
apart, and nz_pwr is their OR, so the saturation select does not follow the final add.

Filter schedule
---------------

Each complex tap product uses three real products, which give exactly the sums above:

.. code-block:: text

   S_i[n] = sum_k a_i[n-k] (c_i,k + c_q,k) - sum_k c_q,k (a_i[n-k] + a_q[n-k])
   S_q[n] = sum_k a_i[n-k] (c_i,k + c_q,k) + sum_k c_i,k (a_q[n-k] - a_i[n-k])

The reference delay line holds L+1 samples, newest first, and shifts by two on every pair in a pass,
pre-roll pairs included. Each entry keeps a_i, a_i + a_q and a_q - a_i (12, 13 and 13 bits). Sample
2j+1 reads entries 0 to L-1 of it and sample 2j reads entries 1 to L.

A pair is processed in four steps, one a cycle: the first half of the taps for sample 2j, the second
half for sample 2j, and the same for sample 2j+1. There are three lanes, one for each sum above, and
each lane has H = ceil(L/2) multipliers. Multiplier m takes tap m in the first half and tap m + H in
the second (a zero coefficient when m + H = L). The gain uses two more multipliers. The first forms
b_i (g_i + g_q) on the first half of a sample, and the second forms g_q (b_i + b_q) on the first half
and g_i (b_q - b_i) on the second. The unit therefore holds 3H + 2 multipliers (11 at L = 6, 14 at
L = 8).

Each multiplier forms one row per bit of its sample operand and reduces the rows, with a constant row
for the sign bits, to three rows in carry-save adders in one stage. The next stage adds the three rows
into the product, split into a lower and an upper slice of about half the word, the upper slice formed
for both carries. A lane adds its H products in a tree with one two-input level a stage. Every level
adds in slices of 8 bits, each slice formed for both carries into it, and so do the gain add (one
adder for each half, selected at the end) and the final add of the power rows. The last level first
compresses the lane sum and its two words into two words.
It reads the lane sum from a second register that is loaded one cycle ahead with the sum or with zero
for a first half, so the half select does not stand in front of the add. No such stage holds a carry chain longer than 16 bits. The slices
carry the ``keep`` attribute, because logic optimization would otherwise fold them back into one carry
chain. The row reductions are instances of ``pcc_carry_save`` and the sliced adds of ``pcc_slice_add``. Its last level also adds the lane's first-half sum on the second half, so the
lane holds the full sum of a sample once the second half has passed. A single stage then forms S_i
and S_q, and S_i goes on while S_q waits one cycle, so the stages after it handle one component a
cycle, I first.

.. list-table:: Pipeline of one step (stage i is loaded at the end of cycle u + i - 1, u being the step cycle)
   :header-rows: 1

   * - Stage
     - Register
   * - 1
     - operands (delay-line entries, coefficients, gain operands, r)
   * - 2
     - three rows of each product
   * - 3
     - products, and g (x) b of the first half
   * - 4 to 3 + T
     - lane tree, T = ceil(log2(H)) levels (2 for L up to 8, 3 for L = 9 and 10); g (x) b and gb in stage 4
   * - 4 + T
     - S_i on the second half of a sample, S_q on the cycle after
   * - 5 + T
     - d
   * - 6 + T
     - e (saturated) and e2
   * - 7 + T to 9 + T
     - square of e2 (digit products, two partial sums, square)
   * - 10 + T
     - power accumulator
   * - 11 + T
     - nz outputs

A sample is written into the FIFO once its Q component has reached stage 6 + T, together with the I
component held from the cycle before.

Residual FIFO and credit
------------------------

The FIFO holds 32 residuals (``RES_FIFO_BITS`` = 5) of 24 bits with a first and a last flag. The first
flag is set on the first write after reset and on the first write after a residual with the last flag,
which is residual 0 of the next pass. The FIFO never has to refuse a write, because the sequencer issues a
token only when the FIFO can take every residual that is already on its way.

The unit counts reserved residuals. The count goes up by two for every token in a pass with tok_j
at least 0, and down by one for every residual moved from the FIFO into the port stage. res_room
is a register that is high when the count is at most 30, so one more pair always fits. A token
counts from the edge that ends its tok_valid cycle, and res_room reflects it in the next cycle. The
sequencer samples res_room one cycle before it issues the token. This is safe because tokens are at
least four cycles apart, so no second token can rely on the same res_room.

At full rate a pair holds its two credits from its token until its residuals leave the FIFO.
Let D be the number of cycles from a token to its pair on the aligned stream. The count stays at
most 30 before each token, so the pass never waits on res_room, as long as
D + REPLICA_LAT is at most 59 cycles. The unit testbench measured no waits at D = 14, 30, 40, 44 and
48, with at most 14, 22, 27, 29 and 31 credits in use, and 1,020 cycles of waiting at D = 52.

Residual port
-------------

.. list-table:: Residual port
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - res_valid
     - out
     - a residual is offered (flop)
   * - res_data[23:0]
     - out
     - e_i in bits 11:0, e_q in bits 23:12 (flops)
   * - res_first
     - out
     - set with residual 0 of a pass (flop)
   * - res_last
     - out
     - set with residual 8191 of a pass (flop)
   * - res_frame[3:0], res_pass[1:0]
     - out
     - pass_frame and pass_number, registered (flops)
   * - res_ready
     - in
     - the receiver takes the residual in a cycle where res_valid and res_ready are both high

The port stage is the port register and a skid register behind it. The FIFO moves its oldest residual
into the stage whenever the skid register is empty. The port register takes the skid register's
residual, or else the FIFO's, whenever it is empty or its residual is taken, and the skid register keeps
the residual that the FIFO moved while the port register was held. res_ready therefore only selects the
port register's next value and clears the skid register, and it reaches neither the FIFO pointers nor the
credit count. While res_valid is low, res_first, res_last and res_data carry no meaning, and res_data
follows the FIFO's oldest entry.

When you hold res_ready low, the FIFO fills, res_room falls, and the sequencer stops issuing tokens, so
every unit stops with it. The residuals already in the pipeline land in the FIFO, and none is lost or
repeated however long the stall lasts. The pass resumes where it stopped when res_ready rises again, at
one residual a cycle until the FIFO has drained.

res_frame and res_pass are registered from pass_frame and pass_number in every cycle. Those inputs change
only between passes, while no residual is in the port stage, so they hold with every residual of a pass.

pass_done pulses for one cycle, in the cycle after residual 8191 is taken.

Noise power
-----------

The unit reports each segment once its last square has been added. nz_valid pulses for one cycle
with nz_seg, nz_pwr (P_s) and nz_var (V_s), which hold until the next segment. Segment 0 restarts
both sums on its first sample, so nothing carries over from an earlier pass. In the first pass the
top drives b and vb to zero, and P_s is the power of the residual before saturation.

Latency
-------

.. list-table:: Latency from the cycle t in which p_valid is high for pair j
   :header-rows: 1

   * - Event
     - Cycle (L up to 8)
     - Cycle (L = 9, 10)
   * - residual 2j written into the FIFO (``REPLICA_LAT``)
     - end of t + 11
     - end of t + 12
   * - residual 2j+1 written into the FIFO
     - end of t + 13
     - end of t + 14
   * - residual 2j on the port, FIFO empty and port free
     - t + 13
     - t + 14
   * - nz_valid for segment s, j = 256s + 255
     - t + 18
     - t + 19

Ports
-----

.. list-table:: Unit ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - clk
     - 1
     - in
     - unit clock (gated copy)
   * - rst
     - 1
     - in
     - synchronous reset of the unit
   * - rst_port
     - 1
     - in
     - clears res_valid, the skid register's valid flag, res_frame and res_pass, asserted one cycle before
       rst and released with it
   * - mode
     - 2
     - in
     - the unit works only in PASS (2)
   * - sweep_start
     - 1
     - in
     - not used (see below)
   * - tok_valid, tok_j
     - 1, 14
     - in
     - tokens from the sequencer, counted for the credit in a pass when tok_j is at least 0
   * - p_valid, p_j
     - 1, 14
     - in
     - aligned pair stream, at least four cycles apart in a pass
   * - a0_i .. a1_q
     - 4 x 12
     - in
     - a[2j], a[2j+1]
   * - r0_i .. r1_q
     - 4 x 12
     - in
     - r[2j], r[2j+1]
   * - b0_i .. b1_q
     - 4 x 12
     - in
     - b[2j], b[2j+1]
   * - vb0, vb1
     - 2 x 12
     - in
     - vb[2j], vb[2j+1]
   * - tap_i, tap_q
     - L x 18 each
     - in
     - c_k, stable through a pass
   * - gain_i, gain_q
     - 18 each
     - in
     - g, stable through a pass
   * - pass_frame, pass_number
     - 4, 2
     - in
     - frame number and pass number of the pass, stable through a pass
   * - res_room
     - 1
     - out
     - the FIFO can take one more pair (flop)
   * - res_valid, res_ready, res_first, res_last, res_data, res_frame, res_pass
     - 1, 1, 1, 1, 24, 4, 2
     -
     - residual port, see above
   * - pass_done
     - 1
     - out
     - residual 8191 was taken
   * - nz_valid, nz_seg, nz_pwr, nz_var
     - 1, 4, 40, 24
     - out
     - segment results

The unit ignores sweep_start. The five pre-roll pairs refill the whole delay line, and every
segment number and restart comes from p_j.

Reset
-----

rst_port rises one cycle before rst. It clears res_valid and the skid register's valid flag and stops
the FIFO from moving a residual into the port stage, so no residual is offered while the logic behind
the port is in reset. rst then clears the FIFO pointers, the credit count (res_room is high after
reset), the first flag of the next write, the step sequencer, the pipeline controls, nz_valid and
pass_done. Data registers have no reset, and neither have res_first, res_last and res_data, which
count only while res_valid is high.

If a pair arrives less than four cycles after the one before, it restarts the steps and the earlier
pair is lost. The sequencer must never do this in a pass.

Size
----

An earlier ABC area mapping of the unit alone to the ASAP7 RVT SS cells (Yosys ``synth -booth``, no
timing), with the multipliers split into digits, gave the counts below. The multipliers are still the
largest part.

.. list-table::
   :header-rows: 1

   * - L
     - cells
     - flops
   * - 6
     - 27,131
     - 3,432
   * - 8
     - 32,066
     - 3,844

With the commands of the flow's synthesis script the unit maps to 29,490 cells at L = 6 before the
rebalancing of its adds and 30,164 cells after.

The stages are balanced for the 1.0 ns gate. The unit was timed in OpenSTA at SS with an ideal 1.0 ns
clock, 30 ps setup uncertainty, 5% derates and scan flops, without placement or buffering. The table
gives the logic delay of the worst path into each stage, from the launching flop's output to the
capturing flop's input.

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic delay, before
     - Logic delay, after
   * - tap and gain products (rows)
     - 960 ps
     - 470 ps
   * - product adds
     - 735 ps
     - 481 ps
   * - tree level 0
     - 756 ps
     - 554 ps
   * - tree last level
     - 611 ps
     - 628 ps
   * - gain add
     - 714 ps
     - 271 ps
   * - power accumulator
     - 730 ps
     - 246 ps
   * - power report (nz outputs)
     - 383 ps
     - 636 ps

The final add of the power rows moved from the accumulator loop into the report stage. The tree last
level was 611 ps before on a path from the step-half flop, whose fan-out dominated it, and its deepest
path now starts at the lane sum.

Verification
------------

The model is ``model/replica.py``. ``residual()`` and ``noise()`` follow the equations above in
integer arithmetic. Its self-test (``python3 model/replica.py``) cancels a synthetic own carrier at
L = 8 (58.3 dB), checks three segments of ``noise()`` against a scalar loop and the saturation of
P_s, and shows two failures on bad input (conjugated taps give -2.7 dB, below the 40 dB limit, and a
tap outside 18 bits is refused).

The unit testbench is run by ``tests/unit/replica/run.sh`` (set ``TAPS`` in the environment to test
another tap count with a copy of the package). It writes vectors from the model into
``build/replica``, builds the testbench with Verilator and runs:

* an initial-estimate sweep, in which the unit must offer no residual and no segment result,
* pass 1 with realistic data and res_ready held high, in which no token may wait on res_room,
* pass 2 with realistic data and refined taps, with random res_ready stalls and one stall of
  3,000 cycles,
* pass 3 with full-range random data and extreme taps and gain, with the same stalls, in which
  segment 2 saturates P_s (L = 8) and about 15,000 residual components saturate.

Every residual is compared with the model in order, res_last must be set on sample 8191 alone, no
residual may follow it, pass_done must come in the next cycle, and all 16 segment results must
match. The testbench also checks REPLICA_LAT. The script then runs again with one expected residual
changed and requires that run to fail. It has passed at L = 6, 7, 8 and 10.

The testbench does not apply a reset during a pass and does not check pairs that arrive closer than
four cycles apart.
