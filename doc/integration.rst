Integration
===========

``pcc`` is a hard block: one flat ASAP7 level with nine SRAM macros, routed on M2 to M7 and supplied
through straps on M9. You place it as a macro, feed its rails from bumps above it, and connect its
pins at the four edges. This guide gives what the chip needs for that. The ports and their protocols
are defined in the PCC block interface, and the floorplan inside the block in the PCC floorplan.

The block has two revisions. The base revision runs ``clk`` at 962 MHz (1.0395 ns). The ECO revision
runs it at 1.0 GHz (1.0 ns) on the base layout, with the pins, outline and clock tree unchanged, so you
can integrate the base and take the ECO revision's views later without moving anything.

Views
-----

``make views`` writes the views of the base revision's final database into ``build/pcc/views``, and
``make views REVISION=eco`` those of the ECO revision's final database (its last round, filled) into
``build/pcc_eco/views``. They are build outputs and are not kept in the repository. Run ``release_r2``
built and read back both on the released databases, as run ``views_r2`` had on the earlier ones, and run
``views_derate_r1`` added the derated timing models to them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back in
   * - ``pcc.gds``
     - layout, with the SRAMs as empty cells (the kit has no SRAM layout)
     - (copied from the flow's stream-out)
   * - ``pcc.lef``
     - abstract: size, pins with their layers and shapes, every occupied layer obstructed
     - OpenROAD, over the kit's technology LEF
   * - ``pcc_SS_late.lib``, ``pcc_TT_late.lib``, ``pcc_FF_late.lib``
     - timing model with the block's derates for setup (max) analysis, one corner a file
     - OpenSTA, as a pair with the early model
   * - ``pcc_SS_early.lib``, ``pcc_TT_early.lib``, ``pcc_FF_early.lib``
     - timing model with the block's derates for hold (min) analysis, one corner a file
     - OpenSTA, as a pair with the late model
   * - ``pcc_SS.lib``, ``pcc_TT.lib``, ``pcc_FF.lib``
     - timing model as ``write_timing_model`` writes it, without derates
     - OpenSTA
   * - ``pcc.v``
     - gate-level netlist without fill
     - OpenSTA, linked with the kit's cells and the SRAM views
   * - ``pcc_SS.spef``, ``pcc_TT.spef``, ``pcc_FF.spef``
     - parasitics of the routed block
     - OpenSTA, on the netlist
   * - ``pcc_func.sdc``, ``pcc_shift.sdc``
     - the block's constraints in each mode, as the timer expands them
     - OpenSTA, on the netlist

The kit has one set of extraction rules, so the three SPEF files hold the same extraction, made from the
final database for the views. Each timing model is written in a session of its own, because with several
corners loaded the fast model took the slow clock-to-output. The models are written without the driving
cell of the block's SDC, which the model would otherwise count into every input arc, so your own drivers
take its place. Note that the models list VDD and VSS as plain inputs without arcs. Connect them as
supplies, not as signals. All models are of the functional mode.

Timing models
~~~~~~~~~~~~~

Use the derated pair of each corner for timing at your top. ``make views`` writes it after the tool's
model, which serves as its template, so the pins, arcs and tables are the same. Every value is then
replaced by one measured on the flat final database with the block's derates (5% on cells and nets, 10%
on the SRAMs), timed as the tool's model was written and with every data port budgeted at 0 ps against
its own clock at the clock pin. ``make views-pair`` writes the pair alone into an existing folder of views,
in one OpenROAD session of about eight minutes a corner.

.. list-table::
   :header-rows: 1

   * - Arc
     - Late model
     - Early model
   * - setup of the inputs, and of ``rst_n`` and ``presetn`` to both clocks
     - late data against the early clock
     - the same
   * - hold of the inputs
     - early data against the late clock
     - the same
   * - clock to output, at seven loads from 1.44 to 92.16 fF
     - late arrival
     - early arrival
   * - ``min_clock_tree_path``, ``max_clock_tree_path``
     - early minimum and late maximum latency
     - the same
   * - output transition
     - as written by ``write_timing_model``
     - the same

