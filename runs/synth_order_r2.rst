Repeatable synthesis with the released mapping (synth_order_r2)
===============================================================

Why
---

Run ``synth_order_r1`` found why two syntheses of one commit differ (the order in which ``splitnets``
leaves new wires follows their addresses in the session) and that Yosys's ``sort`` after each of the two
``splitnets`` makes synthesis repeat, but with another mapping: 216,777 cells against 217,597. This run
measured what that mapping costs and looked for a sort that keeps the released mapping.

What was run
------------

1. Build ``next_r1``: a clean clone of the candidate branch ``next`` at 09755f2 (sort after both
   ``splitnets``, and the changes of ``runs/eco_pass2_r1.rst``) under ``env -i`` with an empty HOME,
   ``make grt``. Its synthesis was run a second time in a scratch folder and compared with ``cmp``.
2. Runs S2a and S2b, side by side: ``flow/synth.tcl`` of commit 24a7872 with ``sort`` after the second
   ``splitnets`` only (after the mapping), in scratch folders, compared with each other and with the
   synthesis of ``release_r2``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_r2`` (no sort)
     - Sort after both ``splitnets`` (``next_r1``)
     - Sort after the second only (S2a, S2b)
   * - Cells in ``synth_report.txt``
     - 217,597
     - 216,777
     - 217,597, the same count of every cell type as ``release_r2``
   * - Second synthesis of the same script
     - differs in about 400 lines
     - byte-identical
     - byte-identical
   * - Against ``release_r2``'s ``synth.v``
     - not applicable
     - another mapping
     - 802 lines differ, all of them the pairing of ``insbuf``'s buffers with tie and port nets
   * - Setup at 1.0 ns after placement's repair
     - +10.1 ps
     - -19.4 ps
     - not built
   * - Setup at 1.0 ns on the global route, before its repair
     - not printed; after repair +5.0 ps with its 5 ps margin
     - -59.2 ps; after repair -57.8 ps with the margin
     - not built

The worst paths of ``next_r1`` run from ``u_solver.beat_imag[8]`` to ``u_solver.write_q_re[32]`` and
``write_q_im``, the solver's write path, the same end points as the release's worst, but 30 ps slower at
placement and about 60 ps on the global route. At 1.0395 ns the base would have ended about 13 ps short
on the global route, so ``next_r1`` was stopped there and not routed.

The tree stage of ``next_r1`` first stopped with ``[ERROR EST-0104] inconsistent parasitics state`` in
``insert_buffer`` inside ``hang_upper_sinks`` (``flow/balance.tcl``): registers had been moved to leaf
buffers through the database, and the estimator refuses an insertion while such edits are pending. The
netlist of the release had not run into it. Branch ``next`` now estimates again before such an
insertion (e402749), and the tree stage then ran to its end in 2,462 s.

Reading
-------

The mapping depends on the order in which cells reach ABC. A sort before the mapping reorders the
cells, and the new order happened to map the solver's write path worse. A sort after the mapping leaves
ABC's input as it was and makes the passes that pick among aliased wires (``opt_clean -purge``,
``hilomap``, ``insbuf``) see one order, which is all that differed between runs. ``flow/synth.tcl`` on
main now sorts after the second ``splitnets`` only. A rebuild then gives the released cells with the tie
and port buffers paired by name in one fixed way, and two rebuilds give the same netlist. The released
databases keep the pairing of their own synthesis, so a rebuild still differs from them from the tree
stage on, as ``release_r1`` found.

Two later builds on the new synthesis, CI run ``ci_r17`` on main at 8df8124 and build ``next_r2`` of the
branch ``next`` at 81211b5, each from an empty build folder, wrote a ``synth.v`` byte-identical to S2a's,
and the same ``floorplan.odb``, ``pdn.odb``, ``scan.odb``, ``global.odb``, ``stitch.odb`` and scan chain
list, byte for byte (``cmp``; the scripts of those stages are the same on both branches). Whether the
stages from placement on repeat was not compared.
