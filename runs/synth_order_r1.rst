Order of objects in synthesis (synth_order_r1)
==============================================

Why
---

Two builds of one commit do not give the same ``synth.v``: the buffers that ``insbuf`` puts on tie nets
drive nets of other names (404 changed lines of 1.26 million between the synthesis of ``release_r2`` and
that of ``ci_r10``). The cell statistics of every build are identical (``synth_stat.txt`` of
``release_r2``, ``ci_r10``, ``ci_r11`` and the main build: 217,597 cells), and the scan chains and the
placement report of ``release_r2`` and ``ci_r10`` are equal, but the files differ, so that a rebuild
cannot be compared with a build byte for byte. Two reads of the RTL had given byte-identical RTLIL. This
run finds where in synthesis the two builds part.

What was run
------------

Yosys 0.69 on ``flow/synth.tcl`` of commit 26b15b7 (the synthesis of release 1.0), in scratch folders
outside the repository, each run alone in its session, two or four side by side:

1. Runs A and B: the script with ``write_rtlil`` after ``hierarchy -check``, ``memory_map``, ``synth``,
   ``opt -purge``, ``setundef -zero``, ``abc``, ``opt_clean -purge``, ``hilomap`` and ``insbuf``.
2. Runs C and D: the same with ``YOSYS_MAX_THREADS=1`` in the environment.
3. Runs I and J, and runs K and L under ``setarch -R`` (no address-space randomisation): ``write_rtlil``
   and ``select -list w:*`` (the wires in the module's own order) after ``synth``, after the first
   ``splitnets``, after ``rename -wire`` and after ``opt -purge``, stopping there.
4. Runs E to H: a fresh session reads the RTLIL written after ``synth`` in run C and runs ``splitnets``,
   ``rename -wire t:*DFF*`` and ``opt -purge`` with ``write_rtlil`` after each; E and F as they are, G and
   H under ``setarch -R``.
5. Runs M and N: the script with Yosys's ``sort`` after each of its two ``splitnets``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Runs
     - Result
   * - A, B
     - RTLIL byte-identical after ``hierarchy``, ``memory_map`` and ``synth``; different from the dump
       after ``opt -purge`` on (same size, wires in another order).
   * - C, D (one thread)
     - The same pattern; ``synth.v`` differs in 412 lines, again only tie-net names. 550 s against about
       340 s, so the setting took effect: the difference is not a race between threads.
   * - I, J and K, L (no randomisation)
     - After ``synth`` byte-identical, and the wire lists equal. Right after the first ``splitnets`` both
       pairs differ, the dumps and the wire lists equal once sorted (0 lines of difference): the same
       wires, in another order. Turning off address randomisation changes nothing.
   * - E to H
     - From the read-back RTLIL, ``splitnets``, ``rename -wire`` and ``opt -purge`` give byte-identical
       results in all four sessions.
   * - M, N (``sort`` after ``splitnets``)
     - ``synth.v`` byte-identical between the two runs (387 s each). The netlist is another mapping:
       216,777 cells (216,786 in the statistics with the macros and ties) against 217,597, because the
       order in which the logic reaches ABC changes.

Reading
-------

The order in which ``splitnets`` leaves the new single-bit wires depends on state in the synthesis
session that the RTLIL text does not carry: the text after ``synth`` is identical, and from that text the
step repeats exactly. A public copy of the pass's source (Yosys, ``passes/cmds/splitnets.cc``; the copy
read may be older than 0.69) keeps the wires to split in a ``std::map`` keyed by the wire's address and
adds the new wires in that order, so the order follows the heap's history in the session; neither one
thread alone nor fixed addresses alone made it repeat (both together were not tried, and would not be a
fix). The later passes that pick among aliased wires (``opt_clean -purge``, ``insbuf``) then take the
first in that order, which gives the tie-net names that differ.

``sort`` after ``splitnets`` makes synthesis repeat byte for byte, but it changes the netlist (820 fewer
cells), so the released databases would no longer come from the flow's synthesis. It is not in the flow:
it needs a full rebuild from synthesis and both sign-offs, which is a release run of its own. Until then
the open item stands with its cause located, and the fix named here.
