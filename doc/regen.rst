Reference regenerator
=====================

The reference regenerator (``pcc_regen``) rebuilds the hub's own transmitted waveform a[n] from the stored own
symbols. It shapes the symbols with a programmable pulse, delays the result by a fraction of a sample with a
cubic Farrow interpolator and rotates it by a numerically controlled oscillator (NCO). It produces two samples
(a[2j] and a[2j+1]) for every token j that the sequencer issues, exactly ``REGEN_LAT`` = 15 cycles after the
token. The unit contains no general multiplier in the pulse shaper, and its state advances per token, so the
output never depends on the spacing of the tokens.

The chain for one sample pair is:

#. The symbol window moves by one symbol and takes the next own symbol.
#. The pulse shaper forms the pair x[2m], x[2m+1] with m = j+1 from table products.
#. The Farrow interpolator forms y[2j] and y[2j+1] from x[2j-1] .. x[2j+3].
#. The NCO gives the cosine and sine of each sample's carrier phase from a quarter-wave table.
#. The rotation multiplies y by the carrier, rounds, shifts and saturates to the 12-bit a[n].

Every value in this section is a two's complement integer, and ``x >>> k`` is an arithmetic right shift
(floor). The model ``model/regen.py`` implements the same rules and agrees with the RTL bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst``
     - in
     - clock and synchronous active-high reset
   * - ``freq[23:0]``
     - in
     - FREQ, carrier step per sample, signed, cycles x 2^24
   * - ``phase0[23:0]``
     - in
     - PHASE0, carrier phase at sample -10
   * - ``mu[9:0]``
     - in
     - MU, fine delay in 1/1024 sample, unsigned
   * - ``pulse_h[15:0][11:0]``
     - in
     - PULSE h, entry 8 phi + k, signed
   * - ``pulse_hd[15:0][11:0]``
     - in
     - PULSE hd, entry 8 phi + k, signed
   * - ``edge_sym[95:0]``
     - in
     - symbol -16+k in bits 4k+3:4k (k = 0..15), symbol 4096+k in bits 4(16+k)+3:4(16+k) (k = 0..7)
   * - ``sweep_start``
     - in
     - one-cycle pulse that restarts the sweep state
   * - ``tok_valid``, ``tok_j[13:0]``
     - in
     - token for sample pair j, j = -5 .. 4095 in order
   * - ``osym_req``, ``osym_addr[7:0]``
     - out
     - read request to the own-symbol memory wrapper
   * - ``osym_rdata[63:0]``
     - in
     - read data, valid 3 cycles after the request and held until the next read returns
   * - ``a_valid``, ``a_j[13:0]``
     - out
     - output pair valid, and its token index
   * - ``a0_i``, ``a0_q``, ``a1_i``, ``a1_q``
     - out
     - a[2j] and a[2j+1], 12-bit signed each

The configuration inputs (``freq`` to ``edge_sym``) must be stable from ``sweep_start`` to the last output of
the sweep. ``a_j`` is ``tok_j`` carried through the pipeline.

Own-symbol fetch
----------------

The own symbols s[i] run from i = -16 to 4103. Symbols 0 to 4095 are read from the own-symbol memory (word w
holds symbols 16w .. 16w+15, symbol 16w+k in bits 4k+3:4k). The others come from ``edge_sym``. A symbol is 0
when its bit 3 (blank) is set, and e^{j pi p/4} otherwise, with p its bits 2:0.

The shaper reads an 8-symbol window s[m-3] .. s[m+4]. A step moves the window by one symbol and takes the next
symbol s[m+4] from the edge register (index below 0 or above 4095) or from the current memory word. There are
two kinds of step:

* Two priming steps in the first and second cycle after ``sweep_start``. They compute the pairs m = -6 and
  m = -5, which only fill the Farrow history.
* One step for every token j, which computes the pair m = j+1.

At ``sweep_start`` the window is loaded with s[-10] .. s[-3] from the edge register, and word 0 is requested.
Word 0 is copied into the current-word register 4 cycles after ``sweep_start``, and word 1 is requested in the
next cycle. From then on, the step that takes the last symbol of word w copies word w+1 from ``osym_rdata``
and requests word w+2. Because a word lasts 16 steps and a step takes at least one cycle, the next word has
always arrived when it is needed, so a token never waits. A sweep reads each of the 256 words exactly once.
Another unit may write the memory only outside sweeps.

