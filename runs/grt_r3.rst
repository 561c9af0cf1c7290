Global routing on the frame-number RTL
======================================

Run ``grt_r3`` is the global routing stage of the same ``make grt THREADS=8`` as ``cts_r4`` (commit c6ba9fa
for the flow inputs). The stage took 1,941 s.

Routing
-------

From ``build/pcc/grt.log``: no overflow on any layer after the congestion iterations, 1,741,613 um of wire,
and usage of 30.4% on M2, 30.8% on M3, 12.7% on M4, 5.0% on M5 and M6, 0.1% on M7.

Timing
------

The routed parasitics first read setup -32.1 ps (at the 1.0 ns repair period) and hold -18.5 ps. Repair
inserted 17 buffers, resized 2,244 cells (2,179 of them by threshold voltage) and inserted 407 hold buffers
for 379 endpoints. From ``build/pcc/grt_report.txt``::

   period_ns 1.0000 setup_wns_ps -11.1 setup_tns_ps -23.5 hold_wns_ps 1.5 hold_tns_ps 0.0
   period_ns 1.0395 setup_wns_ps 28.4 setup_tns_ps 0.0 hold_wns_ps 1.5 hold_tns_ps 0.0

The base period is met at SS with 28.4 ps of setup and 1.5 ps of hold, with no overflow, so detailed
routing was started on this database (``grt_r2``: -51.4 ps at the base period). The 1.0 ns figure is for
the ECO revision, which the base database feeds.
