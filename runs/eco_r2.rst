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
stage did not finish in the session that started it and was run again from the saved ``eco.odb``.

Rerun, from ``build/pcc/eco_route.log`` (6,009 s at 8 threads, peak 42.1 GB; the same selection of nets)::

   eco_route: 2414 cells on changed nets, 35857 cells within 2.0 um, 41394 nets beside them taken up
   eco_route: 198555 nets keep their wires, 42470 nets to route
   violations after each pass: 39734 2182 926 170 160 159 159 159 159 159 159 159 159 159 159 159 159 623 520 520
   Total wire length = 1375588 um.

The first pass took 27 minutes and the second about 20, each over the whole die; the later passes took about
a minute each. No pass stopped on DRT-1231. From the fifth pass on, 159 violations stayed, and the last
passes, which rip up more widely, left 520, on 326 signal nets (312 end-of-line keep-outs, 213 of them on M2;
121 spacing; 42 shorts on M2 to M4; 39 end-of-line spacing; 5 cut spacing on V3; one cut short). 49 of them touch
the supply rails or straps. The kept nets have no guides, so the router cannot take them up and reroute
them freely, and most violations sit between a rerouted net and a kept one.

Timing of the routed ECO, extracted in the stage (``build/pcc/eco_report.txt``)::

   period_ns 1.0000 setup_wns_ps -12.7 setup_tns_ps -44.8 hold_wns_ps -3.9 hold_tns_ps -77.6
   period_ns 1.0395 setup_wns_ps 26.8 setup_tns_ps 0.0 hold_wns_ps -3.9 hold_tns_ps -77.6

Hold went from -19.6 ps (TNS -1,912.6 ps) to -3.9 ps (TNS -77.6 ps), not to the +3.0 ps that the repair
estimated: the repair saw the drt_r2 extraction, and rerouting 42,470 nets changed their loads. Setup at
the base period fell from +42.6 ps to +26.8 ps for the same reason; at 1.0 ns it went from +3.1 ps to
-12.7 ps. The new stage ``eco_fix`` (``flow/eco_fix.tcl``) takes the 520 violations on.

Repair of the ECO's routing
---------------------------

``make eco_fix THREADS=8`` (commit 4a05e27) read the 520 violations, took up the 4,843 nets in them or with
a pin on a cell within 1 um of one, gave those nets their guides from ``eco.odb`` (84,810 guides) and
routed them with the wires of the other 236,450 nets kept. From ``build/pcc/eco_fix.log``::

   eco_fix: 520 violations read
   eco_fix: 4843 nets to route again with 84810 guides, 236450 nets keep their wires
   [INFO DRT-0199]   Number of violations = 10846.
       Completing 20% with 9906 violations.

The first pass, over the whole die in 23 minutes, left 10,846 violations from 520, and the second fell
slowly, so the run was stopped 26 minutes in, without a database. Routing a few thousand nets between the
fixed wires of all the others does not converge here; the tool guide's other way, taking up every wire and
keeping every guide, costs a full detailed route (about two hours for this block). The final database of
this session is therefore filled from ``drt.odb`` again (``FINAL_SOURCE = drt``), without the timing ECO.

Routing every net again
-----------------------

The routing stage now takes up the wires of every net and routes them all again from the guides of
global routing and of the ECO's incremental global routing (commit 6e6d7b9; 239,949 nets taken up). Its
first run (``eco_r3``), ``make eco_route THREADS=4``, was started beside the sign-off run ``signoff_r2`` with a watch that
would stop it before the machine swapped hard; the watch stopped it at 6.4 GB of swap, 20 minutes in and
10% into the first pass (20 GB then), while sign-off's layout-versus-schematic check held most of the
memory. It has not run to the end, so whether it converges, and the timing it gives, are not known.
