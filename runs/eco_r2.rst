Timing ECO on the new routed block
==================================

Run ``eco_r2`` is ``make eco THREADS=8`` and ``make eco_route THREADS=8`` on the routed database of
``drt_r2``, with its extraction from ``make rcx``.

Repair
------

From ``build/pcc/eco.log`` (230 s): no setup violation at the base period, so no port register was clocked
later and setup repair changed nothing. Hold repair found 513 endpoints failing (worst -19.6 ps at
``u_regen.cos_even[3]/SI``, TNS -1,912.6 ps, nearly all scan inputs, since the flow leaves ``scan_en``
free) and ended at +3.0 ps with 41 hold buffers, with the placed cells locked. The stage left 545 new
nets and 1,072 nets to route again.

Routing
-------

``eco_route`` now takes up every net with a pin on a cell within 2 um of a cell of a changed net. Here
2,414 cells sit on changed nets, 35,857 cells lie within 2 um of them, and 41,394 of their nets lost their
wires, so 42,470 nets are routed again from their guides while 198,555 keep their wires. The routing
stage was started at the end of this working session and had not finished when its record was written;
its result, the fill, GDS and sign-off on it are not in this record.
