run,stage reached,period_ns,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth_first,synth,1.0,,,,,,45953,382090,first synthesis of the full RTL; 8 times the planned cell count
floorplan_first,pdn,1.0395,,,,,,45953,382090,core 396 x 396 um from the first synthesis; static IR estimate with macro power only VDD 1.39% VSS 1.53%
synth_delay,place (before repair_timing),1.0,-699.1,-2308920.2,,,,28926,252069,delay script at TAPS 6; 22410 ABC buffers removed; stopped at the first line of repair_timing
synth_area,place (before repair_timing),1.0,-405.6,-1194489.0,,,,26759,199866,area script at TAPS 6 chosen; no ABC buffers
flow_ci_real,global,1.0395,,,,,,26423,198071,make flow-ci on the full RTL in 930 s; ci_check passed
place_first,place,1.0,-180.6,-446636.2,,,,28499,222415,setup gate failed; repair on the worst 5% in 1000 moves; SLVT 0.4%; utilization 0.478
place_first,place,1.0395,-141.1,-269730.3,,,,28499,222415,same database at the base period
early_first,place,1.0395,,,,,,28499,222415,signoff --early: only sdc target/clk failed (target_ns 1.0 with no mode at 1.0 ns)
place_final,place,1.0,-328.9,-1002284.5,,,,28432,222218,make floorplan-check end to end from rtl/ in 1304 s; setup gate failed; utilization check failed (no scan yet)
place_final,place,1.0395,-289.4,-808036.5,,,,28432,222218,same database at the base period
place_r2,place,1.0,-57.9,-14190.9,,,,30063,227858,commit d570217 pipelined units; setup gate failed by 58 ps; bounded repair
place_r2,place,1.0395,-29.6,-640.4,,,,30063,227858,same database at the base period
place_r3,place,1.0,-8.3,-152.9,,,,30092,228026,full setup repair with 15 ps legalization margin; gate missed by 8.3 ps on 46 endpoints; SLVT 2.8%
place_r3,place,1.0395,31.2,0.0,,,,30092,228026,base period met after placement
scan_enable,global (stopped),,,,,,,,,timing-driven placer stuck for 25 min repairing the 27680-pin scan enable net; SE now connected at stitching through a buffer tree
place_r4,place,1.0,-23.4,-4825.6,,,,32349,230896,scan flops in 16 chains; gate missed by 23.4 ps on 391 endpoints; SLVT 2.5%; utilization 0.488
place_r4,place,1.0395,16.1,0.0,,,,32349,230896,same database at the base period
cts_first,cts (stopped),1.0,-765.3,,-804.4,,,,,always-on branch timed 250 ps early by an ideal generated clock and delayed 880 ps by the tree builder
cts_r2,cts,1.0,-80.4,-4318.2,2.5,,,,,enables of the always-on gates open to the timer; branches balanced by 21 buffers; bounded setup repair; 4713 hold buffers
cts_r2,cts,1.0395,-56.7,-250.2,2.5,,,,,same database at the base period
grt_r1,grt,1.0,-105.7,-8123.5,-1.2,0,,,,no overflow; wirelength 1738713 um; bounded repair; detailed routing not started
grt_r1,grt,1.0395,-82.0,-263.9,-1.2,0,,,,same database at the base period; signoff --early passes
cts_r3,cts,1.0,-41.2,-2396.8,1.5,,,,,clean rebuild at 13cd937; no builder latency balancing; 28 balance buffers; 36 memory gate moves; 5018 hold buffers
cts_r3,cts,1.0395,-17.5,-39.8,1.5,,,,,same database at the base period; three port registers behind ext_first and smp_first fail
grt_r2,grt,1.0,-75.1,-6142.4,-0.6,0,,,,no overflow; antenna repair finds no rule in the kit; bounded repair
grt_r2,grt,1.0395,-51.4,-116.6,-0.6,0,,,,same database at the base period; worst paths start at ext_first
drt_r1,drt,,,,,,0,,,first attempt killed by the memory limit at 42 GB; second at 6 threads converged in 7 passes (51334 5574 3040 61 8 8 0) in 7256 s; 1372793 um; 0 antenna violations
drt_r1,drt (extracted),1.0,-56.7,-767.3,-44.5,,0,,,routed database extracted with the kit's RC rules at the start of the ECO stage
drt_r1,drt (extracted),1.0395,-33.0,-59.3,-44.5,,0,,,same database at the base period; hold TNS -7978.7 ps
place_r5,place,1.0,12.8,0.0,,,,31731.2,227760,rebalanced multiplier stages (8871eac); R12 met; base period +34.0 ps
eco_r1,eco (repair),1.0395,,,,,,,,6 port registers clocked later; 1414 hold buffers for 872 endpoints; first routing attempt rerouted every net over kept wires (3.5 million violations) and was stopped
eco_r1,eco_route (stopped),,,,,,,,,2604 nets routed; passes 1585 and 303 violations; stopped in pass 3 on DRT-1231 at an unchanged net's scan input
signoff_r1,sign-off (final from drt_r1),1.0395,-191.5,,-114.4,,0,33787.8,243551,SIGNOFF FAIL; setup misses only from scan_in[15]; router 0 and DRC pass; one open net; IR VDD 3.17%; power 99.1 mW
place_ci_10032b0,place (CI),1.0,-26.9,-40.7,,,,31736.9,227980,shared carry-save modules (10032b0); only ext_first -> ext_count[11] and ext_ready fail; base period -3.2 ps
gatesim_r1,gatesim (bench of 909f371),1.0395,,,,,,,,"synthesized 33 of 44 runs pass, final 22 of 44; seeds 1 and 3 fail from the first pass after reset"
ports_r1,synth (units alone),1.0,,,,,,,,pcc_ingress and pcc_res_fifo alone at SS; input pins at most 3 cell levels (res_ready 4) with 320.4 ps worst slack; 6 levels and 48.8 ps before
synth_frames,synth,,,,,,,,212652,make synth at f51bee7 with the frame numbers and port registers; 27911 flops; 212546 cells and 27680 flops at 934b270
place_r6,place,1.0,9.7,0.0,,,,31822.0,227905,frame-number RTL (a64945c) with chain-15 scan ports on pclk; R12 met; base period +49.2 ps
cts_r4,cts,1.0,9.9,0.0,1.9,,,,,frame-number RTL with a tie cell per tied pin (c6ba9fa); base period +49.4 ps; 7016 hold buffers
grt_r3,grt,1.0395,28.4,0.0,1.5,0,,,,no overflow; 1741613 um; at 1.0 ns -11.1 ps (TNS -23.5); 407 hold buffers
random_start_r1,bench (RTL from random starts),1.0395,,,,,,,,48 of 48 runs pass at d54b724 after three bench fixes; 12 of 48 failed at c6ba9fa and the workload from seeds 1 to 3 at a64945c
tb3,bench coverage mutants,1.0395,,,,,,,,46e9251 with oddgain0; 12 runs pass in 13.3 s; lines 99.4% branches 98.6%; mutants 96.7% and 90.0% (survivors 1 97 110)
drt_r2,drt,,,,,,0,,,frame-number RTL; 7 passes (52059 5544 3174 83 8 8 0) in 7196 s at 6 threads; 1375553 um; peak 40.8 GB
drt_r2,drt (extracted),1.0395,42.6,0.0,-19.6,,0,,,routed database extracted; hold TNS -1912.6 ps; at 1.0 ns setup +3.1 ps
eco_r2,eco (repair),1.0395,,,3.0,,,,,on drt_r2: 513 hold endpoints (worst -19.6 ps) repaired to +3.0 ps with 41 hold buffers; routing stage not finished in its session
eco_r2,eco_route (extracted),1.0395,26.8,0.0,-3.9,,520,,,42470 nets rerouted beside the 41 hold buffers in 6009 s at 8 threads (peak 42.1 GB); violations 39734 2182 926 170 then 159 for 13 passes then 520; hold TNS -77.6 ps; at 1.0 ns setup -12.7 ps
eco_r2,eco_fix,1.0395,,,,,10846,,,stopped in its second pass: 4843 nets taken up around the 520 violations left 10846 after the first pass (23 min over the whole die) and 9906 at 20% of the second
eco_r3,eco_route,,,,,,,,,every net rerouted from its guides (6e6d7b9) at 4 threads beside signoff_r2; stopped by a swap watch 20 min in at 10% of the first pass; no result
signoff_r2,signoff (both modes SS TT FF),1.0395,42.6,0.0,-118.8,,0,33226,,1e36f7f on drt_r2 filled without ECO; 7213 s at -j 10; FAIL only on stale pending rows for gatesim structure crossings routing ir lvs parasitics clocks record (now removed); open size rtl slack electrical; IR VDD 1.11% VSS 2.04%; 100.6 mW
signoff_r2_confirm,signoff --only structure crossings clocks ir parasitics record,1.0395,,,,,,,,82235e4 after the stale pending rows were removed: structure crossings parasitics clocks ir pass; record errors under --only (no figures); 4497 s
hold_margin_r1,grt against rcx (drt_r2),1.0395,,,,,,,,hold slack of every endpoint under 30 ps at SS TT FF: extraction costs up to 12 ps (FF) and 15 ps (TT) on 99% of scan links and 18-27 ps on 99% of others; grt hold margin 5 -> 15 ps and cts 5 -> 10 ps
floorplan_r3,place,1.0,6.7,0.0,,,,31848.0,228349,2f7fe79 fixed outline 336.312 x 336.420 um (core 331.992 x 332.100) and FIRM pins in final order; utilization 0.507 placed and 0.520 projected; base period +46.2 ps; SLVT share 0.014; floorplan IR VDD 1.34% VSS 1.75%; floorplan-ci 30 of 30; early-ci fails only lock (limits copy older than the lock)
cts_r5,cts tree only (drt_r2 placement),1.0,-54.8,,-162.8,,,,,tree-stage variants: gates at memories and ICGx4 always-on pair 71.8 ps skew (was 136.4); branch-gate clones 137.5 ps; platform clock RC 88.6 ps; memory clock slew 69-72 ps (was 330-414)
rtl_h1,signoff --only rtl on floorplan,1.0,,,,,,52403,217920,synthesis of 4dbe295 (arrays mapped word by word; -nofsm; rename before the purge); no scan flops yet; 0 differ 1251 undecided 281 unmatched of 32053 (all u_accum behind the unnamed table register _393644_); 10 RTL and 1 netlist registers without partner; 1142 s
rtl_h2,signoff --only rtl on floorplan,1.0,,,,,,52371,217597,synthesis of 5359133 (-nordff); no scan flops yet; every rtl item passes: 31339 of 32053 registers proved and 714 product registers settled by 64 random runs of 20000 cycles with 0 differences; fails only on the stale pending row pcc:rtl; 10 RTL registers without partner (unread or merged) and none in the netlist; 1913 s
rtl_h3,signoff --only rtl on scan,1.0,,,,,,52371,217597,synthesis of 5359133 after make scan; not a judgement of the design: SI and SE of every scan flop are open until stitch so 27696 differ and 329 unmatched of 31585 (even creg_addr_q[0] whose D is a wire); 508 s
eco_r4,eco_route (first pass),1.0395,,,,,,,,incremental route of eco_r2's eco.odb with every wire and guide kept (db2bacd); stopped at the 22 GB cap 80 s into the first pass after 8 min 22 s of pin access; again with saved pin access and MALLOC_ARENA_MAX=2 stopped at 22.0 GB after 2.5 min; no result
eco_r4_regen,eco_route (test block),1.0,256.6,0.0,32.8,,0,4119,33451,pcc_regen through the kit's reference flow at FF; 29 hold buffers; violations 14 4 4 0 in 6 min 22 s at 6 threads (peak 9.2 GB against 9.8 GB for its full route); 58 nets routed; 2 kept nets changed; 39691 kept their wires
eco1g_r1_read,eco1g-report (base final database),1.0,3.1,,-118.6,,,,,timing read only at SS and FF (353d093): hold -82.0 ps at FF and -118.6 at SS from scan_in[0]; no repair; 6.4 GB 166 s
views_r1,views (base final database),1.0395,,,,,,,249105,LEF GDS netlist own SPEF SDC per mode and models at SS TT FF (45a1ec2); every read-back passes and every planted fault fails; 4.1 GB 587 s
bench_i11,signoff --only bench,1.0395,,,,,,,,cases moved to tests/cases (46f5e73): 16 of 16 items pass in 178 s; frame 89124 cycles gap 708
flow_r3a,rcx (routed on the fixed outline),1.0395,19.0,0.0,-0.0,0,0,,,synthesis 4dbe295 (no -nordff); tree 4024 hold buffers; grt 2780 hold buffers; drt 0 violations in 1:52 at 6 threads 41.7 GB; setup -0.8 ps at 1.0 ns
flow_r3b,cts,1.0,0.9,0.0,8.1,,,,,make cts from synthesis with -nordff; 3449 hold buffers at the tree stage (7016 in drt_r2); base setup +40.4 ps; stopped before global routing
flow_r3b,grt,1.0,-12.6,-37.9,5.6,0,,,,make grt THREADS=8 at 87641d7 on the tree of flow_r3b; 3364 hold buffers; base period setup +26.9 ps; 4713 s
flow_r3b,drt,,,,,,0,,,"7 passes (53010 6037 3316 57 7 7 0) in 3826 s at 12 threads; 1417340 um; peak 42.7 GB"
flow_r3b,rcx (extracted),1.0395,33.8,0.0,-3.0,,0,,,"hold -3.0 ps at SS on scan_in[13] to u_solver.entry_re[3][159]/SI; setup -5.7 ps at 1.0 ns"
signoff_r3,signoff (both modes SS TT FF),1.0395,33.8,0.0,-3.0,,0,33349,,"22d4279 on flow_r3b filled without ECO; 6392 s at -j 10; FAIL: ir (VSS 3.36%), clocks (port skew 60.1 ps), electrical (slew 0.342 ns on one 109-load net); open slack (hold -3.0 ps, 1 endpoint); size rtl goals equiv gatesim drc lvs routing pass; skew 120.3 ps, utilization 52.09%, SLVT 2.00%, idle 8.00%"
flow_r4a,place,1.0,10.1,0.0,,,,32054,229781,"make grt THREADS=8 from placement at the commit that adds a flow-only fanout limit of 48 (166 fanout violations repaired, 909 buffers in 381 nets); 266 s; utilization 0.509"
flow_r4a,cts,1.0,10.1,0.0,7.1,,,,,"gate clone u_icg_regen.u_icg_far at (258.7 187.9) for 255 registers; 3295 hold buffers; base setup +49.6 ps; 1744 s"
ir_r1,signoff ir only (flow_r3b),1.0395,,,,,,,,"bump array centred on the die (first VDD bump 5.656 5.710 um, 49 bumps a rail): VDD 0.876% VSS 0.850% against 3% (3.36% VSS on signoff_r3); floorplan estimate 0.67% / 0.75%; 1584 s"
eco1g_t1,eco1g round 1 to placement (flow_r3b),1.0,7.2,,13.6,,,,,"renamed the nine SRAM macros (naming loop did not skip macros); fixed before eco1g_t2"
eco1g_t2,eco1g round 1 to placement (flow_r3b),1.0,7.2,,13.6,,,,,"3 LVT to SLVT swaps and 1 hold buffer (4 of 240956 cells); setup -5.7 to +7.2 ps at SS; hold SS -3.0 to +13.6 ps, FF +2.1 to +5.0 ps on the estimate; not routed"
flow_r4a,grt (stopped),1.0,5.0,,-3.2,,,,,"hold margin 22 ps: 19713 endpoints under the margin against 3537 at 15 ps; stopped at the start of hold repair after 45 min (2 removed 1577 resized 5 inserted by setup repair, 272 buffers by repair_design); grt then repairs at 15 ps twice, the second pass after legalization and the incremental route"
flow_r4b,grt (failed),1.0,5.0,,,,,,,"15 ps hold margin, 3350 hold buffers, then a second hold repair after legalization and the incremental route: EST-0104 (inconsistent parasitics state) at that repair, because the always-on enables are opened in the database after the estimate; 71 min lost; grt goes back to one repair"
flow_r4,grt,1.0,-31.6,-72.9,10.7,0,,,,"make grt THREADS=12 at 15fb144 on the tree of flow_r4a; 3350 hold buffers; base period setup +7.9 ps; worst 1.0 ns path behind two placement-repair BUFx2 on u_accum lane re_select; 4490 s"
flow_r4,drt,,,,,,0,,,"7 passes (53520 5908 3447 71 10 10 0) in 4075 s at 14 threads; 1425384 um; peak 44.3 GB"
flow_r4,rcx (extracted),1.0395,25.0,0.0,1.6,,0,,,"setup -14.5 ps at 1.0 ns; own clock skew 70.7 ps at SS after extraction (120.3 on flow_r3b); not yet signed off"
regen_clone_r1,study on flow_r4 (extracted),1.0,43.8,,25.0,,,,,"regenerator clone: 255 registers, means 567.5 vs 541.9 ps at SS (25.6 ps apart, R20 bound 10 missed) and 340.3 vs 331.3 at FF; cross-gate setup +43.8 ps at 1.0 ns, hold +25.0 ps at FF; token_j 553.5 to 577.7 ps at SS"
signoff_r4p,signoff --only slack clocks electrical ir (flow_r4),1.0395,,,,,,,,"partial run at 15fb144 on flow_r4, -j 10: slack passes every item (hold and setup, both modes, SS TT FF; the pending row pcc:slack removed); electrical open on 6 slew pins at SS, worst _380917_/A1 0.356 ns; clocks and ir unfinished when the run was stopped after 52 min to land"
eco_r5,eco_route (whole block),1.0395,25.0,0.0,1.8,,0,,,"make eco and eco_route on flow_r4 with the eco stage of 0cdad30 at a 5% margin (that margin never committed): post-route repair_design, 3 buffers, 6 nets routed; 4 passes (239 145 142 0), router 35 min at 14 threads, peak 45.9 GB; setup -14.5 ps at 1.0 ns; a new BUFx2 on a scan-enable net left 0.340 ns at two clock-gate SE pins"
eco_r6,eco_route (whole block),1.0395,27.8,0.0,1.8,,0,,,"commit 0cdad30: post-route repair_design at the 20% global-route margin, 37 buffers and 1 resize on 35 nets, 71 nets routed; 4 passes (645 173 159 0), router 35 min at 14 threads, peak 44.6 GB; setup -11.7 ps at 1.0 ns; flow view has no slew, capacitance or fanout violation; final database of the base"
eco1g_t3,eco1g round 1 to placement (eco_r6),1.0,6.4,,5.0,,,,,"6 of 241169 cells: 2 LVT to SLVT swaps and 4 hold buffers; setup at SS -11.7 to +6.4 ps; hold FF +1.8 to +5.0 ps, SS +3.0 to +21.8 ps on the estimate; not routed"
signoff_r5,signoff (eco_r6 final),1.0395,27.8,,0.9,,0,33432.5,241169,"make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 at 0cdad30 on flow_r4 with eco_r6: SIGNOFF PASS pcc, 28 passed, 6418 s; hold +0.9 ps (shift FF); port-register skew 22.9 ps of 52.0; IR 0.88% VDD 0.85% VSS; own checks pass: skew 71.0 ps, idle power 7.96%, SLVT 1.75%, utilization 52.17%, scan shift and four-state pass"
ci_r6,CI on a clean clone (0cdad30),,,,,,,,,"env -i with an empty HOME: .ci/run passed in 1763 s (29 min, beside the base sign-off run); aim 20 min"
eco1g_r1,eco1g round 1 routed (on eco_r6),1.0,6.7,,5.0,,0,,241173,"round 1 of flow/eco1g.tcl in three sessions (scripts of 0cdad30): 2 LVT to SLVT swaps and 4 hold buffers (6 of 241169 cells); 13 nets routed in 4 passes (122 4 4 0), router 29.5 min at 14 threads, peak 46.6 GB; setup at SS -11.7 to +6.7 ps at 1.0 ns, hold FF +1.8 to +5.0 ps, SS +3.0 to +22.5 ps in the flow extraction; skew 70.6 ps, SLVT 1.76%, utilization 52.17%"
signoff_eco_r1p,signoff --only slack electrical frozen (eco1g_r1),1.0,6.7,,0.6,,,,,"signoff run signoff/pcc_eco.toml --only slack,electrical,frozen -j 12 on the filled round 1 (configuration of c92837b), 1657 s: slack 36 of 36 and electrical 13 of 13 pass; frozen 6 of 7: 0 changes in every kept class, the item listed failed on except eco1g_* matching no change (entry removed)"
ci_r7,CI on a clean clone (bf88e21),,,,,,,,,"env -i with an empty HOME: .ci/run passed in 1760 s (29 min, nothing else running); aim 20 min"
views_r2,views (base eco_r6 and eco1g_r1 finals),,,,,,,,,"make views and make views-faults for each revision at 7052556, 2 threads: 13.5 min and 4.2 GB each; LEF, Liberty at SS TT FF, netlist, SPEF and SDC read back clean; every planted fault caught; irq clock-to-output 497.6/368.4/293.4 ps at SS/TT/FF"
signoff_eco_r1,signoff (eco1g_r1 final),1.0,6.7,,0.58,,0,33432.8,241173,"signoff run signoff/pcc_eco.toml -j 10 --record at 7052556: SIGNOFF PASS pcc_eco, 29 passed, 7094 s, peak 32.5 GB; hold +0.58 ps (shift FF, rst_n); frozen 0 changes; port-register skew 22.9 ps of 50.0; IR 0.91% VDD 0.86% VSS; power 103.6 mW TT; eco_changed_pct 0.0025"
ci_r8,CI on a clean clone (5a3bf34),,,,,,,,,"env -i with an empty HOME: .ci/run passed in 2219 s (37 min, beside the release rebuild release_r1 in global and detailed routing); aim 20 min"
release_r1,gds (rebuild from an empty build folder),1.0395,38.1,0.0,0.4,,0,,,"clean clone of 7052556 under env -i, empty build/: make grt (2 h 31 min, 9.5 GB) then make gds (2 h 28 min, 46.6 GB); drt 8 passes to 0 in 4015 s; eco 27 buffers, eco_route 4 passes to 0; flow's extraction setup -1.4 ps at 1.0 ns, hold +0.4 ps; synthesis differs from the signed-off build in tie-net names, results differ from the tree stage on; ECO round and sign-offs not run"
release_slack_p,signoff --only slack (release_r1 base),1.0395,38.1,,-0.33,,,,,"signoff run signoff/pcc.toml --only slack -j 12 in the release clone, 2099 s: FAIL slack 35 of 36, hold/shift/FF -0.328 ps on rst_n to u_resets.u_core_clk.stage1/D, 1 of 56748 endpoints (the flow repairs hold with the functional constraints only, where rst_n hold is dropped); other corners +0.3 to +0.6 ps on scan_in[8] to u_replica.hist_diff[2][10]/SI"
hold_scope_r1,probe of the post-route hold repair (release_r1 drt.odb),1.0395,37.5,,3.25,,,,,"two OpenROAD sessions on the release clone at 7052556, nothing written: worst FF hold with the functional constraints +3.25 ps (scan_in[8], sign-off +0.3 after the ECO), so the 3 ps repair found nothing; rst_n in shift form +0.61 ps (sign-off -0.33); repair at 8 ps in shift form: 18 endpoints, 6 buffers; flow/hold_scope.tcl at adc5fab"
ci_r9,CI on a clean clone (f3d8630),,,,,,,,,"env -i with an empty HOME: .ci/run passed in 1723 s (29 min, beside the release sign-offs' last checks); stages synth 335 s, pdn 158 s, global 604 s, stitch 181 s, place 286 s; mutants 1075 s beside them; aim 20 min"
rec_frozen_eco,"signoff --only frozen,placement,goals --record (release clone pcc_eco)",1.0,,,,,,33433.6,,"two runs at adc5fab: --only frozen --record failed (record: the checks that ran gave no figure); --only frozen,placement,goals --record renewed eco_changed_pct 0.000829 (1 added, 1 resized, 0 moved), cell area, core and die area in runs/signoff.csv (commit f3d8630); goals 2 of 4 (period not measured under --only)"
release_r2,signoff --release (both revisions from the release clone),1.0395,38.1,,3.07,0,0,33433.6,241177,"release clone of release_r1 at adc5fab/f3d8630 under env -i: make gds from the eco stage (46 min, 46.1 GB; eco 18 hold buffers, eco_route 0 violations), make eco1g-rounds (45 min, 47.9 GB; 1 Vt swap, 1 buffer), make signoff-base and signoff-eco with SIGNOFF_FLAGS=--release side by side: SIGNOFF PASS pcc 28 passed, SIGNOFF PASS pcc_eco 29 passed; 1.0 GHz setup +8.9 ps hold +8.1 ps; base hold +3.07 ps (scan link to u_solver.largest_tap[25]/SI); own checks pass, idle power 7.96/7.97%; views and view faults pass; release 1.0 declared at f3d8630"
ci_r10,CI on a clean clone (1d93c36),,,,,,,,,"env -i with an empty HOME: .ci/run passed in 1855 s (31 min, alone); aim 20 min"
synth_order_r1,synth (scratch runs of flow/synth.tcl at 26b15b7),,,,,,,,217597,"12 Yosys sessions with RTLIL dumps: identical after synth, wire order differs right after splitnets (same wires; pass orders them by address); YOSYS_MAX_THREADS=1 and setarch -R each do not cure it; from the read-back RTLIL the steps repeat; sort after each splitnets gives byte-identical synth.v but 216777 cells; not in the flow"
ci_speed_r1,profile of the CI pole stages (main build databases),,,,,,,,,"per-command times: pdn check_power_grid 155 s (report only), stitch clock lookups 234 s, floorplan check lookups 168 s -> 9 s, place reports about 60 s; changed scripts give byte-identical pdn.odb, stitch.odb, scan_chains.txt and reports (aa051a8, bfb982e, 8b8a132)"
ci_r11,CI on a clean clone (8b8a132),,,,,,,,,"env -i with an empty HOME: .ci/run passed in 1376 s (23 min; two synthesis sessions beside its first minutes); synth 379 s, pdn 10 s, global 711 s, stitch 3 s, place 243 s; mutants 1166 s beside them; aim 20 min"
eco_pass2_r1,second post-route repair and ECO route (release_r2 eco_route.odb),1.0395,38.1,0.0,8.1,,0,,,"scratch folder, scripts of runs/eco_pass2_r1.patch: repair on eco.spef found 1 slew net (2 buffers, scan-enable) and 1 hold endpoint (largest_tap[25]/SI +3.066 ps; 1 buffer, worst after +8.095); eco2_route: 5 nets routed, 64 changed, 0 violations in 3052 s, router peak 47.2 GB; flow hold +8.1 ps; no sign-off, final, GDS or 1.0 GHz stage run; not in the flow"
ci_r12,CI on a clean clone (6747068),,,,,,,,,"env -i with an empty HOME: .ci/run passed in 1678 s (28 min) with two flat timing sessions beside it; synth 452 s, pdn 14 s, global 810 s, stitch 4 s, place 346 s; aim 20 min"
views_flat_r1,timing models against flat timing (release_r2 final databases),,,,,,,,,"make views-flat for base and 1.0 GHz, SS TT FF, neutral port budgets: inputs equal flat timing without derates (0.0 ps), outputs -12.6 to -9.9 ps setup and +20.8 to +45.2 ps hold at SS (one arc for early and late); with the block's derates the models are up to 73.8 ps (inputs, setup) and 89.6 ps (outputs, hold) optimistic at SS; the check fails (174 output slacks a corner outside 2 ps); listed miss"
ci_r13,CI on a clean clone (c269df3),,,,,,,,,"env -i with an empty HOME, alone: .ci/run passed in 1371 s (23 min); synth 377 s, pdn 9 s, global 647 s, stitch 3 s, place 306 s; mutants 1142 s beside them; aim 20 min not met"
ci_r14,CI on a clean clone (9ee971b),,,,,,,,,"env -i with an empty HOME, beside another job's two timing sessions: .ci/run passed in 1366 s; placement gate on the legalized stitched database (legal 7 s, no place stage); six sign-off jobs: mutants 911 s; synth 418 s, global 773 s; aim 20 min not met"
ci_r15,CI on a clean clone (483197f),,,,,,,,,"env -i with an empty HOME, beside another job's two timing sessions: .ci/run passed in 1341 s; four sign-off jobs: mutants 1185 s; synth 414 s, global 750 s, legal 6 s, early sign-off 132 s; aim 20 min not met"
ci_speed_r2,CI placement gate on the stitched placement,,,,,,,31815,,"floorplan check on release_r2 stitch.odb legalized without repair: 30 checks pass, utilization 0.507, 0.522 projected with growth 1.051; global placement at 4 threads 625 s byte-identical to 8; synthesis profile synth 257 s abc 78 s opt 55 s"
views_derate_r1,derated timing model pair against flat timing (release_r2 final databases),,,,,,,,,"make views-pair, views-check, views-faults and views-flat for base and 1.0 GHz, SS TT FF at 0926bb4: late and early models measured on the flat block with its derates at the seven loads of the axis; the measurement without derates equals the tool's checks and clock tree within 0.010 ps; against flat timing with derates at other budgets and at 2 to 64 fF the pair is within 0.01 ps except at 4 fF (-1.70 ps setup, +1.50 ps hold at SS), all passing at 2 ps; instance derate 1.0 under a derated top equals no derate; views-flat still fails on the tool's models (listed miss)"
ci_r16,CI on a clean clone (ea29692),,,,,,,,,"env -i with an empty HOME, beside a global route at 12 threads of another build: .ci/run passed in 1377 s; synth 428 s, global 749 s, legal 9 s, early sign-off 165 s; mutants 1242 s; aim 20 min not met"
next_r1,candidate branch next (09755f2 and e402749) to global route; stopped,1.0,-57.8,-11610.6,,0,,32123.7,230913,"synthesis sorted after both splitnets: 216777 cells, repeatable byte for byte; placement setup at 1.0 ns -19.4 ps (release +10.1); tree stage first stopped on EST-0104 in hang_upper_sinks, fixed in e402749, then 2462 s; clone 557.6 ps against its gate's 556.7 ps at the estimate; global route -59.2 ps before repair, -57.8 ps after with a 5 ps margin; stopped, not routed"
synth_order_r2,synthesis sorted after the mapping only,,,,,,,,217597,"two runs byte-identical; same cells as release_r2; 802 lines differ from release_r2 synth.v (buffer pairing of insbuf); in the flow on main"
ci_r17,CI on a clean clone (8df8124),,,,,,,,,"env -i with an empty HOME, beside another build's placement and tree stage: .ci/run passed in 1308 s; synth 371 s (synth.v byte-identical to synth_order_r2 S2a), global 731 s, legal 6 s, early sign-off 171 s; mutants 1182 s; floorplan to stitch databases byte-identical to next_r2's; aim 20 min not met"
next_r2,candidate branch next (81211b5) to global route,1.0,-28.3,-496.0,11.2,0,,,,"synthesis byte-identical to synth_order_r2; databases to stitch byte-identical to ci_r17; placement +10.1 ps at 1.0 ns as release; tree stage: clone balanced to its own gate, 10.3 ps before it at SS by the estimate, 9 balance buffers against 17, register mean 583.7 ps against 611.7; after repair setup +10.8 ps at 1.0 ns, +50.3 ps at 1.0395, hold +5.5 ps, 3263 hold buffers; global route 5056 s: -28.3 ps at 1.0 ns (release -1.4), +11.2 ps at 1.0395 (release +38.1), hold +11.2 ps, 3388 hold buffers; not detail-routed"
ci_r18,CI on a clean clone (ca3fd4b),,,,,,,,,"env -i with an empty HOME, alone on a replaced host: .ci/run passed in 1891 s; synth 594 s, global 994 s, legal 10 s, early sign-off 256 s; bench 705 s, coverage 1007 s, mutants 1691 s; CI-relevant files unchanged since ci_r17 (1308 s), so the host is about 45% slower; aim 20 min not met"