The checks and the clock-tree arcs are the same in both files, so it does not matter which file your
timer takes them from. The clock-to-output tables are measured at every load of their axis rather than
fitted to the tool's tables, because flat timing does not follow their shape: a straight-line fit through
5.76 and 46.08 fF left up to 9.7 ps at SS at the other loads, and a constant shift found at 5.76 fF up to
11.0 ps. Each axis is shifted by the output pin's own capacitance (0.16 to 0.55 fF), because the timer
looks the table up at the whole net's capacitance, pin included.

Read the late model for max and the early model for min, and hold the block's instance at a derate of
1.0. The pair already carries the block's derates, and OpenSTA applies a derate of your top to the
model's arcs as to any cell's, so it would count them twice. In OpenSTA, with ``u_pcc`` standing for your
instance:

::

    read_liberty -corner SS -max pcc_SS_late.lib
    read_liberty -corner SS -min pcc_SS_early.lib
    set_timing_derate -early -cell_delay 1.0 [get_cells u_pcc]
    set_timing_derate -late -cell_delay 1.0 [get_cells u_pcc]
    set_timing_derate -early -cell_check 1.0 [get_cells u_pcc]
    set_timing_derate -late -cell_check 1.0 [get_cells u_pcc]
    set_propagated_clock [all_clocks]

With one corner, leave ``-corner`` out. The same commands serve in OpenROAD.

OpenSTA accepts the instance derate, and it has exactly that effect. With 5% on cells, nets and checks
over the top and 1.0 on the instance, every slack of the pair equals its slack without any derate.
Without the instance derate the slacks moved by -52 to +23 ps at SS. Every input hold slack grew, so
the second derate is optimistic there.

Time the models with propagated clocks. With ideal clocks OpenSTA subtracts the clock-tree arcs from the
clock edges, which turned one input's hold at FF from -37.8 ps into +150.2 ps (run ``views_flat_r1``).
With propagated clocks the clock-tree arcs do not enter setup or hold at all. They give your clock tree
the block's insertion delay, early and late.

``make views-flat`` compares the pair with flat timing of the block with its derates, port by port and at
conditions other than those it was measured at: 150 ps late and 25 ps early at the inputs, 100 ps late
and -15 ps early at the outputs, and output loads of 2 to 64 fF, between the points of the axis. The
largest differences, pair slack less flat slack, are the same on both revisions within 0.05 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs, setup and hold
     - Outputs at 4 fF, setup / hold
     - Outputs at 2, 8, 16, 32 and 64 fF
   * - SS
     - 0.01 ps
     - -1.70 / +1.50 ps
     - 0.01 ps
   * - TT
     - 0.01 ps
     - -1.07 / +0.95 ps
     - 0.01 ps
   * - FF
     - 0.01 ps
     - -0.71 / +0.65 ps
     - 0.01 ps

The differences at 4 fF come from the interpolation between 2.88 and 5.76 fF, where the flat arrival of
several outputs stays level at the lowest loads and then rises. The pair is pessimistic there for setup
and optimistic for hold, by up to 1.5 ps at SS, which a hold margin of 2 ps at your receiving registers
covers.

The pair was measured with ideal transitions at the block's data and clock pins, as the tool's model
was written, so the slew of your drivers does not enter its arcs. Loads outside 1.44 to 92.16 fF are
extrapolated. The output transitions are the tool's, which were not compared. The block was compared
alone, not inside a chip.

The tool's models, ``pcc_SS.lib`` and the others, are kept as written. Compared with flat timing (run
``views_flat_r1``), they carry no derate, which makes them up to 74 ps optimistic for setup at the inputs
at SS, and give each output one arrival for early and late, which makes hold at your receiving registers
up to 45 ps better than it is at SS, 90 ps with the block's derates. Use them only where your flow
cannot read the pair, with those gaps as margin.

