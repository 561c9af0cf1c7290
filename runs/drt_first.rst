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

A CI run of 4 threads (about 2 GB) was running beside it. The second attempt runs at 6 threads, with a
24 GB swap file added to the machine. Its memory follows the progress of the pass, not the thread count
(30.3 GB at 30% of the first pass, against 31.4 GB at 11 threads), so the size of the block sets it. From
``build/pcc/drt.log``::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 51334.
   [INFO DRT-0267] cpu time = 03:34:40, elapsed time = 00:37:41, memory = 36960.89 (MB), peak = 40237.75 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 60% with 26464 violations.
       elapsed time = 00:26:13, memory = 40550.36 (MB).

Each full pass takes about 40 minutes at 6 threads. The router had not finished when this record was
written, so no routed database exists, and the timing ECO, fill, GDS and the full sign-off run have not
been made. Nothing here says whether the router converges on this block.

For the next attempt, the memory of about 40 GB leaves no room on this machine for anything beside the
router, and it rose with the pass's progress, so it follows the routed shapes of the whole block, which
has about four times the plan's 50,000 cells.
