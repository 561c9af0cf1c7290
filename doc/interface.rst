PCC block interface
===================

The paired-carrier canceller (``pcc``) takes one frame of 8,192 samples and
the own symbols that produced the hub's carrier, fits a replica of that
carrier and sends the residual to the decoder in three passes. Between passes
it takes the decoder's extrinsics and refines the fit. The block has two
clocks. ``clk`` runs the core and every data port, and ``pclk`` runs the APB
configuration port. The two are asynchronous to each other.

Ports
-----

Budgets are the share of the ``clk`` period that the block uses on its side
of the port (1.0395 ns in the base revision, 1.0 ns after the ECO). An input
budget of 40% means that the input must be valid 60% of the period before the
capturing edge.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 18 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - clk
     - 40%
     - Sample beat valid
   * - ``smp_ready``
     - out
     - 1
     - clk
     - 45%
     - Sample port ready, from a flop
   * - ``smp_first``
     - in
     - 1
     - clk
     - 40%
     - Beat carries sample 0 of a frame
   * - ``smp_data``
     - in
     - 24
     - clk
     - 40%
     - Sample, I in bits 11:0, Q in bits 23:12, 12-bit signed each
   * - ``smp_frame``
     - in
     - 4
     - clk
     - 40%
     - Frame number, read with a frame's first beat
   * - ``sym_valid``
     - in
     - 1
     - clk
     - 50%
     - Own-symbol beat valid
   * - ``sym_ready``
     - out
     - 1
     - clk
     - 45%
     - Own-symbol port ready, from a flop
   * - ``sym_first``
     - in
     - 1
     - clk
     - 50%
     - Beat carries symbols -16 to -13 of a frame
   * - ``sym_data``
     - in
     - 16
     - clk
     - 50%
     - Four 4-bit own symbols, lowest first
   * - ``sym_frame``
     - in
     - 4
     - clk
     - 50%
     - Frame number, read with a frame's first beat
   * - ``ext_valid``
     - in
     - 1
     - clk
     - 40%
     - Extrinsic beat valid
   * - ``ext_ready``
     - out
     - 1
     - clk
     - 45%
     - Extrinsic port ready, from a flop
   * - ``ext_first``
     - in
     - 1
     - clk
     - 40%
     - Beat carries symbol 0 of a transfer
   * - ``ext_data``
     - in
     - 48
     - clk
     - 40%
     - Three 16-bit LLRs, LLR0 (label bit 0) in bits 15:0, LLR1 in 31:16,
       LLR2 in 47:32
   * - ``ext_frame``
     - in
     - 4
     - clk
     - 40%
     - ``res_frame`` of the pass that the transfer answers, read with the
       beat that carries ``ext_first``
   * - ``ext_pass``
     - in
     - 2
     - clk
     - 40%
     - ``res_pass`` of that pass, read with the beat that carries
       ``ext_first``
   * - ``res_valid``
     - out
     - 1
     - clk
     - 45%
     - Residual beat valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - 40%
     - Decoder can take a residual
   * - ``res_first``
     - out
     - 1
     - clk
     - 45%
     - Beat carries sample 0 of a pass
   * - ``res_last``
     - out
     - 1
     - clk
     - 45%
     - Beat carries sample 8191 of a pass
   * - ``res_data``
     - out
     - 24
     - clk
     - 45%
     - Residual, I in bits 11:0, Q in bits 23:12, 12-bit signed each
   * - ``res_frame``
     - out
     - 4
     - clk
     - 45%
     - Frame number of the pass, the same on every beat of it
   * - ``res_pass``
     - out
     - 2
     - clk
     - 45%
     - Pass number, 1 to 3, the same on every beat of the pass
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - 5 ns
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - 5 ns
     - Byte address, bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - 5 ns
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - 5 ns
     - Read data, from a flop
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 5 ns
     - Access completes, from a flop
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 5 ns
     - Access failed, from a flop
   * - ``irq``
     - out
     - 1
     - pclk
     - 5 ns
     - Interrupt, active high, from a flop
   * - ``scan_en``
     - in
     - 1
     - shift
     - 30% of 10 ns
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - Test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - shift
     - 30% of 10 ns
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - 30% of 10 ns
     - Scan chain outputs, tied low until the chains are stitched

