Port registers on the streams
=============================

Runs ``cts_r3`` and ``grt_r2`` failed setup at the base period on three port registers, with paths from
``ext_first`` and ``smp_first`` through about twelve gates to ``u_ingress.ext_count[11]``, ``ext_ready``
and ``smp_ready``. The take select of each input port was a function of the pins, and area mapping
shared the beat counter's carry chain with it, so the pins reached the counters, the ready flops, the
memory write strobes and the soft mapper's input register.

The ports were rebuilt with the frame numbers (commit f51bee7). Each input port now registers its pins in
every cycle, with only valid AND ready in front of the register, and on the extrinsic port the tag
compare, registered as a frame half and a pass half. The keep decision, the beat count and the memory
writes run a cycle later from flops, and ready looks one beat ahead from registered comparisons of the
count. On the residual port, ``res_ready`` only selects the port register's next value, and a skid
register behind it catches the sample that the FIFO hands over while the port register is held.

Each unit was synthesized alone with the commands of ``flow/synth.tcl`` (top set to the unit) and timed in
OpenSTA at SS with an ideal 1.0 ns clock, 30 ps setup uncertainty, 5% derates, a BUFx2 driver on every
input, 4 fF on every output, input delays of 40% (``smp_*``, ``ext_*``, ``res_ready``) and 50%
(``sym_*``) and output delays of 45%. The "before" columns are the same units at commit 934b270. The
scripts were kept in the build folder and are not part of the flow.

Worst input path before and after (``pcc_ingress``)::

   before  smp_first -> AOI21 -> NOR2 (fanout 61, 260 ps) -> AND5 -> AND5 -> AND5 -> NOR3 -> smp_count[12]/D
           slack 48.8 ps
   after   sym_valid -> OA211 -> OA211 -> NOR2 -> sym_ready/D   slack 354.9 ps

.. list-table:: Input pins, units alone at 1.0 ns
   :header-rows: 1

   * - Pins
     - Cell levels before
     - Slack before (ps)
     - Registers reached before
     - Cell levels after
     - Slack after (ps)
     - Registers reached after
   * - ``smp_valid``, ``smp_first``
     - 6
     - 48.8
     - counter, hunt, ready, write index and data, bank write enables
     - 3 and 0
     - 454.0
     - ``smp_ready``, moved flag, ``smp_port_first``
   * - ``sym_valid``, ``sym_first``
     - 6
     - 93.4
     - counter, hunt, ready, write strobes, beat and data
     - 3 and 0
     - 354.9
     - ``sym_ready``, moved flag, ``sym_port_first``
   * - ``ext_valid``, ``ext_first``
     - 6
     - 249.1
     - counter, hunt, ready, ``xfer_done``, ``xin_valid``, LLR registers
     - 2 and 0
     - 509.0
     - ``ext_ready``, moved flag, ``ext_port_first``
   * - ``ext_frame``, ``ext_pass``
     - (new)
     -
     -
     - 2
     - 479.7
     - the two tag-match flops
   * - ``smp_data``, ``sym_data``, ``ext_data``, ``smp_frame``, ``sym_frame``
     - 1 to 2
     - 430.8
     - write data registers
     - 0
     - 452.1
     - port registers
   * - ``res_ready``
     - 7
     - 274.7
     - read pointer, credit count, ``res_room``, port register, ``pass_done``
     - 4
     - 320.4
     - port register, skid valid flag, ``pass_done``

Every output pin is driven by a flop through the inverter that follows the kit's QN-only flop, with
at least 396.9 ps of slack after (``res_valid``) and 415.3 ps before. ``res_ready`` still passes four
levels, because ABC merges the 2:1 select with the choice between the skid register and the FIFO head.
Its select net has 47 loads unbuffered, which placement will buffer.

The netlists carry no buffers, since the area mapping inserts none. Inside ``pcc_res_fifo`` the read
pointer drives the 32-entry read mux with up to 549 loads, and those register-to-register paths read
-3,541 ps before and -5,545 ps after. They are the same structure in both, with the head now also
loading the skid register. ``repair_design`` buffers them in the placed flow, and none of the paths that
``cts_r3`` and ``grt_r2`` name lies in this unit. The ingress's worst
register-to-register path is 136.0 ps (120.9 ps before).

The whole block synthesized with ``make synth`` gives 212,652 cells and 27,911 flops, against 212,546
and 27,680 for commit 934b270 synthesized the same way. The extra flops are the port registers, the
frame-number and drop registers, the skid register and the STREAM snapshot.

The top testbench on commit 934b270 does not drive the new ports, so its eleven runs were repeated from a
copy in the build folder that drives the frame numbers from the source's frame index, returns each
transfer's frame and pass as its tag, and checks ``res_first``, ``res_frame`` and ``res_pass`` on every
residual. The workload run gives ``FIGURE frame_cycles 89124`` and ``FIGURE gap_cycles 708``, as before.
Ten runs pass. The ``apb`` run fails on one check, which expects address 0x114 to be unmapped, where the
specification now places STREAM.

Not checked here: the placed, clock-tree and routed timing of the new ports (no physical stage was run),
the scan shift simulation (it needs a layout database), and the drop cases in the top testbench, which
its own branch adds.