Pulse shaper
------------

The shaper works as a distributed-arithmetic filter in the sense of "Selection of an optimal substructure in
the distributed arithmetic FIR digital filter" (Section 2). There, the products of the coefficients with the
input bits are stored as partial sums in a table, and the filter adds table words instead of multiplying.
Here the input of each tap is a PSK symbol with eight values, so the table of one tap would hold eight complex
products. PSK symmetry reduces it to two stored values, h and hd = round(h cos(pi/4)), and the product is
selected with a sign and an I/Q swap:

.. list-table::
   :header-rows: 1

   * - p
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - I
     - h
     - hd
     - 0
     - -hd
     - -h
     - -hd
     - 0
     - hd
   * - Q
     - 0
     - hd
     - h
     - hd
     - 0
     - -hd
     - -h
     - -hd

A blank symbol gives (0, 0). For polyphase phi (0 or 1) and pair m:

    x[2m+phi] = sum_{k=0..7} PULSE[phi][k] (x) s[m+4-k]

per component, with the 13-bit products summed and the result kept as a 15-bit signed value. The sum is
exact as long as no entry is -2048, because eight products of magnitude 2047 or less fit 15 bits. If you
program -2048, x wraps modulo 2^15 (the model does the same). The shaper takes two cycles: the product
selection with the four pair sums, and the final sum.

Each tap's product is exact, so the only quantization in the shaper is the rounding of the stored h and hd
values. This is the partial-sum rounding of the reference paper's noise model, with no arithmetic-unit
truncation behind it.

Fine delay
----------

The Farrow interpolator is a Catmull-Rom cubic that gives y[n] = x(n + mu), with mu = MU/1024. With x0 =
x[n-1], x1 = x[n], x2 = x[n+1] and x3 = x[n+2], per component:

    V1 = x2 - x0

    V2 = 2 x0 - 5 x1 + 4 x2 - x3

    V3 = (x3 - x0) + 3 (x1 - x2)

    W3 = (V3 + 4) >>> 3

    t2 = (V2 2^7 + W3 MU + 2^9) >>> 10

    t1 = (V1 2^7 + t2 MU + 2^8) >>> 9

    y = (x1 2^9 + t1 MU + 2^8) >>> 9

V1, V2 and V3 are exact. The three products with MU are exact, and each sum is rounded half up, so V3 and t2
are kept in steps of 8 and t1 in steps of 4 of x. A floor instead of the rounding leaves a bias that grows to
about 2 LSB of a at MU near 1023, which is why every step rounds. The words that go into the multipliers are
W3, t2 and t1, 16 bits each. Their bounds are

