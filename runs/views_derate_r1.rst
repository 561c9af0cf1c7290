Derated timing model pair (views_derate_r1)
============================================

Why
---

The timing models that ``write_timing_model`` writes leave the block's derates out, because OpenSTA sets
the constraints' derating factors aside before it times, and give each output one clock-to-output arc,
the late arrival without derates, which a top uses for early and late alike. Against flat timing with the
block's derates they were up to 74 ps optimistic for input setup and 90 ps for output hold at SS (run
``views_flat_r1``).

What was changed
----------------

``make views`` now writes a pair of models for each corner after the tool's model. The late model has the
setup constraints and the late clock-to-output delays, the early model the hold constraints and the early
delays. Both take the tool's model as their template and replace every value with one measured on the
flat final database:

- ``scripts/views/measure_pair.tcl`` (OpenROAD, one session a corner) opens the database as the model's
  session did, gives every data port a budget of 0 ps against its own clock, and writes each input's
  setup and hold constraint for a rising and a falling input, each output's late and early arrival at
  each of the seven loads of the tool's table axis, and both clocks' minimum and maximum latency, first
  with the block's derates and then without them. The resets, which the block bounds by a maximum delay,
  are timed as plain checks against each clock, as the tool's model gives them.
- ``scripts/views/write_pair.py`` first requires that the measurement without derates equals the tool's
  checks and clock-tree arcs within 0.05 ps, so that both time the same quantities, and then writes
  ``pcc_<corner>_late.lib`` and ``pcc_<corner>_early.lib``. It fails on an arc type that it does not
  handle, on a value that was not measured, on a measurement without an arc, and on an early arrival
  after the late one.

The clock-to-output tables are measured at every load of their axis instead of a fit. From the
measurements of this run, a straight-line fit of the derated arrival on the tool's table through 5.76 and
46.08 fF leaves up to 9.7 ps at SS at the other loads (``res_valid`` at 1.44 fF), and a constant shift
found at 5.76 fF up to 11.0 ps at 92.16 fF, since flat timing does not follow the shape of the tool's
tables (the tool's arc lies 2.4 to 12.9 ps above the flat late arrival without derates at SS, depending
on the load). All seven loads take about one second of the session.

The first comparison found the pair 1.46 ps pessimistic for setup on ``res_valid`` at SS at every load
from 8 to 64 fF. OpenSTA looks the table up at the whole net's capacitance, which includes the model
pin's own capacitance (0.5455 fF on ``res_valid``), while the values were measured at the load on the flat
port. ``write_pair.py`` now shifts each clock-to-output axis by the pin's capacitance (0.16 to 0.55 fF),
commit 0926bb4, which took the difference at those loads to 0.01 ps.

``views-check`` reads each pair back with ``scripts/views/check_pair.tcl``: pins against the database,
the same arcs in both models, and for every output an early arrival before the late one at 4 fF, with
the pair read as a top reads it. ``views-faults`` breaks three more copies: a pin renamed in the late
model, one output's early arrivals raised far above the late ones, and an early model copied from the
late one. ``views-flat`` keeps the tool's
models against flat timing as before and adds the pair against flat timing with the derates in
``scripts/views/pair_slack.tcl``: the pair read with ``read_liberty -max`` and ``-min``, the top derated
by 5% on cells, nets and checks and the block's instance held at 1.0, propagated clocks, other budgets
than the measurement's (inputs 150 ps late and 25 ps early, outputs 100 ps late and -15 ps early) and
output loads of 2, 4, 8, 16, 32 and 64 fF, between the points of the axis. The flat session writes the
same conditions, and each is judged at 2 ps.

Two measurement sessions on the base at SS failed before this run. The first stopped on an empty clock
latency report, because ``with_output_to_variable`` captures nothing inside a proc in OpenROAD, so the
report now goes through a file. In the second, ``write_pair.py`` stopped on the setup arcs of ``rst_n``
and ``presetn``, which the neutral budgets leave out. Measured as plain checks against each clock, with
the reset launched by the capturing clock, they equal the tool's arcs without derates within 0.001 ps.

What was run
------------

``make views-pair``, ``views-check``, ``views-faults`` and ``views-flat`` ran on commit 0926bb4 (a
comment added to ``scripts/views/check_lib.tcl`` afterwards is the only difference) for each revision of
release 1.0 (``REVISION=eco`` for the 1.0 GHz revision). They read copies of the release clone's final
databases and view folders (``release_r2``), base and 1.0 GHz side by side, each OpenROAD session at 2
threads and about 5 GB, with another flow session (clock tree, 8 threads) beside them in the last half
hour. ``views-pair`` took 1,463 s for the three corners of the base (1,459 s for the 1.0 GHz
revision), ``views-check`` 82 s, ``views-faults`` 130 s and ``views-flat`` 1,334 s (1,337 s). The
measurements equal those of a first run at b9ff710 byte for byte, and the pair of that first run was
compared once before the fix below.

Results
-------

