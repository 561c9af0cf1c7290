Solver
======

The solver (``pcc_solver``) holds the augmented normal equations of the weighted
least-squares fit, turns the noise figures of a residual pass into segment
weights, and solves for the replica taps c_k and the remote gain g in the gap
between passes. It works on one (L+2) x (L+2) Hermitian matrix M, where L is
``TAPS``. Unknowns 0 to L-1 are the taps, unknown L is g, and index L+1 is the
data column y with its diagonal r_rr. Only the upper triangle (row <= column)
is stored.

Every rule below is integer arithmetic on two's complement values. ``x >> s``
is an arithmetic right shift (floor), ``round(x, s)`` is ``(x + 2^(s-1)) >> s``,
and ``bitlen(x)`` is the position of the leading one plus one (0 for x = 0).
``model/solver.py`` implements exactly these rules, and the RTL matches it bit
for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - port
     - width
     - meaning
   * - ``clk``, ``rst``
     - 1
     - clock and synchronous active-high reset
   * - ``diag_load``
     - 16
     - DIAG_LOAD, fraction of the largest tap diagonal x 2^16
   * - ``dfloor``
     - 32
     - DFLOOR, floor of the weight denominator, residual LSB^2
   * - ``sweep_start``, ``mode``
     - 1, 2
     - the matrix is cleared at ``sweep_start`` when ``mode`` is INIT or XFER
   * - ``madd_valid``, ``madd_row``, ``madd_col``
     - 1, 4, 4
     - add one entry (row <= column) a cycle at most
   * - ``madd_re``, ``madd_im``
     - 48, 48
     - signed addends, summed modulo 2^48 into the entry
   * - ``nz_valid``, ``nz_seg``
     - 1, 4
     - noise figures of one segment, never while a solve runs
   * - ``nz_pwr``, ``nz_var``
     - 40, 24
     - P_s (residual LSB^2) and V_s (sum of vb, 1.0 = 1024)
   * - ``wt_start``
     - 1
     - pulse after the last segment of a pass has arrived
   * - ``wt_ready``
     - 1
     - the weight table is complete, low from ``wt_start`` until it is
   * - ``wt_seg``
     - 4
     - table read address
   * - ``wt_mant``, ``wt_shift``
     - 16, 6
     - weight of segment ``wt_seg``, registered, valid one cycle after the address
   * - ``clamp``
     - 16
     - per-segment flags of the last table, set where DFLOOR won
   * - ``solve_start``, ``g_off``
     - 1, 1
     - start a solve, ``g_off`` is sampled with it
   * - ``solve_done``
     - 1
     - one-cycle pulse when the outputs below are updated
   * - ``tap_i``, ``tap_q``
     - TAPS x 18
     - c_k, signed, 14 fraction bits, saturated
   * - ``gain_i``, ``gain_q``
     - 18
     - g, same format
   * - ``fit_energy``
     - 32
     - last pivot of the factorization with its exponent

The outputs reset to 0 and hold between solves. After reset the table holds
unit weights (``wt_mant`` = 32768, ``wt_shift`` = 8) and ``wt_ready`` is high.

Normal-equation storage
-----------------------

Each entry is a pair of 48-bit signed registers, written through one
registered write port. A ``madd`` beat is added into its entry four cycles
after it arrives. Beats may come in any order, and beats for one entry may
repeat back to back, because the sums of the two beats ahead, which are still
in the write port, are forwarded to the next addition. A solve starts reading
the matrix once the last sum has been written, so ``solve_start`` can come in
the cycle after the last beat. The imaginary parts of the diagonal
are ignored by the solve.

The solve works in place: it overwrites the matrix with the normalized
values, then with the factors, and leaves the solution in the data column.
During the solve the low 26 bits of each register hold the working value and
the high 22 bits a copy of it, saturated to 22 bits. Scaling a pivot row
rewrites only the low bits, so the unscaled row stays readable for the updates
of that pivot. A matrix can therefore be solved once. The next sweep of mode INIT or XFER
clears it. You must not send ``madd`` beats or ``sweep_start`` while a solve
runs.

