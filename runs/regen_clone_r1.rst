Regenerator gate clone on the routed rebuild (review row R20)
=============================================================

Run ``regen_clone_r1``: ``scripts/studies/regen_clone.tcl`` on the final database of ``flow_r4`` with the
flow's extraction ``drt.spef``, clk at 1.0 ns, SS, TT and FF loaded. The first read printed the path
slacks 1e12 times too large (the slack property is in ps, the latencies in seconds); the figures below
are those slacks in ps, and the script was corrected and run again on the same database. The same
script stops with an error on ``flow_r3b``'s database, which has no clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Main gate ``u_icg_regen.u_icg``
     - Clone ``u_icg_regen.u_icg_far``
   * - Registers
     - 2,895
     - 255
   * - Latency at SS, mean (range)
     - 541.9 ps (528.2 to 571.9)
     - 567.5 ps (553.5 to 579.1)
   * - Latency at FF, mean (range)
     - 331.3 ps (322.2 to 355.7)
     - 340.3 ps (330.6 to 348.0)

The means differ by 25.6 ps at SS and 9.0 ps at FF: R20's bound of 10 ps holds at FF and is missed at
SS, where the clone's group is the later one.

Worst paths between the groups (slack in ps):

.. list-table::
   :header-rows: 1

   * - Direction
     - Setup at SS, 1.0 ns
     - Hold at FF
     - Hold at SS
   * - main to clone
     - +311.4 (``u_regen.u_nco.phase_odd[14]`` to ``phase_odd[22]``)
     - +32.0 (``phase_odd[14]`` to ``u_regen.token_valid[0]/SI``)
     - +52.5 (same)
   * - clone to main
     - +43.8 (``u_regen.u_nco.phase_even[22]`` to ``sin_even_mag[5]``)
     - +25.0 (``phase_odd[22]`` to ``neg_odd[0]``)
     - +87.1 (same)

The 195 port registers ``u_regen.token_j`` all hang on the clone, from 553.5 ps to 577.7 ps at SS; the
clocks check of sign-off judges them against the mean arrival.

Against R20's evidence list: skew within 80 ps (70.7 ps, ``runs/flow_r4.rst``) met; cross-gate setup at
1.0 ns and hold at FF met; the two means within 10 ps met at FF, missed at SS by 15.6 ps; the port
registers not yet judged by sign-off.
