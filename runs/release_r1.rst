Release run 1: the block rebuilt from an empty build folder (release_r1)
==========================================================================

Release 1.0 needs one ``make signoff`` from a clean checkout with an empty build folder: it rebuilds both
revisions to GDS, runs the sign-off command on ``pcc`` and ``pcc_eco`` and the own checks. Serially that
is about nine hours on this machine (base to GDS about four, each sign-off run about two, the ECO round
about one), longer than one working session, so the run is made in steps in one clone, each a make
target of the same commit, and each later step finds the earlier stages' stamps unchanged.

Set-up
------

* A clean clone of commit 7052556 in a folder of its own, with an empty ``build/`` (a plain folder, no
  link), run under ``env -i`` with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty
  ``HOME``, as CI runs.
* Commit 7052556 pins the thread count of each stage to the count that built the signed-off databases (8;
  global route and extraction 12; detailed and ECO routing 14). Before it, the default was 4 and the
  signed-off build had been made with those counts given on the command line.
* Step 1: ``make grt``. Step 2: ``make gds``, started once the sign-off run of the 1.0 GHz revision had
  ended, since detailed routing needs the machine's memory.

Step 1: synthesis to global route
---------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Against the signed-off build
   * - synth
     - 422
     - same cells and nets; the names of the tie nets that ``insbuf`` buffers pair with other buffer
       instances (190 lines of 1.26 million differ in ``synth.v``), so the netlist differs only by
       those names
   * - floorplan, pdn, scan
     - 16, 184, 6
     - logs equal
   * - global, stitch
     - 809, 303
     - logs equal
   * - place
     - 378
     - log and placement report equal
   * - cts
     - 2,142
     - tree report equal; the detailed placement after it mirrored 82,311 cells against 82,312 (HPWL
       1,227,802.5 um against 1,227,803.0)
   * - grt
     - 4,820
     - the same repairs (272 buffers in 141 nets for slew, 1,577 cells resized and 5 buffers for setup,
       3,350 hold buffers for 3,400 endpoints); setup at 1.0 ns -1.4 ps against -31.6 ps, at 1.0395 ns
       +38.1 ps against +7.9 ps; hold +10.7 ps, as before

Step 1 took 2 h 31 min at a peak of 9.5 GB. Its stages ran beside the sign-off run ``signoff_eco_r1``
and the views ``views_r2``, so their times are longer than alone.

The synthesis is not repeatable bit for bit: the tie nets that ``insbuf`` buffers get their names in
another pairing. Why was not looked into. From the tree stage on, the rebuild therefore differs from the signed-off database in small
ways, and its own sign-off run judges it.

Step 2: detailed routing to GDS
-------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result, against the signed-off build
   * - drt
     - 4,015
     - 8 passes (53,282 5,697 3,391 64 18 9 9 0) to 0 violations, 1,423,225 um of wire; the signed-off
       build took 7 passes (53,520 ... 0) to 1,425,384 um
   * - rcx
     - 678
     - setup at 1.0 ns -2.0 ps against -14.5 ps, at 1.0395 ns +37.5 ps against +25.0 ps; hold +0.6 ps
       against +1.6 ps (flow's extraction, SS and FF)
   * - eco
     - 469
     - post-route repair: 22 slew violations, 27 buffers in 21 nets and 1 resize, 53 nets to route again
       (signed-off build: 36, 37 buffers in 35 nets, 71 nets)
   * - eco_route
     - 3,669
     - 53 nets routed (318 without wires after the repair) in 4 passes (613 161 161 0) to 0
       violations, at a peak of 46.6 GB; then the stage's own extraction: setup at 1.0 ns -1.4 ps, at
       1.0395 ns +38.1 ps; hold +0.4 ps at SS, ``scan_in[8]`` to ``u_replica.hist_diff[2][10]/SI``
       (signed-off build: -11.7 ps, +27.8 ps and +1.8 ps)
   * - final, gds
     - 34, 34
     - ``final.odb`` sha256 95f10db5, not the signed-off database (d0d47a0c)

Step 2 took 2 h 28 min at a peak of 46.6 GB (``/usr/bin/time``).


State when the session ended
----------------------------

Steps 1 and 2 ended without error: the rebuilt base is at GDS. A partial run on it, ``signoff run
signoff/pcc.toml --only slack -j 12 --out build/signoff/release_slack_p`` (2,099 s), ends::

   FAIL  slack        35 of 36 items passed, 2099 s
         fail hold/shift/FF: -0.000328 ns (at least 0), rst_n to u_resets.u_core_clk.stage1$_DFF_P_/D;
         1 of 56748 endpoints miss, by 0.000328 ns in all
   figures: period_ns=1.0395 setup_slack_ns=0.038106 hold_slack_ns=-0.000328

Setup is +38.1 ps (+27.8 ps in ``signoff_r5``). The worst hold of each other mode and corner, read from
the runs' reports, is +0.3 to +0.6 ps on ``scan_in[8]`` to ``u_replica.hist_diff[2][10]/SI`` (func SS,
TT, FF; shift SS, TT).

So the rebuilt base misses hold by 0.33 ps on one endpoint and would not sign off as it stands. The cause is in the flow's
constraints, not in the rebuild: the flow repairs hold with the functional constraints only (scan enable
left free), in which ``rst_n`` has its hold dropped, since the reset is asynchronous there. In shift
mode ``rst_n`` has a minimum input delay of 0 against the tree's mean arrival, so its path to the first
synchronizer stage is held for hold there, and no repair of the flow ever sees it. ``signoff_r5`` met it
with +0.9 ps and ``signoff_eco_r1`` with +0.58 ps, with no margin planned; the rebuild, whose tree
placement differs by one mirrored cell, misses it. ``scan_in[8]`` to ``u_replica.hist_diff[2][10]/SI``,
+0.3 ps, is under the post-route repair's 3 ps hold margin after the ECO's routing: the repair ran on
the extraction before that routing.

The fix is to let the flow's hold repair see the shift-mode hold of ``rst_n`` (a flow-only constraint
with its reason, or a repair pass with the shift constraints) and to repair hold again after the
ECO's routing, or with a margin that covers it; then the rebuild runs again from the stage that changed.

Not run yet: the fix above, after which the clone is brought to the fixing commit and make reruns only
the stages whose inputs changed; step 3, ``make eco1g-rounds`` (round 1 of the ECO on the rebuilt base,
about 50 minutes, which needs the machine's memory alone); and step 4, ``make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS="--record --release"`` in the same clone, which runs both sign-offs and the own checks.
