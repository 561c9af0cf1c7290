Clock skew: where the routed tree loses its balance, and a fourth attempt
=========================================================================

The routed databases of ``flow_r3a`` and ``flow_r3b`` miss the 80 ps skew figure (141.6 ps and 120.3 ps,
SS, the flow's extraction), while the tree stage of ``flow_r3b`` read 95.6 ps. This record takes the
latency of every clk register apart by branch gate and leaf buffer, on the tree database and on the
routed one, and tests a change of the tree and global-routing stages built from what it found.

Study scripts (not committed; they loaded each database with ``open_routed_stage`` of
``flow/corners.tcl`` and listed the late SS arrival of each register of clk with
``branch_latencies`` of ``flow/balance.tcl``) were run on the tree database of ``flow_r3a`` under four
parasitic views, and on its routed database with the flow's extraction.

Branch means move apart after routing
-------------------------------------

Mean SS latency of each branch's registers against the solver branch (ps), ``flow_r3a``:

.. list-table::
   :header-rows: 1

   * - Branch
     - Tree, M5 estimate (the flow's)
     - Tree, M6 estimate
     - Tree, M7 estimate
     - Global routes
     - Extraction of the routed database
   * - always-on
     - -15.0
     - -19.6
     - -19.8
     - -34.7
     - -35.7
   * - soft mapper
     - -16.4
     - -19.1
     - -18.9
     - -18.8
     - -28.6
   * - regenerator
     - -16.2
     - -22.9
     - -25.1
     - -12.7
     - -19.9
   * - replica
     - -10.4
     - -11.4
     - -13.3
     - -11.4
     - -18.9
   * - accumulator
     - -9.7
     - -13.6
     - -14.6
     - -6.8
     - -5.2

No single layer's wire resistance and capacitance reproduces the routed order: the always-on branch, whose
trunks run along three edges, gains 20 ps on the others once routed. The global routes, which carry each
net's layer assignment, put it within 1 ps of the extraction, and every branch within 10 ps. The tree
stage balances on the M5 estimate, so the branches it balanced to within 16 ps sit 36 ps apart after
extraction.

Outliers inside the branches
----------------------------

Within the branches, 99% of the registers of ``flow_r3a`` after extraction lie between 527 and 606 ps. The
ends are:

- about 250 regenerator registers (``u_regen.token_j`` and their neighbours) that the placer put 150 to
  300 um east of the rest of the unit, near the ports they feed. The tree builder reached them from its
  west subtree through 200 um of buffered wire (``max_length`` and ``wire`` repair buffers between
  x = 120 and x = 212 um), so at the tree stage they came 34 ps late on average and up to 88 ps
  (30 leaf buffers 43 to 62 ps above the mean on ``flow_r3b``'s tree). They are the latest sinks on both
  routed databases.
- the always-on branch's earliest leaves (``u_ingress`` input registers), 25 to 28 ps below the mean.
- registers that the tree builder hung on upper buffers: given a leaf buffer of their own by the tree
  stage, they came 20 to 53 ps late on ``flow_r3b``'s tree.

The change (fourth attempt)
---------------------------

1. ``clone_far_gate`` (``flow/balance.tcl``, called in ``flow/cts.tcl``): the regenerator's gate gets a
   clone with the same clock, enable and test enable for its 255 registers east of x = 150 um, placed at
   their centroid (258.7, 187.9 um); the clone heads its own tree and its own balanced branch.
2. ``hang_upper_sinks`` replaces ``buffer_upper_sinks``: a register on an upper tree buffer moves to the
   nearest leaf buffer in that buffer's subtree, under the same gate; only where no leaf lies below (10
   registers moved, 8 leaf buffers kept on the test) does it get a leaf buffer.
3. ``flow/grt.tcl`` balances the branches again on the global routes (``balance_branches`` with
   ``-global_routing``) right after the first global route, before setup and hold repair, so that hold is
   repaired on the latencies that the routed wires give. This part stopped on tool errors (below) and is
   not in the flow.

The gating is unchanged in function: every register stays behind a gate with its unit's enable.

Results
-------

Test t4 (``skew_t4``): ``flow/cts.tcl`` with parts 1 and 2 (three threads) on the placement of
``flow_r3b`` (commit 22d4279's database), then ``flow/grt.tcl`` with part 3 (four threads) up to the
balancing, where it stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``flow_r3b``
     - t4
   * - Skew figure at the tree stage (``make figure-clock-skew``, SS, placement estimate)
     - 95.6 ps (340.1 ps ``u_ingress.r0_q[4]`` to 435.6 ps ``u_solver.entry_im[0][312]``)
     - 70.6 ps (370.7 ps ``u_ingress.read_odd[2]`` to 441.3 ps ``u_solver.entry_im[0][312]``)
   * - Regenerator registers after the tree stage's balancing (M5 estimate)
     - 576.0 to 645.2 ps
     - 588.9 to 630.1 ps (west) and 578.7 to 606.6 ps (clone)
   * - Hold buffers added at the tree stage
     - 3,449
     - 3,241
   * - Tree stage: setup at 1.0 / 1.0395 ns, hold (ps)
     - +0.9 / +40.4, +8.1
     - +0.9 / +40.4, +7.0
   * - All registers on the first global route, before its repair (SS)
     - 596.3 to 742.5 ps on ``flow_r3a``'s tree
     - 599.0 to 663.8 ps; branch means 616.5 to 631.6 ps
   * - Skew figure after extraction
     - 120.3 ps
     - not routed

On the global routes of t4 the regenerator's clone lands within 5 ps of the other branch means, and the
spread of all registers falls from 146 ps (``flow_r3a``'s tree on its global routes) to 65 ps. The
always-on branch now sets both ends of the spread inside the branches (603.9 to 663.8 ps).

The third part did not run through. In the global-route stage, ``insert_buffer`` stopped the session with
a division by zero in the detailed placer's legalization (``Opendp::pointOffMacro``, signal 8) when
balancing put its first buffer in front of the regenerator's gate. Making the buffer in the database
instead left the estimator in an inconsistent state (``EST-0104 inconsistent parasitics state``) at the
next parasitic estimate, also after an explicit ``estimate_parasitics -global_routing``. The balancing on
the global routes is therefore not in the flow: parts 1 and 2 are (commit on main after ``signoff_r3``),
part 3 stays on a branch until the buffers can be added in that stage, for example before incremental
routing starts. Only one buffer was due: the global routes gave means within 15 ps with parts 1 and 2
alone.

Weaknesses found and left
-------------------------

- ``balance_branches`` adds whole BUFx4 stages of 26 to 33 ps, and from its second round rounds the
  deficit to the nearest stage, so the branch means end up to half a stage apart: on t4 the
  accumulator and replica branches were pushed to 613 ps against 586 to 593 ps for the others.
- The always-on branch spreads 85 ps inside itself at the tree stage (566.7 to 651.5 ps on t4); its
  earliest leaves set the low end of the figure.
- The east line of the clone (150 um) is read off this placement; a new placement that moves the
  regenerator's east group would need it again.