From the base's ``views-pair`` at SS::

    write_pair: the tool's checks and clock tree equal flat timing without derates within 0.010 ps
    write_pair: the tool's clock-to-output lies +2.4 to +12.9 ps from flat late arrival without derates
    write_pair: setup values move by +14.8 to +73.8 ps against the tool's model
    write_pair: hold values move by +15.1 to +42.4 ps against the tool's model
    write_pair: late values move by +8.0 to +45.2 ps against the tool's model
    write_pair: early values move by -101.1 to -34.0 ps against the tool's model

Slack of the model less flat slack with the block's derates, the largest on any port, in ps (positive: the
model is optimistic). Before, the tool's model at the neutral budgets and 4 fF (run ``views_flat_r1``,
unchanged in this run); after, the pair at the comparison's budgets and loads. Both revisions gave the
same within 0.05 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs, setup / hold, before
     - Outputs, setup / hold, before
     - Inputs, setup / hold, after
     - Outputs at 4 fF, setup / hold, after
     - Outputs at 2 and 8 to 64 fF, after
   * - SS
     - +73.8 / +42.4
     - +36.5 / +89.6
     - 0.01 / 0.01
     - -1.70 / +1.50
     - 0.01 / 0.01
   * - TT
     - +51.9 / +32.9
     - +29.2 / +67.1
     - 0.01 / 0.01
     - -1.07 / +0.95
     - 0.01 / 0.01
   * - FF
     - +41.4 / +27.5
     - +25.1 / +53.6
     - 0.01 / 0.01
     - -0.71 / +0.65
     - 0.01 / 0.01

The largest differences at 4 fF are on ``res_data[20]`` (setup) and ``apb_pready`` (hold) at SS. Between
2.88 and 5.76 fF the flat arrival of several outputs is level at first and then rises (``res_valid`` at
SS: 702.2 ps late at 1.44, 2.88 and 4 fF, 705.1 ps at 5.76 fF), which the straight line between the axis
points does not follow. Before the axis shift, the first comparison gave -1.96 / +1.73 ps at 4 fF and
-1.46 / +1.01 ps from 8 to 64 fF at SS.

From the base's ``views-flat`` at SS::

    views-flat: SS pair against flat timing with the block's derates, 4 fF
    compare_slack: 174 slacks of 87 ports compared, tolerance 2.0 ps
    compare_slack: largest setup difference -1.70 ps (res_data[20])
    compare_slack: largest hold difference +1.50 ps (apb_pready)
    compare_slack: pass
    views-flat: SS pair under the top's derates with the instance at 1.0, against no derate
    compare_slack: 514 slacks of 259 ports compared, tolerance 0.01 ps
    compare_slack: pass

What else was checked
---------------------

- The instance derate: with 5% on cells, nets and checks over the wrapper and 1.0 on the model's
  instance, every slack equals the slack without any derate (0.00 ps, all corners, both revisions).
  Without the instance derate the slacks moved by -51.9 to +22.7 ps at SS. Input setup moved by -51.9 to
  +16.6 ps and input hold by +0.7 to +22.7 ps, since the check derate makes the negative setup
  constraints more negative and shrinks the hold constraints, and the outputs lost 17.7 to 49.5 ps.
- The comparison fails on bad pairs (SS, base, 2 fF, at the same budgets). With the two files swapped it
  fails on all 174 output slacks, by up to 126.3 ps. With the late model read for both it fails on the 87
  output hold slacks, by up to 123.9 ps, which shows that the timer takes min values from the ``-min``
  file. With the tool's model read for both it fails on all 514 slacks, by up to 73.8 ps of setup and
  84.0 ps of hold.
- The clock-tree arcs: both files with every clock-tree value raised by 100 ps give the same slacks as the
  pair within 0.01 ps, so with propagated clocks they do not enter setup or hold.
- The tool's model against flat timing, without and with derates, and the flat slack files are byte for
  byte those of run ``views_flat_r1`` on both revisions, so the old comparison is unchanged.
- ``views-faults`` caught each fault, the three new ones among them::

    faults: caught, check_pair: FAIL port res_valid is missing
    faults: caught, check_pair: FAIL apb_pready rise: early arrival 9310.75 ps, not before the late 356.56 ps
    faults: caught, check_pair: FAIL apb_pready rise: early arrival 356.56 ps, not before the late 356.56 ps

- ``write_pair.py`` failed, as it must, on a measurement that differed from the tool's model, on a missing
  and on an extra measurement and on early arrivals after the late ones, each on a measurement file made
  from the tool's model and edited by hand.
- OpenROAD reads the pair the same way: ``read_liberty -max`` and ``-min`` and the instance derate are
  accepted, and ``res_valid`` read 609.0 ps early and 703.3 ps late at 4 fF at SS.

What failed or was not checked
------------------------------

``make views-flat`` still fails on both revisions, a listed miss: the tool's models differ from flat
timing without derates on all 174 output slacks of each corner (one arc for early and late, as in run
``views_flat_r1``). Every comparison of the pair passes. The comparison of the pair is close to its
tolerance at SS at 4 fF (1.70 ps against 2 ps).

Not checked: the slew at the block's data and clock pins (the pair, like the tool's model, was measured
with ideal transitions there), loads outside 1.44 to 92.16 fF, the output transition tables (kept as the
tool wrote them), the shift mode (no model is written for it), ideal clocks at the top, and the block
inside a chip.