In functional mode ``scan_en`` and ``test_mode`` must be low.

The samples and own symbols enter on the west edge of the block, the extrinsics and the residual use the
east edge, the APB port and ``irq`` the north edge, and the clock, reset and test pins the south edge. The
order of the pins on each edge is final for both revisions and is given in the Floorplan document, section
Pins.

Data ports
----------

Every data port is valid/ready. A beat moves at a rising edge of ``clk`` at
which both valid and ready are high. Once you raise valid you must hold it and
the beat's data until the beat moves. Ready outputs come from flops next to
their pins. A ready output falls without a beat moving only at a core reset.

Each stream carries a framing bit. Your source must set it on the first beat
of every frame (samples and own symbols) and of every transfer (extrinsics),
and must leave it clear on every other beat. When a port opens, it takes and
drops beats until one with its first bit set, so the block finds the start of
a frame after any reset. A first bit on a later beat of a frame is taken as
ordinary data. Every stream also carries a frame number, which lets the block
pair frames and transfers again after a core reset (see `Frame numbers`_).

Own symbols are 4 bits: bits 2:0 give the PSK phase index p of the symbol
e^(j pi p/4), and bit 3 marks a blank symbol of amplitude 0. A frame carries
1,030 own-symbol beats. Beats 0 to 3 hold symbols -16 to -1, beats 4 to 1027
hold symbols 0 to 4095, and beats 1028 and 1029 hold symbols 4096 to 4103. The
lowest symbol of a beat is in bits 3:0.

LLRs are 16-bit signed in units of 1/16 natural log, and a positive value
favours bit 0. In QPSK the block ignores LLR2.

Frame sequence
--------------

A frame runs through the phases below. Cycle counts are ``clk`` cycles with
sources and sinks that never stall.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Phase
     - Cycles
     - What moves
   * - load
     - 8,192
     - Samples at one a cycle, 1,030 own-symbol beats alongside
   * - initial estimate
     - 16,624
     - One sweep at one sample per 2 cycles, with a pause of 16 cycles after
       each of the first 15 segments
   * - gap 0
     - at most 1,000
     - Solve with the remote gain held at 0
   * - pass p (1, 2, 3)
     - 16,384
     - Residual out at one sample per 2 cycles
   * - decoder
     - not counted
     - The block waits for the first extrinsic with ``ext_ready`` high
   * - transfer p
     - 4,096
     - Extrinsics at one a cycle
   * - gap p
     - at most 1,000
     - Solve, then the first residual of pass p + 1 (after transfer 3 the
       final solve only)

A gap is counted from the last extrinsic accepted to the first residual of
the next pass.

The table below gives each port's state in each phase. A beat that arrives
while its port is closed waits at the port with valid high.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Phase
     - ``smp_ready``
     - ``sym_ready``
     - ``ext_ready``
   * - idle, between frames
     - low
     - low
     - low
   * - load
     - high until sample 8191 of the kept frame is taken
     - high until beat 1029 of the kept frame is taken
     - low
   * - initial estimate, gaps, passes
     - low
     - low
     - low
   * - decoder wait and transfer
     - low
     - low
     - high until extrinsic 4095 of the kept transfer is taken

In a load, a port whose complete frame is then dropped for its number opens
again (see `Frame numbers`_), so its ready output can fall and rise again
before the kept frame.

