Routed base on the fixed outline and its sign-off run
=====================================================

Run ``flow_r3b`` continued from its tree stage (``runs/flow_r3.rst``) through global routing, detailed
routing, extraction, fill and GDS with the stage scripts of commit 87641d7 (``make grt THREADS=8``,
``make drt THREADS=12``, ``make rcx gds THREADS=8``). Its synthesis is the final one (``-nordff``,
4e53051). Run ``signoff_r3`` is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on commit
22d4279 (only ``signoff/pending`` changed from 87641d7) on that database: ``signoff run signoff/pcc.toml
-j 10 --record`` in both modes at SS, TT and FF, then the own checks. The run took 6,392 s to its last
check; its figures are in ``runs/signoff.csv``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Global routing (4,713 s, 8 threads)
     - overflow 0 on every layer; 3,364 hold buffers; setup -12.6 ps at 1.0 ns and +26.9 ps at 1.0395 ns,
       hold +5.6 ps (global-route estimate, SS, TT and FF)
   * - Detailed routing (3,826 s, 12 threads, peak 42.7 GB)
     - violations by pass 53,010, 6,037, 3,316, 57, 7, 7, 0; 1,417,340 um of wire, 2,437,684 vias
   * - Extraction (``flow/rcx.tcl``)
     - setup +33.8 ps at 1.0395 ns and -5.7 ps at 1.0 ns; hold -3.0 ps on one endpoint
       (``scan_in[13]`` to ``u_solver.entry_re[3][159]/SI`` at SS)
   * - Fill and GDS
     - 27 s and 31 s

Detailed routing at twelve threads took 64 minutes against 112 minutes at six (``flow_r3a``), at 1 GB
more peak memory.

Verdict
-------

::

   SIGNOFF FAIL pcc (not signed off): 24 passed; failed: ir, clocks, electrical; open: slack; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - size, rtl, goals
     - pass
     - 217,351 of 440,000 cells; every register of the final netlist proved equal to the RTL (7 of 7
       items, on ``signoff_r2`` 8,374 of 30,564 were not); die 113,142 um2 against at most 113,150
   * - lock, design, structure, bench, coverage, placement, equiv, crossings, lvs, gatesim, drc,
       mutants, power, parasitics, corners, grid, exceptions, constrained, sdc, macros, routing
     - pass
     - power 100.64 mW; 113,674 timed endpoints; wire 1.417e6 um
   * - slack
     - open (its row)
     - setup +33.8 ps at SS; hold -3.0 ps at SS in both modes on 1 of 56,745 endpoints, ``scan_in[13]``
       to ``u_solver.entry_re[3][159]/SI``; on ``signoff_r2`` hold was -118.8 ps at SS on 8, -94.8 ps at
       TT on 127 and -82.2 ps at FF on 340 endpoints
   * - electrical
     - fail
     - slew 0.342 ns at SS, 0.336 at TT, 0.349 at FF against 0.32 ns, on 28 to 30 pins, all loads of
       one net; on ``signoff_r2`` 41 pins on three causes
   * - clocks
     - fail
     - port-register skew 60.1 ps at SS and 54.9 ps at TT against 52.0 ps, on 2 of 170 port registers,
       ``u_regen.token_j[10][11]`` the latest
   * - ir
     - fail
     - VSS 3.36% (23.5 mV at ``clkbuf_4_15_0_clk_aon``, 333.6, 191.7 um) against 3%; VDD passes

The rows of ``signoff/pending`` for the die-area goal, rtl and electrical were removed before the run,
since their causes had been fixed in the flow; the first two pass, and electrical fails on a new cause.

Causes
------

* slack: one scan input path. The global-route stage repaired hold with 15 ps of margin (+5.6 ps left
  at that estimate), and the extraction took 8.6 ps more on this port path. A timing ECO on the routed
  database would mend it with one buffer, but routing an ECO on the whole block needs the memory of a
  detailed route (``timing_eco`` in ``signoff/pending``), and the sign-off run had that slot.
* electrical: every pin over the limit is a load of ``net20634``, driven by ``place20634`` (BUFx10,
  inserted by the placement stage's repair) to 109 loads (OA211x2 ``A2`` and ``B`` pins). The flow sets
  no fanout limit, and its repair, which keeps 20% slew margin under the global-route estimate, left the
  net whole; why the estimate differed that much from the extraction on this net is not traced. The
  three causes of ``signoff_r2`` (the 56-pin net behind ``_392341_``, ``test_mode``, the memory gates) no
  longer appear.
* clocks: the regenerator's east registers (``runs/skew_r1.rst``) arrive 60 ps after the mean port
  register; the same group sets the latest sink of the skew figure.
* ir: the fixed outline leaves the VSS bumps of the north row and east column off the die, so the east
  edge draws its ground current from bumps 50 um further in (36 VSS bumps against 49 VDD,
  ``runs/floorplan_r3.rst``). The worst point is a clock buffer of the always-on tree at the east edge.

Own checks
----------

From ``make own-checks`` on the same final database and ``build/pcc/drt.spef`` (run beside the sign-off
command, and again by the ``signoff`` target after it)::

   PASS pcc_x_tb: no control output unknown in 2207 samples over 2000 clk cycles
   scan shift: 16 chains, longest 1786 flops, 2042 cycles   (every chain PASS, 0 mismatches)
   FIGURE utilization 52.09 50-54 met
   FIGURE slvt_share 2.00 24 met
   FIGURE clock_skew 120.3 80 miss
   FIGURE idle_power_share 8.00 15 met

The skew figure's ends are ``u_regen.token_j[0][8]`` (648.5 ps) and ``u_ingress.r0_q[8]`` (528.2 ps).

Not run
-------

The ECO stages (``make eco eco_route``) and the 1.0 GHz revision's rounds were not run on this database:
each routing step needs the 41 GB slot that the detailed route and then the sign-off run held.
