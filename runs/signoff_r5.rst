Sign-off of the base revision: signoff_r5, SIGNOFF PASS
=======================================================

Run ``signoff_r5`` is ``make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on commit 0cdad30:
``signoff run signoff/pcc.toml -j 10 --record`` in both modes at SS, TT and FF, then the own checks
(four-state reset run, scan shift simulation, figures). Every flow stage up to ``rcx`` reported "inputs
unchanged" (the stamps of ``flow_r4``, commit 15fb144); the final database is that of ``eco_r6``
(``runs/eco_r5.rst``): ``flow_r4`` after the post-route slew repair and its incremental routing, filled.
Before the run, the pending rows for electrical, clocks and IR and the own row ``timing_eco`` were
removed, each on the evidence named below. The sign-off command took 6,418 s to its last check; its
figures are in ``runs/signoff.csv``.

Verdict
-------

::

   SIGNOFF PASS pcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures from the run
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Setup, functional mode, SS (worst corner)
     - +27.8 ps, ``u_accum.rw_xfer[1]`` to ``u_accum.window_low[236]/D``
     - at least 0
   * - Hold, worst of both modes and three corners
     - +0.9 ps at FF in shift mode, ``rst_n`` to ``u_resets.u_core_clk.stage1/D``; +1.7 ps at FF in
       functional mode, ``scan_in[12]`` to ``u_solver.entry_im[2][102]/SI``; +4.4 ps at SS,
       ``scan_in[8]`` to ``u_replica.hist_diff[2][10]/SI``
     - at least 0
   * - Slew, SS (both modes)
     - 0 pins over, worst ``u_accum.u_corr.u_icg.u_icg/SE`` 0.3055 ns
     - 0.32 ns
   * - Capacitance
     - 0 pins over, worst ``_380283_/Y`` 16.44 fF at FF
     - 23.04 fF
   * - Port registers of ``clk`` against their mean arrival, functional mode
     - 22.9 ps at SS (``u_regen.token_j[10][11]`` at 573.3 ps, mean 550.3), 14.7 ps at TT, 9.5 ps at FF;
       0 of 170 over
     - 52.0 ps (5% of the period)
   * - Port registers of ``pclk``
     - 40.8 ps at SS, 0 of 1,235 over
     - 500 ps
   * - Clock slew
     - 28.4 ps at TT, 0 of 28,091 pins over
     - 60 ps
   * - Static IR drop
     - VDD 0.88%, VSS 0.85% (189 feed points per rail)
     - 3%
   * - Power at the workload, TT
     - 100.8 mW at 1.0395 ns
     - reported
   * - Routing
     - 0 opens of 241,901 signal nets, 0 shorts, 0 rule violations, 1,424,540 um of wire
     - clean
   * - Size
     - 217,351 cells (buffers and ties aside)
     - 440,000 planned
   * - Die area goal
     - 113,142 um2
     - at most 113,150 um2

The checks that passed before also pass here: lock, size, design, structure, bench (16 items), coverage,
grid, crossings, equiv, gatesim (24 items, on the synthesized and final netlists), placement, mutants,
power, parasitics, corners, rtl, drc, exceptions, constrained, sdc, macros, lvs and the goals. The
command's own notes stand as it wrote them: the register comparison with the RTL rests on 20,000 random
cycles for 1,266 of 89,805 compare points; the DRC deck ran on 232 of 1,156 windows; the kit has no LVS
deck, so the GDS's metal was traced to the cells' pins and no device was extracted; the SRAMs' timing and
power views are typical only.

Rows removed before the run, and what the run says
--------------------------------------------------

- ``pcc:electrical``: the six slew pins of ``signoff_r4p`` were repaired after routing (``eco_r6``) and
  the flow's view of the result showed no slew, capacitance or fanout violation. The run: 13 of 13
  items pass.
- ``pcc:ir``: the centred bump array had passed sign-off's IR check alone on ``flow_r3b``
  (``runs/ir_r1.rst``), and the grid did not change. The run: 0.88% and 0.85%.
- ``pcc:clocks``: the port registers of ``clk`` were estimated in the flow's extraction of ``flow_r4``
  beforehand (228 registers reached from the data ports through logic, within -14.3 to +12.3 ps of their
  mean; ``token_j`` 553.5 to 577.7 ps, about 29 ps before that mean). The run: 22.9 ps against 52.0 ps.
- ``timing_eco``: a timing ECO reached the routed whole block and converged (``eco_r5``, ``eco_r6``).

Own checks beside it
--------------------

Run by the same target after the command, on the final database with ``eco.spef``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Target
   * - Four-state reset run
     - no control output unknown in 2,207 samples over 2,000 cycles
     - none
   * - Scan shift simulation
     - 16 chains, longest 1,786 flops, 2,042 cycles: PASS
     - every chain
   * - Utilization
     - 52.17%
     - 50 to 54%
   * - SLVT share
     - 1.75% (4,232 of 241,169 cells)
     - at most 24%
   * - Clock skew over every sink of ``clk``, SS
     - 71.0 ps (registers 560.4 to 631.4 ps)
     - at most 80 ps
   * - Standard-cell idle power against full load
     - 7.96% (9.390 mW idle against 117.919 mW at full load)
     - at most 15%
