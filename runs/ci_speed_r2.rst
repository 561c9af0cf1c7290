CI time after the placement gate moved (ci_speed_r2)
====================================================

Why
---

After ``ci_speed_r1`` the long pole of CI was synthesis, global placement and the placement stage with
its repair (``ci_r13``: 377 s, 647 s and 306 s of 1,371 s). The placement gate (``make floorplan-ci``)
only needs a legal placement with the scan chains, not the repaired one.

Change
------

``make floorplan-ci`` now reads ``legal.odb``, which the new stage ``legal`` (``flow/legal.tcl``) writes
from the stitched database with ``detailed_placement`` and ``check_placement`` and nothing else, in 3 to
7 s. The flow itself goes on from ``stitch`` to ``place`` as before, so no database of the flow changes.
The check projects the utilization by the growth from the stitched cells to the routed ones, taken from
the released base: 31,814.8 um2 in ``stitch.odb`` to 33,433.6 um2 in ``eco_route.odb`` of ``release_r2``,
a factor of 1.051 (the former factor 1.044 was measured from the repaired placement). On the stitched
database of ``release_r2`` the check passes all 30 items, as it did on the placed one::

   pass  utilization 0.507 stitched, 0.522 projected with growth 1.051, within 0.01 of 0.52
   pass  no logic cell in a macro keep-out (0 found)
   pass  every scan flip-flop on a chain (28091 of 28091)
   30 checks, 0 failed

A stage name other than ``stitched`` or ``final`` makes it fail (``CHECK_STAGE=placed`` gave
``FAIL  check stage placed is stitched or final``).

Other measurements
------------------

- Global placement at 4 threads on the CI clone's ``scan.odb``: 625 s, 195% CPU, ``global.odb``
  byte-identical to the one written at 8 threads. The stage uses about two cores, so its time beside other
  jobs depends on the load of the machine rather than on its thread count. The pinned 8 threads stay.
- Synthesis with Yosys timestamps (``yosys -t``, 435 s with a timing session beside it): ``synth`` 257 s,
  ``abc`` 78 s, the two ``opt`` passes 55 s, ``memory_map`` 24 s, ``check -assert`` 7.5 s. Each of them
  shapes the netlist or is a check, so none can go without a release run.
- Six sign-off jobs in place of four (run ``ci_r14``): the mutants ended after 911 s, 430 s before the
  flow, but synthesis took 418 s and global placement 773 s. Four jobs came back (run ``ci_r15``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Sign-off jobs
     - Synthesis (s)
     - Global (s)
     - Placement gate (s)
     - Mutants (s)
     - CI (s)
   * - ``ci_r13``
     - c269df3
     - 4
     - 377
     - 647
     - 306 (``place``)
     - 1,142
     - 1,371
   * - ``ci_r14``
     - 9ee971b
     - 6
     - 418
     - 773
     - 7 (``legal``)
     - 911
     - 1,366
   * - ``ci_r15``
     - 483197f
     - 4
     - 414
     - 750
     - 6 (``legal``)
     - 1,185
     - 1,341

``ci_r13`` ran alone. ``ci_r14`` and ``ci_r15`` ran beside timing sessions of another job (two
OpenROAD sessions at 2 threads and about 10 GB each), which slowed synthesis and global placement by
about 40 s and 100 s against ``ci_r13``. Alone, the pole would be synthesis, global placement, the early
sign-off run on the stitched database (130 to 190 s) and about 50 s of small stages, about 1,230 s: the
aim of 20 minutes stays missed by about half a minute. This figure is an estimate from the stage times of
``ci_r13``; no CI run alone was made after the change.