Segment weights
---------------

The replica sends P_s and V_s at the end of each segment. The solver forms,
with the current gain outputs g_i and g_q,

.. code-block:: text

   G_s = ((g_i^2 + g_q^2) * V_s) >> 16
   d_s = max(P_s, G_s, DFLOOR, 1)
   clamp_s = (DFLOOR > P_s) and (DFLOOR > G_s)

The shift of 16 converts \|g\|^2 V_s to P's units. g has 14 fraction bits, so
\|g\|^2 carries 2^28. vb counts 1/1024 of a unit symbol variance, and a unit
symbol is 2048 LSB of b, so one count of V is 2^22 / 2^10 = 2^12 LSB^2 of b.
The product therefore carries 2^28 / 2^12 = 2^16 too many. G_s is at most 44
bits.

From each denominator the solver keeps its length n_s = bitlen(d_s) and its
top 16 bits t_s = d_s >> (n_s - 16), or d_s << (16 - n_s) when n_s < 16. After
``wt_start`` it divides by every t_s in the reciprocal unit (below) and stores

.. code-block:: text

   wt_mant_s  = min(floor(2^31 / t_s), 65535)     (in [2^15, 2^16))
   wt_shift_s = n_s - min over s of n_s + 8

The weight w_s = 1/d_s is then proportional to wt_mant_s / 2^wt_shift_s, and
the segment with the shortest denominator gets a weight between the unit
weight of the initial sweep (32768 / 2^8) and twice that. The product
\|g\|^2 V_s is formed on the two multipliers of the solve, which are idle
outside a solve, so ``nz`` beats can come every cycle. \|g\|^2 itself is
formed once at the end of each solve.

The table is held in place. Each ``nz`` beat overwrites the entry of its
segment with t_s and n_s, and the divisions replace t_s by wt_mant_s. The
table is therefore only valid while ``wt_ready`` is high and no pass is
sending noise figures, which is the case whenever the accumulator reads it.
The sixteen divisions take about 340 cycles. They run between the pass and the
transfer, where no solve is pending. A solve that starts meanwhile takes the
reciprocal unit first and the table waits.

Solve
-----

A solve has four steps: normalization with diagonal loading, the LDL^H
factorization of the augmented matrix, back substitution, and output
scaling. Every working value is a 26-bit signed word with 19 fraction bits.
Words saturate symmetrically to +-(2^25 - 1), written sat() below, so a
saturated value can be negated safely.

Normalization and diagonal loading
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Let D be the largest diagonal over all L+2 unknowns (taken as 0 if none is
positive) and b = bitlen(D). Every stored entry x becomes

.. code-block:: text

   x' = sat(x >> (b - 19))      if b >= 19
   x' = sat(x << (19 - b))      otherwise

so the largest diagonal lies in [0.5, 1). For a positive semi-definite matrix
no off-diagonal entry exceeds the largest diagonal, so every value keeps at
least one guard bit. The loading is computed from the largest tap diagonal
D_c (over unknowns 0 to L-1, taken as 0 if negative) after the same shift,

.. code-block:: text

   load = round(sat(D_c normalized) * DIAG_LOAD, 16)

and added to the diagonals of the tap unknowns only: A_kk = sat(A_kk + load)
for k < L. The imaginary parts of all diagonals are set to 0.

Loading is needed because the reference is sampled at two samples per symbol.
Its spectrum is empty over part of the band (beyond about (1 + roll-off)/4 of
the sample rate), so R_aa has eigenvalues near zero and the unloaded normal
equations are nearly singular. Without loading, taps that point into the empty
band grow without bound. They cost nothing in the fit, but they saturate and
amplify roundoff. A DIAG_LOAD of 64 holds the smallest eigenvalue of the
tap block at or above 2^-10 of the largest diagonal.