Outline and pins
----------------

The die is 336.312 x 336.420 um around a core of 331.992 x 332.100 um, the outline at the 52%
utilization of the RTL freeze; the final base database fills it to 52.2% (run ``release_r2``). The 1.0 GHz
revision keeps the outline and the pins. ``pcc.lef`` gives the same size.

Every pin is on M4 on the west and east edges and on M5 on the south and north edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - west
     - M4
     - ``smp_*``, ``sym_*``
   * - east
     - M4
     - ``ext_*``, ``res_*``
   * - north
     - M5
     - ``apb_*``, ``pclk``, ``presetn``, ``irq``
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in*``, ``scan_out*``

Along each edge the pins are grouped by interface, and every bus is in numeric bit order. The table
below is generated and must not be edited: ``make outline`` writes ``doc/outline.csv`` from the final
database and then ``scripts/pin_order.py`` turns its pin rows into this table. It is regenerated after
each new final database. The current table is of the base database of run ``release_r2``, whose pin rows
equal those of the earlier final database of run ``eco_r6``.

.. include:: pin_order.inc

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Mean arrival at the registers, SS / TT / FF
   * - ``clk``
     - 1.0395 ns (base), 1.0 ns (ECO revision)
     - 10 ns
     - 550 / 413 / 334 ps
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 290 / 213 / 171 ps

``clk`` and ``pclk`` are asynchronous to each other. Every crossing between them inside the block goes
through a synchronizer or held data and is bounded to one ``clk`` period, so you need no relation
between the two at the top. The uncertainty in the block's constraints is 30 ps for setup and 8 ps for
hold. The arrivals are the means over the port registers of each clock in run ``release_r2``, the base's
release sign-off; every port register of ``clk`` lies within 22.6 ps of that mean at SS. The spread over
every sink of ``clk`` is 69.1 ps at SS on that database (559.8 to 628.8 ps), within the target of 80 ps.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are asynchronous and active low. Each is synchronized into both
domains inside the block, in assertion and in release. You must hold each low for at least 4 ``pclk``
cycles (40 ns) with both clocks running. The path from each reset pin to its synchronizers is bounded to
one ``clk`` period from the pin and has no hold check in functional mode; in shift mode both pins are
timed as ports against the mean clock arrival, hold included. The edges after which the block's resets take
effect, and what each reset clears, are given in the section Resets of the PCC block interface.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - as above
   * - shift
     - 1
     - 1
     - both at 10 ns

``test_mode`` is static. It bypasses the reset synchronizers so that scan controls every reset, and
opens every clock gate. The block is full scan in 16 chains, each from ``scan_in[i]`` to
``scan_out[i]`` and each in one clock domain (the final database of ``eco_r6``, as the scan stitching
wrote them):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0, 2, 4, 6, 8, 10, 12
     - ``clk``
     - 1,785
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - ``clk``
     - 1,786
   * - 15
     - ``pclk``
     - 1,308

Every scan flop has an inverting output, so a chain inverts its data once for each flop and each
inverter in its links. The scan shift simulation gives each chain's length and parity on a database.

Port budgets
------------

The budget is the share of the period that the block uses on its side of the port. Every budget counts
from the mean arrival of the port's clock at the block's registers, not from the clock pin. The early
delay is 0 ps at every port, so an input must not change before that mean arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
     - Base (ps)
     - ECO revision (ps)
   * - ``smp_*`` inputs
     - in
     - 40% of ``clk``
     - 415.8
     - 400
   * - ``sym_*`` inputs
     - in
     - 50% of ``clk``
     - 519.8
     - 500
   * - ``ext_*`` inputs, ``res_ready``
     - in
     - 40% of ``clk``
     - 415.8
     - 400
   * - ``smp_ready``, ``sym_ready``, ``ext_ready``, ``res_*`` outputs
     - out
     - 45% of ``clk``
     - 467.8
     - 450
   * - ``apb_*`` inputs
     - in
     - 5 ns of ``pclk``
     - 5,000
     - 5,000
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - out
     - 5 ns of ``pclk``
     - 5,000
     - 5,000
   * - ``scan_in``, ``scan_out``
     - in, out
     - 30% of the shift period
     - 3,000
     - 3,000

