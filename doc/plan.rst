PCC block specification
=======================

The paired-carrier canceller (PCC) removes the hub's own carrier from the composite that the hub receives,
so that the LDPC decoder sees the remote terminal's carrier alone. The block holds one frame of 4,096
symbols at two samples per symbol, regenerates the own carrier from the symbols that the hub sent, fits a
replica of it to the frame by weighted least squares, and sends the frame less the replica to the decoder.
Between decoder passes it uses the decoder's extrinsic information to refine the fit by
expectation-maximization (EM). The block is one level, ``pcc``, hardened flat in ASAP7 with nine SRAM
macros.

This page gives the signal model, the units, the frame schedule, the memories, the clocks and resets, and
the timing budgets. The ports and registers are specified in :doc:`interface`. The exact arithmetic of each
unit is given in :doc:`regen`, :doc:`softmap`, :doc:`accum`, :doc:`replica` and :doc:`solver`, and the
floorplan in :doc:`floorplan`. A bit-exact reference model of the whole frame is in ``model/``.

Signal model
------------

Each received sample n of the frame (n = 0 .. 8191) is modelled as

.. math::

   r[n] = \sum_{k=0}^{L-1} c_k\, a[n-k] + g\, b[n] + w[n]

where a[n] is the regenerated own reference, c_k are the L replica taps, g is the remote carrier's complex
gain, b[n] is the remote carrier's soft waveform and w[n] is noise. The even samples are on time for the
remote symbols, so b[2j] is the posterior mean m_j of remote symbol j. The odd sample is a symmetric
8-tap half-band interpolation of m_{j-3} .. m_{j+4} with programmable coefficients, and the variance of
b[n] follows from the posterior variances v_j in the same way.

The fit minimizes the expected weighted squared error over the 16 segments of 512 samples:

.. math::

   \sum_{s=0}^{15} w_s \sum_{n \in s} E\left|r[n] - \sum_k c_k a[n-k] - g\, b[n]\right|^2

The weight of segment s is the reciprocal of its measured residual power,
w_s = 1 / max(P_s, |g|^2 V_s, DFLOOR), where P_s is the power of r - replica - g b in the last pass, V_s is
the sum of the soft-waveform variances over the segment, and DFLOOR is a programmable floor. P_s already
contains the symbol uncertainty |g|^2 V_s, so the weight counts it once. A weight that is set by DFLOOR is
flagged in the CLAMP register. Before the first transfer g is 0 and every weight is 1.

The least-squares normal equations are an (L+1) x (L+1) Hermitian system. The solver factors the
augmented (L+2) x (L+2) matrix that also holds the data column and the data power, so that the last pivot
of the factorization is the weighted residual energy of the fit. Programmable diagonal loading on the tap
unknowns keeps the system well conditioned, because the reference at two samples per symbol leaves part of
the band empty.

The residual sent to the decoder is e[n] = r[n] - sum_k c_k a[n-k]. The remote carrier stays in it.

The reference a[n] is a pure function of n and the configuration: the symbol fetch, the Farrow state and the
NCO phase restart at the frame's first sample in every sweep, so the correlation sums stored in the initial
estimate match every later sweep. The replica and the pulse shaper reach past the frame's ends, so the
own-symbol stream of a frame carries 16 symbols before symbol 0 and 8 after symbol 4,095 (1,030 beats).

Tap count
---------

The number of replica taps L is the package constant ``TAPS`` in ``rtl/pcc_pkg.sv``. It sets most of the
area and none of the throughput. It is chosen from the first synthesis, within 6 to 10, as the value whose
cell count lies nearest the planned size, which gives L = 6 (``runs/taps.rst``).

The planned size was about 50,000 cells until the first synthesis, and was then corrected to about 220,000
cells at L = 6. One symbol per cycle sets that size, because every transfer needs its multipliers in
parallel: 42 lane multipliers in the accumulators, 20 in the regenerator, 18 in the soft mapper, 11 in the
replica and two wide ones in the solver. The units synthesized alone add up to about 185,000 cells after
their area rework (``runs/area.rst``), and the flat block with its ports, synchronizers and memory wrappers
came to 212,546 cells at the first synthesis and 217,212 at RTL freeze. The sign-off ceiling is twice the
corrected plan, 440,000 cells.