At the start of a load both input ports open in the cycle after the sequencer
starts the load. Each port then takes and drops beats until one with its
first bit set, takes that beat as sample 0 (or own-symbol beat 0), and closes
after exactly 8,192 samples (or 1,030 own-symbol beats). The two ports run
independently, except that the port whose frame has the older number drops
it and goes on to the next. The initial estimate starts once both ports hold a
complete frame and the two numbers are equal. The extrinsic port opens in the
same way at the end of each pass, takes and drops beats until the first beat
of the transfer that answers the pass, and closes after exactly 4,096
extrinsics. It takes one extrinsic a cycle with no gaps of its own.
``ext_ready`` rises at the 20th ``clk`` edge after the edge at which
``res_last`` moves, or as early as the 18th when ``res_ready`` was low near
the end of the pass.

The residual port sends 8,192 samples in each pass, with ``res_first`` on
sample 0 and ``res_last`` on sample 8191. If you hold ``res_ready`` low during
a pass, the block stops at the next pair of samples once its residual buffer
is full, and every unit waits with it. The pass resumes with no loss when
``res_ready`` returns, and the stalled cycles lengthen the frame.

Frame numbers
-------------

A core reset aborts the frame in the block, while the sources and the decoder
go on where they were. The streams therefore carry numbers with which the
block pairs a frame's samples with its own symbols again, and the decoder's
transfers with the passes that they answer.

Your sample and own-symbol sources number the frames that they send. Each
frame gets a 4-bit number one greater, modulo 16, than the frame before it, and
the samples and the own symbols of one frame get the same number. The number
goes on ``smp_frame`` or ``sym_frame``. The block reads it only on the beat
that it takes as a frame's first beat, so its value on every other beat does
not matter.

At a load each input port finds a frame by its first bit and notes the
frame's number. Once both ports have a number, the block compares them. If the
numbers differ, the frame with the older number is dropped. The sample frame
is the older when (``sym_frame`` - ``smp_frame``) mod 16 is 1 to 8, and the
own-symbol frame when it is 9 to 15. The port whose frame is dropped returns
to looking for a first bit at the third rising edge of ``clk`` after the edge
at which the later of the two first beats moved. Beats that it took up to that
edge are discarded, and beats that it takes after it are dropped until its next
first bit. It keeps that frame and the block compares again. If the port had
already closed, its ready output rises again at that same edge. The load ends
once both ports hold a complete frame and the numbers are equal.

This order is exact while the two numbers differ by at most 7. Sources that
start in step give equal numbers at every load, and each load that a core
reset cuts short can leave the two streams at most one more frame apart (see
:doc:`plan`). The frames are therefore paired correctly after up to seven
loads in a row that core resets cut short. After more, a load can pair frames
that lie 16 apart, and the sources must be restarted together.

The block sends the number of the frame that it runs on ``res_frame`` and the
pass number (1, 2 or 3) on ``res_pass`` with every residual. Both are the same
on every beat of a pass. Like ``res_first``, ``res_last`` and ``res_data``,
they are valid while ``res_valid`` is high and are held with the beat while
``res_ready`` is low.

Your decoder returns that tag on ``ext_frame`` and ``ext_pass`` with the
first beat of the transfer that answers the pass. When the extrinsic port
opens for transfer p of frame f, it takes and drops beats until one with
``ext_first`` set, ``ext_frame`` equal to f and ``ext_pass`` equal to p, and
takes that beat as extrinsic 0. A first beat with any other tag is dropped
with the rest of its transfer, since none of its later beats carries a first
bit. The block reads ``ext_frame`` and ``ext_pass`` only on a beat with
``ext_first`` set while the port looks for a transfer. A first bit inside a
transfer is ordinary data, whatever its tag.

Your decoder must also meet two rules, because a core reset can end a pass or
leave a transfer unanswered:

- When a residual with ``res_first`` arrives before the ``res_last`` of the
  pass in progress, the decoder discards the residuals of that pass and starts
  the new pass with this residual.
- The decoder keeps taking residuals while one of its transfers waits at the
  extrinsic port. A transfer that answers a pass of an aborted frame is
  dropped only when the port next opens, which is after the next pass.

