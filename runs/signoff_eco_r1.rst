Sign-off of the 1.0 GHz revision: signoff_eco_r1, SIGNOFF PASS
=================================================================

Run ``signoff_eco_r1`` is ``signoff run signoff/pcc_eco.toml -j 10 --record`` on commit 7052556, in both
modes at SS, TT and FF with ``clk`` at 1.0 ns. Its database is the filled round 1 of the ECO
(``eco1g_r1``, ``runs/eco1g_r1.rst``, ``build/pcc_eco/final.odb``), and its ``[frozen]`` reference is the
base's final database that ``signoff_r5`` signed off. The configuration is that of commit bf88e21, with
no ``except`` entry. It ran beside the hand-off views (``runs/views_r2.rst``) and the first stages of the
release rebuild, in 1 h 59 min (7,094 s to its last check) at a peak of 32.5 GB. The figures are in
``runs/signoff.csv`` under ``pcc_eco``.

The round's own figures (``make eco1g-figures``, ``runs/eco1g_r1.rst``) were measured on the same
database before this run and were not run again.

Verdict
-------

::

   SIGNOFF PASS pcc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Figures from the run
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Setup, functional mode, SS (worst corner)
     - +6.7 ps at 1.0 ns, ``u_solver.tap_q[54]`` to ``u_replica.coef_plain[0][17]/D``
     - at least 0
   * - Hold, worst of both modes and three corners
     - +0.58 ps at FF in shift mode, ``rst_n`` to ``u_resets.u_core_clk.stage1/D``; +5.0 ps at FF in
       functional mode, ``u_ingress.u_frame2.wdata_q[1]`` to the bank's ``wd_in[1]``
     - at least 0
   * - Slew (both modes)
     - 0 pins over, worst ``u_accum.u_corr.u_icg.u_icg/SE`` 0.3055 ns at SS
     - 0.32 ns
   * - Capacitance
     - 0 pins over, worst ``_380283_/Y`` 16.44 fF at FF
     - 23.04 fF
   * - Port registers of ``clk`` against their mean arrival, functional mode
     - 22.9 ps at SS (``u_regen.token_j[10][11]`` at 573.0 ps, mean 550.1), 14.7 ps at TT, 9.6 ps at FF;
       0 of 170 over
     - 50 ps (5% of the period)
   * - Port registers of ``pclk``
     - 40.8 ps at SS, 0 of 1,235 over
     - 500 ps
   * - Clock slew
     - 28.4 ps at TT, 0 of 28,091 pins over
     - 60 ps
   * - Static IR drop
     - VDD 0.91% (at ``clkbuf_4_15_0_clk_aon``), VSS 0.86% (189 feed points per rail)
     - 3%
   * - Power at the workload, TT
     - 103.6 mW at 1.0 ns
     - reported
   * - Frozen against the base
     - 0 changes in logic, pins, pin order, outline, clock tree and placement
     - none
   * - Instances changed (goal ``eco_changed_pct``)
     - 0.0025%
     - at most 4%
   * - Routing
     - 0 opens of 241,905 signal nets, 0 shorts, 0 rule violations
     - clean
   * - Equivalence
     - ``equiv``: every compare point proved equal to the synthesized netlist; ``rtl``: 71 of 71 outputs
       and 30,803 of 32,069 registers' next states proved, the rest with 0 differences in 64 random runs
       of 20,000 cycles
     - pass

The other checks pass as on the base: lock, size, design, structure, bench (16 items), crossings,
coverage, placement, grid, gatesim (24 items), mutants, drc, macros, parasitics, corners, exceptions,
constrained, clocks, sdc, lvs and the goals. The command's notes stand as it wrote them: the register
comparison with the RTL was made with ``scan_en`` at 0 and rests on random cycles for 1,266 compare
points; the DRC deck ran on 232 of 1,156 windows; the SRAMs' timing and power views are typical only,
so paths through them and their power are estimates.

What the run leaves
-------------------

- The hold margin in shift mode at FF is +0.58 ps, on the reset pin's path to its first synchronizer
  stage (+0.9 ps on the base). It is met, with the 8 ps hold uncertainty of the constraints already
  taken, and the ECO changed no cell on that path.
- The run was made on the databases of this build, whose stages were rebuilt piecewise; the rebuild
  of both revisions from an empty build folder is the release run.
- The own-item row ``eco_revision`` is removed from ``signoff/pending`` on this run.