With ``g_off`` set (gap 0), row L and column L are replaced by the identity
after normalization: A_LL = 2^19 (1.0) and every other entry in row or column
L is 0. The data column then has no part in g, and g comes out exactly 0.

Factorization
^^^^^^^^^^^^^

The augmented matrix is factored as L D L^H by right-looking elimination. For
each pivot k = 0 to L, with (r_k, s_k) the pivot reciprocal of A_kk:

.. code-block:: text

   u_j  = A_kj                                        for j > k (kept unscaled)
   A_kj = sat(round(u_j * r_k, s_k))                  for j > k (row k of L^H)
   A_ij = sat(A_ij - round(A_kj * conj(c(u_i)), 19))  for k < i <= j

Products are complex and exact, and the rounding applies to the real and
imaginary parts separately. c() saturates each part to +-(2^21 - 1), the
range of the copy kept in the high bits of an entry. Entries of a positive
semi-definite matrix normalized as above stay below 2 in magnitude, so c()
only acts on invalid input. An update of a diagonal (i = j) sets its
imaginary part to 0. Row k of the upper triangle then holds row k of L^H, and
its data-column entry holds v_k, the solution of L D v = y. The last
diagonal A_(L+1)(L+1) is the last pivot, r_rr - y^H R^-1 y, which is the
weighted residual energy of the fit.

Pivot reciprocal
^^^^^^^^^^^^^^^^

A pivot d <= 0 gives r = 0 and s = 19, so the row of L^H is 0 and the
unknown drops out of the fit (its tap is 0). Otherwise, with n = bitlen(d),
the divisor is aligned to q = d << (25 - n) in [2^24, 2^25), and the
reciprocal unit divides by it:

.. code-block:: text

   r = min(floor(2^49 / q), 2^25 - 1)
   s = n + 5

because A / d = (A * r) >> (n + 5) in the working format. The unit is a
restoring divider that produces one quotient bit a cycle, starting from the
partial dividend 2^24. A pivot takes 26 steps and 30 cycles from the start to
the result. A weight uses the same unit with q = t_s << 9 and stops after 17
steps, which leaves floor(2^31 / t_s).

Back substitution
^^^^^^^^^^^^^^^^^

The data column is solved in place, last unknown first. For j = L down to 1,
with x_j = A_j(L+1),

.. code-block:: text

   A_k(L+1) = sat(A_k(L+1) - round(A_kj * x_j, 19))    for k = j-1 down to 0

After this A_k(L+1) holds x_k for every unknown k <= L.

Outputs
^^^^^^^

.. code-block:: text

   c_k = clip(round(A_k(L+1), 5))     for k < L, real and imaginary
   g   = clip(round(A_L(L+1), 5))
   fit_energy[31:26] = b
   fit_energy[25:0]  = min(max(A_(L+1)(L+1), 0) * 8, 2^26 - 1)

clip() limits to [-2^17, 2^17 - 1]. The fit energy in the units of the
accumulated matrix is fit_energy[25:0] x 2^(b - 22). It already contains the
effect of the loading on the tap unknowns.

Word lengths
^^^^^^^^^^^^

Rounding an entry to 19 fraction bits, with the largest diagonal in [0.5, 1),
perturbs the matrix by about 2^-20 of its largest diagonal. With the loading
holding the smallest eigenvalue near 2^-10, the fit error grows by about
e^2 / lambda_min for a relative perturbation e, and the several hundred
roundings of a solve add up to a fit error near -80 dB. The self-test of
``model/solver.py`` measures it on random systems with white and
two-samples-per-symbol references at L = 6, 8 and 10 and a DIAG_LOAD of 64.
It finds between -71 and -87 dB relative to the fit, and between -78 and
-87 dB at L = 6. The worst cases are two-samples-per-symbol systems at L = 8
and 10. Lighter loading costs about 6 dB for each halving. A separate sweep of
the model at DIAG_LOAD = 16 reached -68 dB at L = 8.

