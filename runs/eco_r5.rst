Post-route repair of slew on the whole block: eco_r5 and eco_r6
=================================================================

The partial sign-off run ``signoff_r4p`` on ``flow_r4`` found six pins over the 0.32 ns slew limit at SS
in both modes, worst ``_380917_/A1`` at 0.356 ns. This record traces them, repairs them in the ``eco``
stage on the routed database, and routes the repair with ``eco_route``: the first timing ECO of the
whole block that reached a routed database.

Cause
-----

A read of ``flow_r4``'s final database with sign-off's SS extraction (``report_net``) and with the flow's
own extraction ``drt.spef`` gave the same numbers. All six pins are loads of one net, ``_030762_``,
the ``QN`` output of scan flop ``u_accum.g_lane[5].u_lane.im_load1`` (``SDFHx3_ASAP7_75t_R`` at (271,
280) um). Its eight loads lie up to 70 um away on two sides ((215, 264) and (222, 299) um), with 32.3 fF
of routed wire against 3.5 to 5.2 fF of pins. The global-route repair had kept 20% slew margin on its
estimate and left the net whole; the routed wires are longer than that estimate, and no later stage
repaired slew. In the flow's extraction these six pins were the only slew, capacitance or fanout
violations of the block (``eco_drv_before.rpt``).

Fix
---

``flow/eco.tcl`` now runs ``repair_design`` on the extracted wires before its setup and hold repair, with
the flow-only fanout limit of 48, and reports the violators before the repair and after legalization.
``FINAL_SOURCE`` defaults to ``eco_route``, so ``make gds`` and ``make signoff`` take the final database
from the ECO's routing.

Runs
----

Both ran ``make eco THREADS=8`` and ``make eco_route THREADS=14`` on the routed database and extraction
of ``flow_r4`` (the ``drt`` and ``rcx`` stamps of commit 15fb144), with 24 GB of swap beside the 47 GB of
memory.

``eco_r5`` (5% slew and capacitance margin, the eco stage of commit 0cdad30 with that margin, which was
never committed): the repair found 3 nets and inserted 3 buffers; setup and
hold repair at the base period reported nothing to do (setup margin 5 ps; hold margin 3 ps, although the
flow's report reads +1.6 ps of hold; why the repair finds no endpoint under its margin was not traced). Legalization
moved the 3 new cells by at most 0.3 um. 6 nets were taken up. Routing converged in four passes::

   [INFO DRT-0199]   Number of violations = 239.     (17 min 13 s)
   [INFO DRT-0199]   Number of violations = 145.     (15 min 35 s)
   [INFO DRT-0199]   Number of violations = 142.     (53 s)
   [INFO DRT-0199]   Number of violations = 0.       (55 s)
   eco_route: 6 nets routed, 67 routed nets changed, 241529 kept their wires

The stage took 3,051 s: pin access 5 min, routing 34 min 37 s at 14 threads with a router peak of
45.9 GB (47.4 GB resident by ``time -v``), then extraction. The first two passes cover the whole die,
whatever the size of the change; the later ones only the tiles with violations. The flow's extraction
after it: setup +25.0 ps at the base period (-14.5 ps at 1.0 ns), hold +1.8 ps.

The own slew view of the result (``report_check_types`` on the final database with ``eco.spef``, the
scan enable free) found two new pins over the limit: ``u_accum.u_corr.u_icg.u_icg/SE`` at 0.340 ns and
``u_icg_1/SE`` at 0.330 ns. The repair had put a ``BUFx2`` (``wire35983``) on the scan-enable net
``net28955``, within 5% of the limit by the estimate, and its routed wire to three chain buffers and the
two clock gates came out longer. The wires of a buffer that the repair adds are estimates, so its margin
must be that of the global-route repair.

``eco_r6`` (20% margin, as at global route, commit 0cdad30): the repair found 36 nets over 0.256 ns,
inserted 37 buffers in 35 nets and resized 1 cell; setup and hold repair again reported nothing to do.
Legalization moved only those cells (63.7 um in all, at most 11.9 um; every other cell locked). 71 nets
were taken up. Routing::

   [INFO DRT-0199]   Number of violations = 645.     (17 min 38 s)
   [INFO DRT-0199]   Number of violations = 173.     (15 min 26 s)
   [INFO DRT-0199]   Number of violations = 159.     (45 s)
   [INFO DRT-0199]   Number of violations = 0.       (41 s)
   eco_route: 71 nets routed, 74 routed nets changed, 241491 kept their wires

The stage took 2,922 s, the router 34 min 32 s with a peak of 44.6 GB (46.5 GB resident). The own slew
view of the filled final database with ``eco.spef`` lists no slew, capacitance or fanout violation.

.. list-table:: Flow's extraction, every corner together (``rcx_report.txt``, ``eco_report.txt``)
   :header-rows: 1

   * - Figure
     - ``flow_r4`` (``drt``)
     - ``eco_r5``
     - ``eco_r6``
   * - Setup at 1.0395 ns
     - +25.0 ps
     - +25.0 ps
     - +27.8 ps
   * - Setup at 1.0 ns (TNS)
     - -14.5 ps (-28.9)
     - -14.5 ps (-27.1)
     - -11.7 ps (-11.7)
   * - Hold
     - +1.6 ps
     - +1.8 ps
     - +1.8 ps
   * - Slew violations, flow view (SS, scan enable free)
     - 6 pins, one net
     - 2 pins (new ``BUFx2``)
     - none
   * - Router passes, violations at the first
     - 7, 53,520
     - 4, 239
     - 4, 645
   * - Router time, peak memory
     - 68 min, 44.3 GB
     - 35 min, 45.9 GB
     - 35 min, 44.6 GB

What it shows
-------------

* The incremental routing of a change on the whole block converges (open item of ``runs/eco_r4.rst``):
  four passes, the first two over the whole die at about 16 min each, the next two under a minute, and
  about half the time of the full route at the same memory. It needs the detailed route's slot of about
  45 GB; nothing large runs beside it.
* Post-route repair must estimate the wires of what it adds; the global-route margin covered them here.
* The ECO moved no clock cell and left the wires of 241,491 of 241,901 signal nets as they were.

Not done here: sign-off's judgement of ``eco_r6``, which is the full run ``signoff_r5``.
