Hand-off views of both revisions (views_r2)
=============================================

``make views`` and ``make views-faults`` ran on commit 7052556 for each revision, one after the other, at
two OpenROAD threads, beside the sign-off run of the 1.0 GHz revision and the first stages of the release
rebuild:

* base: ``build/pcc/final.odb`` (sha256 d0d47a0c), the filled database of ``eco_r6`` that ``signoff_r5``
  signed off, with ``clk`` at 1.0395 ns;
* 1.0 GHz revision (``REVISION=eco``): ``build/pcc_eco/final.odb`` (sha256 1a0dfa99), the filled
  round 1 of ``eco1g_r1``, with ``clk`` at 1.0 ns.

Each ``make views`` took 13 min 30 s at a peak of 4.2 GB (``/usr/bin/time``), and each
``make views-faults`` about 2 min 20 s at 1.8 GB. Every step ran in an OpenROAD session of its own, and
each timing model in a session with only its corner loaded.

Read-back
---------

Both revisions gave the same counts, apart from the instance count and the clock period:

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Base
     - 1.0 GHz revision
   * - LEF abstract
     - OpenROAD with the kit's technology LEF
     - 265 ports of 265, 293 pin shapes, 15 obstructions, 336.312 x 336.420 um as the database: PASS
     - the same: PASS
   * - Liberty at SS, TT and FF
     - OpenSTA
     - 265 ports; 174 setup, 170 hold and 87 clock-to-output arcs each: PASS
     - the same: PASS
   * - Verilog netlist with the SPEF and each mode's SDC
     - OpenSTA
     - 249,837 instances as the database; no driver with loads lacks parasitics; ``clk`` 1,039.5 ps in
       ``func``, 10 ns in ``shift``: PASS
     - 249,841 instances; ``clk`` 1,000 ps in ``func``: PASS

The clock-to-output of ``irq`` at the smallest load, first entry of its table, shows that each model
holds its own corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Base
     - 1.0 GHz revision
   * - SS
     - 497.6 ps
     - 497.5 ps
   * - TT
     - 368.4 ps
     - 368.3 ps
   * - FF
     - 293.4 ps
     - 293.3 ps

The Liberty files give ``VDD`` and ``VSS`` as plain inputs (``write_timing_model``); the check lists
them apart, and the integration guide says to connect them as supplies. ASAP7 has one set of extraction
rules, so the TT and FF SPEF files are copies of the SS one.

Faults
------

``make views-faults`` broke one copy of each view and ran its check, which had to fail. For both
revisions every fault was caught::

   faults: caught, check_lef: FAIL port smp_valid is missing
   faults: caught, check_lib: FAIL port pclk is missing
   faults: caught, check_netlist: FAIL the netlist has 249836 instances, the database 249837
   faults: caught, check_netlist: FAIL apb_paddr[10] drives 1 loads without parasitics
   faults: caught, check_netlist: FAIL shift: clk period 5000.000000 ps, not 10000
   faults: PASS, every fault caught

(the instance counts of the 1.0 GHz revision read 249840 and 249841). The views are build outputs in
``build/pcc/views`` and ``build/pcc_eco/views``, and are not committed.