The rows of L^H reach sqrt(1/lambda_min), about 32 at a loading of 2^-10, so
the 6 integer bits of the word cover the nominal loading. Rows of a lightly
loaded or unloaded matrix can saturate, which the fit then shows.

Schedule and cycle count
------------------------

All products go through two pipelined 26 x 26 multipliers with four stages.
The first stage forms one row per bit of one operand and reduces the 26 rows
and a constant row, which stands for the sign bits, to three rows in six
levels of carry-save adders (``pcc_carry_save``). The second stage adds these to two rows and
resolves the low 17 bits of the product, the third the next 17 bits and the
fourth the top 18 bits, each slice taking the carry of the slice below. No
stage holds a carry chain longer than 19 bits. A complex product takes two cycles on the
pair, one for each part of the result, and a scaling takes two cycles with
the second multiplier idle. The two products are combined, rounded, and then
shifted and clamped in three further stages. Every operation reads its
operand entry at issue and its destination seven cycles later through the one
read port. The real part is written nine cycles after issue and the
imaginary part one cycle later.

Operations issue in program order. An operation waits while any operation in
flight still has to write the entry it reads or writes, and the scaling of a
pivot row waits for the pivot reciprocal. The reciprocal of pivot k+1 is
started as soon as row k+1 has been updated by pivot k, so it runs beside the
remaining updates of pivot k. The back substitution loads x_j into the
operand register before the updates of column j. The normalization passes
each entry through five stages (read, shift, saturate, loading, final
saturation) before the write port.

The cycle count from the edge that samples ``solve_start`` to the cycle of
``solve_done`` is measured by the unit testbench and does not depend on the
data. Counts other than at TAPS = 6 were measured with a copy of the package
with the constant changed. Up to TAPS = 8 a solve fits the gap between passes
together with the reweighting, the drain and the restart of the pass (about
120 cycles). At TAPS = 9 and 10 it does not.

.. list-table::
   :header-rows: 1

   * - TAPS
     - 6
     - 7
     - 8
     - 10
   * - solve cycles
     - 534
     - 650
     - 789
     - 1144

Timing
------

The multiplier stages are balanced for the 1.0 ns gate. The solver was synthesized
alone with the commands of the flow's synthesis script and timed in OpenSTA at SS
with an ideal 1.0 ns clock, 30 ps setup uncertainty, 5% derates and scan flops,
without placement or buffering. The table gives the logic delay of the worst path
into each multiplier stage, from the launching flop's output to the capturing
flop's input. The unit maps to 41,303 cells before and 38,383 cells after.

=====  ==========================  ======================  ======================
Stage  Register after              Logic delay, before     Logic delay, after
=====  ==========================  ======================  ======================
1      slice products / rows       1,055 ps                606 ps
2      pairs / low 17 bits         855 ps                  338 ps
3      quads / middle 17 bits      816 ps                  634 ps
4      product                     805 ps                  653 ps
=====  ==========================  ======================  ======================

The pivot reciprocal and the rounding and clamping stages after the multipliers
were not changed.

Verification
------------

``tests/unit/solver/run.sh`` generates 24 random systems with
``model/solver.py`` at the TAPS of the package, sends each one to the RTL as shuffled ``madd`` beats
(every entry split into up to three addends, some repeated back to back, with
random idle cycles), solves it, builds a weight table from random noise
figures and the gain just solved, and compares every output bit for bit.
The systems cover matrices that need a left shift and a right shift in the
normalization, ``g_off``, DIAG_LOAD from 0 to 65535, a zero pivot, and
clamped segments. ``SOLVER_BAD=1`` corrupts one expected tap, and the test
then fails. To run at another TAPS, point ``SOLVER_PKG`` at a copy of the
package with the constant changed and ``SOLVER_OUT`` at a build folder of
your own.
