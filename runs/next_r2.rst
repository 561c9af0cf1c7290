Candidate build of the next release, to global routing (next_r2)
================================================================

Why
---

Three changes wait for a release run: the synthesis that repeats (``runs/synth_order_r2.rst``), the
second post-route repair pass (``runs/eco_pass2_r1.rst``) and, for review row R20, a tree stage that
balances the regenerator's gate clone against its own gate. Branch ``next`` carries the last two on top
of main. This build starts the rebuild of that branch from an empty build folder, to be carried on to
GDS and both sign-offs.

What was run
------------

A clean clone of branch ``next`` at 81211b5 under ``env -i`` with an empty HOME, ``make grt``, with a
CI run and a synthesis experiment beside it part of the time.

The tree stage's change (db8e3bf, ``flow/balance.tcl``): ``balance_branches`` brings every unit gate to
the latest branch's mean as before, but a clone to the mean of its own gate, counting the buffers that
the gate takes in the same round, and it prints the means once more after the last round. On the
released base the clone had been balanced to the latest branch, and the last round's rounding gave it a
buffer that its gate did not get: by the placement estimate on the final database its registers came
14.4 ps after the gate's, and in the extraction 24.8 ps after (a study on ``release_r2``'s final
database, below).

Results
-------

Synthesis wrote the ``synth.v`` of ``synth_order_r2`` byte for byte, and the databases through scan
stitching equal those of CI run ``ci_r17`` byte for byte. Placement reads the release's figures:

::

   period_ns 1.0000 wns_ps 10.1 tns_ps 0.0
   period_ns 1.0395 wns_ps 49.6 tns_ps 0.0

The tree stage's balancing, last round and after it, SS by the placement estimate::

   round 2 u_icg_regen.u_icg        mean  579.9 ps,  565.4 to  606.7, 2895 sinks
   round 2 u_icg_regen.u_icg_far    mean  569.6 ps,  556.2 to  584.0, 255 sinks
   balanced u_icg_regen.u_icg_far    mean  569.6 ps,  556.2 to  584.0, 255 sinks
   balance: 9 buffers

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement estimate)
     - ``release_r1`` tree stage
     - ``next_r2`` tree stage
   * - Balance buffers
     - 17
     - 9
   * - Branch means after balancing
     - 585.4 to 613.4 ps before the last round's buffers, which were not measured
     - 569.6 to 589.3 ps
   * - Clone against its gate
     - -11.1 ps before the last round, which gave the clone one buffer (about +25 ps)
     - -10.3 ps

The clone no longer drives the other branches up: in the release the clone was the latest branch after
round 1 (593.8 ps), so round 2 raised the others towards it. The study on ``release_r2``'s final
database (``estimate_parasitics -placement`` against its extraction ``eco.spef``, SS) found the two
groups' tree above their gates equally faster in the extraction (43.0 and 44.2 ps), while below the gates
the main group's subtree gained 19.2 ps and the clone's 7.5 ps. A clone 10.3 ps early at the estimate
would then end about 1.4 ps after its gate once extracted, within R20's 10 ps, if the drift repeats.
That is an estimate; the bound is judged on the extraction of the routed build.

After the tree's repair (``cts_report.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_r1``
     - ``next_r2``
   * - Setup at 1.0 ns, after the tree's repair
     - +10.1 ps
     - +10.8 ps
   * - Setup at 1.0395 ns
     - +49.6 ps
     - +50.3 ps
   * - Hold, every corner
     - +7.1 ps
     - +5.5 ps
   * - Hold buffers of the tree stage
     - 3,295
     - 3,263
   * - Register mean at SS against which the memories are hoisted
     - 611.7 ps
     - 583.7 ps
   * - Tree stage time
     - 2,142 s
     - 2,498 s

Global routing (``make grt``, 5,056 s) ended without overflow, with 3,388 hold buffers against 3,350 in
``release_r1`` (``grt_report.txt``)::

   period_ns 1.0000 setup_wns_ps -28.3 setup_tns_ps -496.0 hold_wns_ps 11.2 hold_tns_ps 0.0
   period_ns 1.0395 setup_wns_ps 11.2 setup_tns_ps 0.0 hold_wns_ps 11.2 hold_tns_ps 0.0

``release_r1`` read -1.4 ps at 1.0 ns and +38.1 ps at 1.0395 ns at this stage. The setup repair of the
stage ended at +5.0 ps with its 5 ps margin in both builds, so the 27 ps were lost in the hold repair and
the legalization after it. Which paths lost them was not read. The base still meets 1.0395 ns, by less,
and the 1.0 GHz round would start about 27 ps further from 1.0 ns than the released one.

Detailed routing, the two post-route repair passes, GDS, the 1.0 GHz round and both sign-offs have not
been run on this build.
