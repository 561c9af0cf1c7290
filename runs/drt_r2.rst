Detailed routing of the frame-number RTL
========================================

Run ``drt_r2`` is ``make drt THREADS=6`` on the global routing of ``grt_r3`` (flow inputs of commit
c6ba9fa), with a 24 GB swap file added for the run and removed after it. The stage took 7,196 s
(01:49:49 elapsed, 10:22:31 of CPU) with a memory peak of 40.8 GB; the swap was not touched.

From ``build/pcc/drt.log``, the violations after each pass::

   52059  5544  3174  83  8  8  0

The router ends with no violation after seven passes, on 1,375,553 um of wire (M2 400,883, M3 603,637,
M4 237,858, M5 74,157, M6 58,154, M7 861 um; nothing above M7). ``check_antennas`` reports nothing, as the
kit states no antenna rules. ``runs/routed.png`` is drawn from this database (``make picture-routed``).

The always-on gates' enables were tied before the last global route (``flow/grt.tcl``), the fix for the
open tie net of ``signoff_r1``; whether their net now reaches both enable pins is for sign-off's routing
and LVS checks, which have not run on this database.

Extraction
----------

``make rcx THREADS=8`` (406 s) extracts the routed wires with the platform's rules and times SS and FF with
the propagated tree, from ``build/pcc/rcx_report.txt``::

   period_ns 1.0000 setup_wns_ps 3.1 setup_tns_ps 0.0 hold_wns_ps -19.6 hold_tns_ps -1912.6
   period_ns 1.0395 setup_wns_ps 42.6 setup_tns_ps 0.0 hold_wns_ps -19.6 hold_tns_ps -1912.6

Setup is met at both periods with extracted wires (``drt_r1``: -33.0 ps at the base period). Hold misses
by up to 19.6 ps on functional paths (the worst ``u_frame_tok_delay.g_regs.stage[1][59]`` to
``u_regen.cos_even[3]``, then ``cfg_mu[1]`` to an accumulator compressor row), which is what the timing
ECO stage repairs. The ECO, fill, GDS and sign-off have not run on this database.
