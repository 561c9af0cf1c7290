Global routing on the balanced tree
===================================

Run ``grt_r1`` is ``make grt THREADS=12`` on the database of ``cts_r2`` (commit e9443f5). Routing layers
are M2 to M7 for signals and M4 to M7 for clocks, with a 0.25 adjustment on every layer. The router
converged without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2521235        758093           30.07%             0 /  0 /  0
   M3             3294044       1007980           30.60%             0 /  0 /  0
   M4             2524605        317397           12.57%             0 /  0 /  0
   M5             2676204        135870            5.08%             0 /  0 /  0
   M6             1931155        108469            5.62%             0 /  0 /  0
   M7             1948285          3157            0.16%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1738713 um
   [INFO GRT-0111] Final number of vias: 2034021

With global-route parasitics the gate period read -108.1 ps before repair. After a bounded repair of
300 iterations and a hold repair (``build/pcc/grt_report.txt``)::

   period_ns 1.0000 setup_wns_ps -105.7 setup_tns_ps -8123.5 hold_wns_ps -1.2 hold_tns_ps -1.4
   period_ns 1.0395 setup_wns_ps -82.0 setup_tns_ps -263.9 hold_wns_ps -1.2 hold_tns_ps -1.4

``signoff run signoff/pcc.toml --early build/pcc/grt.odb`` passes lock, placement, exceptions, constrained
and sdc, after the constraints gave the scan ports a functional-mode budget (an earlier early run on the
tree failed sdc on them, and one without their delays failed constrained).

The routing resources are far from full, so congestion does not decide this block. Timing does: the base
period is missed by 82 ps, which is not "nearly met", so detailed routing was not started on this
database. The tree has been rebuilt with less insertion delay (``runs/cts_first.rst``).
