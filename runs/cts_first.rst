Clock tree: the always-on branch and branch balancing
=====================================================

The first tree (``make cts THREADS=12`` on ``place_r4``) came out with clk latencies from 625 to 1,657 ps
at SS, and the flow's timer reported -765 ps of setup and -804 ps of hold. Three causes were found by
reading the paths.

1. The flow defined ``clk_aon`` as a generated clock on the output of ``u_icg_aon`` (``flow/config.tcl``),
   because OpenSTA passes no rising edge through a gate whose enable is tied high. Read before the tree,
   that clock stayed ideal after it; made propagated, it started at the gate's output with no source
   latency. Either way the always-on registers were timed about 250 ps early::

      1000.00 1000.00   clock clk_aon (rise edge)
         0.00 1000.00 ^ u_icg_aon.u_icg/GCLK (ICGx1_ASAP7_75t_L)

2. The tree builder's latency balancer saw ``clk_aon`` as a clock of its own and put about 880 ps of delay
   buffers above ``u_icg_aon_root``, so the always-on registers ended 600 ps after the rest::

        27.95 1063.24 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        63.08 1126.31 ^ u_icg_aon_root.u_icg/GCLK (ICGx1_ASAP7_75t_L)

3. With ``clk_aon`` gone and the enables of the two always-on gates left open in the flow's sessions
   (``float_aon_enables`` in ``flow/corners.tcl``, tied again before each database is written), the
   balancer inserted 36 buffers and still left the always-on branch 290 ps ahead of the solver branch.

The branches are now balanced by ``flow/balance.tcl`` after the tree: the mean SS latency of each branch
under a unit gate (and of the always-on pair) is measured, and a chain of BUFx4 in front of each early
branch gate brings it to the latest mean, in three rounds. On the same tree:

.. list-table::
   :header-rows: 1

   * - Branch
     - Mean before (ps)
     - Mean after (ps)
     - Range after (ps)
   * - solver
     - 1,084.8
     - 1,084.2
     - 1,071.4 to 1,096.6
   * - replica
     - 1,081.1
     - 1,080.5
     - 1,045.9 to 1,102.5
   * - accum
     - 936.6
     - 1,084.6
     - 1,069.4 to 1,111.7
   * - regen
     - 1,037.6
     - 1,086.8
     - 1,069.5 to 1,113.6
   * - always-on
     - 791.1
     - 1,087.2
     - 1,053.9 to 1,128.7
   * - softmap
     - 1,058.9
     - 1,089.7
     - 1,065.7 to 1,105.6

That puts every register of clk within 83 ps at SS in the flow's estimate (21 buffers). The
``-balance_levels`` option of the tree builder changed nothing on this design and was dropped.

A fourth finding: the reset pins were referenced to the tree's mean arrival (``at_mean_arrival``), which
added 1.08 ns of latency to their input delay under a ``set_max_delay -ignore_clock_latency`` bound, so
``rst_n`` missed by 369 ps. The constraints now time both reset pins from the pins.

The insertion delay itself, about 1.08 ns at SS for a 1.0 ns period, is left as it is in this pass. With
5% derates on the branches below the root, it costs about 80 ps on paths between branches
(``cfg_freq[1]`` to ``u_regen.u_nco.phase_even[22]``: -130 ps after balancing, -14 ps with an ideal clock).

Run ``cts_r2`` (``make cts THREADS=12``, 1,521 s) then repaired setup for 800 iterations and hold at both
corners (4,713 hold buffers, +1.3% area). From ``build/pcc/cts_report.txt``::

   period_ns 1.0000 setup_wns_ps -80.4 setup_tns_ps -4318.2 hold_wns_ps 2.5 hold_tns_ps 0.0
   period_ns 1.0395 setup_wns_ps -56.7 setup_tns_ps -250.2 hold_wns_ps 2.5 hold_tns_ps 0.0

The base period is missed by 57 ps after the tree, against +16 ps with an ideal clock after placement.
The loss is the derated insertion delay on paths between branches. The first full pass goes on to routing
with it, and the miss is listed.
