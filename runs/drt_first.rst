First detailed routing
======================

Run ``drt_r1`` is ``make drt`` on the database of ``grt_r2`` (commit f3449d6, ``flow/drt.tcl``: guides of
global routing, M2 to M7, at most 20 repair iterations).

The first attempt, at 11 threads, was killed by the kernel's out-of-memory handler 20 minutes into the
first pass, at 42 GB of the machine's 47 GB::

       Completing 90% with 30903 violations.
       elapsed time = 00:18:51, memory = 40748.29 (MB).
   Killed
   Out of memory: Killed process 17533 (openroad.bin) total-vm:42817844kB, anon-rss:42099412kB

A CI run of 4 threads (about 2 GB) was running beside it. The second attempt ran at 6 threads, with a
24 GB swap file added to the machine. Its memory followed the progress of the pass, not the thread count
(30.3 GB at 30% of the first pass, against 31.4 GB at 11 threads). Swap use read 0 GB each time it was looked at.

The router converged in seven passes and 7,256 s, with no violation left and no antenna violation
(``check_antennas``, against a technology LEF that states no antenna rule)::

   pass 0 (optimization)       51,334 violations
   pass 1 (optimization)        5,574
   pass 2 (optimization)        3,040
   pass 3 (optimization)           61
   pass 4 (guides tiles)            8
   pass 5 (guides tiles)            8
   pass 6 (stubborn tiles)          0
   Total wire length = 1372793 um.
   Total number of vias = 2399887.
   [INFO DRT-0267] cpu time = 10:31:54, elapsed time = 01:52:05, memory = 35335.49 (MB), peak = 41549.35 (MB)
   [INFO ANT-0002] Found 0 net violations.

The memory of about 42 GB at its peak leaves no room on this machine for anything beside the router, and
it rose with the pass's progress, so it follows the routed shapes of the whole block, which has about four
times the plan's 50,000 cells. The swap file was removed after the run.

The ECO stage extracted the routed wires with the platform's rules (``extract_parasitics``, one process
corner, read into both timing corners) and reported before its repair (``build/pcc/eco_before.txt``)::

   period_ns 1.0000 setup_wns_ps -56.7 setup_tns_ps -767.3 hold_wns_ps -44.5 hold_tns_ps -7978.7
   period_ns 1.0395 setup_wns_ps -33.0 setup_tns_ps -59.3 hold_wns_ps -44.5 hold_tns_ps -7978.7

Setup at the base period is 18 ps better than the global-route estimate (-51.4 ps) once the
wires are extracted. Hold is not: the extracted database misses hold by up to 44.5 ps, where global routing
read -0.6 ps, so hold repair at global routing left no room for the extracted wires. A separate session
on ``drt.odb`` with the same extraction shows that the twelve worst hold endpoints are all scan inputs
(SI), at SS, on chain links between branches of the tree, for example::

   u_accum.g_lane[13].u_lane.part_1_low[12]$_DFF_P_/SI   -44.52 (VIOLATED)
   u_regen.u_rotate_odd.diff_r[16]$_DFF_P_/SI            -39.26 (VIOLATED)
   osym_req$_SDFF_PP0_/SI                                -36.62 (VIOLATED)

The first of these is launched by ``u_frame_tok_delay.g_regs.stage[1][32]`` on the always-on branch
(587 ps) and captured in the accumulator branch, with no logic between QN and SI. The ECO stage's hold
repair is meant for these. Whether the functional hold paths are clean was not read.

Not done in this run: the router's own count is not sign-off's routing check, which was not run. The
timing ECO stage was started on ``drt.odb`` and had not finished at the end of this pass; fill, GDS and the
full sign-off run follow it.
