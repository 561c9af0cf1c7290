# PCC: paired-carrier canceller

PCC is one slice of a satellite hub modem. The hub transmits and receives in one transponder band, so its own
carrier lies under the remote terminal's. PCC holds one frame (4,096 symbols at two samples per symbol),
regenerates the hub's own signal from the symbols it sent, fits a replica of it by weighted least squares and
sends the frame less the replica to the LDPC decoder. Between decoder passes it refines the fit by
expectation-maximization from the decoder's extrinsics. It is one flat ASAP7 block, `pcc`, with nine SRAM macros,
written in SystemVerilog and implemented with the project's own Yosys and OpenROAD scripts.

![Routed block](runs/routed.png)

*Run `flow_r4` (commit 15fb144, final synthesis): the block routed in detail with no violation on the
fixed outline, 336.312 x 336.420 um. The grey bars are the
nine SRAM macros (frame banks south-west, moment banks south-east, correlation and own-symbol banks north).
Registers are coloured by unit: accumulators blue, solver red, regenerator green, replica orange, soft
mapper purple, APB brown, input ports pink; other cells are light grey. Drawn by
`scripts/layout_boxes.tcl` and `scripts/layout_png.py`.*

## Targets and results

Figures come from the commit that the run names. Only the sign-off command's SIGNOFF PASS signs the block
off, and the block is not signed off. The last full sign-off run, `signoff_r3` (`runs/signoff_r3.rst`, its
figures in `runs/signoff.csv`), was `make signoff` on commit 22d4279, on the routed database of
`flow_r3b` (the fixed outline and the final synthesis, filled without a timing ECO). It ends SIGNOFF FAIL:
24 checks pass, among them size, rtl and the die-area goal; ir, clocks and electrical fail and slack is
open, each on one cause listed below and in `signoff/pending`.

