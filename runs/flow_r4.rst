Rebuild flow_r4: fanout limit, regenerator gate clone, hold margin
==================================================================

The stages from placement on were rebuilt on the final synthesis and the fixed outline, with the
changes made after ``signoff_r3``:

* placement: a flow-only fanout limit of 48 loads for the repair (``flow/place.tcl``), for the slew miss
  of ``signoff_r3`` on a 109-load net; global route keeps it;
* tree: the regenerator's gate clone for its 255 east registers and upper tree sinks moved to leaves
  (``runs/skew_r1.rst``, commit 1747c3b);
* global route: the hold margin, first raised and then kept (below).

Runs were ``make grt`` and ``make drt``, ``make gds``, ``make rcx`` from a build whose synthesis,
floorplan, grid, scan and global placement stamps were those of ``flow_r3b`` (inputs unchanged).

Placement and tree (``flow_r4a``, commit 8af7d32)
-------------------------------------------------

Placement ran in 266 s. Its repair found 249 slew and 166 fanout violations and inserted 909 buffers in
381 nets; 229,781 cells, utilization 0.509, setup +10.1 ps at an ideal 1.0 ns clock and +49.6 ps at the
base period. ``make floorplan-ci`` passed its 30 checks on it.

The tree stage ran in 1,744 s: the clone ``u_icg_regen.u_icg_far`` at (258.7, 187.9) um for 255
registers, 10 upper sinks moved to 8 leaf buffers, 17 balance buffers, 3,295 hold buffers; setup +10.1 ps
at 1.0 ns, hold +7.1 ps. The own skew figure on the tree database (SS, placement estimate) is 70.6 ps
(registers 370.7 to 441.3 ps), the same as the test build ``skew_t4`` of ``runs/skew_r1.rst``.

Hold margin at global route
---------------------------

``flow_r4a`` raised the global-route hold margin from 15 to 22 ps, for the loss on ``scan_in[13]`` of
``signoff_r3`` (repaired to 15 ps, 9.4 ps lost to legalization and the last incremental route, 8.6 ps to
the extraction). The repair then found 19,713 endpoints under the margin against 3,537 at 15 ps on
``flow_r3b``: the scan links crowd between 15 and 22 ps, and as many buffers would have cost area, time
and routing. The run was stopped at the start of that repair, after 45 minutes.

``flow_r4b`` kept 15 ps (3,400 endpoints, 3,350 hold buffers, area +0.4%) and repaired hold a second time
after the first repair had been legalized and routed incrementally. That repair stopped at once on
EST-0104 (inconsistent parasitics state): the session opens the always-on enables in the database after
the parasitics were estimated, as the flow does around every repair. The stage went back to one repair
at 15 ps (commit 15fb144), and the scan input's loss is left to the timing ECO.

Global route (``flow_r4``, commit 15fb144, 12 threads)
-------------------------------------------------------

4,490 s. No overflow (17.1% of the routing resource used, 1,789,245 um of global wire). Repair found 148
slew, one fanout and one capacitance violation (272 buffers in 141 nets), repaired setup on 482
endpoints (1,577 resized, 5 buffers) and hold on 3,400 (3,350 hold buffers, area +0.4%).

.. list-table::
   :header-rows: 1

   * - Figure (global-route estimate)
     - ``flow_r3b``
     - ``flow_r4``
   * - Setup at 1.0 ns
     - -12.6 ps
     - -31.6 ps (TNS -72.9 ps)
   * - Setup at 1.0395 ns
     - +26.9 ps
     - +7.9 ps
   * - Hold
     - +5.6 ps
     - +10.7 ps
   * - Hold buffers at global route
     - 3,364
     - 3,350

The worst setup path at 1.0 ns runs from ``u_accum.g_lane[3].u_lane.re_select`` through two BUFx2 of the
placement repair (``place26574``, ``place26573``, 88 and 104 ps) into the lane's adder to
``sum0[0][21]``: the fanout limit split the select net behind small buffers, and the global-route setup
repair, bounded to 300 iterations, left it. The base period is met; the 1.0 GHz round must mend it.

Detailed route (14 threads)
---------------------------

4,075 s (62 min 42 s in the router), seven passes with 53,520, 5,908, 3,447, 71, 10, 10 and 0
violations; 1,425,384 um of wire and 2,445,239 vias; peak 44.3 GB, with 24 GB of swap on the machine and
nothing else running. ``flow_r3b`` took 3,826 s at 12 threads for 1,417,340 um, so two more threads
bought nothing. The final stage filled the database in 31 s and streamed the GDS.

Extraction and the own skew figure
----------------------------------

``make rcx`` (the flow's extraction, every corner loaded together):

.. list-table::
   :header-rows: 1

   * - Figure (extraction)
     - ``flow_r3b``
     - ``flow_r4``
   * - Setup at 1.0395 ns
     - +33.8 ps
     - +25.0 ps
   * - Setup at 1.0 ns
     - -5.7 ps
     - -14.5 ps (TNS -28.9 ps)
   * - Hold
     - -3.0 ps (``scan_in[13]``)
     - +1.6 ps
   * - Clock skew over every sink of clk, SS (``make figure-clock-skew`` with ``drt.spef``)
     - 120.3 ps
     - 70.7 ps: registers from 560.1 ps (``u_ingress.r0_q[8]``) to 630.9 ps
       (``u_accum.g_lane[9].u_lane.g_term[0].term[14]``), macros 564.0 to 601.7 ps

The skew figure after extraction equals the tree stage's (70.6 ps): the clone took the regenerator's east
group out of the latest sinks, and the spread now runs from the ingress to the accumulator lanes.
``make picture-routed`` drew ``runs/routed.png`` from this database.