Number formats
--------------

Every value is a two's complement integer. A right shift ``>>>`` is arithmetic, so it rounds toward minus
infinity.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - received sample r[n]
     - 12-bit signed I and Q
   * - own symbol
     - 4 bits: phase index p in bits 2:0 (value e^{j pi p/4}), bit 3 set for a blank symbol (value 0)
   * - reference a[n]
     - 12-bit signed I and Q
   * - posterior mean m_j
     - 14-bit signed I and Q, 1.0 = 8192
   * - posterior variance v_j
     - 11-bit unsigned, 1.0 = 1024
   * - soft waveform b[n]
     - 12-bit signed I and Q, 1.0 = 2048
   * - waveform variance vb[n]
     - 12-bit unsigned, 1.0 = 1024
   * - taps c_k and gain g
     - 18-bit signed I and Q, 14 fraction bits, saturating
   * - residual e[n]
     - 12-bit signed I and Q, saturating
   * - extrinsic LLR
     - 16-bit signed, 1/16 of a natural-log unit, positive favours bit value 0
   * - correlation sums of a segment
     - 34-bit signed, exact
   * - normal-equation entries
     - 48-bit signed

The word lengths of the reference path are derived in :doc:`regen` with the roundoff-noise model of
"Selection of an optimal substructure in the distributed arithmetic FIR digital filter" (Solar, Babic and
Stiglic), and those of the solver in :doc:`solver`.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - configuration
     - ``pcc_apb``
     - APB3 slave, double-buffered configuration, status, interrupt, crossings to ``clk``
   * - resets
     - ``pcc_resets``
     - reset synchronizers for both domains
   * - sequencer
     - ``pcc_seq``
     - frame phases, sweep tokens, clock-gate enables, status counters
   * - input ports
     - ``pcc_ingress``
     - port registers, samples to the frame memory, own symbols to the own-symbol memory and the edge
       register, frame-number and tag checks, frame read port
   * - reference regenerator
     - ``pcc_regen``
     - own-symbol fetch, table-based pulse shaper, Farrow fine delay, NCO and rotation
   * - soft mapper
     - ``pcc_softmap``
     - LLRs to posterior moments, moment memory, half-band interpolation of b
   * - correlation accumulators
     - ``pcc_accum``
     - correlation sums per segment, correlation memory, reweighting into the normal equations
   * - solver
     - ``pcc_solver``
     - segment weights, LDL^H factorization, substitution
   * - replica and canceller
     - ``pcc_replica``
     - replica FIR, residual FIFO, residual port register with its skid register, noise power per segment
   * - wrappers
     - ``pcc_mem_*``, ``pcc_icg``, ``pcc_sync``, ``pcc_rst_sync``
     - SRAM macros, clock gates and synchronizers

The units exchange a token stream. The sequencer issues one token per sample pair j (samples 2j and 2j+1).
Each sweep issues tokens j = -5 .. 4095 in order. The five pre-roll tokens produce a[-10] .. a[-1], which
fill the delay lines of the replica and the accumulators, and nothing else uses them. Every unit's output
has a fixed latency from its token, and the top aligns the reference, sample and soft-waveform streams with
delay registers so that the accumulators and the replica receive one aligned pair stream.

Frame schedule
--------------

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - What moves
   * - load
     - 8,192
     - samples at one per cycle into the frame memory, own symbols (1,030 beats) alongside; a frame whose
       number is older than the other stream's is dropped and the load goes on with the next
   * - initial estimate
     - 16,384 + 240
     - one token every 4 cycles (one sample per 2 cycles); R_aa, R_ar and R_rr per segment into the
       correlation memory and, with unit weights, into the normal equations; 16 idle cycles after each of
       the first 15 segments let the accumulators drain
   * - gap 0
     - under 1,000
     - solve with g = 0
   * - pass p (p = 1, 2, 3)
     - 16,384
     - one token every 4 cycles; residual out at one sample per 2 cycles; noise power per segment
   * - decoder
     - not counted
     - the block waits with ext_ready high
   * - transfer p
     - 4,096
     - extrinsics at one symbol per cycle; moments written; R_ab, R_bb and R_br accumulated at two samples
       per cycle; segment s reweighted once pair 256s+255 is complete, which needs symbol 256s+259; a
       transfer tagged for another pass is dropped first
   * - gap p
     - under 1,000
     - flush four zero symbols, reweight segment 15, solve, start pass p+1 (after transfer 3, the final
       solve only)

