Floorplan
=========

The block is one flat ASAP7 level with nine SRAM macros. The six tall 2048x39 banks stand in the south
band, the four frame banks on the west and the two moment banks on the east, with their pins facing the
accumulator lanes between them. The correlation banks and the own-symbol bank sit in the north band. The
floorplan is built by ``flow/floorplan.tcl``, which finds every macro by its master and instance name and
places it from the sizes below, so that a change of the cell count moves the outline and nothing else.

Macros
------

.. list-table::
   :header-rows: 1

   * - Instances
     - Master
     - Size (um)
     - Orientation
     - Pins face
     - Place
   * - ``u_frame0`` .. ``u_frame3``
     - fakeram7_2048x39
     - 20.33 x 166.6
     - MY
     - east
     - south-west, from the core's west edge
   * - ``u_moment0``, ``u_moment1``
     - fakeram7_2048x39
     - 20.33 x 166.6
     - R0
     - west
     - south-east, ``u_moment1`` at the core's east edge
   * - ``u_corr.u_ram0``, ``u_corr.u_ram1``
     - fakeram_256x128
     - 16.72 x 84.0
     - MY, R0
     - each other
     - north band, centred over the lane strip
   * - ``u_ownsym``
     - fakeram_256x64
     - 16.72 x 42.0
     - MY
     - east
     - north-west corner

The kit's macros have every signal pin on the west edge in M4, so a bank is mirrored (MY) to face its pins
east. Every macro blocks M1 to M4, and signals cross it on M5 to M7.

Keep-outs
---------

A macro keeps a 10 um channel on its pin side and a 5 um halo on the other sides. Where two banks stand
side by side, the channel of one covers the halo of the next, so they are 10 um apart. Rows are cut 10 um
to each side of every macro and 5 um above and below it (``tapcell -halo_width_x 10 -halo_width_y 5``).
A narrower cut with a placement blockage over the rest of the channel left tap cells under the blockage,
which fails the row check. The cut costs 5 um more than needed only on the correlation banks' back sides.
Macros on the core's edge need no halo on that side. Every macro origin is
snapped to the site grid (0.054 um) and the row grid (0.27 um), towards the inside of the core.

Outline
-------

The core height must hold a frame bank under a correlation bank with both halos:

.. math::

   H_{min} = 166.6 + 5 + 5 + 84.0 = 260.6\ \mathrm{um}

which the flow rounds up to 262 um (971 rows). The core area follows from the target utilization of
52 % over cells, taps and macros:

.. math::

   A = \frac{1.25\,A_{cells} + A_{taps} + A_{macros}}{0.52}

The factor 1.25 allows for scan (about 12 %) and the clock tree and repair (about 12 %) on top of the
synthesized cell area, which is counted after the synthesis buffers are removed. ``tapcell`` puts a tap
every 50 um along a row (twice the 25 um tap distance, staggered by 25 um between rows) and an end cap at
each end of a row, so the taps are estimated as

.. math::

   N_{taps} = \frac{\sqrt{A}}{0.27} \left( \frac{\sqrt{A}}{50} + 2 \right)

cells of 0.108 x 0.27 um. The estimate is high by about a fifth, because the rows that the macros cut
lose taps, and the taps take about 1 % of the core either way. The height is the larger of 262 um and the square root of ``A``, and the width is
``A`` divided by the height, so the core stays near square. The macros take 23,833 um2. With the plan's
estimate of about 7,100 um2 of synthesized cells, the core is 240 um wide and 262 um tall.

The first synthesis of the full RTL gave 45,953 um2 of cells (run ``synth_first``), so the same rule gave
a square core of 396 um (run ``floorplan_first``). With six taps and logic mapped for area, the RTL gives
26,423 um2 of cells and a core of 331.3 x 331.8 um (run ``flow_ci_real``). The outline is fixed only at
RTL freeze.

The die adds a 2.16 um margin (8 rows, 40 sites) on every side of the core.

The widths across the south band are fixed by the banks:

.. list-table::
   :header-rows: 1

   * - Band
     - Width (um)
   * - Frame banks with their channels, 4 x (20.33 + 10)
     - 121.3
   * - Moment banks with their channels, 2 x (20.33 + 10)
     - 60.7
   * - Lane strip at a 240 um core
     - 58.0

The correlation banks are 70 um apart edge to edge (50 um plus the two pin channels), centred on the lane
strip, so that their 4 mW each do not share one feed point and the solver lies between them.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
     - Layer
   * - ``smp_*``, ``sym_*``
     - west
     - above the frame banks' halo, below the own-symbol bank's halo
     - M4
   * - ``ext_*``, ``res_*``
     - east
     - above the moment banks' halo
     - M4
   * - ``apb_*``, ``pclk``, ``presetn``, ``irq``
     - north
     - between the correlation banks' pin channels
     - M5
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in*``, ``scan_out*``
     - south
     - the lane strip only
     - M5

Signal and clock routing uses layers up to M7. Cell pins and rails use M1, and routing starts at M2.

Power grid
----------

The grid is built by ``flow/pdn.tcl``. The M9 straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Note
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - also over the macros, joined to their M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     -
   * - M7
     - vertical
     - 0.544
     - 10.8
     - V6 cut pitch 0.078 um
   * - M8
     - horizontal
     - 1.6
     - 25.0
     -
   * - M9
     - vertical
     - 1.6
     - 25.0
     - supply pins, V8 cut pitch 0.114 um

Note that the kit gives M8 and M9 no resistance. The IR run sets them to 8.4e-3 and 8.9e-3 ohm per square,
the values of the extraction rules, because the solver stops on a zero resistance.

Static IR drop
--------------

``make ir`` solves each rail at the floorplan with the macro powers of the requirements (3 mW per 2048x39,
4 mW per 256x128, 2 mW per 256x64, 28 mW in all) and no standard-cell power. Each rail is fed at bump
points on a 50 um pitch, VSS offset from VDD by half a pitch, at the nearest strap node. Sign-off's IR
check is fed from ``signoff/power_sources.toml``, which ``make power-sources`` writes from the grid: there
each bump is a 16 um pad that joins every M9 strap of its rail beneath it, with a feed point every 4 um
along that strap under the pad, and a pad that covers none of its rail's straps feeds the nearest point. The limit is 3 %
of 0.63 V per rail. On the first full netlist the drop was 1.39 % on VDD and 1.53 % on VSS (run
``floorplan_first``). The figures are estimates: the macro powers are the requirements' estimates, the cells
draw nothing yet, and sign-off's own IR check on the routed block decides.

Checks
------

``make floorplan-check`` runs ``scripts/check_floorplan.tcl`` on the placed database. It fails when the
utilization of cells, taps and macros is more than 3 points from 52 %, when a logic cell lies in a
keep-out, when a pin is on the wrong edge or a south pin outside the lane strip, when a macro is out of
its band or faces the wrong way, when the correlation banks are less than 50 um apart, when the flow
routes above M7, or when the 16 scan inputs and outputs are missing. The scan chains are not traced by
this script.

Note that the utilization check fails on a placement without scan flip-flops and clock tree, because
the 52 % includes both. The first placement of the full RTL reached 47.8 % (run ``place_first``).
