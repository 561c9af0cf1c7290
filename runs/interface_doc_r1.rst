Interface and regenerator documents held to the RTL (interface_doc_r1)
======================================================================

Why
---

Eighteen statements of the PCC block interface and one table of the Reference regenerator were found to
disagree with the RTL or to leave a rule out. The RTL and the tests were not changed. Each statement was
read against the RTL, and the cycle figures were measured on the bench before the documents were
corrected.

What was run
------------

1. The RTL was read for each item: ``pcc_apb.sv`` (interrupt, status copies, commit crossing, core-side
   reads), ``pcc_seq.sv`` (phases, pauses, frame end), ``pcc_resets.sv``, ``pcc_stream_port.sv`` and
   ``pcc_ingress.sv`` (ready outputs), ``pcc_res_fifo.sv`` (end of a pass) and ``pcc_solver.sv`` (the
   FINISH state, which writes every tap, the gain and FIT_ENERGY at one edge).
2. A monitor, not kept in the repository, was put on top of the unchanged bench (``probe_top``
   instantiates ``pcc_tb`` and prints, at each ``clk`` edge, the edges at which ``smp_ready``,
   ``sym_ready`` and ``ext_ready`` change, the sequencer's state, the solver's ``solve_done``, each
   ``res_last`` that moves and, at each ``pclk`` edge, each commit). It was built with Verilator 5.046
   (``--binary --timing``, 30 minutes) and run on all twelve bench runs at 1.0395 ns. Every run printed
   BENCH PASS, and workload printed ``FIGURE frame_cycles 89124`` and ``FIGURE gap_cycles 708``, the
   release's figures.
3. ``python3 model/regen.py`` for the measured regenerator error (-54.2 dB at MU = 307, -52.3 dB at
   MU = 1023), and the Farrow roundoff by hand from the rounding steps of the Fine delay section.

Figures measured
----------------

Edges are counted from the named edge. In the bench the ``pclk`` edges never fall in a synchronizer's
capture window, so the extra edge that the window can add was not seen.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Event
     - Edges
     - Seen in
   * - Commit's ``pclk`` edge to ``cfg_avail`` in the core
     - 2
     - every commit to an idle core
   * - Commit's ``pclk`` edge to ``smp_ready`` and ``sym_ready`` rising (idle core, ENABLE set)
     - 13
     - all 118 such commits in the twelve runs
   * - ``solve_done`` of the final solve to ``smp_ready`` rising, no commit waiting
     - 4
     - apb_reset
   * - The same with a waiting commit
     - 13
     - 9 frame ends (workload, apb, edges, frame_numbers, zseg)
   * - ``res_last`` moving to ``ext_ready`` rising
     - 20 without a stall; 18 to 20 with ``res_ready`` stalls
     - 66 passes; 18 once in stalls seed 1, 19, 18 and 18 in stalls seed 2

The lower figure with stalls follows from the sequencer, which opens the port once both the end of the
pass (one edge after ``res_last`` moves) and the last segment's noise power have arrived. Without a stall
the noise power arrives 2 edges after the end of the pass, and a stall at the end of a pass lets it
arrive first. The stall cannot delay the noise power, which is formed ahead of the residual buffer, so
20 is the longest.

Items
-----

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Item
     - Before
     - After, and what it rests on
   * - 1
     - ``irq`` follows IRQ_STATUS and IRQ_ENABLE one cycle later
     - changes at the edge that changes IRQ_STATUS and one cycle after an IRQ_ENABLE write
       (``irq <= |(irq_next & irq_enable)``)
   * - 2
     - FIT_ENERGY is the pivot of the final solve
     - of the latest solve (every solve's FINISH writes it)
   * - 3
     - DIAG_LOAD is a fraction of the largest diagonal
     - of the largest tap diagonal (``largest_tap``, as the Solver document says)
   * - 4
     - MU is a fine delay
     - a fine timing offset, the reference taken at n + MU/1024
   * - 5
     - initial estimate 16,640 cycles with 16 pauses; bound 90,272
     - 16,624 with 15 pauses (no pause follows the last token); bound 90,256
   * - 6
     - Farrow roundings below 0.4 LSB^2, weights mu^2/4, mu^4/4, mu^6/4; total about 3.5 LSB^2
       (-53.8 dB)
     - about 1.5 LSB^2 (-57 dB) at mu near 1, weights mu^2/3, 4 mu^4/3, 4 mu^6/3 and 1/12; total about 4.7
       LSB^2 (-52.5 dB), against -52.3 dB measured at MU = 1023
   * - 7
     - after a core reset only the STREAM counts were said to return to 0
     - FRAMES_DONE, SEQ_USED and CLAMP too (sequencer reset)
   * - 8
     - CLAMP holds the flags of the last frame
     - OR over the frame's three weight tables, updated when a frame completes (``clamp_frame``)
   * - 9
     - ready may fall without a beat moving
     - only at a core reset (``pcc_stream_port``)
   * - 10
     - a status copy is sent on a change or a frame end
     - and when either reset ends (``snap_dirty`` resets to 1)
   * - 11
     - no figure from commit to load
     - ready rises at the 13th ``clk`` edge after the commit's ``pclk`` edge, and the first beat can move at
       the 14th (measured)
   * - 12
     - no rule for a commit near the end of a frame
     - applies to the next frame if it reaches the core no later than 2 edges after the final solve ends
       (the idle sequencer tests ``cfg_avail`` before ENABLE, 3 edges after ``solve_done``); argued from
       the RTL, not simulated
   * - 13
     - the end of the final solve cannot be seen at a port
     - it is 4 edges before the input ports' ready rises, 13 with a waiting commit (measured); N is now
       counted between edges
   * - 14
     - no outcome for a core-side read during a solve
     - the value from before or after the solve
   * - 15
     - PHASE bits 3:0 had no encoding
     - the eleven codes of the sequencer's states
   * - 16
     - only the start of the core reset in the ``pclk`` domain was given
     - seen until 2 ``pclk`` edges after ``rst_n`` rises (``p_core_rst`` is the synchronizer's output)
   * - 17
     - no figure for the extrinsic port's opening
     - the 20th edge after ``res_last`` moves, as early as the 18th after a stall (measured)
   * - 18
     - ``presetn`` drops a pending commit
     - drops one that the core has not taken when ``presetn`` reaches the ``clk`` domain (2 edges), and a
       taken one stays in the core copy (``take_toggle`` and ``commit_seen`` are reset, ``core_set`` is not)

For item 11 a figure of 14 edges had been proposed. The bench shows 13 to the rise of ready and 14 to the
first edge at which a beat can move, and the document gives both.

Not checked
-----------

The window of item 12 and the 18-edge floor of item 17 rest on reading the RTL and the stalls runs, not
on a directed simulation. The capture window's extra edge was not produced in simulation. The monitor is
not part of the bench and is not run in CI.