The table lists every case in which the block drops beats. DROP is bit 2 of
IRQ_STATUS and raises ``irq`` when bit 2 of IRQ_ENABLE is set.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Beats dropped
     - Seen over APB
   * - A port opens in the middle of a frame or transfer
     - Every beat before the next first bit
     - nothing
   * - The sample frame's number is the older at a load
     - Every beat of that frame, up to the next ``smp_first``
     - SMP_DROPS plus 1, DROP
   * - The own-symbol frame's number is the older at a load
     - Every beat of that frame, up to the next ``sym_first``
     - SYM_DROPS plus 1, DROP
   * - A first extrinsic beat carries another tag
     - That beat and every beat up to the next ``ext_first``
     - EXT_DROPS plus 1, DROP
   * - A first bit inside a frame or transfer
     - none, the beat is data
     - nothing
   * - A core reset ends a pass before ``res_last``
     - none at the block, the decoder discards the part it holds
     - CORE_RESET

Configuration registers
-----------------------

The APB port is an APB3 slave with 32-bit registers. An access to a
``pclk``-domain register completes with no wait state, so the port takes one
access every 2 ``pclk`` cycles. Addresses that are not listed read 0 and
complete with ``apb_pslverr`` high, and writes to them have no effect. Writes
to read-only registers are ignored and complete without error. Fields not
listed read 0.

The configuration set is double-buffered. Writes to the configuration
registers go to the pending set, and reads return the pending set. A commit
copies the pending set to the committed set, which the core loads at the
start of a frame.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 20 14 30

   * - Offset
     - Name
     - Bits
     - Field
     - Reset
     - Access and meaning
   * - 0x000
     - CTRL
     - 0
     - ENABLE
     - 0
     - RW. Frames run
   * -
     -
     - 1
     - MOD
     - 0
     - RW. 0 QPSK, 1 8PSK
   * - 0x004
     - FREQ
     - 23:0
     - FREQ
     - 0
     - RW. NCO frequency, signed, cycles per sample times 2^24
   * - 0x008
     - PHASE0
     - 23:0
     - PHASE0
     - 0
     - RW. NCO phase at sample -10
   * - 0x00C
     - MU
     - 9:0
     - MU
     - 0
     - RW. Fine timing offset, unsigned, in 1/1024 sample. The reference is
       taken at n + MU/1024
   * - 0x010
     - DFLOOR
     - 31:0
     - DFLOOR
     - 1
     - RW. Floor of the weight denominator
   * - 0x014
     - DIAG_LOAD
     - 15:0
     - DIAG_LOAD
     - 64
     - RW. Diagonal loading, fraction of the largest tap diagonal times 2^16
   * - 0x040 + 4i
     - HB[i], i = 0..3
     - 11:0
     - HB
     - 1225, -245, 49, -5
     - RW. Half-band coefficient, signed, 1.0 = 2048
   * -
     -
     - 27:16
     - HV
     - 733, 29, 1, 0
     - RW. Variance coefficient, unsigned, 1.0 = 2048
   * - 0x080 + 4(8 phi + k)
     - PULSE[phi][k]
     - 11:0
     - h
     - see below
     - RW. Pulse tap, signed
   * -
     -
     - 27:16
     - hd
     - see below
     - RW. round(h cos(pi/4)), signed
   * - 0x100
     - COMMIT
     - 0
     - COMMIT
     -
     - W. Writing 1 commits the pending set
   * -
     -
     - 7:0
     - COMMIT_SEQ
     - 0
     - R. Sequence number of the committed set, incremented by each commit
   * -
     -
     - 8
     - COMMIT_WAITING
     - 0
     - R. The core has not yet taken the committed set
   * - 0x104
     - STATUS
     - 7:0
     - FRAMES_DONE
     - 0
     - R. Frames completed, wraps
   * -
     -
     - 15:8
     - SEQ_USED
     - 0
     - R. COMMIT_SEQ of the set used by the last frame started
   * -
     -
     - 16
     - BUSY
     - 0
     - R. A frame is in progress
   * -
     -
     - 17
     - NEED_COMMIT
     - 0
     - R. A core reset returned the core's copy to its defaults, cleared by
       the next commit
   * -
     -
     - 18
     - CLAMPED
     - 0
     - R. A weight was clamped in the last frame (OR of CLAMP)
   * - 0x108
     - CLAMP
     - 15:0
     - CLAMP
     - 0
     - R. Per-segment clamp flags of the last frame. Bit s is set when DFLOOR
       set segment s's weight in any of the frame's three weight tables.
       Updated when a frame completes
   * - 0x10C
     - IRQ_STATUS
     - 0
     - FRAME_DONE
     - 0
     - R/W1C. A frame completed
   * -
     -
     - 1
     - CORE_RESET
     - 0
     - R/W1C. A core reset was seen
   * -
     -
     - 2
     - DROP
     - 0
     - R/W1C. A frame or transfer was dropped for its number
   * - 0x110
     - IRQ_ENABLE
     - 2:0
     - IRQ_ENABLE
     - 0
     - RW. Enables for the three IRQ_STATUS bits
   * - 0x114
     - STREAM
     - 7:0
     - SMP_DROPS
     - 0
     - R. Sample frames dropped for an older number, wraps
   * -
     -
     - 15:8
     - SYM_DROPS
     - 0
     - R. Own-symbol frames dropped for an older number, wraps
   * -
     -
     - 23:16
     - EXT_DROPS
     - 0
     - R. Transfers dropped for another tag, wraps
   * -
     -
     - 27:24
     - FRAME
     - 0
     - R. Number of the frame that the last load kept

