# PCC: paired-carrier canceller

PCC is one slice of a satellite hub modem. The hub transmits and receives in one transponder band, so its own
carrier lies under the remote terminal's. PCC holds one frame (4,096 symbols at two samples per symbol),
regenerates the hub's own signal from the symbols it sent, fits a replica of it by weighted least squares and
sends the frame less the replica to the LDPC decoder. Between decoder passes it refines the fit by
expectation-maximization from the decoder's extrinsics. It is one flat ASAP7 block, `pcc`, with nine SRAM macros,
written in SystemVerilog and implemented with the project's own Yosys and OpenROAD scripts.

![Routed block](runs/routed.png)

*Run `flow_r4` (commit 15fb144, final synthesis): the block routed in detail with no violation on the
fixed outline, 336.312 x 336.420 um; the signed-off final database (`eco_r6`) adds 37 buffers to it after
routing, which the picture does not show. The grey bars are the
nine SRAM macros (frame banks south-west, moment banks south-east, correlation and own-symbol banks north).
Registers are coloured by unit: accumulators blue, solver red, regenerator green, replica orange, soft
mapper purple, APB brown, input ports pink; other cells are light grey. Drawn by
`scripts/layout_boxes.tcl` and `scripts/layout_png.py`.*

## Targets and results

Figures come from the commit that the run names. Only the sign-off command's SIGNOFF PASS signs a
revision off.