.. list-table::
   :header-rows: 1

   * - word
     - bound in steps of x
     - bits
   * - V1, V2, V3
     - 32,767, 196,596, 131,068
     - 16, 19, 18
   * - W3 (step 8)
     - 131,072
     - 16
   * - t2 (step 8)
     - 12 x 16,384 (sum of the cubic's t2 weights at mu = 0)
     - 16
   * - t1 (step 4)
     - 4.67 x 16,384 (largest sum of the t1 weights over mu)
     - 16
   * - y
     - 1.25 x 16,384 + 1
     - 16

so no word wraps and y needs no saturation. Each product with MU is formed as two products with the 5-bit
halves of MU and added in the next cycle, so the interpolator takes seven cycles.

Each of the twelve multipliers takes MU from its own register. The registers form a chain behind the ``mu``
port, which keeps the fan-out of every MU bit to one multiplier, so a new MU value reaches the last multiplier
12 cycles after it is applied. MU is a frame setting, so the lag only sets how early before ``sweep_start``
you must apply it (see the timing table below).

Carrier oscillator
------------------

The carrier phase of sample n is

    theta[n] = (PHASE0 + (n + 10) FREQ) mod 2^24

so theta[-10] = PHASE0. Two accumulators hold theta[2j] and theta[2j+1]. ``sweep_start`` loads them with PHASE0
and PHASE0 + FREQ, and each token adds 2 FREQ to both when the token reaches the rotation stage.

The phase index is q = theta[23:14] (10 bits, truncated). It stands for the angle 2 pi (q + 0.5)/1024, the
centre of its bin, so the phase error is uniform in +-pi/1024 with zero mean. The quarter-wave table holds

    QW[i] = round(4095 sin(pi/2 (i + 0.5)/256)), i = 0..255

which is 13 for i = 0 and 4095 for i = 255. Because of the half-bin offset no entry is zero and the table needs
no 257th entry. With r = q[7:0] and ~r its bitwise complement (255 - r), the cosine and sine are:

.. list-table::
   :header-rows: 1

   * - q[9:8]
     - cos
     - sin
   * - 0
     - QW[~r]
     - QW[r]
   * - 1
     - -QW[r]
     - QW[~r]
   * - 2
     - -QW[~r]
     - -QW[r]
   * - 3
     - QW[r]
     - -QW[~r]

In hardware the sign of the cosine is q[9] xor q[8] and the sign of the sine is q[9]. The oscillator registers
the table magnitudes with their signs, and then forms the signed cosine c (13 bits), c + s and s - c (14 bits
each) for the rotation.

Rotation and output
-------------------

The rotation forms, per sample,

    a_I = sat12((yI c - yQ s + 2^12) >>> 13)

    a_Q = sat12((yI s + yQ c + 2^12) >>> 13)

where sat12 clamps to -2048 .. 2047. Note that this differs from a plain floor with a shift of 14 in two ways.
The shift is 13, because a pulse table scaled to a largest tap of 2047 leaves x at about 13 bits, and a shift
of 14 would use only a third of the output range. The output is rounded (half up) rather than truncated,
because truncation has four times the noise power and a bias of half an LSB, which the replica would carry into
the residual.

The rotation uses three products, which give exactly the same sums as the four above:

    yI c - yQ s = c (yI + yQ) - yQ (c + s)

    yI s + yQ c = c (yI + yQ) + yI (s - c)

Each product is formed from a 7-bit digit and a signed top digit of the table value. The rotation takes five
cycles: yI + yQ, partial products, full products, the two sums with the rounding constant, and the saturation.

Sweep restart and timing
------------------------

a[n] is a pure function of n and the configuration. ``sweep_start`` reloads the symbol window, the fetch state,
the priming steps and both NCO accumulators, and the two priming steps refill the Farrow history. Every sweep
of a frame therefore gives the same a[n], whatever the token spacing, so the correlations stored in the first
sweep match every later one.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - rule
     - value
   * - latency from ``tok_valid`` to ``a_valid``
     - exactly 15 cycles (``REGEN_LAT``)
   * - ``mu`` stable before ``sweep_start``
     - 12 cycles
   * - earliest first token after ``sweep_start``
     - 8 cycles
   * - tokens
     - j = -5 .. 4095 in order, at most one a cycle, any spacing
   * - earliest ``sweep_start`` after the last token of a sweep
     - 15 cycles (after its output)
   * - memory reads per sweep
     - 256, words 0 .. 255 in order

The pipeline has no stall. Tokens may come back to back or with any gap. The pulse shaper output is taken into
the Farrow history only on a step, and the NCO advances only when a token reaches it.

Word lengths and roundoff noise
-------------------------------

The word lengths follow the roundoff-noise model of "Selection of an optimal substructure in the distributed
arithmetic FIR digital filter" (Section 3). Every quantization point is treated as an independent white noise
source. A rounding to step Q adds Q^2/12 of power. A truncation (floor) adds Q^2/12 of variance and a mean of
Q/2, so Q^2/3 of power in all. Each source is weighted by the power gain from its point to the output, and the
sources add. A residual can only be cancelled as deep as the reference is clean, so the sum must stay well
below the 40 dB cancellation depth that you need.

For the root-raised-cosine pulse of rolloff 0.35 at 2 samples per symbol (table below) and random 8PSK, the
output power is 839,773 LSB^2 per complex sample (59.2 dB, 648 LSB rms per component). The gain from x to a is
4095/8192, which is 0.2499 in power. The table lists the contributions per complex sample.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - source
     - power at the output (LSB^2)
     - relative to a[n]
   * - phase index of 10 bits
     - (2 pi/1024)^2/12 x 839,773 = 2.63
     - -55.0 dB
   * - h and hd rounding, 8 taps
     - 16/12 x 0.2499 = 0.33
     - -64.0 dB
   * - Farrow roundings (t1, t2, V3 and y)
     - about 1.5 at mu near 1
     - about -57 dB
   * - output rounding
     - 2/12 = 0.17
     - -67.0 dB
   * - quarter-wave amplitude rounding
     - below 0.01
     - about -80 dB
   * - total
     - about 4.7 at mu near 1
     - about -52.5 dB

The shaper sums and the Farrow products are exact and add no noise. With the rounding steps of `Fine delay`_ and
the cubic's gains to y, the Farrow roundings add mu^2/3 (t1), 4 mu^4/3 (t2), 4 mu^6/3 (V3) and 1/12 (y) LSB^2 of x
per component, 3.1 in all at mu near 1, so all but the last matter only for MU near 1023. Over both components and
through the power gain of 0.2499 from x to a, that is about 1.5 LSB^2 per complex sample. The model measures -54.2
dB against the float model at MU = 307 and -52.3 dB at MU = 1023, which leaves more than 4 dB to the -48 dB that
the cancellation needs. The phase index dominates. A 12-bit index would lower it by 12 dB but needs a four times
larger table, and the total is already more than 12 dB below the 40 dB target. Output truncation instead of
rounding would raise the output term to -61.0 dB and add a bias.

Programming the pulse table
---------------------------

PULSE[phi][k] is the pulse at offset phi + 2k - 8 samples from the symbol, so the 16 entries cover offsets -8 to
7 and the peak of a symmetric pulse sits in PULSE[0][4]. Scale the pulse so that its largest tap is 2047 and
write hd = round(h cos(pi/4)). The function ``pulse_regs`` in the model does this from a float pulse.

a[n] can only saturate when the larger of the two phases' sums of |h| exceeds 3,270, because |y| is at most 1.25
times that sum. For the root-raised-cosine pulse below the sums are 2,677 and 2,910, so it never saturates.

.. list-table::
   :header-rows: 1

   * - entry
     - k = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - h, phi = 0
     - 4
     - -48
     - 107
     - -158
     - 2047
     - -158
     - 107
     - -48
   * - h, phi = 1
     - 18
     - 48
     - -253
     - 1136
     - 1136
     - -253
     - 48
     - 18
   * - hd, phi = 0
     - 3
     - -34
     - 76
     - -112
     - 1447
     - -112
     - 76
     - -34
   * - hd, phi = 1
     - 13
     - 34
     - -179
     - 803
     - 803
     - -179
     - 34
     - 13

Verification
------------

The model's self-test (``python3 model/regen.py``) checks the quadrant rule against the float cosine and sine
(largest error 0.498 LSB) and compares a frame with the float model. It fails on a table with hd of the wrong
sign and on a short symbol list, and shows both failures.

The unit testbench (``tests/unit/regen/run.sh``) writes the vectors from the model into ``build/regen/``, runs
Verilator on the unit with a behavioural own-symbol memory of 3 cycles' read latency, and compares every output
pair, its ``a_j`` and its latency. It runs two sweeps with different random token spacing (about 40% of the
tokens back to back), blank symbols, a negative FREQ and MU = 700. It then reruns with one expected value
changed and requires that run to fail.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run
     - result
   * - model against float, RRC 0.35, MU 307, FREQ 0x012345
     - -54.2 dB
   * - model against float, 10% blanks, MU 1023, FREQ -0x0F0F0F
     - -52.3 dB
   * - unit testbench, 2 sweeps of 4,101 tokens
     - 8,202 pairs, 0 errors
   * - unit testbench with one wrong expected value
     - fails at j = 1995 in both sweeps, as required
   * - Yosys and ABC area mapping of the unit to ASAP7 RVT SS cells
     - 29,352 cells, of which 3,023 flops (33,662 and 3,538 before the Farrow and rotation were narrowed)

The timing of the pipeline was not analysed. The stages were sized by hand for about 12 to 14 gate levels,
with every multiplier split into digit products. The mapped count comes from an ABC area mapping without
timing, placement or buffering.
