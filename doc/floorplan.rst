Floorplan
=========

The block is one flat ASAP7 level with nine SRAM macros on a fixed outline of 336.312 x 336.420 um. The
six tall 2048x39 banks stand in the south band, the four frame banks on the west and the two moment banks
on the east, with their pins facing the accumulator lanes between them. The correlation banks sit in the
north band over the lane strip, and the own-symbol bank in the north-west corner. The floorplan is built by
``flow/floorplan.tcl``, which finds every macro by its master and instance name and places it from the
outline and the sizes below.

The standard cells are placed without regions, and the data flow sets their places. In run
``floorplan_r3`` the regenerator lies next to the own-symbol bank, the accumulators under and between the
correlation banks, the replica in the lane strip between the south banks, the soft mapper next to the
moment banks, and the solver in the centre of the block with a part in the north-east.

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
     - north band, centred over the lane strip, 70.06 um apart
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

The outline was fixed at RTL freeze, and both revisions (962 MHz and 1.0 GHz) keep it. It is the
near-square die that gives 52 % utilization of cells, taps and macros on the routed block. The last
routed database of the frozen RTL holds 33,226.0 um2 of cells, 264.8 um2 of taps and end caps and
23,833.1 um2 of macros, 57,323.9 um2 in all (fillers are not counted). The core must then cover

.. math::

   A = \frac{57\,323.9}{0.52} = 110\,238.3\ \mathrm{um^2}

which is a square of 332.02 um. The height is rounded up to whole rows and the width to whole sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value
   * - Core height
     - 332.02 / 0.27 rounded up, 1,230 rows
     - 332.100 um
   * - Core width
     - 110,238.3 / 332.100 / 0.054 rounded up, 6,148 sites
     - 331.992 um
   * - Core area
     - height times width
     - 110,254.5 um2, 52.0 % used
   * - Margin
     - 8 rows, 40 sites
     - 2.16 um on every side
   * - Die
     - core and two margins
     - 336.312 x 336.420 um, 113,142.1 um2

The die stays under the 113,150 um2 goal of the sign-off limits. The outline is set in ``flow/config.tcl``
(``die_width``, ``die_height`` and ``core_margin``), and the floorplan stops if the core is not a whole
number of rows and sites. The core also holds a frame bank and a correlation bank one above the other with
their halos (166.6 + 5 + 5 + 84.0 = 260.6 um).

The widths across the south band are set by the banks:

.. list-table::
   :header-rows: 1

   * - Band
     - Width (um)
   * - Frame banks with their channels, 4 x (20.33 + 10), snapped to sites
     - 121.4
   * - Moment banks with their channels, 2 x (20.33 + 10), snapped to sites
     - 60.7
   * - Lane strip
     - 149.9

The correlation banks are 70 um apart edge to edge (50 um plus the two pin channels), centred on the lane
strip, so that their 4 mW each do not share one feed point and the accumulators that use them lie between
them.

Earlier outlines followed the cell area. The first synthesis of the full RTL gave a square core of 396 um
(run ``floorplan_first``), and the routed base block used a core of 339.930 x 340.200 um at 49.6 %.

Pins
----

Every interface has its own edge, and its pins are placed in a fixed order that the 1.0 GHz revision
keeps. The floorplan puts each pin with ``place_pin`` as a FIRM pin, 0.084 um deep, on a track of its
layer. Pins are 0.432 um apart (9 tracks), and interfaces on one edge are 2.16 um apart. The order is set
only in ``pin_order`` in ``flow/config.tcl``, and the floorplan stops if a port of the netlist is missing
from it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span (um)
     - Run
   * - west
     - M4
     - above the frame banks' halo and below the own-symbol bank's halo, 173.76 to 287.26
     - from the south end
   * - east
     - M4
     - above the moment banks' halo, 173.76 to 334.26
     - from the south end
   * - north
     - M5
     - between the correlation banks' pin channels, 173.49 to 223.49
     - centred
   * - south
     - M5
     - the lane strip, 123.53 to 273.45
     - centred

