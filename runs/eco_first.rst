First timing ECO on the routed block
====================================

Run ``eco_r1`` takes the routed database of ``drt_r1`` through the ECO stages ``rcx``, ``eco`` and
``eco_route`` (commit 7ffb2ae). ``rcx`` extracts the routed wires with the platform's rules, ``eco``
clocks the failing input-port registers one buffer later and repairs setup and hold with the placed cells
locked, and ``eco_route`` routes the changed nets in detail.

First attempt
-------------

The first version routed in the same session as the repair, after ``global_route -end_incremental``. The
router assigned tracks to every net of the block (1,044,153 vertical wires, as many as in ``drt_r1``) over
the wires that were still in place, and the first pass filled with shorts::

       Completing 20% with 1238998 violations.
       Completing 40% with 3498728 violations.
       elapsed time = 00:10:13, memory = 45391.99 (MB).

The router keeps a net's wires only where that net has no guides left to follow, and every net still
carried its guides from global routing. The run was stopped at 45 GB. The routing stage now clears the
guides of each net that kept its wires, so that only the 2,604 new and changed nets are assigned tracks
(8,351 vertical wires). Extraction moved into a stage of its own, because ``extract_parasitics`` drops the
router's patches from the database in memory, and the repaired database is written before routing.

Repair
------

From ``build/pcc/eco.log``::

   eco: round 0 u_ingress.ext_count[11]$_SDFF_PP0_ -33.0 ps, clock delayed
   eco: round 0 ext_ready$_SDFFE_PP0P_ -25.3 ps, clock delayed
   eco: round 1 u_ingress.ext_count[11]$_SDFF_PP0_ -17.3 ps, clock delayed
   eco: round 2 u_ingress.ext_count[11]$_SDFF_PP0_ -1.2 ps, clock delayed
   eco: 6 port registers clocked later
   [INFO RSZ-0046] Found 872 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1414 hold buffers.
   eco: 1420 new nets, 2604 nets to route again

The resizer sized the new buffers without parasitics for their nets (``EST-0027``, wire load models,
which the platform leaves empty), so the routed figures below are the ones to read.

Routing
-------

``eco_route`` kept the wires of 243,022 nets and routed 2,604. The first two passes took 23 and 22
minutes at 8 threads, each over the whole die, with a peak of 40.3 GB::

   eco_route: 243022 nets keep their wires, 2604 nets to route
   [INFO DRT-0184] Done with 8351 vertical wires in 13 frboxes and 5534 horizontal wires in 13 frboxes.
   [INFO DRT-0199]   Number of violations = 1585.
   [INFO DRT-0199]   Number of violations = 303.
       Completing 80% with 283 violations.
   [ERROR DRT-1231] Pin u_replica.pair_r0_i\[4\]$_DFFE_PP_/SI does not have access point

The third pass stopped on a scan input whose net (``_016665_``, four pins) the ECO had not changed: its
wires and guides were in ``eco.odb`` as ``drt_r1`` left them. The router had taken that net up to clear a
violation beside a new net, and it computes access points only for the pins of nets that it routes from
guides. The routing stage gives no database, so the final database of this pass is filled from
``drt.odb`` (``FINAL_SOURCE = drt``, the default until the ECO routes), without the repair above.

Two ways forward, neither tried here. The routing stage can keep the guides of every net with a pin
near a new cell, so that the router can take those nets up and route them again. Or it can take up every
wire and route the whole block from the updated guides, which costs a full detailed routing (about two
hours at 6 threads on this machine).

The routing stage now takes the first way: before it routes, every net with a pin on a cell within 2 um of
a cell of a new or changed net loses its wires and is routed again from its guides (``flow/eco_route.tcl``).
It has not been run yet.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``drt_r1`` extracted
     - ``eco_r1``
   * - Setup at 1.0395 ns, SS and FF (ps)
     - -33.0 (TNS -59.3)
     - not routed
   * - Hold, SS and FF (ps)
     - -44.5 (TNS -7,978.7)
     - not routed
   * - Hold buffers inserted
     - 
     - 1,414 (872 endpoints)