The HB and HV defaults are the 8-point half-sample Lagrange interpolator
(-5, 49, -245, 1225, 1225, -245, 49, -5)/2048 and its squared taps. The PULSE
defaults give phase 0 a single tap, h = 2047 and hd = 1447 at k = 4, and give
phase 1 the same interpolator over k = 0..7 (h = -5, 49, -245, 1225, 1225,
-245, 49, -5 with hd = -4, 35, -173, 866, 866, -173, 35, -4). Every other
PULSE entry resets to 0. You will normally write every register before the
first commit, since ENABLE resets to 0.

``irq`` is high when any IRQ_STATUS bit is set together with its enable. It
is a flop. It changes at the same ``pclk`` edge as IRQ_STATUS, and one
``pclk`` cycle after a write to IRQ_ENABLE. A cause that arrives in the same
cycle as a write of 1 to its bit stays set.
CORE_RESET is set in every ``pclk`` cycle in which the core reset is seen, so
a clear written during a core reset has no effect. FRAME_DONE is set when the
status of a completed frame arrives in the ``pclk`` domain, and DROP when the
status that reports a dropped frame or transfer arrives.

STATUS, CLAMP and STREAM are copies of the core's status. A new copy is sent
whenever the core's status changes, a frame completes or either reset ends,
and it arrives about 4 ``pclk`` cycles later. While either reset is asserted
FRAMES_DONE, SEQ_USED, BUSY, CLAMPED, CLAMP and STREAM read 0. After a core
reset the counts in STREAM count the drops with which the streams were paired
again.

Core-side registers
-------------------

The registers at 0x200 to 0x2FC live in the core and are read over a
request and acknowledge handshake. ``apb_pready`` stays low until the answer
arrives, typically 3 ``pclk`` wait states. Writes complete at once with
``apb_pslverr`` high and have no effect.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Offset
     - Name
     - Contents
   * - 0x200 + 8k
     - TAP_I[k]
     - Real part of tap k, 18-bit signed sign-extended, 14 fraction bits,
       k = 0 .. TAPS - 1
   * - 0x204 + 8k
     - TAP_Q[k]
     - Imaginary part of tap k
   * - 0x280
     - GAIN_I
     - Real part of the remote gain g, same format
   * - 0x284
     - GAIN_Q
     - Imaginary part of g
   * - 0x288
     - FIT_ENERGY
     - Last pivot of the latest solve, scaled as the solver defines it
   * - 0x28C
     - PHASE
     - Bits 3:0 the sequencer phase: 0 idle, 1 taking a commit, 2 load,
       3 sweep start, 4 sweep or drain (initial estimate, pass, end of a
       transfer), 5 solve, 6 pass end, 7 transfer start, 8 transfer,
       9 transfer flush, 10 frame end. Bits 5:4 the pass

