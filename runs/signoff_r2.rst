Second full sign-off run
========================

Run ``signoff_r2`` is ``signoff run signoff/pcc.toml -j 10 --record`` on commit 1e36f7f, in both modes
(func and shift) at SS, TT and FF. The RTL is that of a64945c (the frame-number RTL, unchanged since). The
database is ``drt_r2`` filled with plain fillers (``make gds``, the final stage reading ``drt.odb``), so it
carries no timing ECO (``runs/eco_r2.rst`` says why). The run took 7,213 s; its figures are the row in
``runs/signoff.csv``, its report ``build/signoff/pcc/report.json`` (not committed). The own checks ran
beside it (``make own-checks THREADS=2``, log excerpts below).

Verdict
-------

The run ends ``SIGNOFF FAIL``::

   SIGNOFF FAIL pcc (not signed off): 16 passed; failed: gatesim, structure, crossings, routing, ir, lvs,
   parasitics, clocks, record; open: size, rtl, slack, electrical; not applicable: frozen, antenna, rebuilt,
   levels, faults

Each of the nine failed checks fails on one item only: its row in ``signoff/pending`` from ``signoff_r1``
matched nothing any more ("nothing fails under the pending row ...: remove the row"). Those rows are now
removed, so on this database these nine checks pass, and what is left open is size, rtl, slack and
electrical, each in ``signoff/pending`` with its figure.

Per check, first line and the items that decide it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - lock, design, equiv, bench, coverage, placement, mutants, drc, corners, grid, exceptions,
       constrained, sdc, power, macros, goals
     - pass
     - coverage 99.43% lines, 98.65% branches; mutants 96.7% and 90.0%; equiv 28,159 of 28,159 registers;
       drc 258 rules, no marker; power 100.6 mW at TT on the workload (31.9 mW in the macros, 20.4 mW
       clock, 1.5 mW leakage)
   * - structure
     - pass but for the stale row
     - the two listed APB address bits are the only unread inputs
   * - gatesim
     - pass but for the stale row
     - every run passes on both netlists, from seeds 1 to 3 and from all ones
   * - lvs, routing, parasitics
     - pass but for the stale rows
     - 0 shorts, 0 of 240,750 nets open, 0 router-rule violations, no net above M7; every loaded net
       extracted at SS, TT and FF
   * - crossings
     - pass but for the stale row
     - no unlisted crossing in func mode; 6 synchronizer, 4 reset and 699 qualified crossings
   * - ir
     - pass but for the stale row
     - VDD 1.11% (7.8 mV at output26798, east edge), VSS 2.04% (14.3 mV at clkbuf_0_clk_aon), at most 3%
   * - clocks
     - pass but for the stale row
     - port registers within 42.9 ps of the mean arrival at SS (bar 52.0 ps); clock slew 37.0 ps at TT
       (bar 60 ps)
   * - size
     - open
     - 2.1703e+05 cells, buffers and ties aside, against 150,000
   * - rtl
     - open
     - 8,374 of 30,564 registers not proved; outputs, clocks, resets and macro inputs all proved
   * - slack
     - open
     - setup met everywhere (+42.6 ps at SS, func); hold -118.8 ps at SS (8 endpoints), -94.8 ps at TT
       (127), -82.2 ps at FF (340), the same in both modes
   * - electrical
     - open
     - slew up to 0.398 ns against 0.32 ns on 41 pins at SS, 25 at TT, 42 at FF
   * - record
     - pass but for the stale row
     - 17 figures written to ``runs/signoff.csv``

Causes
------

* slack: every worst path starts at ``scan_in[0]`` and ends on ``u_ingress.bank_rdata[119]/SI``. The port
  delay counts from the mean arrival of clk (0.516 ns at SS, through the reference register in the report), and the capture
  register hangs on the always-on branch at 0.639 ns, so the input arrives 118.8 ps before the capture edge
  allows. The flow's timing reads (``read_tree_constraints``) cut every path from ``scan_in`` and to
  ``scan_out``, so neither the tree's hold repair nor the ECO ever saw these paths. The other hold misses at
  TT and FF are scan links between registers, the paths that the ECO's 41 buffers were for.
* electrical: at SS, 21 of the 41 pins are loads of net ``_099238_`` (56 pins on one INVx8 behind the
  replica register ``_392341_``), 13 are loads of the ``test_mode`` port, and 7 are outputs of the clock
  gates of the frame, moment and own-symbol banks (up to 0.374 ns). Why the flow's repair left the first
  two unbuffered is not traced.
* rtl: ``build/signoff/pcc/rtl/points.txt`` lists 38 registers that differ
  (``u_regen.u_farrow_even_q.p2_high_r[*]``), 929 undecided and 8,336 unmatched. 1,479 registers of the RTL
  have no partner in the netlist (the first are ``u_regen_tok_delay.g_regs.stage[3][*]``), and 1,116 of the
  netlist have none in the RTL: 15 carry numbered names from synthesis (``_392341_`` and on), and the rest
  carry the names of wires after their outputs (``...g_slice[0].g_first.plain[*]``), the names that
  ``rename -wire`` gave them. The layout is of this RTL, equiv proves the final netlist equal to the
  synthesized one, and every gate-level run passes, so the misses lie in how registers pair up between RTL
  and netlist; the cause is not found.
* size: as before (``runs/area.rst``).

Own checks
----------

From the log of ``make own-checks THREADS=2`` on the same final database and ``build/pcc/drt.spef``::

   PASS pcc_x_tb: no control output unknown in 2207 samples over 2000 clk cycles
   scan shift: 16 chains, longest 1790 flops, 2046 cycles   (every chain PASS, 0 mismatches)
   FIGURE utilization 49.57 50-54 miss
   FIGURE slvt_share 1.69 24 met
   FIGURE clock_skew 128.5 80 miss
   FIGURE idle_power_share 7.89 15 met

``make outline`` on the same database (``doc/outline.csv``)::

   outline: 344.250 x 344.520 um, 265 pins, utilization 49.57% of 115644.2 um2; at 0.52: die 336.312 x
   336.420 um, core 331.992 x 332.100 um

Partial run after the rows were removed
---------------------------------------

Run ``signoff_r2_confirm`` is ``signoff run signoff/pcc.toml --only structure,crossings,clocks,ir,parasitics,record
-j 8 --out build/signoff/confirm_r2`` on commit 82235e4 (the pending rows removed), on the same database.
It took 4,497 s::

   PASS  structure    7 of 7 items passed, 63 s
   PASS  crossings    6 of 6 items passed, 168 s
   PASS  parasitics   3 of 3 items passed, 2363 s
   PASS  clocks       16 of 16 items passed, 4140 s
   PASS  ir           2 of 2 items passed, 4497 s
   ERROR record       0 of 1 items passed, 0 s
           error run: the checks that ran gave no figure

The record check needs the figures of a full run, so it cannot pass under ``--only``; it was a mistake to
list it there, and its result says nothing about the record. gatesim, lvs and routing were not run again
after their rows were removed; that they pass rests on ``signoff_r2``, where each failed on its pending row
alone.