**The base revision at 962 MHz is signed off.** Run `signoff_r5` (`runs/signoff_r5.rst`, figures in
`runs/signoff.csv`) was `make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10` on commit 0cdad30:
`SIGNOFF PASS pcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and
every own check beside it passes. Its database is the rebuild `flow_r4` (commit 15fb144,
`runs/flow_r4.rst`) after the post-route slew repair and incremental routing `eco_r6`
(`runs/eco_r5.rst`). The clean rebuild of both revisions from an empty build folder, which release 1.0
needs, has not been run.

**The 1.0 GHz revision is signed off.** Run `signoff_eco_r1` (`runs/signoff_eco_r1.rst`) was
`signoff run signoff/pcc_eco.toml -j 10 --record` on commit 7052556, on round 1 of the ECO (`eco1g_r1`):
`SIGNOFF PASS pcc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`.

**Release 1.0 is not declared.** Both sign-offs ran on databases that this build made stage by stage;
the one `make signoff` from an empty build folder, which rebuilds both revisions and signs both off, has
been started (run `release_r1`, commit 7052556): the base is rebuilt to GDS, and the ECO round and the
sign-off runs on the rebuild have not run (see What is closed and what is open).

### Base revision at 962 MHz

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame throughput | at most 91,000 cycles (`bench_frame_cycles`) | 89,124 cycles | `signoff_r5` (0cdad30) |
| Inter-pass gap | at most 1,000 cycles | 708 cycles | same |
| Bench, twelve runs, bit-exact against the model | all pass, under 40 s together | all pass | `signoff_r5`; 13.3 s in `tb3` (46e9251) |
| Coverage, lines and branches | 90% each | pass (99.43% and 98.65% on `signoff_r2`) | `signoff_r5` |
| Mutants | 85% of 30 and 70% of 20 caught | pass (survivors argued in `doc/verification.rst`) | `signoff_r5` |
| No control output unknown after reset (four-state) | none | none | own check beside `signoff_r5`; CI |
| Bench from random starts on the RTL | all pass | 48 of 48 | `random_start_r1` (d54b724) |
| Gate-level runs from random starts | all pass | all pass on the synthesized and the final netlist | `signoff_r5` |
| Final netlist against the synthesized one | equal | equal | `signoff_r5` |
| Final netlist against the RTL | equal | pass; 1,266 of 89,805 compare points rest on 20,000 random cycles and are not proved (the command's note) | `signoff_r5` |
| Crossings | listed and structured | pass | `signoff_r5` |
| Size | about 220,000 cells, corrected at the first synthesis from about 50,000 (`doc/plan.rst`, Tap count); ceiling 440,000 | 217,351: met | `signoff_r5` |
| Tap count L | 6 to 10, nearest the planned size | 6 | `runs/taps.rst` |
| Full scan in 16 chains, one domain each | 16 chains | 16 chains, longest 1,786 flops; shift simulation passes through every chain | own check beside `signoff_r5` |
| Setup at an ideal 1.0 ns clock after placement, with scan (R12) | at least 0 ps | +9.7 ps: met | `place_r6` (8867ada) |
| Setup at 1.0395 ns, both modes, SS, TT and FF | at least 0 ps | +27.8 ps at SS: met (-11.7 ps at 1.0 ns in the flow's extraction) | `signoff_r5` |
| Hold, both modes, SS, TT and FF | at least 0 ps | +0.9 ps (shift mode, FF, `rst_n`); +1.7 ps in functional mode at FF: met | `signoff_r5` |
| Port registers against their mean clock arrival | within 5% of the period | 22.9 ps at SS against 52.0 ps, 0 of 170 over: met | `signoff_r5` |
| Clock slew | at most 60 ps | 28.4 ps: met | `signoff_r5` |
| Clock skew over every sink of clk | at most 80 ps | 71.0 ps after extraction (registers 560.4 to 631.4 ps at SS): met | own figure beside `signoff_r5` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over; worst slew 0.306 ns against 0.32 ns at SS: met | `signoff_r5` |
| Global routing overflow | none | none | `flow_r4` |
| Routing, DRC, LVS, extraction | clean | pass; the router ends with 0 violations (`flow_r4`, 7 passes; `eco_r6`, 4 passes) | `signoff_r5` |
| Static IR drop per rail, bump feed points at 50 um | at most 3% | VDD 0.88%, VSS 0.85%: met | `signoff_r5` |
| Power at the workload | (reported) | 100.8 mW at 962 MHz, TT | `signoff_r5` |
| Standard-cell idle power | at most 15% of full load | 7.96% | own check beside `signoff_r5` |
| SLVT share | at most 24% at the base | 1.75% | same |
| Utilization | 50 to 54% | 52.17% | same |
| Outline at 52% utilization | die at most 113,150 um2 (goal in the limits) | 336.312 x 336.420 um (113,142 um2), every bus in bit order: met | `signoff_r5` |

### 1.0 GHz revision (timing ECO of the base)

The 1.0 GHz revision is a scripted timing ECO on the base's routed database (`flow/eco1g.tcl` and
`flow/eco1g_route.tcl`, `make eco1g`, sign-off configuration `signoff/pcc_eco.toml`). Round 1 ran on the
signed-off base and was routed with no violation (`eco1g_r1`, `runs/eco1g_r1.rst`, scripts of 0cdad30):
2 cells swapped from LVT to SLVT on the one failing path and 4 hold buffers. `signoff_eco_r1` signed it
off at 1.0 ns.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 1.0 ns, both modes, SS, TT and FF | at least 0 ps | +6.7 ps at SS: met (-11.7 ps before the round, flow's extraction) | `signoff_eco_r1` (7052556) |
| Hold at 1.0 ns, both modes, SS, TT and FF | at least 0 ps | +0.58 ps (shift mode, FF, `rst_n`); +5.0 ps in functional mode at FF: met | same |
| Port registers against their mean clock arrival | within 5% of the period | 22.9 ps at SS against 50.0 ps, 0 of 170 over: met | same |
| Slew, capacitance, fanout; clock slew | limits as the base | 0 pins over, worst slew 0.306 ns; clock slew 28.4 ps: met | same |
| Static IR drop per rail | at most 3% | VDD 0.91%, VSS 0.86%: met | same |
| Power at the workload | (reported) | 103.6 mW at 1.0 GHz, TT | same |
| Frozen: function, outline, pins, macros, clock tree | no change | 0 changes in logic, pins, pin order, outline, clock tree and placement; `rtl` and `equiv` pass | same |
| Instances changed against the base | at most 4% | 6 of 241,169 standard cells (0.0025%; fill, taps and macros aside): 4 added, 2 resized, none moved | `eco1g_r1`; `signoff_eco_r1` |
| SLVT share | at most 28% | 1.76% | own figure, `eco1g_r1` |
| Clock skew over every sink of clk | at most 80 ps | 70.6 ps at SS | same |
| Utilization | 50 to 54% | 52.17% | same |
| Standard-cell idle power | at most 15% of full load | 7.97% | same |

## RTL freeze

The RTL is frozen at commit a64945c, and `rtl/` has not changed since. The netlist-to-RTL miss of
`signoff_r2` was in synthesis, not in the RTL: packed register arrays, recoded state machines and flops
named after aliases paired registers wrongly by name (`runs/rtl_r3.rst`). The outline is fixed at a die
of 336.312 x 336.420 um around a core of 331.992 x 332.100 um, and the pins in their final order
(`doc/floorplan.rst`).

## What is closed and what is open

Figures here come from `signoff_r5` on commit 0cdad30 for the base and `signoff_eco_r1` on commit 7052556
for the 1.0 GHz revision, and from the own checks beside them, unless another run is named.

Closed: the specification (`doc/`), the bit-exact model, every unit at full size, the testbench with
twelve runs that pass bit for bit, also from random starts and at gate level, coverage and mutants, the
four-state reset run, the constraints in both modes, the flow from synthesis to GDS with a saved database
after each stage, the scan shift simulation through every chain, the size under the corrected limits,
the floorplan on the fixed outline with the final pin order and its CI check, the synthesis that keeps
register names, the post-route repair and the incremental routing of the whole block (`runs/eco_r5.rst`),
the base revision's sign-off (SIGNOFF PASS with every own figure met, `runs/signoff_r5.rst`), the 1.0 GHz
revision's sign-off (SIGNOFF PASS, `runs/signoff_eco_r1.rst`, with its own figures met), the hand-off
views of both final databases, each read back by the tool that consumes it and each check seen to fail on
a broken view (`runs/views_r2.rst`), and `doc/integration.rst`. `signoff/pending` is empty.

Open:
- Release 1.0 is not declared. Run `release_r1` rebuilt the base from an empty build folder in a clean
  clone of commit 7052556 to GDS without error (`runs/release_r1.rst`, 5 h in two make steps); the ECO
  round on it, both sign-off runs and the own checks are still to run. The rebuild is not the signed-off
  database bit for bit: synthesis names some tie nets differently, and from the tree stage on the
  results differ slightly (setup at 1.0395 ns +38.1 ps, hold +0.4 ps in the flow's extraction, against
  +27.8 and +1.8 ps).
  A partial sign-off run on the rebuild (`--only slack`, run `release_slack_p`) fails on one endpoint:
  hold **-0.33 ps** in shift mode at FF on `rst_n` to its first synchronizer stage (setup +38.1 ps): the flow's hold
  repair reads only the functional constraints, where that path has no hold check, so the +0.9 and
  +0.58 ps of the two sign-offs were not planned margin. The rebuild would not sign off as it stands; the
  flow needs the fix that `runs/release_r1.rst` names, and the rebuild then runs again from that stage.
- Review row R20 stays open: the cross-gate paths of the regenerator's clone meet setup at 1.0 ns and
  hold at FF, but its registers arrive 25.6 ps after the main gate's at SS against a bound of 10 ps
  (`runs/regen_clone_r1.rst`, on `flow_r4`; the ECO changed no clock cell).
- Hold margins are thin though met: +0.9 ps on the base and +0.58 ps on the 1.0 GHz revision, both in
  shift mode at FF from `rst_n` to its first synchronizer stage, with the constraints' 8 ps hold
  uncertainty already taken. The flow does not repair that path (see Release 1.0 above), so these
  margins were not planned.
- The views are checked by reading each one back; they have not been compared with flat timing of the
  block inside a chip.
- CI passed on a clean clone with an empty HOME at commit 5a3bf34 in 2,219 s (37 minutes, beside the
  release rebuild's routing) and at bf88e21 in 1,760 s (29 minutes, alone); the aim is 20 minutes.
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
`build/pcc/` and reruns only when the content of its inputs changes; `eco` repairs slew, capacitance,
fanout, setup and hold on the routed and extracted block and `eco_route` routes only what it changed;
`final` fills the database that `FINAL_SOURCE` names: `eco_route` by default, or `drt`), `make figures` (the own figures on a database, `FIGURE_DB=...`), `make unit`,
`make model`, `make random-start` (the bench from random starts) and `make signoff` (`SIGNOFF_FLAGS=--record` adds its row to `runs/signoff.csv`), which rebuilds the block to GDS, runs the whole sign-off and then the own
checks (four-state run, scan shift simulation, figures), and then builds and signs off the 1.0 GHz
revision (`make signoff-eco`); `make signoff-base` stops after the base. `scripts/scan_shift/run.sh` runs the scan shift
simulation on any database (`SCAN_DB=...`). `make power-sources` writes the bump feed points from the power
grid, `make power-sources-check` compares them with the committed file, `make outline` writes the
outline and pin table of the final database and the pin order table of `doc/integration.rst`, and
`make picture-routed` draws the routed block. `make views` writes the hand-off views of the final
database into `build/pcc/views` and reads each one back (`REVISION=eco` for the ECO revision's), and
`make eco1g` runs one round of the 1.0 GHz ECO (`ECO_ROUND=N`) into `build/pcc_eco` in three sessions
(repair and placement, routing alone, timing of the routed round), `make eco1g-placed` stops a round
before routing, and `make eco1g-rounds` runs rounds 1 to `ECO_ROUNDS`, each again only when its inputs
changed. `make views-faults` breaks a copy of each view and checks that its read-back fails.

The stages run at pinned thread counts, those that built the signed-off databases: 8 threads, global
route and extraction 12, detailed and ECO routing 14 (`THREADS`, `GRT_THREADS`, `RCX_THREADS`,
`DRT_THREADS`). Detailed and ECO routing need about 45 GB each and should run alone on a 47 GB machine;
the whole sign-off run of the 1.0 GHz revision peaked at 32.5 GB. From an empty build folder, the base
takes about four hours to GDS on 15 cores, each sign-off run about two hours, and an ECO round about 50
minutes. For a release, run `make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS="--record --release"`.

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