The budgets assume a BUFx2_ASAP7_75t_R driving each input and 4 fF on each output. The timing models
cover SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The SRAMs have typical views only,
which the block's constraints derate by 10% each way, against 5% on cells and nets.

Power
-----

The block has one supply pair, VDD and VSS, whose pins are the M9 straps: 1.6 um wide on a 25 um pitch.
The grid was checked with a bump of each rail every 50 um in x and y, VSS half a pitch from VDD in both
directions, each a 16 um pad over the straps of its rail. The array is centred on the block: place the
block so that a VDD bump lies at (5.656, 5.710) um from its lower-left die corner, and the others follow
at 25 um steps, alternating rails on the diagonal. Each bump then lies over an M9 strap of its own rail,
49 per rail. On the released base (run ``release_r2``) the static drop at the workload's power is 0.88 % on
VDD and 0.85 % on VSS against a limit of 3 %, so your bumps must be at least as dense and
over the straps of their rail. The feed points used are in ``signoff/power_sources.toml``, which ``make
power-sources`` writes from the grid (``flow/bumps.tcl`` gives the sites).
The block draws 100.8 mW at 962 MHz at TT in the bench's workload (run ``release_r2``).

Streams at the ports
--------------------

Every data port is valid/ready, and every stream carries a framing bit and a 4-bit frame number.

- Your sample and own-symbol sources set ``smp_first`` or ``sym_first`` on the first beat of each frame
  and on no other beat, and number their frames one higher each time, modulo 16, with the same number
  for a frame's samples and own symbols.
- The block sends each pass with ``res_first`` on sample 0 and ``res_last`` on sample 8191, and with the
  frame's number on ``res_frame`` and the pass (1 to 3) on ``res_pass`` on every beat.
- Your decoder returns that tag on ``ext_frame`` and ``ext_pass`` with ``ext_first`` on the first beat of
  each transfer. A transfer with another tag is dropped.
- After a core reset the decoder must drop a pass that a new ``res_first`` cuts short, and must keep
  taking residuals while one of its transfers waits.

The full rules, and every case in which the block drops beats, are in the sections Data ports and Frame
numbers of the PCC block interface.

What is not signed off
----------------------

Both revisions are signed off from one rebuild, release 1.0 (run ``release_r2``): the base ends in
SIGNOFF PASS on every check at 1.0395 ns, the 1.0 GHz revision in SIGNOFF PASS at 1.0 ns with the layout
frozen against the base (no change in logic, pins, pin order, outline, clock tree or placement), both
with the release bars, and the project's own figures (clock skew, idle power, SLVT share, utilization,
scan shift, four-state reset run) are met. Note the hold margins at FF, with the block's own 8 ps hold
uncertainty already taken: +3.07 ps on the base, on the scan link from ``u_solver.gain_var[34]`` to
``u_solver.largest_tap[25]``, and +8.1 ps on the 1.0 GHz revision.

The views of both revisions (run ``release_r2``) are checked by reading each one back in the tool that
consumes it. The derated timing models (run ``views_derate_r1``) match flat timing of the block alone
with its derates within 2 ps at other budgets and loads than they were measured at. The tool's own models
fail their comparison with flat timing at the outputs, whose single arc serves early and late (run
``views_flat_r1``), so ``make views-flat`` still fails as a listed miss. No model has been compared with
flat timing of the block inside a chip. Flat timing can read hold inside a block a few picoseconds worse
than the block alone, which the margins above do not cover.