A frame therefore takes at most about 90,300 cycles, decoder time aside. The testbench prints
``FIGURE frame_cycles N``, counted as :doc:`interface` describes, and the goal ``bench_frame_cycles`` is at
most 91,000. A gap is counted from the last extrinsic accepted to the first residual of the next pass.

Frame numbers
-------------

The framing bits find the start of a frame after a reset, but not which frame it is. A core reset alone
aborts the frame in the block while the sources and the decoder go on, and three faults followed from that.
The sample and own-symbol ports could each find the start of a different frame, so that every later frame
paired samples with the wrong symbols. The decoder could send the extrinsics of a pass of the aborted frame,
which the block took as the next frame's transfer. And the decoder could hold part of a pass that never
ended, fill its buffer with the next pass and wait for the block while the block waited for it.

The streams therefore carry numbers. Each sample and own-symbol frame carries a 4-bit frame number with its
first beat, and a load drops frames from the stream with the older number until the two are equal. Every
residual carries the frame number and the pass number (1 to 3), which the decoder returns with the first
beat of its transfer, and the extrinsic port drops a transfer whose tag is not that of the pass just sent.
``res_first`` marks the first residual of each pass, so that the decoder can discard a pass that a core
reset cut short. The exact rules are in :doc:`interface`.

Four bits are enough for the frame number. The block takes a frame from each stream before either source
can offer the next, so without a core reset the two numbers at a load are equal. Let frame k be the last
frame that a completed load kept. A port stopped by a core reset drops at most the rest of its frame at
the next load and keeps the one after it, so the newest frame kept in each later load is at most one past
the newest kept in the load before. Neither port keeps a frame older than k + 1, so after R loads in a
row are cut short, the two numbers that meet differ by at most R. Four bits order two numbers exactly while
they differ by at most 7, which covers seven such loads in a row. The tag needs only equality. A transfer
of an aborted frame is dropped at the first transfer after the reset, and the frame then running is 1 to
R + 1 frames newer, which looks equal modulo 16 only after 15 loads in a row are cut short.

The numbers add 8 pins on the west edge and 13 on the east edge, for 54 and 91 in all. The pin spans of
:doc:`floorplan` are about 113 um and 160 um long on the fixed 332 um core, room for some 260 and 370
pins at the 0.432 um pin pitch.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - ``u_frame0`` .. ``u_frame3``
     - fakeram7_2048x39
     - sample n in bank n mod 4 at address n div 4; bits 11:0 I, 23:12 Q, 38:24 written 0
   * - ``u_moment0``, ``u_moment1``
     - fakeram7_2048x39
     - symbol j in bank j mod 2 at address j div 2; mean I 13:0, mean Q 27:14, variance 38:28
   * - ``u_ownsym``
     - fakeram_256x64
     - word w holds own symbols 16w .. 16w+15, symbol 16w+k in bits 4k+3:4k
   * - ``u_corr`` (two macros)
     - fakeram_256x128
     - read as one 256-bit word; segment s owns addresses 16s .. 16s+15 (layout in :doc:`accum`)

The macros are single-port. Every wrapper registers the macro's inputs and read data next to it, so a read
returns its data three cycles after the request. Each wrapper holds chip enable low and gates the macro's
clock while the memory is idle. Read data are captured only after a read, because the kit's model drives
unknown data while chip enable is low. The testbench uses the project's own behavioural model of each
macro (``tb/models/``), with the pin names of the kit's view, because the kit's model ORs a write into the
old word.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - clk
     - ``clk``
     - 1.0395 ns (962 MHz); 1.0 ns in the ECO revision
     - 10 ns
   * - pclk
     - ``pclk``
     - 10 ns, asynchronous to clk
     - 10 ns

