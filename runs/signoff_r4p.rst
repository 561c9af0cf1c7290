Partial sign-off run on flow_r4
===============================

Run ``signoff_r4p``: ``signoff run signoff/pcc.toml --only slack,clocks,electrical,ir -j 10`` at commit
15fb144 on the final database of ``flow_r4`` (``runs/flow_r4.rst``), started as soon as the GDS was
written, beside the flow's own extraction. Not a full run: the other checks were not run on this
database, and the block is not signed off.

Results as the run printed them (excerpt):

::

   OPEN  electrical   11 of 13 items passed, 2686 s
         fail slew/func/SS: 6 pins over; worst _380917_/A1 0.3562 ns (at most 0.32), _380872_/A1 0.3482 ns (at most 0.32)
         fail slew/shift/SS: 6 pins over; worst _380917_/A1 0.3562 ns (at most 0.32), _380872_/A1 0.3482 ns (at most 0.32)
         note: neither Liberty nor the SDC limits fanout
   FAIL  slack        36 of 37 items passed, 2688 s
         fail pending/*: nothing fails under the pending row pcc:slack: remove the row

* slack: every timing item passes (setup and hold, both modes, SS, TT and FF); the only failure is the
  stale pending row, which is removed.
* electrical: the 109-load net of ``signoff_r3`` is gone; six other pins exceed the slew limit at SS.
  Their cause is not yet traced.
* clocks and ir had not ended after 52 minutes and the run was stopped so that the work could land;
  they have no result on this database.
