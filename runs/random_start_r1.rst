Bench from random starts on the RTL
===================================

Sign-off's gate-level runs (``gatesim_r1``) failed from seeds 1 and 3: the first residual after reset was
wrong or none came. Sign-off starts every flop, memory and bench variable in a random state there. Run
``random_start_r1`` repeats that on the RTL, where the cause can be read: Verilator with ``--x-assign
unique --x-initial unique``, each of the twelve bench runs from seeds 1 to 3 (``+verilator+rand+reset+2
+verilator+seed+N``) and from all ones (``+verilator+rand+reset+1``), 48 runs in all. This is what
``make random-start`` (``scripts/random_start/run.sh``) now does.

Causes found
------------

All three were in the bench. The RTL was not changed.

1. Bench variables without an initial value (frame counters, the load model's state, ``core_reset_done``)
   started random. With the bench of commit a64945c, seeds 2 and 3 numbered the first frame 1 and compared
   it with the wrong set (``frame 2: the set committed is that of qpsk0`` and wrong result words). Every
   module-level variable of the bench and every input that it drives now starts at a known value
   (commit c6ba9fa).
2. The load model and the source and sink handshakes read the block's outputs from time 0, before the
   power-on reset had reached them, so a random ``smp_ready`` started a load at 1 ns. They now wait for
   the reset (commit c6ba9fa).
3. The reset synchronizers of the ``clk`` domain run behind the two always-on clock gates. A simulated
   latch takes its enable only when its clock next changes while low, so from a random start each gate
   can hold back one edge, and ``res_valid`` was still high 4 and 5 edges into the power-on reset (seed 1,
   ``residual a5e48f with no frame expected`` at 3.6 and 4.7 ns, in every run). The bench now reads no
   output for two further edges of the power-on reset, and the interface states the rule (commit
   d54b724).

Result
------

With the bench of commit d54b724: ``random_start: PASS (48 runs)``. With the bench of c6ba9fa, 12 of the 48
runs failed (every run from seed 1). With the bench of a64945c only the workload run was tried, and it
failed from each of seeds 1, 2 and 3.
With ``EXTRA_PLUSARGS=+cases=/nonexistent`` the script ends in ``random_start: FAIL (48 of 48 runs)``.

Sign-off's gate-level check itself has not been run again: it needs the final netlist of a database
routed from this RTL.
