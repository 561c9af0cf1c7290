Placement of the frame-number RTL
=================================

Run ``place_r6`` is ``make place THREADS=4`` on commit a64945c (the frame-number RTL and bench merged into
the rebalanced multipliers and the shared carry-save modules) with the constraints of the next commit, which
time ``scan_in[15]`` and ``scan_out[15]`` against pclk in func mode (chain 15 holds the pclk flops). Synthesis
took 215 s, global placement 503 s, stitching 97 s and placement with its repair 258 s.

Cause
-----

The CI placement of 10032b0 missed the 1.0 ns gate of review finding R12 by 26.9 ps, only on
``ext_first`` to ``u_ingress.ext_count[11]`` and on ``ext_ready``. The frame-number RTL registers every
stream pin next to its port (``runs/ports_r1.rst``), which removes those paths.

Result
------

From ``build/pcc/place_report.txt``::

   period_ns 1.0000 wns_ps 9.7 tns_ps 0.0
   period_ns 1.0395 wns_ps 49.2 tns_ps 0.0
   cells 227905
   cells_by_vt L 226059 R 1049 SL 797
   slvt_share 0.003 cap 0.24 met
   cell_area_um2 31822.0
   utilization 0.484

Synthesis gave 217,212 cells and 28,146 flops. The placer's repair found 589 endpoints failing at 1.0 ns
and closed all of them (1,064 cells resized, 850 of them by threshold voltage, 24 buffers, 8 clones). The
worst path of the base-period report is a pclk-to-clk crossing under its one-period bound, with 740.9 ps
to spare.

R12 is met at placement on this RTL: +9.7 ps at an ideal 1.0 ns clock at SS with scan flops, clock gates,
derates and uncertainty. The run continues into the clock tree and global routing.
