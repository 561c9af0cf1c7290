First full sign-off run
=======================

Run ``signoff_r1`` is ``signoff run signoff/pcc.toml -j 8`` on commit 6fea3fa, in both modes (func and
shift) at SS, TT and FF. The database is ``drt_r1`` filled with plain fillers (``make gds``, the final stage
reading ``drt.odb``), so it carries none of the timing ECO of ``eco_r1``. The RTL is that of 8c05636, the
one placed and routed in ``place_r4`` to ``drt_r1``. The run took about two hours; its report is
``build/signoff/pcc/report.json``.

Verdict
-------

The run ends SIGNOFF FAIL. Every check's first line::

   PASS  lock, design, bench, coverage, mutants, equiv, placement, grid, macros, power, drc, corners,
         sdc, constrained, exceptions
   OPEN  size         212,546 synthesized cells against 150,000 (listed)
   FAIL  structure    apb_paddr[0] and apb_paddr[1] unread
   FAIL  gatesim      0 of 22 items passed
   FAIL  lvs          1 of 244,271 nets open: _207240_ (u_icg_aon.u_icg/ENA does not reach _392089_/H)
   FAIL  parasitics   the same net, at SS, TT and FF
   FAIL  crossings    scan_out[15] takes u_apb.commit_set; the shift-mode entry matches nothing
   FAIL  rtl          8635 of 29569 registers' next states differ from the RTL
   FAIL  ir           VDD 3.17% (at most 3), 22.2 mV at (340.9, 194.7) um; VSS 2.77%
   FAIL  electrical   slew up to 4.21 ns on 72 pins at SS (u_softmap.u_halfband.g_tap[3].u_product_v)
   FAIL  slack        setup func SS -191.5 ps (3 endpoints, all from scan_in[15]); hold -114.4 ps at SS
                      (250 endpoints), -99.7 ps at TT (407), -90.7 ps at FF (708), in both modes
   FAIL  clocks       port skew 61.2 ps against 52.0 ps (42 of 246 port registers); clock slew 74.1 ps at TT
                      on 2 pins
   N/A   antenna      the kit states no antenna rules

Causes and fixes
----------------

Each miss is listed in ``signoff/pending`` with its figure.

* structure: the interface ignores the byte offset ``apb_paddr[1:0]``. The two bits are now listed under
  ``[[allow]]`` with that reason; not yet run again.
* gatesim: every failing run starts from a random state (seeds 1 and 3) in which ``res_valid`` is high in the
  first clock edges, before the core reset has reached it, and the bench took those beats as residuals 0 to 2
  of frame 0. All runs from seed 2 and from all ones pass. The bench now takes no residual until the reset
  has been held for the edges in which the specification lets the ready and valid outputs fall. The run
  ``gatesim_r1`` below shows that this was not the whole cause.
* lvs and parasitics: the always-on gates' enables are disconnected for the timer during global routing, so
  their tie net got no guide to ``u_icg_aon.u_icg/ENA`` and was routed without it. The global routing stage
  now ties the enables before its last incremental route. Not yet rerouted.
* crossings: in func mode the chain-15 scan ports, whose flops are clocked by pclk, are budgeted against clk,
  so the last flop of that chain reaches ``scan_out[15]`` as a pclk-to-clk crossing, and the same budget
  gives the three setup misses from ``scan_in[15]``. The constraints should time ``scan_in[15]`` and
  ``scan_out[15]`` against pclk in func mode. The shift-mode ``other`` entry names signals that have no
  crossing in shift mode and must be cut to what remains. Neither is done.
* rtl: the differing registers start with ``u_accum.g_square[*].u_square.term[24:27]``. The expression of
  ``term`` alone reads the same through Yosys's Verilog reader and through ``read_slang`` (proved in a scratch
  run), and the bench passes on the RTL and on the netlists from seed 2, so the cause is not found.
* ir: the worst VDD point lies 3 um inside the east edge, beyond the last column of bump points on the 50 um
  pitch. The grid needs more M8/M9 near the east and west edges or feed points that reach them.
* electrical: 72 data pins in one halfband product of the soft mapper see slews of about 4.2 ns, a net that
  routing repair left unbuffered; not traced yet.
* slack: the only setup misses are the three from ``scan_in[15]``; every other endpoint meets the base
  period in both modes at every corner. Hold misses are scan paths (the worst from ``scan_in[0]``, the rest SI links between
  tree branches), which the ECO's 1,414 buffers were meant to fix (``runs/eco_first.rst``).
* clocks: 42 port registers lie more than 5% of the period from the mean arrival, the earliest
  ``u_ingress.xin_llr2[0]`` 61.2 ps early. The always-on branch's spread (about 230 ps in the flow) is the
  cause, as for the own clock skew figure (128.9 ps on this database).

Gate-level runs again
---------------------

Run ``gatesim_r1`` is ``signoff run signoff/pcc.toml --only gatesim -j 6`` on the same databases, with the
bench of 909f371 (no residual taken before the reset has acted) applied to 6fea3fa. It took 2,165 s::

   FAIL  gatesim      0 of 22 items passed, 2165 s
   fail synth/test=workload: fails from seed1: ... [36.244 us] ERROR frame 0 pass 1 sample 0:
        residual fb0e8a, expected f8ff32
   fail synth/test=stalls,seed=1: fails from seed1: ... ERROR watchdog: test stalls still running
        after 395 us (sample frame 1 beat 0, sink frame 0 pass 1 sample 0, decoder frame 0 pass 1 beat 0)

.. list-table::
   :header-rows: 1

   * - Netlist
     - Runs that pass (of 44)
     - Failing starts
   * - synthesized
     - 33
     - seed 1 (all eleven runs)
   * - final
     - 22
     - seeds 1 and 3 (all eleven runs each)

Every run from seed 2 and from all ones passes on both netlists. From the failing starts the first residual
after reset is already wrong, or the block produces no residual at all and the run ends on its watchdog.
So some state that neither reset sets decides the first pass, and the RTL bench, which starts every
register at zero, cannot see it. The register or memory concerned has not been found.
