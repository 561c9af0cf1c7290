1.0 GHz ECO round judged at placement on flow_r3b
=================================================

Runs ``eco1g_t1`` and ``eco1g_t2``: ``make eco1g-placed`` (round 1 of ``flow/eco1g.tcl`` up to the
legalized placement, new in this commit, no routing) on the routed database of ``flow_r3b`` with its
extraction ``drt.spef``, at three threads, SS and FF loaded, the SDC at 1.0 ns in functional mode. Each
took about five minutes. The base then was not yet the final one; the runs show what a round needs and
tried the script.

Found
-----

* ``eco1g_t1`` renamed the nine SRAM macros (for example ``u_ingress.u_frame2.u_ram`` became
  ``eco1g_r1_4``): the loop that names new cells after the round tested only for taps and fill, while
  the snapshot of the base also leaves out macros. The loop now skips macros as well. ``eco1g_t2``, with
  the fix, names only the one added buffer.
* The round's changes were small. Setup at SS had five failing endpoints at 1.0 ns, all behind
  ``u_solver.seq[2]`` and ``u_regen.u_rotate_odd.a_q[1]``; repair swapped three cells from LVT to SLVT
  (``_273430_`` AO22x1, ``_377662_`` MAJx2, ``place18428`` BUFx2). Hold added one BUFx2
  (``eco1g_r1_0``).

.. list-table::
   :header-rows: 1

   * - Figure (``eco1g_t2``)
     - Before (flow's extraction)
     - After placement (estimate on changed nets)
   * - Setup at SS, 1.0 ns
     - -5.7 ps, ``u_solver.seq[2]`` to ``u_solver.multiplier_im[15]``
     - +7.2 ps, ``u_solver.seq[2]`` to ``u_solver.mul_a[0][25]``
   * - Hold at FF
     - +2.1 ps, ``scan_in[13]`` to ``u_solver.entry_re[3][159]/SI``
     - +5.0 ps, ``u_ingress.u_frame2.wdata_q[1]`` to the bank's ``wd_in[1]``
   * - Hold at SS
     - -3.0 ps, ``scan_in[13]`` to ``u_solver.entry_re[3][159]/SI``
     - +13.6 ps, ``scan_in[12]`` to ``u_solver.entry_im[2][102]/SI``
   * - Cells changed against the base
     - 
     - 4 of 240,956 (0.00 %): 1 added, 3 resized, none moved or removed
   * - SLVT share
     - 
     - 2.01 %

Not done: routing the round (it needs the detailed route's memory slot), extraction and sign-off at
1.0 ns. The same hold buffer would mend the base's one hold miss of ``signoff_r3``.