After that run the flow changed (bump array centred on the die, a fanout limit in the placement repair,
the regenerator's gate clone in the tree stage) and the block was routed again as `flow_r4` on commit
15fb144 (`runs/flow_r4.rst`): no router violation, skew 70.7 ps after extraction, hold +1.6 ps and base
setup +25.0 ps in the flow's extraction. No full sign-off run has judged `flow_r4` yet; rows that name
it give the flow's own figures.

### Base revision at 962 MHz

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame throughput | at most 91,000 cycles (`bench_frame_cycles`) | 89,124 cycles | `signoff_r3` (22d4279) |
| Inter-pass gap | at most 1,000 cycles | 708 cycles | same |
| Bench, twelve runs, bit-exact against the model | all pass, under 40 s together | all pass | `signoff_r3`; 13.3 s in `tb3` (46e9251) |
| Coverage, lines and branches | 90% each | pass (99.43% and 98.65% on `signoff_r2`) | `signoff_r3` |
| Mutants | 85% of 30 and 70% of 20 caught | pass (96.7% and 90.0% on `signoff_r2`; survivors argued in `doc/verification.rst`) | `signoff_r3` |
| No control output unknown after reset (four-state) | none | none | own check beside `signoff_r3`; CI |
| Bench from random starts on the RTL | all pass | 48 of 48 | `random_start_r1` (d54b724) |
| Gate-level runs from random starts | all pass | all pass on the synthesized and the final netlist | `signoff_r3` |
| Final netlist against the synthesized one | equal | equal | `signoff_r3` |
| Final netlist against the RTL | equal | every register proved (8,374 of 30,564 unproved on `signoff_r2`, fixed in synthesis, `runs/rtl_r3.rst`): met | `signoff_r3` |
| Crossings | listed and structured | pass | `signoff_r3` |
| Size | about 220,000 cells, corrected at the first synthesis from about 50,000 (`doc/plan.rst`, Tap count); ceiling 440,000 | 217,351: met | `signoff_r3` |
| Tap count L | 6 to 10, nearest the planned size | 6 | `runs/taps.rst` |
| Full scan in 16 chains, one domain each | 16 chains | 16 chains, longest 1,786 flops; shift simulation passes through every chain | own check beside `signoff_r3` |
| Setup at an ideal 1.0 ns clock after placement, with scan (R12) | at least 0 ps | +9.7 ps: met | `place_r6` (8867ada) |
| Setup at 1.0395 ns, both modes, SS, TT and FF | at least 0 ps | +33.8 ps at SS: met (-5.7 ps at 1.0 ns in the flow's extraction); on the rebuild `flow_r4`, +25.0 ps in the flow's extraction (-14.5 ps at 1.0 ns), not yet signed off | `signoff_r3`; `flow_r4` (15fb144) |
| Hold, both modes, SS, TT and FF | at least 0 ps | -3.0 ps at SS on `signoff_r3` (`scan_in[13]`); on `flow_r4` +1.6 ps in the flow's extraction and sign-off's slack check passes every item: met | `signoff_r4p` (15fb144) |
| Port registers against the mean clock arrival | within 5% of the period | 60.1 ps at SS and 54.9 ps at TT against 52.0 ps on 2 of 170 (`u_regen.token_j`): missed | `signoff_r3` |
| Clock slew | at most 60 ps | pass | `signoff_r3` |
| Clock skew over every sink of clk | at most 80 ps | 70.7 ps after the flow's extraction (registers 560.1 to 630.9 ps at SS, latest `u_accum.g_lane[9]...term[14]`, earliest `u_ingress.r0_q[8]`): met (120.3 ps on `flow_r3b`) | own figure on `flow_r4` (15fb144) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | slew up to 0.342 ns against 0.32 ns on 29 loads of one 109-load net at SS: missed; the flow now repairs with a fanout limit of 48, not yet signed off | `signoff_r3` |
| Global routing overflow | none | none | `flow_r3b`; `flow_r4` |
| Routing, DRC, LVS, extraction | clean | pass; the router ends with 0 violations (also on `flow_r4`, 7 passes, 68 min) | `signoff_r3`; `flow_r3b`, `flow_r4` |
| Static IR drop per rail, bump feed points at 50 um | at most 3% | 3.36% on VSS at the east edge on `signoff_r3` (VSS bumps off the die); with the bump array centred on the die, 0.88% VDD and 0.85% VSS in sign-off's IR check alone on the same database | `signoff_r3`; `ir_r1` (8af7d32) |
| Power at the workload | (reported) | 100.64 mW at 962 MHz, TT | `signoff_r3` |
| Standard-cell idle power | at most 15% of full load | 8.00% | own check on `flow_r3b`'s final database |
| SLVT share | at most 24% at the base | 2.00% | same |
| Utilization | 50 to 54% | 52.09% | same |
| Outline at 52% utilization | die at most 113,150 um2 (goal in the limits) | 336.312 x 336.420 um (113,142 um2), every bus in bit order: met | `signoff_r3` |

### 1.0 GHz revision (timing ECO of the base)

The 1.0 GHz revision is a scripted timing ECO on the base's routed database (`flow/eco1g.tcl`, `make
eco1g`, sign-off configuration `signoff/pcc_eco.toml`). It is not signed off and release 1.0 is not
declared: no round has been routed. The only round so far was judged at its placement on `flow_r3b`'s
routed database and extraction (`runs/eco1g_t1.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 1.0 ns, both modes, SS, TT and FF | at least 0 ps | -5.7 ps at SS before the round; +7.2 ps after it on the placement estimate (3 LVT cells to SLVT); not routed, not signed off | `eco1g_t2` (8af7d32) |
| Hold at 1.0 ns | at least 0 ps | +13.6 ps at SS and +5.0 ps at FF on the estimate after one hold buffer; not signed off | same |
| Instances changed against the base | at most 4% | 4 of 240,956 (0.00%) | same |
| SLVT share | at most 28% | 2.01% | same |
| Clock skew, idle power, utilization, equivalence | as the base | not measured on an ECO database | none |

## RTL freeze

The RTL is frozen at commit a64945c, and `rtl/` has not changed since. The netlist-to-RTL miss of
`signoff_r2` was in synthesis, not in the RTL: packed register arrays, recoded state machines and flops
named after aliases paired registers wrongly by name (`runs/rtl_r3.rst`). The outline is fixed at a die
of 336.312 x 336.420 um around a core of 331.992 x 332.100 um, and the pins in their final order
(`doc/floorplan.rst`).

## What is closed and what is open

Figures here come from `signoff_r3` on commit 22d4279 and the own checks beside it, and from the rebuild
`flow_r4` (commit 15fb144) where named.

Closed: the specification (`doc/`), the bit-exact model, every unit at full size, the testbench with
twelve runs that pass bit for bit, also from random starts and at gate level, coverage and mutants, the
four-state reset run, the constraints in both modes, the flow from synthesis to GDS with a saved database
after each stage, the scan shift simulation through every chain, the size under the corrected limits,
the floorplan on the fixed outline with the final pin order and its CI check (die-area goal met), the
synthesis that keeps register names (every register proved equal to the RTL), setup at the base period,
utilization, SLVT share, idle power, routing, DRC and LVS, the clock skew figure (70.7 ps on `flow_r4`),
the incremental ECO routing on a 33,451-cell test block (`runs/eco_r4.rst`), the hand-off views (`make
views`, `runs/views_r1.rst`), the 1.0 GHz revision's sign-off configuration and ECO round script, and
`doc/integration.rst`.

Open, each in `signoff/pending` with its figure and cause:
- Slew: one 109-load net in `signoff_r3`; the flow now keeps a fanout limit of 48, and on `flow_r4` the
  partial sign-off run `signoff_r4p` finds 6 other pins over at SS (worst 0.356 ns against 0.32 ns,
  `_380917_/A1`), cause not yet traced. The same run passes every slack item (setup and hold, both
  modes, SS, TT and FF), so the hold row is closed on `flow_r4`.
- Port-register skew, 60.1 ps against 52.0 ps in `signoff_r3`: the regenerator's east registers, which
  the gate clone of `flow_r4` now clocks (skew 70.7 ps over every sink), not yet judged by sign-off.
  Review row R20 stays open: on `flow_r4` the cross-gate paths meet setup at 1.0 ns and hold at FF, but
  the clone's registers arrive 25.6 ps after the main gate's at SS against a bound of 10 ps
  (`runs/regen_clone_r1.rst`).
- VSS IR drop: 3.36% in `signoff_r3`; with the bump array centred, sign-off's IR check alone passes on the
  same database (0.88% and 0.85%, `runs/ir_r1.rst`), and the row stays until a full run passes it.
- The timing ECO has not reached a routed database of the whole block.
- The 1.0 GHz revision: one round judged at placement on `flow_r3b` (4 cells changed, setup +7.2 ps on
  the estimate, `runs/eco1g_t1.rst`); on `flow_r4` setup at 1.0 ns is -14.5 ps in the flow's extraction.
  No round is routed, and release 1.0 is not declared.
- CI passed on a clean clone at commit 7775ce0 in 1,761 s (29 minutes, beside a global route); the aim is
  20 minutes. Later commits change the global-route stage, which CI does not run, a study script, the
  documents and the records.

## Running it

You need the tools installed on the design machine: Verilator 5, Icarus Verilog 13, Yosys 0.69 with
`read_slang`, OpenROAD, KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS signs the block off.

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the model self-tests, checks that `tests/cases/` is what `model/gen.py` and `tests/gen_cases.py` write, runs the
four-state reset check, runs `signoff run signoff/pcc.toml --only lock,design,bench,coverage,mutants`,
takes the flow through global placement and scan stitching (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), runs `signoff run --early` on the placed database,
and checks the floorplan and scan targets on the legalized placement.

Other targets: `make synth`, `floorplan`, `pdn`, `ir`, `scan`, `global`, `stitch`, `place`, `cts`, `grt`,
`drt`, `rcx`, `eco`, `eco_route`, `final` and `gds` (each stage saves a database or extraction under
`build/pcc/` and reruns only when the content of its inputs changes; `final` fills the database that
`FINAL_SOURCE` names: `drt` by default, or `eco_route`), `make figures` (the own figures on a database, `FIGURE_DB=...`), `make unit`,
`make model`, `make random-start` (the bench from random starts) and `make signoff` (`SIGNOFF_FLAGS=--record` adds its row to `runs/signoff.csv`), which rebuilds the block to GDS, runs the whole sign-off and then the own
checks (four-state run, scan shift simulation, figures). `scripts/scan_shift/run.sh` runs the scan shift
simulation on any database (`SCAN_DB=...`). `make power-sources` writes the bump feed points from the power
grid, `make power-sources-check` compares them with the committed file, `make outline` writes the
outline and pin table of the final database and the pin order table of `doc/integration.rst`, and
`make picture-routed` draws the routed block. `make views` writes the hand-off views of the final
database into `build/pcc/views` and reads each one back (`REVISION=eco` for the ECO revision's), and
`make eco1g` runs one round of the 1.0 GHz ECO (`ECO_ROUND=N`) into `build/pcc_eco`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the behavioural SRAM and clock-gate models |
| `model/` | the bit-exact reference model and the generator of the bench's frames |
| `tests/cases/` | frames and expected results written by `model/gen.py` and `tests/gen_cases.py` |
| `tests/unit/` | a bench for each unit |
| `tests/fourstate/` | the four-state reset run in Icarus |
| `scripts/` | the floorplan and scan check, the scan shift simulation, the own figures, the layout picture |
| `flow/` | one script per stage from synthesis to GDS, and the constraints |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification (`plan.rst`), the interface, each unit's arithmetic, the floorplan, the integration guide, the review table |
| `runs/` | the table of runs and a record of each run that decided something |