TAPS is the package constant, 6 in this block. Any other address in the range,
including taps at or beyond TAPS, reads 0 and completes at once with
``apb_pslverr`` high.

Commit and core copy
--------------------

You write the pending set and then write 1 to COMMIT bit 0. The commit copies
the pending set to the committed set, increments COMMIT_SEQ, clears
NEED_COMMIT and sets COMMIT_WAITING. The core loads its own copy from the
committed set only while it is idle between frames, and only from a commit it
has not yet taken. Loading clears COMMIT_WAITING about 3 ``pclk`` cycles
later. The core copy then stays unchanged until the next load, so a frame
never runs on a mixed set. ENABLE in the core copy starts the load of the
next frame, and SEQ_USED reports which set a frame used. A commit reaches the
core at the 2nd ``clk`` edge after the ``pclk`` edge at which it completes.
If it sets ENABLE and the core is idle, ``smp_ready`` and ``sym_ready`` rise
at the 13th ``clk`` edge after that ``pclk`` edge, so the first beat can move
at the 14th. A synchronizer's capture window can add one edge to both
figures.

Requests that meet have the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Configuration writes while a commit waits
     - Written to the pending set only. They reach the core with the next
       commit.
   * - A commit while a frame runs
     - The core takes it between frames, before the next load. A commit that
       reaches the core no later than 2 ``clk`` edges after the final solve
       ends applies to the next frame, and a later one to the frame after.
   * - A second commit before the core took the first (COMMIT_WAITING high)
     - Completes with ``apb_pslverr`` high and has no effect. COMMIT_SEQ and
       the committed set are unchanged.
   * - A commit while the core reset is seen
     - Completes with ``apb_pslverr`` high and has no effect.
   * - A commit in the ``pclk`` cycle in which a core reset is first seen
     - Completes without error but has no effect, and NEED_COMMIT is set. You
       must commit again.
   * - Writing 0 to COMMIT bit 0
     - No effect, no error.
   * - A core-side read that starts while the core reset is seen
     - Completes at once with ``apb_pslverr`` high and ``apb_prdata`` 0.
   * - A core reset seen while a core-side read waits
     - The read completes in the next ``pclk`` cycle with ``apb_pslverr``
       high and ``apb_prdata`` 0.
   * - A core-side read during a solve
     - Returns the value from before or after the solve. A solve writes
       every tap, the gain and FIT_ENERGY at one ``clk`` edge at its end.
   * - Input beats outside their phase
     - They wait at the port (ready low) until the port opens. At the next
       load or transfer the port drops beats until a first bit, and then
       keeps or drops the frame or transfer by its number (`Frame numbers`_).
   * - ``res_ready`` low through a pass
     - The pass stalls, nothing is lost, and the frame is longer by the
       stalled cycles.

Resets
------

Both resets are asynchronous and active low. Each is synchronized into both
clock domains by two flops, so its assertion and its release both take effect
on clock edges. Every flop of the block resets synchronously.

Inside each domain two reset levels are used. The port reset clears the ready
outputs, ``res_valid`` and ``apb_pready``. The logic reset clears everything
else one cycle later, and both are released at the same edge. No port can
therefore complete a beat while the logic behind it is in reset. The crossing
logic in each domain is held in reset while either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Event (edges of the receiving clock after the pin changes)
     - Port reset
     - Logic reset
   * - ``rst_n`` falls, ``clk`` domain
     - asserted after edge 2
     - asserted after edge 3
   * - ``rst_n`` rises, ``clk`` domain
     - released after edge 3
     - released after edge 3
   * - ``presetn`` falls, ``pclk`` domain
     - asserted after edge 2
     - asserted after edge 3
   * - ``presetn`` rises, ``pclk`` domain
     - released after edge 3
     - released after edge 3

