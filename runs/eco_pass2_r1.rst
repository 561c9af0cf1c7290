Second post-route repair pass on the released base (eco_pass2_r1)
=================================================================

Why
---

The post-route repair of the base (``flow/eco.tcl``) times the nets that its own slew repair splits with
the detailed route's extraction. In ``release_r2`` it left the scan link from
``u_solver.gain_var[34]`` to ``u_solver.largest_tap[25]/SI`` at +3.07 ps of hold at FF against its 8 ps
margin (``runs/hold_scope_r1.rst``). A second pass that repairs on the extraction of all of the first
pass's routed wires should close this. This run tries that pass on the released database, outside the
released flow.

What was run
------------

In a scratch build folder holding links to ``eco_route.odb`` and ``eco.spef`` of the release clone
(``release_r2``, commit f3d8630), with the scripts of ``runs/eco_pass2_r1.patch`` (``flow/eco.tcl`` and
``flow/eco_route.tcl`` take their input and output names from the environment; the patch also adds the
``eco2`` and ``eco2_route`` stages to the Makefile and makes the final database come from the second
pass):

1. ``ECO_IN=eco_route ECO_SPEF=eco ECO_OUT=eco2 openroad -threads 8 flow/eco.tcl``: the same repair as the
   first pass (slew, capacitance and fanout with the flow's margins, setup and hold at the base period,
   hold with the 8 ps margin and the shift-mode reset form), on the first pass's routed extraction.
2. ``ECO_NAME=eco2 openroad -threads 14 flow/eco_route.tcl``: detailed routing of the nets that the pass
   took up, keeping every other net's wires, then extraction and the timing report at both periods.

Nothing was written back into the release clone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (``release_r2``)
     - Second pass (this run)
   * - Repair: slew and capacitance within the flow's margins
     - 27 buffers
     - 1 net, 2 buffers (``load_slew36027``, ``wire36026``) on the scan-enable net that feeds
       ``scan_en_chain2_buf``, ``scan_en_chain3_buf`` and the SE pins of the correlation bank's two gates
   * - Repair: hold endpoints below 8 ps
     - 18 buffers
     - 1 endpoint, ``u_solver.largest_tap[25]/SI`` at +3.066 ps; 1 buffer (``hold36028``), after which
       the repair's worst endpoint is +8.095 ps
   * - Nets taken up and routed
     - 89 routed
     - 5 routed, 64 neighbours' wires changed by the router, 241,578 nets kept their wires
   * - Routing violations left
     - 0
     - 0 (113 after the first iteration, 3 in the tiles passes, 0 after the fifth)
   * - Time
     - eco 367 s, eco_route 2,366 s
     - 396 s and 3,052 s (routing 35 min, the rest pin access, extraction and reports)
   * - Memory
     - 46.1 GB peak for ``make gds`` from the eco stage
     - the router's own peak 47.2 GB, with 24 GB of swap present
   * - Setup at 1.0395 ns, every corner (flow's extraction)
     - +38.1 ps
     - +38.1 ps
   * - Hold, every corner (flow's extraction)
     - +3.1 ps
     - +8.1 ps (worst ``u_accum.u_corr.wdata_q[216]`` to ``u_accum.u_corr.u_ram1``; the repaired scan
       link is no longer among the five worst)
   * - Antenna and placement checks
     - clean
     - clean (``check_antennas`` empty, ``check_placement`` passes)

The flow's extraction has matched sign-off's hold to within 0.1 ps on this block (``release_r2``: +3.1 ps
in the flow, +3.07 ps at sign-off), but sign-off was not run on this database, and neither were the
final, GDS and 1.0 GHz stages.

Reading
-------

The second pass closes the margin that the first pass missed, with three cells and a routing that
converges in the same way as the first pass's. It is not in the released flow: landing it moves the final
database to ``eco2_route``, and the 1.0 GHz revision, which starts from the final base, would then have to
be rebuilt and both revisions signed off again, about five and a half hours of runs that do not fit
beside this round's others. The patch stays with this record for the next release run.
