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

The stages ran beside the sign-off run ``signoff_eco_r1`` and the views ``views_r2``, so their times are
longer than alone. The synthesis is not bit for bit repeatable in the names that ``insbuf`` gives, and
from the tree stage on the rebuild can differ from the signed-off database in small ways; its own
sign-off judges it.
