Global routing on the rebuilt tree
==================================

Run ``grt_r2`` is ``make grt THREADS=12`` on the database of ``cts_r3`` (commit 13cd937 with the stage
script of 134ae7e, which adds antenna repair on the guides). It took 1,943 s. The router converged without
overflow, with the same layer use as ``grt_r1``::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2521250        759919           30.14%             0 /  0 /  0
   M3             3294044       1007846           30.60%             0 /  0 /  0
   M4             2524605        317795           12.59%             0 /  0 /  0
   M5             2676204        133696            5.00%             0 /  0 /  0
   M6             1931155        103591            5.36%             0 /  0 /  0
   M7             1948285          2873            0.15%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1734755 um
   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.

The kit's technology LEF states no antenna rule and its libraries hold no diode cell, so the antenna
repair has nothing to act on. With global-route parasitics the gate period read -77.4 ps before repair.
After repair_design (32 slew and one capacitance violation), a bounded setup repair and hold repair
(``build/pcc/grt_report.txt``)::

   period_ns 1.0000 setup_wns_ps -75.1 setup_tns_ps -6142.4 hold_wns_ps -0.6 hold_tns_ps -1.0
   period_ns 1.0395 setup_wns_ps -51.4 setup_tns_ps -116.6 hold_wns_ps -0.6 hold_tns_ps -1.0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``grt_r1``
     - ``grt_r2``
   * - Setup WNS at 1.0 ns (ps)
     - -105.7
     - -75.1
   * - Setup WNS at 1.0395 ns (ps)
     - -82.0
     - -51.4
   * - Setup TNS at 1.0395 ns (ps)
     - -263.9
     - -116.6
   * - Hold WNS (ps)
     - -1.2
     - -0.6

The worst paths are those of ``cts_r3``: ``ext_first`` to ``u_ingress.ext_count[11]`` (-75.1 ps at 1.0 ns)
and to ``ext_ready`` (-67.8 ps), then ``u_accum.rw_mant[7]`` to ``u_accum.u_scale.part[1][37]``
(-40.1 ps). The port paths are left to the timing ECO stage, which delays the capturing registers' clocks,
and detailed routing was started on this database.

Own figures on ``grt.odb`` (``make figure-clock-skew figure-utilization figure-slvt-share``, placement
parasitics): utilization 50.09% (target 52%, met within the 50 to 54 band), SLVT 5.38% (cap 24%, met),
clock skew 211.0 ps (target 80 ps, missed). The skew script's arrivals (registers 337.7 to 490.8 ps, macros
313.4 to 524.5 ps) disagree with the flow's branch means (about 733 ps, memories within 27 ps of it).
The cause was not found in this run. The two sessions differ in the clock wire estimate (the platform's in
the script, M5 in the flow) and in the corners loaded (SS alone against SS and FF). The figure on the
extracted database decides.
