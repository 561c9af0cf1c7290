Placement with scan
===================

Run ``place_r4`` is the first placement with scan: every flop replaced by SDFHx* before global placement
(``flow/scan.tcl``), 16 chains stitched after it (``flow/stitch.tcl``), then ``flow/place.tcl`` as in
``place_r3``. It is ``make stitch`` and ``make place THREADS=12`` on commit a588f2b with the flow changes
of this run (global placement 13 minutes, stitching 105 s, placement and repair 1,080 s).

Stitching reports 26,402 ``clk`` flops in chains 0 to 14 (1,760 or 1,761 each) and 1,278 ``pclk`` flops in
chain 15, with 1,180 buffers in the scan enable tree. The floorplan check traces all 16 chains from
``scan_in`` to ``scan_out`` with every scan flop on one, and fails on the unstitched database (chains
0 to 15 stop at once). The scan shift simulation (``scripts/scan_shift/run.sh``) passes on this database.

From ``build/pcc/place_report.txt`` and ``place_units.txt``::

   period_ns 1.0000 wns_ps -23.4 tns_ps -4825.6
   period_ns 1.0395 wns_ps 16.1 tns_ps 0.0
   cells 230896
   slvt_share 0.025 cap 0.24 met
   u_accum    u_accum          186     -23.4  ...g_square[1].u_square.part_i_low[2] -> ...term[26]
   u_replica  u_replica         45     -22.6  ...lane_tree[1].tree[0].node_in[31] -> ...node_out[0][30]
   u_solver   u_solver          69     -22.3  ...u_mul0.part[3][0] -> ...u_mul0.pair[1][34]

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place_r3`` (no scan)
     - ``place_r4`` (scan)
   * - WNS at 1.0 ns (ps)
     - -8.3
     - -23.4
   * - TNS at 1.0 ns (ns)
     - -0.15
     - -4.83
   * - Failing endpoints at 1.0 ns
     - 46
     - 391
   * - WNS at 1.0395 ns (ps)
     - +31.2
     - +16.1
   * - Cells placed
     - 228,026
     - 230,896
   * - Utilization
     - 46.9%
     - 48.8%

The scan flop's setup and clock-to-output cost about 15 ps on each path, and the same single multiplier
stages fail. The 1.0 ns gate (R12) stays missed. The base period is met with 16 ps to spare, so the first
full pass goes on to the clock tree, whose repair also works at 1.0 ns. The SLVT share of 2.5% leaves
most of the 28% cap for Vt swaps in the 1.0 GHz ECO rounds, which may not add register stages.
