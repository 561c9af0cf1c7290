Clock tree on the frame-number RTL
==================================

Run ``cts_r4`` is ``make grt THREADS=8`` up to its tree stage, on the placement of ``place_r6`` redone with a
tie cell for every tied pin (commit c6ba9fa; placement figures unchanged at +9.7 ps at 1.0 ns and +49.2 ps at
the base period, 228,023 cells). The tree step took 2,337 s.

Tie cells
---------

Synthesis maps every constant to one tie cell of each kind (``hilomap -singleton``). At placement, sign-off's
earlier slew miss (4.21 ns on 72 data pins of ``u_softmap.u_halfband.g_tap[3].u_product_v``) showed as the
low tie's net ``tie_lo_scan``, whose 90 pins span the block with slews up to 10.6 us in the placement
estimate; ``repair_design`` leaves constant nets alone. Placement now runs ``repair_tie_fanout`` for both
kinds (90 TIELO and 30 TIEHI cells). After it, ``build/pcc/place_slew.rpt`` lists no tie pin; the remaining
slew misses at placement are the ``scan_en`` tree, which func mode holds constant until the tree stage
frees it.

Branches
--------

Branch means at SS before and after balancing (from ``build/pcc/cts.log``)::

   round 0 u_icg_solver.u_icg       mean  551.5 ps,  526.9 to  561.4, 7308 sinks
   round 0 u_icg_aon_root.u_icg     mean  605.3 ps,  570.5 to  773.4, 2125 sinks
   round 0 u_icg_softmap.u_icg      mean  506.0 ps,  495.4 to  692.4, 2801 sinks
   round 2 u_icg_solver.u_icg       mean  603.2 ps,  578.6 to  613.1, 7308 sinks
   round 2 u_icg_accum.u_icg        mean  611.4 ps,  571.0 to  712.6, 7654 sinks
   round 2 u_icg_softmap.u_icg      mean  608.3 ps,  597.7 to  794.7, 2801 sinks
   balance: 12 buffers
   hoist: 41 moves

The always-on branch (2,125 sinks, port registers along every edge) is again the latest before balancing
and still spreads over 203 ps inside itself.

Result
------

After setup repair (35 buffers, 1,271 cells resized) and hold repair (7,016 hold buffers for 3,094
endpoints), from ``build/pcc/cts_report.txt``::

   period_ns 1.0000 setup_wns_ps 9.9 setup_tns_ps 0.0 hold_wns_ps 1.9 hold_tns_ps 0.0
   period_ns 1.0395 setup_wns_ps 49.4 setup_tns_ps 0.0 hold_wns_ps 1.9 hold_tns_ps 0.0

This is the first tree of the block that meets setup at 1.0 ns with the clock propagated (``cts_r3``:
-41.2 ps at 1.0 ns and -17.5 ps at the base period).