The modes are ``func`` (scan_en = 0, test_mode = 0) and ``shift`` (scan_en = 1, test_mode = 1).
Uncertainty is 30 ps for setup and 8 ps for hold, with 5% derates, in both modes. Setup is signed off at
SS (0.63 V, 100 C) and hold at SS and FF.

Clock gating
------------

Most of the clock tree stops when no frame is in progress. Behind ``clk`` the tree has two levels of
gates. The root gate ``u_icg_root`` opens for the whole frame. Behind it, one gate a unit
(``u_icg_regen``, ``u_icg_softmap``, ``u_icg_accum``, ``u_icg_replica``, ``u_icg_solver``) opens only in
the phases that use the unit, with a 63-cycle tail to let its pipeline drain. Each memory wrapper has a
third gate of its own. The sequencer drives every enable from a flop.

The always-on branch clocks the sequencer, the input ports, the APB unit's core side, the reset
synchronizers, the alignment registers and the own-symbol wrapper. It passes through two gate cells with
their enables tied high (``u_icg_aon_root``, ``u_icg_aon``), so that its port registers see the same
insertion delay as the gated units' registers. While the synchronized core reset is asserted, every gate is
held open, so that the gated flops see the reset. scan_en opens every gate through its test-enable pin.

Every register and memory of clk must arrive within 80 ps of every other, and the layout places the
gates for that. The always-on pair are ICGx4 cells side by side, so that the pair costs about what one
unit gate costs. Each memory's gate is an ICGx4 placed beside the memory's clock pin, and the correlation
wrapper's gate is cloned, with the same enable and test enable, for its second bank 70 um away. Of the
unit gates only the regenerator's is cloned, for its 255 registers east of x = 150 um, which the placer
sets by the ports they feed, 150 to 300 um from the rest of the unit. A clone for every far group of
every branch left the groups' means up to 65 ps apart (``runs/cts_r5.rst``), while this one clone takes
the latest sinks of clk off a 200 um buffered wire (``runs/skew_r1.rst``).

The tree is built below each gate with BUFx12 at the root and BUFx4 to BUFx12 below, with clock wires
estimated on M5 and no latency balancing by the tree builder. A register that the tree builder hangs on a
buffer that also drives buffers is moved to the nearest leaf buffer below that buffer. Each branch is then delayed at its gate to
the latest branch's mean latency at SS, and each memory gate's clock pin is moved up its branch, to
buffers within 80 um of it only, while that brings the memory pin nearer the register mean. The skew is
measured at the tree stage and after extraction (``scripts/figures/clock_skew.tcl``). The flow's sessions
leave the enables of the two always-on gates open while they time the tree, because a tied enable blocks
the rising edge in the timer, and tie them again before a database is written.

The scan chains of clk take the flops one branch after another, so that few scan links see the skew
between two branches.

After detailed routing, a timing ECO stage repairs slew, capacitance and fanout, then setup and hold, on
the extracted wires at the base period on the data paths only, so that no clock net, gate or balance
buffer changes. The slew repair keeps the global-route margin, since the wires of the buffers that it adds
are estimates. Only new and resized cells move, and only the nets whose pins changed are routed again; the
final database comes from that routing.

Resets
------

``rst_n`` resets the core (the ``clk`` domain) and ``presetn`` resets the APB registers (the ``pclk``
domain). Both are asynchronous active-low inputs. Each is synchronized, in assertion and in release, by two
flops in each domain, so that no running logic sees a reset edge between clock edges. In each domain the
port handshake flops (the ready outputs, res_valid and apb_pready) are cleared one cycle before the logic
behind them, so a port never completes a transfer while the logic behind it is in reset. Logic at both
ends of every crossing is held in reset while either reset is asserted. Every flop resets synchronously,
because ASAP7's scan flops have no asynchronous reset. test_mode bypasses the synchronizers.

A core reset alone aborts the frame, returns the core's copy of the configuration to its defaults, and
sets NEED_COMMIT. The streams are then paired again by their numbers: the next load compares the two frame
numbers afresh, the extrinsic port drops a transfer of the aborted frame by its tag, and the next pass
starts with ``res_first``, on which the decoder discards any part of a pass that it holds. An APB reset
alone returns the registers to their defaults while the core finishes its frame on its loaded copy, and
changes nothing in the streams. The behaviour of each reset and its minimum length are given in
:doc:`interface`.

