Static IR drop with the bump array centred on the die
=====================================================

Run ``ir_r1``: sign-off's IR check alone, ``signoff run --only ir``, on the routed and filled database of
``flow_r3b`` (the database of ``signoff_r3``), with the feed points that ``make power-sources`` wrote
from that build's grid after the bump sites moved into ``flow/bumps.tcl``. The configuration was a copy of
``signoff/pcc.toml`` whose ``[files]`` named the kept ``flow_r3b`` files; nothing else differed. One run,
1,584 s, most of it the gate-level activity run that the power step needs.

Cause
-----

The array used to start a quarter pitch, 12.5 um, in from the lower-left corner for VDD and 37.5 um for
VSS. On the fixed 336.312 x 336.420 um die that left the VSS column and row at 337.5 um off the block
(36 VSS bumps against 49 VDD), and sign-off failed on VSS with 3.36 % at the east edge. Reading the feed
points also showed that every VDD pad lay between two VDD straps: the M9 straps repeat every 25 um with
VDD at 2.0 to 3.6 um and VSS at 5.2 to 6.8 um, so a 16 um pad centred at 12.5 um covers no VDD strap and
fed one nearest point.

Change
------

The array is now centred on the die: both rails together form a 25 um lattice whose first VDD bump lies
5.656 um in from the west edge and 5.710 um from the south edge, as far as the last VSS bump from the east
and north edges. Each rail has 49 bumps, each over a strap of its own rail, and each pad feeds four
points along that strap (189 points a rail, pads at the edge clipped). The same sites feed the floorplan
estimate (``flow/ir.tcl``). The grid itself is unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Array from (12.5, 12.5) um
     - Centred array
   * - Floorplan estimate, macro power only, VDD / VSS (``make ir``)
     - 1.34 % / 1.75 % (``floorplan_r3``)
     - 0.67 % / 0.75 %
   * - Sign-off on ``flow_r3b``, VDD
     - passed (``signoff_r3``)
     - 0.876 %, 6.13 mV at ``clkbuf_4_15_0_clk_aon`` (333.6, 191.4 um)
   * - Sign-off on ``flow_r3b``, VSS
     - 3.36 % at ``clkbuf_4_15_0_clk_aon`` (``signoff_r3``)
     - 0.850 %, 5.95 mV at ``u_ownsym.u_ram`` (10.5, 313.0 um)

The array's place over the block is the chip's choice; ``doc/integration.rst`` now states it as the
block's supply condition. The full sign-off run on the rebuilt database decides the item.
