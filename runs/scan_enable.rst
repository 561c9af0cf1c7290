Scan enable net in global placement
===================================

The first run with scan flops (``make stitch THREADS=8``) connected every flop's SE pin to ``scan_en`` in
``flow/scan.tcl``, ahead of global placement. The timing-driven placer then stayed in its first repair for
over 25 minutes, against about 10 minutes for the whole stage before scan. A stack sample of the
process showed it inside ``RepairDesign::repairNet`` and ``EstimateParasitics::updateParasitics``, so each
buffer that repair put on the 27,680-pin net made it estimate that net again::

   #5  est::EstimateParasitics::estimateWireParasiticSteiner(...)
   #7  rsz::RepairDesign::repairNet(...)
   #11 gpl::TimingBase::executeTimingDriven(bool)

The run was stopped. SE now stays open until the chains are stitched after global placement, and
``flow/stitch.tcl`` builds the enable tree along the chains: one BUFx4 a chain and one BUFx2 for each 24
consecutive flops of that chain, placed at the centre of what it drives. Repair then sees no net with more
than a few dozen pins.

scan_en is held by case analysis in both modes, so the tree carries no timed path. Only its slew,
capacitance and fanout are checked.
