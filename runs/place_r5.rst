Placement with the rebalanced multipliers
=========================================

Run ``place_r5`` is ``make place THREADS=4`` on commit 8871eac, the RTL of ``place_r4`` with the multiplier
stages of the accumulators, the replica and the solver rebuilt as carry-save rows and sliced carry-propagate
adds (the unit documents give the stage depths). Latency and every result are unchanged. The flow scripts
are those of ``place_r4``; the front end took 16 minutes (global placement 663 s) and placement with its
repair 450 s.

Cause
-----

``place_r4`` missed the 1.0 ns gate of review finding R12 by 23.4 ps on 391 endpoints, nearly all inside
single multiplier stages. In the flat block ABC maps against its own critical delay (about 9 ns, set by
unbuffered high-fanout nets), so it builds every adder in its cheapest, almost ripple form. Rows reduced by
3:2 compressors and adds cut into kept slices of 7 to 17 bits, each upper slice built for both carry-ins,
take that choice away from it. Each failing stage gained 120 to 700 ps in the block's own synthesized
timing before placement.

Result
------

From ``build/pcc/place_report.txt``::

   period_ns 1.0000 wns_ps 12.8 tns_ps 0.0
   period_ns 1.0395 wns_ps 34.0 tns_ps 0.0
   cells 227760
   slvt_share 0.004 cap 0.24 met
   utilization 0.484

The placer's repair started from -241.9 ps at 1.0 ns on 764 endpoints (``u_solver.write_q_im[26]``, the
solver's quotient write path, which the rebalancing did not touch) and closed all of them by resizing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place_r4``
     - ``place_r5``
   * - Setup at 1.0 ns after placement (ps)
     - -23.4 (391 endpoints)
     - +12.8
   * - Setup at 1.0395 ns (ps)
     - +16.1
     - +34.0
   * - Synthesized cells
     - 212,546
     - 216,827
   * - Placed cells
     - 230,896
     - 227,760
   * - SLVT share
     - 2.5%
     - 0.4%
   * - Utilization
     - 48.8%
     - 48.4%

R12 is met at placement on this RTL. The frame numbers on the streams (``runs/ports_r1.rst``) came after
this run and were not placed with it, and the clock tree, routing and sign-off were not run on it.

The placement that CI made at 10032b0, with the same multipliers built from the shared carry-save and
sliced-add modules (equivalent unit by unit), reads::

   period_ns 1.0000 wns_ps -26.9 tns_ps -40.7
   period_ns 1.0395 wns_ps -3.2 tns_ps -3.2
   port       u_ingress          1     -26.9  ext_first -> u_ingress.ext_count[11]$_SDFF_PP0_/D
   port       top                1     -13.8  ext_first -> ext_ready$_SDFFE_PP0P_/D

Only the two paths from the input ``ext_first`` fail. Their depth depends on how ABC shares the beat
counter's carry chain with the take select, which changed between the two netlists, so R12 stays open
until the ports register their pins before any decision.