A first edge that falls inside the synchronizer's capture window can add one
edge to each figure. The core reset is seen in the ``pclk`` domain from 2
``pclk`` edges after ``rst_n`` falls until 2 ``pclk`` edges after it rises.

The ``clk`` synchronizers run on the always-on branch, behind two clock gates
whose enables are tied high. At power-on the gates' latches start in any state
and take their enable in the first low phase of their clock, so up to two
further edges pass before the figures of the table start to count (in the
bench and in gate-level simulation each latch can hold back one edge, since a
simulated latch takes its enable only when its clock next changes while low).
No output of the block is defined before then.

Each reset must be held low for at least 4 ``pclk`` cycles (40 ns), with both
clocks running. The figure comes from the slower domain. The ``pclk`` side of
a crossing can take up to 4 ``pclk`` edges to clear its flops (up to 3 edges
through the synchronizer, one of them lost to metastability, and one edge to
apply the reset), and the ``clk`` side, which releases about 3 ``clk`` cycles
after the pin rises, must not leave reset before then. The same 4 cycles also
cover the ``clk`` synchronizers and the one-cycle port stage, which need
fewer than 4 ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The frame in progress is aborted and every core unit returns to idle.
       The core's copy of the configuration returns to its defaults (the
       register reset values, with ENABLE 0 and sequence number 0). A pending
       commit is dropped (COMMIT_WAITING reads 0), and NEED_COMMIT and
       CORE_RESET are set. The pending and committed sets, COMMIT_SEQ and
       IRQ_ENABLE keep their values. Core-side reads complete with an error.
       Each input port closes and forgets the frame number it held. At its
       next load or transfer it drops beats until a first bit, the next load
       compares the two streams' numbers afresh, and a transfer from before
       the reset is dropped by its tag. A pass in progress ends without
       ``res_last``, and the first residual after the reset carries
       ``res_first``. FRAMES_DONE, SEQ_USED and CLAMP (and so CLAMPED), and
       the counts and FRAME in STREAM, return to 0.
   * - ``presetn`` alone
     - Every APB register returns to its reset value and any access in
       progress is abandoned. A commit that the core has not taken when
       ``presetn`` reaches the ``clk`` domain (2 ``clk`` edges after it falls)
       is dropped. The core keeps its copy, with a commit that it has taken,
       and finishes its frame. A status change, a frame completion or a
       drop during the reset is not reported, and the status copy sent when
       the reset ends brings STATUS and STREAM up to date.
   * - both
     - Everything returns to its reset value. NEED_COMMIT and CORE_RESET are
       set only if ``rst_n`` stays low for at least one ``pclk`` cycle after
       ``presetn`` rises. You must commit before the first frame in any case,
       since ENABLE resets to 0. The streams are paired again as after
       ``rst_n`` alone.

In test mode (``test_mode`` high) both pins drive their resets directly,
bypassing the synchronizers, so that scan controls every reset.

Throughput figure
-----------------

The testbench prints ``FIGURE frame_cycles N`` for a frame run with sources
and sinks that never stall. N counts ``clk`` cycles from the edge at which
sample 0 of the frame that the load keeps moves to the edge at which the
final solve ends, less the cycles in which the extrinsic port is open
before the first extrinsic of the transfer that it keeps. Those cycles
include any transfer that the port drops, because they are the decoder's
time. N must be at most 91,000. The schedule above gives at most
90,256 cycles (8,192 + 16,624 + 4 x 1,000 + 3 x 16,384 + 3 x 4,096).

The final solve ends 4 ``clk`` edges before ``smp_ready`` and ``sym_ready``
rise for the next load, when ENABLE is set and no commit waits. Taking a
waiting commit adds 9 edges.

The frame numbers add no cycle. When the two streams' numbers are equal and
every transfer carries the tag of its pass, each port opens, takes and closes
in the same cycles as it would without the numbers.
