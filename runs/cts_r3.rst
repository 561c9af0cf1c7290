Clock tree without the builder's latency balancing
==================================================

Run ``cts_r3`` is ``make cts THREADS=8`` on commit 13cd937, rebuilt from an empty build folder. Synthesis
to placement repeated ``place_r4`` exactly (230,896 cells, -23.4 ps at 1.0 ns, +16.1 ps at 1.0395 ns). The
tree step took 3,393 s. It differs from ``cts_r2`` in two ways: the tree builder runs with
``-no_insertion_delay``, and the memory clock gates are moved up their branch after the branches are
balanced (``hoist_memory_gates`` in ``flow/balance.tcl``, 36 moves).

Branch means at SS before and after balancing (from ``build/pcc/cts.log``)::

   round 0 u_icg_solver.u_icg       mean  599.6 ps,  586.8 to  612.0, 7592 sinks
   round 0 u_icg_aon_root.u_icg     mean  724.6 ps,  680.8 to  913.5, 1991 sinks
   round 2 u_icg_solver.u_icg       mean  723.8 ps,  711.0 to  736.2, 7592 sinks
   round 2 u_icg_softmap.u_icg      mean  732.3 ps,  719.2 to  916.6, 2801 sinks
   balance: 28 buffers

The always-on branch is the latest. Its 1,991 sinks lie along all four edges (port registers), so the
builder gives it nine levels of BUFx12 below ``u_icg_aon``, against eight for the 7,592 solver sinks. The
unit branches are delayed by about 125 ps to meet it. Every memory clock pin ends within 27 ps of the
register mean of 732.8 ps.

Results after setup repair (800 iterations) and hold repair (``build/pcc/cts_report.txt``)::

   period_ns 1.0000 setup_wns_ps -41.2 setup_tns_ps -2396.8 hold_wns_ps 1.5 hold_tns_ps 0.0
   period_ns 1.0395 setup_wns_ps -17.5 setup_tns_ps -39.8 hold_wns_ps 1.5 hold_tns_ps 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts_r2``
     - ``cts_r3``
   * - Mean register latency at SS (ps)
     - about 1,085
     - 733
   * - Setup WNS at 1.0 ns (ps)
     - -80.4
     - -41.2
   * - Setup WNS at 1.0395 ns (ps)
     - -56.7
     - -17.5
   * - Setup TNS at 1.0395 ns (ps)
     - -250.2
     - -39.8
   * - Hold WNS, SS and FF (ps)
     - +2.5
     - +1.5
   * - Hold buffers
     - 4,713
     - 5,018

At 1.0395 ns only three endpoints fail, and each is a port register whose path starts at an input
(a separate session on ``cts.odb`` with placement parasitics)::

   u_ingress.ext_count[11]$_SDFF_PP0_/D   -20.84 (VIOLATED)
   smp_ready$_SDFFE_PP0P_/D               -19.14 (VIOLATED)
   ext_ready$_SDFFE_PP0P_/D                -9.90 (VIOLATED)

The input delay of 40% of the period counts from the late-derated mean arrival (reference pin at 780 ps),
and the capturing registers sit early in the always-on branch (about 680 ps, early-derated), so these paths
lose about 100 ps to the tree before their logic starts. Their logic is deep as well: ``ext_first`` passes
twelve gates (an OR chain of the count compare merged with the beat select) before ``ext_count[11]``. One
BUFx2 on each register's clock pin in a trial session on the same database brought the three endpoints to
-4.6 ps, -2.3 ps and a pass. The timing ECO stage (``flow/eco.tcl``) therefore clocks each failing
input-path register a buffer later, in up to three rounds, before its repair.

Not fixed in this pass: the logic depth behind ``ext_first`` and ``smp_first`` is an RTL matter (the count
compare and the increment can be computed from registered state one cycle ahead, leaving the port inputs
one select), and the always-on branch spans 233 ps, which keeps the own clock skew figure above 80 ps.
