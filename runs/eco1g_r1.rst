1.0 GHz ECO, round 1 on the signed-off base
============================================

Round 1 of ``flow/eco1g.tcl`` ran on the base's final database of ``signoff_r5`` (``eco_r6``) with its
extraction ``eco.spef``, in the three sessions that ``make eco1g`` runs since commit 0cdad30, the same
commands driven by a script so that the repair could run during the base's sign-off and the routing
after it: repair and placement (2 threads, 5 min 55 s, 8.5 GB), routing alone
(``flow/eco1g_route.tcl``, 14 threads), and the timing of the routed round on its own extraction. Then
``make eco1g-final`` and ``make eco1g-figures``. Trial ``eco1g_t3`` (``make eco1g-placed``, the same
round stopped before routing) had shown the same changes.

The timing is the flow's, not sign-off's: the SDC read as sign-off reads it in functional mode with
``PERIOD`` at 1.0 ns, after the parasitics, scan ports included, at SS and FF.

Paths and changes
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``eco.spef``)
     - After routing (``eco1g_r1.spef``)
   * - Setup at SS
     - -11.7 ps, ``u_accum.rw_xfer[1]`` to ``u_accum.window_low[236]/D``, the only failing endpoint
     - +6.7 ps, ``u_solver.tap_q[54]`` to ``u_replica.coef_plain[0][17]/D``; the accumulator path is no
       longer among the ten worst
   * - Hold at FF
     - +1.8 ps, ``scan_in[12]`` to ``u_solver.entry_im[2][102]/SI``; +2.6 ps, ``scan_in[8]`` to
       ``u_replica.hist_diff[2][10]/SI``
     - +5.0 ps, ``u_ingress.u_frame2.wdata_q[1]`` to the bank's ``wd_in[1]``
   * - Hold at SS
     - +3.0 ps, ``scan_in[8]`` to ``u_replica.hist_diff[2][10]/SI``
     - +22.5 ps, ``u_regen_tok_delay.g_regs.stage[4][1]`` to ``u_regen.token_j[0][1]/D``

Setup repair (5 ps margin, no pin swaps, cloning or buffer removal) swapped two cells on the failing
path from LVT to SLVT, keeping their sites: ``_272072_`` (``AND2x2``) and ``place18962`` (``BUFx5``).
Hold repair (5 ps margin, scan enable free) added four ``BUFx2_ASAP7_75t_R`` for the endpoints under the
margin at FF, the scan links from ``scan_in[8]`` and ``scan_in[12]`` among them: ``eco1g_r1_0`` at
(126.1, 61.8) um, ``eco1g_r1_1`` and ``eco1g_r1_3`` at the south edge by the scan inputs, ``eco1g_r1_2``
at (263.4, 175.2) um. Legalization moved only the four new cells; every base cell was locked, and the two
swapped cells kept their sites.

.. list-table:: Round figures
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, resized, moved, removed
     - 4, 2, 0, 0
   * - Changed against the base (fill, taps and macros aside)
     - 6 of 241,169 standard cells, 0.00% (cap 4%); counted from ``eco1g_r1_changes.csv``
   * - Nets taken up and routed
     - 13
   * - Routing
     - passes 122, 4, 4, 0 violations; router 29 min 33 s at 14 threads, peak 46.6 GB (the session 38 min
       20 s with its extraction, 47.7 GB resident with 24 GB of swap)
   * - SLVT share
     - 1.76% (cap 28%)
   * - Clock skew over every sink of ``clk``, SS, at 1.0 ns
     - 70.6 ps (at most 80)
   * - Utilization
     - 52.17%
   * - Standard-cell idle power against full load
     - 7.97% (9.393 mW idle against 117.921 mW at full load)

Partial sign-off ``signoff_eco_r1p``
-----------------------------------

``signoff run signoff/pcc_eco.toml --only slack,electrical,frozen -j 12`` on the filled round (commit
c92837b's configuration), 1,657 s:

::

   SIGNOFF FAIL pcc_eco (not signed off): 2 passed; failed: frozen; not run: lock, design, bench, ...

- slack, 36 of 36 items: setup +6.7 ps at SS (``u_solver.tap_q[54]`` to
  ``u_replica.coef_plain[0][17]/D``); hold +0.6 ps in shift mode at FF (``rst_n`` to
  ``u_resets.u_core_clk.stage1/D``), +5.0 ps in functional mode at FF, +22.5 ps at SS.
- electrical, 13 of 13 items.
- frozen, 6 of 7 items: logic, pins, pin order, outline, clock tree and placement show 0 changes; the
  item ``listed`` failed because the configuration's ``except = ["eco1g_*"]`` matched no change. Added
  cells are not start cells that move, so the entry was never needed; it is removed.

Not done: the whole sign-off of ``signoff/pcc_eco.toml`` (equivalence, gate-level runs, DRC, LVS,
routing, IR, clocks and the rest), so the revision is not signed off. No other round was needed by the
flow's timing or by the slack check.