DFT
---

The block is full scan in 16 chains, each in one clock domain, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 hold the ``clk`` flops and differ in length by one flop at most. Chain 15 holds the ``pclk``
flops, so it is shorter, which costs no tester time. The RTL ties ``scan_out`` low, and the flow adds the
scan.

Every flop is replaced by the kit's scan flop of the same drive before global placement, with its scan
enable on ``scan_en``. After global placement the flops of each domain are ordered along a serpentine of
5.4 um bands and cut into chains. The second stage of each synchronizer is moved to follow its first
stage, so that a first stage feeds only its second stage and never ends a chain. The kit's scan flop has
only an inverted output, so the data invert at every stage. Shift mode holds ``scan_en`` and
``test_mode`` at 1, which opens every clock gate and passes the raw resets around the synchronizers.

Timing budgets
--------------

Every port path starts or ends at a flop next to its pin, and the budgets count from the mean clock arrival
at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``smp_*``
     - 40% of the period (416 ps at 1.0395 ns)
     - 45% (468 ps)
   * - ``sym_*``
     - 50% (520 ps)
     - 45% (468 ps)
   * - ``ext_*``, ``res_*``
     - 40% (416 ps)
     - 45% (468 ps)
   * - ``apb_*``, ``irq``
     - 5 ns
     - 5 ns
   * - scan ports in shift mode
     - 30% of 10 ns
     - 30% of 10 ns

res_ready takes the extrinsics' 40%, since it comes from the same decoder. Every unit is pipelined for
1.0 GHz, because the 1.0 GHz revision is an ECO of the frozen RTL: after placement and its repair, at SS
with scan flops, clock gates, OCV and uncertainty and an ideal 1.0 ns clock, setup slack must be at least
zero. The SRAM read takes 218 ps and its setup and hold are 50 ps, which is why each macro's inputs and
outputs are registered next to it.

Each input port registers all of its pins in a port register next to them in every cycle. In front of
that register stand only the AND of valid with ready, which marks a beat that moved, and on the extrinsic
port the equality of ``ext_frame`` and ``ext_pass`` with the tag of the pass just sent. That tag is
held in a register while the port is open, and the equality is registered with the beat as two bits, one
for the frame and one for the pass, so that no pin passes more than three gate levels before a flop. The
keep decision is made in the next cycle from the port register and the port's state flops: a beat is kept
when the port is filling a frame or transfer, or when it carries the first bit (on the extrinsic port with
both halves of the tag equal) while the port looks for one. Ready looks one beat ahead, so that it falls at
the edge at which the last beat moves. It counts the beat held in the port register as well as those
already counted, from comparisons of the count that are themselves registered, so that valid is the only
pin in front of the ready flop. The three ports share this control (``pcc_stream_port``).

The residual port works the same way in the other direction. Its outputs come straight from the port
register, and ``res_ready`` only selects that register's next value, the one for a taken or empty beat or
the one for a held beat. The FIFO hands a sample over whenever the skid register behind the port register
is empty, and the skid register keeps that sample when the port register is held. The FIFO pointers and
the credit count therefore never see the pin, and the port still moves one sample a cycle after a stall.

The two frame numbers are compared away from this path. A kept first beat loads its number into the
port's number register, the next cycle registers which of the two numbers is the older, and the cycle
after that the older port returns to looking for a first bit. The beats that the older port takes in the
meantime go to memory and are overwritten, because a load ends only with a complete frame from each
stream. An extrinsic beat cannot be taken back like this, since the soft mapper consumes it at once, which
is why its tag is compared in front of the port register. The port register replaces the register that
held a taken beat before, so the numbers must add no cycle to a frame whose numbers match, and the
workload figures stay as measured.

Flops and clock buffers are LVT. Logic uses RVT, LVT and SLVT, with SLVT at most 24% of the cells in the
base revision, so that an ECO touching at most 4% of the instances cannot break the 28% cap.