The west and east runs start at the south end of their spans, next to the port registers, which the placer
puts between the south banks. The table below lists the pins south to north on the west and east edges and
west to east on the north and south edges, and every bus runs from bit 0 upwards. First and last are the
centres of the first and last pin of each interface in die coordinates (y on the west and east edges, x on
the north and south edges).

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins in order
     - First (um)
     - Last (um)
   * - west
     - samples
     - ``smp_valid``, ``smp_ready``, ``smp_first``, ``smp_frame[0]`` to ``[3]``, ``smp_data[0]`` to ``[23]``
     - 173.772
     - 186.732
   * - west
     - own symbols
     - ``sym_valid``, ``sym_ready``, ``sym_first``, ``sym_frame[0]`` to ``[3]``, ``sym_data[0]`` to ``[15]``
     - 188.892
     - 198.396
   * - east
     - extrinsics
     - ``ext_valid``, ``ext_ready``, ``ext_first``, ``ext_frame[0]`` to ``[3]``, ``ext_pass[0]`` and ``[1]``,
       ``ext_data[0]`` to ``[47]``
     - 173.772
     - 197.964
   * - east
     - residual
     - ``res_valid``, ``res_ready``, ``res_first``, ``res_last``, ``res_frame[0]`` to ``[3]``,
       ``res_pass[0]`` and ``[1]``, ``res_data[0]`` to ``[23]``
     - 200.124
     - 214.380
   * - north
     - APB and interrupt
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``,
       ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - 180.588
     - 216.444
   * - south
     - clock and reset
     - ``clk``, ``rst_n``
     - 190.092
     - 190.524
   * - south
     - test
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
     - 192.684
     - 206.940

The west edge holds 54 pins, the east 91, the north 84 and the south 36. Signal and clock routing uses
layers up to M7. Cell pins and rails use M1, and routing starts at M2.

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
4 mW per 256x128, 2 mW per 256x64, 28 mW in all) and no standard-cell power. Each rail is fed by a bump
every 50 um in x and y, VSS half a pitch from VDD in both directions, at the nearest strap node. The bump
array is centred on the die (``flow/bumps.tcl``): the two rails together form a 25 um lattice whose first
VDD bump lies 5.656 um from the west edge and 5.710 um from the south edge, as far inside as the last VSS
bump lies from the east and north edges, so each rail has 49 bumps. Every bump then lies over an M9 strap
of its own rail (straps on a 25 um pitch, VDD at 2.0 um and VSS at 5.2 um in each period).

Sign-off's IR check is fed from ``signoff/power_sources.toml``, which ``make power-sources`` writes from the
grid at the same sites: each bump is a 16 um pad that joins every M9 strap of its rail beneath it, with a
feed point every 4 um along that strap under the pad, and a pad that covers none of its rail's straps
feeds the nearest point. The limit is 3 % of 0.63 V per rail.

The array used to start a quarter pitch (12.5 um) in from the lower-left corner. On the fixed outline that
left the VSS row and column at 337.5 um off the die (36 VSS bumps against 49 VDD), and put every VDD pad
between two VDD straps, so that each VDD bump fed one point. Sign-off read 3.36 % on VSS at the east edge
(run ``signoff_r3``). With the centred array the floorplan estimate is 0.67 % on VDD and 0.75 % on VSS
(1.34 % and 1.75 % before), and sign-off's IR check on the routed database of ``flow_r3b`` reads 0.88 % on
VDD and 0.85 % on VSS (run ``ir_r1``, ``runs/ir_r1.rst``). The floorplan figures are estimates, because
the macro powers are the requirements' estimates and the cells draw nothing yet.

Checks
------

``make floorplan-ci`` runs ``scripts/check_floorplan.tcl`` on the stitched global placement, legalized
without repair (``make legal``), and ``make floorplan-check`` runs it on the final database, where the
utilization is measured as it stands. It fails when

* the die or the core differs from the outline above by 1 nm or more,
* the projected utilization is more than 1 point from 52 %,
* a logic cell lies in a keep-out,
* a pin is on the wrong edge, not FIRM, missing from the pin order or out of order, or a south pin lies
  outside the lane strip,
* a macro is out of its band or faces the wrong way, or the correlation banks are less than 50 um apart,
* the flow routes above M7, or a supply pin is not on M9,
* the 16 scan inputs and outputs are missing, or a chain forks, crosses a domain or leaves a scan flop out.

The order check walks each edge from its south or west end. Every pin must be the next bit of the same
port, bit 0 of the next port of the same interface, or bit 0 of the first port of the next interface, and
the last pin must belong to the edge's last interface.

The stitched placement has its scan flops but neither the placement's repair nor a clock tree, so the
check projects the utilization by the growth that the repair, the tree and the hold fixes still add. In
the released base (run ``release_r2``) the cells grew from 31,814.8 um2 in the stitched placement to
33,433.6 um2 after routing, a factor of 1.051, so the check adds 5.1 % of the stitched cell area. The
tolerance is 1 point (1,103 um2 on this core). It allows the projected growth of 1,619 um2 to be off by
about 70 %, and it still rejects the routed base block's outline at 49.6 %. Because die and core are held to the nm, the utilization check guards against a change
of the cell area of the frozen netlist, for example from other synthesis or repair settings. The former
tolerance of 3 points passed both outlines.
