Design review
=============

The architecture was reviewed against the requirements alone, by working concrete cases through it. Each
row gives the failing case that was found, its severity, the fix that the specification now carries, and
the test or run that covers it. Bench runs are named by their plusargs (see :doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Residual sample 0 needs own symbols from about index -10 and sample 8,191 up to about 4,100. About
       27 residual samples a frame kept part of the own carrier, and segments 0 and 15 were fitted to a
       wrong reference.
     - serious
     - The own-symbol stream carries 16 symbols before and 8 after the frame (1,030 beats), held in an
       edge register.
     - bench ``test=edges``: a frame with a strong own carrier at both ends, every residual compared with
       the model
   * - R2
     - The odd sample 512s+511 needs the mean of symbol 256s+259, which lies in segment s+1, so a segment
       was reweighted before its sums were complete.
     - minor
     - Segment s is reweighted once pair 256s+255 is complete, which needs symbol 256s+259; segment 15 in
       the gap after four zero symbols.
     - bench ``test=workload``: the taps and gain after each transfer match the model bit for bit
   * - R3
     - At L = 6 or 7 the lane array is full in a transfer, and the reweighting products had nowhere to go.
     - minor
     - Reweighting has its own real-by-complex multiplier.
     - bench ``test=workload``: ``FIGURE frame_cycles`` at the chosen L
   * - R4
     - With |g|^2 = 1, sigma^2 = 0.1 and segments of mean variance 0.4 and 0.02, the weights came out
       1.1 and 7.1 instead of 2.0 and 8.3, because the measured power already holds |g|^2 vbar.
     - minor
     - The weight is the reciprocal of the measured residual power P_s, floored, so the symbol uncertainty
       is counted once.
     - ``model/solver.py`` self-test of the weights against their closed form
   * - R5
     - The stored R_aa and R_ar are reused in every transfer, so the reference must be the same in every
       sweep.
     - minor
     - a[n] is a pure function of n and the configuration; NCO phase, Farrow state and symbol fetch
       restart in every sweep.
     - bench ``test=workload``: the residuals of pass 3 use the stored sums of the initial estimate and
       match the model
   * - R6
     - With rst_n low and clk running, the gate-enable flops closed every gate, so the gated flops kept
       their power-up values.
     - serious
     - Every unit and wrapper gate is held open while the synchronized core reset is asserted.
     - ``make fourstate`` (no control output unknown after reset, fails with rst_n at X); gate-level runs
       from random starts
   * - R7
     - A synchronously reset ready flop still reads 1 at the first edge of reset, so a beat completed
       while the skid buffer behind it was cleared.
     - serious
     - Each ready output and apb_pready is cleared by its domain's synchronized reset one cycle before the
       logic behind it.
     - bench ``test=core_reset`` and ``test=apb_reset``: each reset alone in mid-traffic, an access in the
       first cycle after it
   * - R8
     - A reset of one domain alone broke the toggle handshakes, so that an interrupted read completed with
       stale data.
     - serious
     - Each reset is synchronized into both domains, both ends of every crossing stay in reset while either
       reset is asserted, and an interrupted core-side access ends with pslverr.
     - bench ``test=reset_min``: each reset at its minimum length in each cycle of a crossing transfer
   * - R9
     - Configuration written around a frame's start could run a whole frame as a mixed set.
     - serious
     - A double-buffered set with a commit bit, loaded only at a frame's start; SEQ_USED reports the set
       of each frame.
     - bench ``test=apb``: writes around the frame boundary, then SEQ_USED and the results checked
   * - R10
     - A core reset alone lost the frame alignment of the input streams.
     - serious
     - Framing bits on every stream; after a core reset each input port drops beats until a first bit.
     - bench ``test=core_reset``: a core reset in mid-load and mid-transfer, then a clean frame checked
       against the model
   * - R11
     - A segment of zero power gave a weight denominator of zero.
     - minor
     - The denominator is floored at DFLOOR and the clamp is flagged in CLAMP.
     - bench ``test=zseg``: a frame with a zero segment, CLAMP checked
   * - R12
     - A 5% margin on 1.0 ns after placement allowed 1.050 ns, slower than the base, and the 4% ECO cap
       cannot recover that.
     - serious
     - The RTL must meet an ideal 1.0 ns clock after placement and its repair; SLVT is held to 24% at the
       base.
     - the placement runs at 1.0 ns in ``runs/``: ``place_r4`` with scan missed by 23.4 ps in single
       multiplier stages; ``place_r5``, with those stages rebuilt as carry-save rows and sliced adds, meets
       it at +12.8 ps (SLVT 0.4%); the placement of CI at 10032b0 misses it by 26.9 ps on the two port paths
       from ``ext_first`` alone, which need registered ports
   * - R13
     - A 166.6 um moment bank under an 84 um correlation bank does not fit a 250 um core.
     - serious
     - The six tall banks stand in the south band, the correlation banks in the north band, at least
       50 um apart.
     - ``scripts/check_floorplan.tcl`` in CI and the placed density map
   * - R14
     - Port flops on an always-on branch that skipped the two gate levels arrived about 105 ps early.
     - serious
     - The always-on branch passes through two gate cells with their enables tied high. After the tree,
       each branch is delayed at its gate to the latest branch's mean latency (``flow/balance.tcl``).
     - ``runs/cts_first.rst`` (the always-on branch was 290 ps early before balancing) and
       ``runs/cts_r3.rst`` (now the latest branch, the others delayed about 125 ps to meet it); sign-off
       run ``signoff_r2`` on the routed block puts every port register within 42.9 ps of the mean arrival
       at SS against 52.0 ps (``runs/signoff_r2.rst``), while the own skew over every sink of clk is
       128.5 ps against 80 ps
   * - R15
     - Two 4 mW correlation banks side by side could pass 3% of static drop.
     - serious
     - The banks stand at least 50 um apart and the grid has M7 straps.
     - the IR estimate at the floorplan in ``runs/``, then sign-off's ir check: VDD 1.11% and VSS 2.04%
       in ``signoff_r2`` (``runs/signoff_r2.rst``)
   * - R16
     - The cell estimate was low: about 60,000 at L = 8.
     - serious
     - L is set from the first synthesis and the core is sized from that count.
     - the cell counts per L in ``runs/``
   * - R17
     - The plan's change to the clock structure cloned each branch gate for its far groups of registers,
       and bounded only the mean of each branch. A group below the clone threshold stays on a gate that
       can lie 250 um away, and the spread inside a subtree was 203 ps on the always-on branch and 197 ps
       on the soft mapper in the tree of ``drt_r2``.
     - serious
     - Branch gates are not cloned. The memory gates are ICGx4 cells beside their memories' clock pins,
       the always-on pair are ICGx4 cells side by side, registers on upper tree buffers get a leaf buffer,
       and memory gates move up their branch only to buffers within 80 um. The skew over every sink is
       measured at the tree stage and after extraction.
     - ``runs/cts_r5.rst``: 71.8 ps at the tree stage on the placement of ``drt_r2`` (136.4 ps before),
       and ``scripts/figures/clock_skew.tcl`` on the extracted routed database against 80 ps
   * - R18
     - Clone groups cut on a fixed grid split dense groups of one unit, so that neighbouring registers on
       a pipeline or a scan link sit on two clones and share only the net above the gates. The 5% derates
       then apply to about 400 ps of unshared latency, about 40 ps of setup and hold on such paths.
     - serious
     - No branch-gate clones (see R17). In the tree-stage trial with clones, setup at 1.0 ns before
       repair fell from -54.8 to -81.3 ps. The scan chains of clk take the flops one branch after another,
       so that few scan links cross between subtrees.
     - ``runs/cts_r5.rst``, and the tree stage's setup and hold figures and hold-buffer count in
       ``cts.log`` of each run
   * - R19
     - The timing ECO clocked a port register that missed setup up to three BUFx2 later, about 20 ps each
       at SS. That can carry the register past the 52 ps bar on port registers and the 80 ps skew, and in
       the 1.0 GHz revision it would change the frozen clock tree.
     - minor
     - The ECO repairs data paths only, and no ECO round changes a clock net, gate or balance buffer.
     - sign-off's clocks check on the final database, and the frozen check of the 1.0 GHz revision.
       Run ``signoff_eco_r1``: the frozen check finds 0 changes in the clock tree, and every port register
       of ``clk`` lies within 22.9 ps of the mean at SS against 50 ps. Closed
   * - R20
     - The regenerator's gate clone (``runs/skew_r1.rst``) keeps the gating function and the idle power,
       and its line at x = 150 um falls in the gap between the unit's two groups, so no dense group is
       split. The risk of R18 remains on the paths from the west group into the 255 east registers and
       on scan links, since the chains are stitched before the clone exists. These paths share only the
       net above both gates, and the clone was balanced on the M5 estimate only.
     - minor (serious if the clone's mean drifts after extraction)
     - The clone is kept, as the exception to R17. Still open: a guard that stops the tree stage when
       registers lie near the line, and an own scan segment for the east group.
     - a routed and extracted rebuild with the skew figure within 80 ps, the two regenerator means within
       10 ps at SS and FF, setup at 1.0 ns and hold at FF on the cross-gate paths, and the port registers
       (``u_regen.token_j``) within 52 ps in sign-off's clocks check. Run on the routed rebuild
       ``flow_r4`` (``runs/regen_clone_r1.rst``): skew 70.7 ps, cross-gate setup at 1.0 ns (+43.8 ps) and
       hold at FF (+25.0 ps) met; the two means differ by 9.0 ps at FF and 25.6 ps at SS, so the SS bound
       is missed. Sign-off's clocks check on the final databases, which keep that tree, passes: the port
       registers lie within 22.9 ps of the mean at SS (``u_regen.token_j[10][11]`` the farthest) in
       ``signoff_r5`` and ``signoff_eco_r1``, and within 22.6 and 23.1 ps in the release run
       ``release_r2``. The SS bound on the two means stays missed. On the released base the clone had taken
       one balance buffer more than its gate in the last round, and the tree stage now balances a clone
       to its own gate's mean (branch ``next``, run ``next_r2``, ``runs/next_r2.rst``): at that tree stage
       the clone lies 10.3 ps before its gate by the placement estimate, against about 14 ps after it on
       the released base, and the drift measured there would put it about 1.4 ps after the gate once
       extracted. Not yet routed or extracted. Still open

A second reading of the plan against the requirements found the cases below. The fixes for S1 to S3 add
ports, which :doc:`interface` specifies under Frame numbers. They are in the RTL and the bench since
commit a64945c, and the tests named below pass, also at gate level in sign-off run ``signoff_r2``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The block has taken all 1,030 own-symbol beats of frame 5 and no sample yet when rst_n pulses alone.
       Each port then drops beats until its own first bit, so the sample port takes frame 5 and the
       symbol port frame 6, and every later frame pairs samples with the wrong symbols.
     - serious
     - Fixed. The sources send a 4-bit frame number (``smp_frame``, ``sym_frame``) with each
       frame's first beat. At a load the frame with the older number is dropped, its port opening again if
       it had closed, until both ports hold complete frames with equal numbers. SMP_DROPS and SYM_DROPS
       count the drops, and DROP can raise ``irq``.
     - bench ``test=core_reset`` (``rst_n`` alone after all 1,030 own-symbol beats of a frame and before
       its first sample; the next frame matches the model and SMP_DROPS reads 1) and ``test=frame_numbers``
       (sources seven frames apart in each direction, numbers wrapping from 15 to 0); both pass in the
       sign-off bench run at commit a64945c
   * - S2
     - After a core reset in pass 2 of frame 5, the decoder, which was not reset, sends frame 5's
       extrinsics with ext_first set, and the block takes them as frame 6's transfer 1.
     - serious
     - Fixed. Every residual carries ``res_frame`` and ``res_pass``, the decoder returns them
       on ``ext_frame`` and ``ext_pass`` with ``ext_first``, and a first beat with another tag is dropped
       with the rest of its transfer. The tag is compared in front of the port register. EXT_DROPS counts
       the drops, and DROP can raise ``irq``.
     - bench ``test=core_reset`` (``rst_n`` alone while the decoder works on pass 2, whose late transfer
       is dropped with EXT_DROPS 1 and the next frame matching the model) and ``test=frame_numbers`` (a
       transfer 1 sent again before transfer 2); both pass in the sign-off bench run at commit a64945c
   * - S3
     - A core reset after 5,000 residuals of a pass leaves the decoder without res_last; its buffer fills
       with the next pass and both sides can wait for each other.
     - serious
     - Fixed. ``res_first`` marks sample 0 of every pass. A decoder that sees it before the
       ``res_last`` of the pass in progress discards that pass, and it keeps taking residuals while one of
       its transfers waits at the extrinsic port.
     - bench ``test=core_reset`` (``rst_n`` alone after 5,000 residuals of pass 2, with a decoder model
       that keeps to both rules; the first residual after the reset carries ``res_first`` and the next
       frame's tag, and the frame matches the model); passes in the sign-off bench run at commit a64945c
   * - S4
     - A reset asserted asynchronously a few picoseconds before a clock edge reaches running synchronous
       logic through D, and a ready output drops inside a source's setup window.
     - serious
     - Already handled: both resets are synchronized in assertion and release in each domain, and the
       ready outputs fall from a flop one cycle before the logic behind them resets.
     - unit bench ``tests/unit/infra`` (reset edges) and bench ``test=core_reset``, ``test=reset_min``
