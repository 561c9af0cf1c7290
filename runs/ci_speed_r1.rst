CI time by stage (ci_speed_r1)
==============================

Why
---

CI took 1,855 s in ``ci_r10`` (commit 1d93c36) against an aim of 20 minutes. Its long pole is the flow from
synthesis to the legalized placement that the floorplan check reads. This run finds which commands take
the time, and takes out what does not change any result.

What was run
------------

Each stage script of the pole was run in OpenROAD (8 threads) on the main build's databases, in scratch
folders and beside the synthesis sessions of ``synth_order_r1``, through ``scripts/profile/timed.tcl``,
which evaluates the script one top-level command at a time and prints each command's time:
``flow/pdn.tcl`` on ``floorplan.odb``, ``flow/stitch.tcl`` on ``global.odb``, ``flow/place.tcl`` on the
stitched database, ``flow/ci_check.tcl`` on the stitched database, and ``scripts/check_floorplan.tcl`` on
the placed one. After each change the changed script ran again on the same input and its output was
compared with the first run's (``cmp``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Where the time went
     - Change
     - Output compared
   * - ``pdn`` (164 s in ``ci_r10``)
     - ``check_power_grid`` on VDD and VSS, 155 s; ``pdngen`` 1.6 s. The check only wrote a report and
       failed nothing; ``flow/ci_check.tcl`` makes the same check on the stitched database (4 s there) and
       fails CI, and sign-off checks the grid.
     - check left out of the stage; 9 s
     - ``pdn.odb`` byte-identical
   * - ``stitch`` (212 s)
     - sorting the flops by clock root, 121 s, and by clock branch, 113 s: each flop's lookup walked
       every pin of its branch's clock net, which before the tree carries thousands of flops
     - ``flow/scan_procs.tcl`` keeps each net's answer; 3 s
     - ``stitch.odb`` and ``scan_chains.txt`` byte-identical
   * - floorplan check (168 s)
     - the same lookup for each flop of each chain
     - the same helpers; 9 s
     - output identical line for line
   * - ``place`` (296 s)
     - ``repair_timing`` 210 s, ``repair_design`` 56 s; the reports after the database is written about
       60 s
     - reports moved to a stage of their own, ``place-report``, which the tree stage waits for and CI
       does not
     - the four reports read back from ``place.odb`` equal those of the placement session
   * - gate on the stitched database (``flow-ci``)
     - 35 s, of which the constraints' check 12 s. Under the wrapper it reported unconstrained
       endpoints: the wrapper's own time line fell into the output that the script captures and judges.
       Run directly on the same database it passes.
     - unchanged; now beside the early sign-off run rather than before it
     - not applicable

Not changed: synthesis (about 340 s; ``opt_expr`` and ``opt_clean`` take half) and global placement
(600 to 700 s, timing-driven), whose results a change of script would change. ``flow/global.tcl`` at 12
threads on the release clone's ``scan.odb``, alone on the machine, wrote a ``global.odb`` byte-identical
to the release build's at 8 threads, but took 774 s, longer than the 604 to 711 s at 8 threads in CI, so
the pinned 8 threads stay.

CI on a clean clone of commit 8b8a132 with an empty HOME (``ci_r11``) then passed in 1,376 s (23 minutes):
synthesis 379 s and global placement 711 s, both slower than in ``ci_r10`` because two synthesis
sessions of ``synth_order_r1`` ran beside the first minutes; pdn 10 s, stitch 3 s, place 243 s. The
bench, coverage and mutants took 1,166 s beside the flow.
