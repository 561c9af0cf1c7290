Timing models against flat timing of the block (views_flat_r1)
===============================================================

Why
---

The hand-off views of both revisions were checked only by reading each one back. A timing model that
disagrees with the block's own timing can hide setup or hold misses at the top; with several corners
loaded, for instance, the fast model is known to take the slow clock-to-output, which is why each model is
written in a session of its own. This run compares every port's slack in each model with flat timing of
the final database that the model was written from.

What was run
------------

``make views-flat`` (``views.mk``) on commit 6747068 with the scripts below, which are committed with
this record, once for each revision of release 1.0, on the release clone's final databases and views
(``release_r2``), base and 1.0 GHz side by side, each corner a session:

- ``scripts/views/flat_slack.tcl`` (OpenROAD, 2 threads): the final database opened as the model's session
  opened it (``flow/views.tcl``, step ``model``: the corner's cell views, the always-on gates' enables
  floated, the views' extraction, the model's constraints ``pcc_model.sdc``); every data port then gets
  input or output delay 0 against its own clock at the clock port (``scripts/views/slack_common.tcl``;
  the clock, reset and mode ports are left out), and each port's worst setup and hold slack is written
  with the constraints' derates and again after ``unset_timing_derate``. 221 s a corner alone, about
  7 minutes with both revisions side by side.
- ``scripts/views/model_slack.tcl`` (OpenSTA): a wrapper module with one instance of the corner's model,
  the clocks created at the ports with the constraints' periods and uncertainty and propagated, 4 fF on
  the outputs, scan and test held at 0, the clk-to-pclk bounds of the constraints, no derate, and the same
  neutral port budgets; each port's slacks written the same way.
- ``scripts/views/compare_slack.py``: the model against flat timing without derates, judged at 2 ps; the
  model against flat timing with the derates, reported only.

259 data ports a corner, 514 timed slacks (two address bits of ``apb_paddr`` reach no register).

Results
-------

Model slack less flat slack, in ps (positive: the model is optimistic). Both revisions gave the same
ranges within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs, setup and hold, flat without derates
     - Outputs, setup, without derates
     - Outputs, hold, without derates
     - Inputs, setup / hold, with the block's derates
     - Outputs, setup / hold, with the block's derates
   * - SS
     - 0.0
     - -12.6 to -9.9
     - +20.8 to +45.2
     - +15.1 to +73.8 / +15.1 to +42.4
     - +8.1 to +36.5 / +40.6 to +89.6
   * - TT
     - 0.0
     - -8.1 to -7.0
     - +15.0 to +32.5
     - +11.8 to +51.9 / +12.0 to +32.9
     - +7.5 to +29.2 / +30.2 to +67.1
   * - FF
     - 0.0
     - -5.9 to -5.1
     - +11.4 to +25.1
     - +10.0 to +41.4 / +10.2 to +27.5
     - +7.2 to +25.1 / +24.5 to +53.6

The largest output differences are on ``scan_out[6]`` (hold) and ``scan_out[9]`` (setup); the largest
input difference with derates is on ``apb_paddr[2]``. ``make views-flat`` ends in failure for both
revisions: 174 output slacks a corner lie outside 2 ps.

Each model has the corner's own clock tree (``clk`` 302 to 367 ps at FF, 490 to 618 ps at SS in the
clock-tree-path arcs), so the fast model does not carry slow delays.

Reading
-------

- The input arcs equal flat timing without derates to 0.01 ps: ``write_timing_model`` times them as the
  block does, but without the constraints' on-chip-variation derates (5% on cells and nets, 10% on the
  SRAMs). Read on ``apb_paddr[10]`` at FF: flat, the setup constraint relative to the clock port is
  574.0 ps with derates; with the data path divided by 1.05 and the clock path by 0.95 it is 533.0 ps, the
  model's value (533.2). The same holds for hold (29.85 against 29.82).
- Each output has one clock-to-output arc, used for both the late and the early arrival. It lies above
  flat timing's late arrival (by 5 to 13 ps) and further above the early one, so the model is pessimistic
  for setup at the top and optimistic for hold there, by up to 45 ps at SS and 25 ps at FF before
  derates.
- With ideal clocks at the top, OpenSTA subtracts the model's clock-tree-path arcs from the clock edges:
  ``apb_paddr[10]`` read +150.2 ps of hold at FF with ideal clocks against -37.8 ps with propagated ones.
  A top must time the model with its clocks propagated.
- The negative hold slacks of the inputs here come from the neutral budgets (data at the port at the clock
  edge), not from the block's constraints, which budget inputs from the tree's mean arrival.

Checks of the comparison itself: the flat file against itself passes; a non-numeric slack, a missing file
and a port missing from one file each make it fail; the SS model against FF flat timing differs by up to
418 ps.

What this leaves open
---------------------

The models do not carry the block's derates, and their outputs give one arrival for both early and late.
A top that reads them must add the gaps above, or take the block's output hold and all derated timing
from the netlist and the extraction, which are delivered with the models. The comparison is of the block
alone, with neutral budgets, not of the block inside a chip.
