# PCC: paired-carrier canceller

PCC is one slice of a satellite hub modem. The hub transmits and receives in one transponder band, so its own
carrier lies under the remote terminal's. PCC holds one frame (4,096 symbols at two samples per symbol),
regenerates the hub's own signal from the symbols it sent, fits a replica of it by weighted least squares and
sends the frame less the replica to the LDPC decoder. Between decoder passes it refines the fit by
expectation-maximization from the decoder's extrinsics. It is one flat ASAP7 block, `pcc`, with nine SRAM macros,
written in SystemVerilog and implemented with the project's own Yosys and OpenROAD scripts.

![Routed block](runs/routed.png)

*The released base after detailed routing (run `release_r1`, commit 7052556, whose stages up to
extraction `release_r2` kept), with no violation on the fixed outline, 336.312 x 336.420 um; the final
database adds the post-route repair's 45 buffers and one resized cell, which the picture does not show.
Drawn again with `make picture-routed` in the release clone: every instance box equals, byte for byte,
those of the earlier routed rebuild `flow_r4`, so the picture is unchanged. The grey bars are the nine
SRAM macros (frame banks south-west, moment banks south-east, correlation and own-symbol banks north).
Registers are coloured by unit: accumulators blue, solver red, regenerator green, replica orange, soft
mapper purple, APB brown, input ports pink; other cells are light grey (`scripts/layout_boxes.tcl`,
`scripts/layout_png.py`).*

## Release 1.0

**Release 1.0 is declared at commit f3d8630.** Run `release_r2` (`runs/release_r2.rst`) rebuilt both
revisions in a clean clone whose build folder began empty, under `env -i` with an empty HOME, and ran the
sign-off command on both with the release bars and the own checks beside them:

    SIGNOFF PASS pcc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone was made at commit 7052556 (run `release_r1`, `runs/release_r1.rst`: synthesis to GDS), brought
to adc5fab, whose post-route hold repair fixes the miss that `release_r1` found, and rebuilt from the
stage that changed (the post-route repair) to GDS; the 1.0 GHz round followed, then
`make signoff-base SIGNOFF_FLAGS=--release` at adc5fab and `make signoff-eco SIGNOFF_FLAGS=--release` at
f3d8630, which differs from adc5fab only in records (the renewed record of `pcc_eco`). `lock` is not
applicable in the clone, where the locked originals are not present; it passes in the main tree. The
figures below are those of `release_r2` unless another run is named. Commits after f3d8630 change
records and documents, and three scripts of the flow for CI's time (aa051a8, bfb982e, 8b8a132): on the
same inputs their stage databases and reports are byte-identical to the earlier scripts'
(`runs/ci_speed_r1.rst`), but the stamps of the stages from `pdn` on follow the script texts, so a
build from f3d8630 reruns those stages at a later commit. They also add a comparison of the timing
models with flat timing (`make views-flat`, c269df3), which reads the views and changes none, a
stage `legal` for CI's placement gate (8c73c5a), which writes a database of its own from `stitch.odb`
and changes none of the flow's, and the derated model pairs (`make views-pair`), which add views and
change none of the earlier ones. Commit 459ff87 sorts the design in synthesis, which pairs the tie and
port buffers with their nets in one fixed way, so a build at that commit or later is not the released
one (`runs/synth_order_r2.rst`), and 96a706d estimates parasitics again before a leaf buffer of the tree
stage is inserted after register moves, which the tool otherwise refuses on that netlist.

## Targets and results

Figures come from the commit that the run names. Only the sign-off command's SIGNOFF PASS signs a
revision off. The earlier sign-offs of the piecewise build (`signoff_r5` on commit 0cdad30 for the base,
`signoff_eco_r1` on 7052556 for the revision; `runs/signoff_r5.rst`, `runs/signoff_eco_r1.rst`) also
passed; the release figures replace theirs here.

### Base revision at 962 MHz

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame throughput | at most 91,000 cycles (`bench_frame_cycles`) | 89,124 cycles | `release_r2` (adc5fab) |
| Inter-pass gap | at most 1,000 cycles | 708 cycles | same |
| Bench, twelve runs, bit-exact against the model | all pass, under 40 s together | all pass | `release_r2`; 13.3 s in `tb3` (46e9251) |
| Coverage, lines and branches | 90% each | 99.43% and 98.65% | `release_r2` |
| Mutants | 85% of 30 and 70% of 20 caught | 96.7% (29 of 30) and 90% (18 of 20); survivors argued in `doc/verification.rst` | `release_r2` |
| No control output unknown after reset (four-state) | none | none | own check in `release_r2`; CI |
| Bench from random starts on the RTL | all pass | 48 of 48 | `random_start_r1` (d54b724) |
| Gate-level runs from random starts | all pass | all pass on the synthesized and the final netlist | `release_r2` |
| Final netlist against the synthesized one | equal | equal | `release_r2` |
| Final netlist against the RTL | equal | pass; 1,263 of 89,805 compare points rest on 20,000 random cycles and are not proved (the command's note) | `release_r2` |
| Crossings | listed and structured | pass | `release_r2` |
| Size | about 220,000 cells, corrected at the first synthesis from about 50,000 (`doc/plan.rst`, Tap count); ceiling 440,000 | 217,351 (buffers and ties aside): met | `release_r2` |
| Tap count L | 6 to 10, nearest the planned size | 6 | `runs/taps.rst` |
| Full scan in 16 chains, one domain each | 16 chains | 16 chains, longest 1,786 flops; shift simulation passes through every chain | own check in `release_r2` |
| Setup at an ideal 1.0 ns clock after placement, with scan (R12) | at least 0 ps | +9.7 ps: met | `place_r6` (8867ada) |
| Setup at 1.0395 ns, both modes, SS, TT and FF | at least 0 ps | +38.1 ps at SS: met | `release_r2` |
| Hold, both modes, SS, TT and FF | at least 0 ps | +3.07 ps at FF in both modes, scan link `u_solver.gain_var[34]` to `u_solver.largest_tap[25]/SI`: met | `release_r2` |
| Port registers against their mean clock arrival | within 5% of the period | 22.6 ps at SS against 52.0 ps, 0 of 170 over: met | `release_r2` |
| Clock slew | at most 60 ps | 27.6 ps: met | `release_r2` |
| Clock skew over every sink of clk | at most 80 ps | 69.1 ps after extraction (registers 559.8 to 628.8 ps at SS): met | own figure in `release_r2` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over; worst slew 0.314 ns against 0.32 ns at SS: met | `release_r2` |
| Global routing overflow | none | none | `release_r1` |
| Routing, DRC, LVS, extraction | clean | pass; detailed routing ends with 0 violations (`release_r1`, 8 passes), the ECO's routing too (`release_r2`) | `release_r2` |
| Static IR drop per rail, bump feed points at 50 um | at most 3% | VDD 0.88%, VSS 0.85%: met | `release_r2` |
| Power at the workload | (reported) | 100.8 mW at 962 MHz, TT | `release_r2` |
| Standard-cell idle power | at most 15% of full load | 7.96% (9.39 of 117.91 mW) | own check in `release_r2` |
| SLVT share | at most 24% at the base | 1.75% | same |
| Utilization | 50 to 54% | 52.17% | same |
| Outline at 52% utilization | die at most 113,150 um2 (goal in the limits) | 336.312 x 336.420 um (113,142 um2), every bus in bit order: met | `release_r2` |

### 1.0 GHz revision (timing ECO of the base)

The 1.0 GHz revision is a scripted timing ECO on the base's routed database (`flow/eco1g.tcl` and
`flow/eco1g_route.tcl`, `make eco1g`, sign-off configuration `signoff/pcc_eco.toml`). In `release_r2`
its round 1 ran on the released base and was routed with no violation: one Vt swap (LVT to SLVT) on the
one path under the 5 ps setup margin and one hold buffer on the scan link above.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 1.0 ns, both modes, SS, TT and FF | at least 0 ps | +8.9 ps at SS: met (-1.4 ps before the round, flow's extraction) | `release_r2` (f3d8630) |
| Hold at 1.0 ns, both modes, SS, TT and FF | at least 0 ps | +8.1 ps at FF in both modes: met | same |
| Port registers against their mean clock arrival | within 5% of the period | 23.1 ps at SS against 50.0 ps, 0 of 170 over: met | same |
| Slew, capacitance, fanout; clock slew | limits as the base | 0 pins over, worst slew 0.314 ns; clock slew 27.6 ps: met | same |
| Static IR drop per rail | at most 3% | VDD 0.91%, VSS 0.86%: met | same |
| Power at the workload | (reported) | 103.5 mW at 1.0 GHz, TT | same |
| Frozen: function, outline, pins, macros, clock tree | no change | 0 changes in logic, pins, pin order, outline, clock tree and placement; `rtl` and `equiv` pass | same |
| Instances changed against the base | at most 4% | 2 of 241,177 standard cells (0.00083%; fill, taps and macros aside): 1 added, 1 resized, none moved | same |
| SLVT share | at most 28% | 1.75% | own figure in `release_r2` |
| Clock skew over every sink of clk | at most 80 ps | 69.3 ps at SS | same |
| Utilization | 50 to 54% | 52.17% | same |
| Standard-cell idle power | at most 15% of full load | 7.97% | same |

## RTL freeze

The RTL is frozen at commit a64945c, and `rtl/` has not changed since. The netlist-to-RTL miss of
`signoff_r2` was in synthesis, not in the RTL: packed register arrays, recoded state machines and flops
named after aliases paired registers wrongly by name (`runs/rtl_r3.rst`). The outline is fixed at a die
of 336.312 x 336.420 um around a core of 331.992 x 332.100 um, and the pins in their final order
(`doc/floorplan.rst`).

## What is closed and what is open

Figures here come from `release_r2` (commits adc5fab and f3d8630) and the own checks in it, unless
another run is named.

Closed: the specification (`doc/`), the bit-exact model, every unit at full size, the testbench with
twelve runs that pass bit for bit, also from random starts and at gate level, coverage and mutants, the
four-state reset run, the constraints in both modes, the flow from synthesis to GDS with a saved database
after each stage, the scan shift simulation through every chain, the size under the corrected limits,
the floorplan on the fixed outline with the final pin order and its CI check, the synthesis that keeps
register names, the post-route repair and the incremental routing of the whole block, the post-route hold
repair of the reset ports in shift mode (`runs/hold_scope_r1.rst`), both revisions' sign-off with the
release bars from one rebuild (`runs/release_r2.rst`), the hand-off views of both released databases, each read back by the tool that consumes it and each
check seen to fail on a broken view (`release_r2`), a pair of timing models a corner with the block's
derates (`pcc_<corner>_late.lib` for max and `pcc_<corner>_early.lib` for min analysis, `make views-pair`),
which on both released revisions matches flat timing of the block with its derates within 0.01 ps at
other budgets and at 2 to 64 fF, and within 1.70 ps at 4 fF at SS (run `views_derate_r1`), and
`doc/integration.rst`. `signoff/pending` is empty. Release 1.0 is declared (above).

Open:
- The base's post-route repair times the nets that its own slew repair splits with their old extraction
  and has no parasitics for the nets it adds, so its hold repair can leave a split net's other loads
  short of its margin. In `release_r2` one scan link was left at +3.07 ps against the 8 ps margin (still
  met at sign-off, and the 1.0 GHz round, which reads the routed extraction, brought it to +8 ps). A second
  repair pass on the extraction of the first pass's routed wires, tried on the released database in run
  `eco_pass2_r1` (`runs/eco_pass2_r1.rst`), added one hold buffer on that link and two buffers on a
  scan-enable net, routed them to 0 violations in 51 minutes, and gave hold +8.1 ps and setup +38.1 ps in
  the flow's extraction; sign-off was not run on it. It changes the final database and so the 1.0 GHz
  revision's start, so it waits for the next release run, with its patch (`runs/eco_pass2_r1.patch`). The
  candidate branch `next` that carried it, with the tree stage's change for R20 below, was built to global
  routing (`next_r2`, `runs/next_r2.rst`) but was not merged and is not in this repository. The pass is
  kept as that patch and the tree stage's change as its description in `runs/next_r2.rst`.
- The released databases come from a synthesis that did not repeat bit for bit: the buffers that
  `insbuf` puts on tie and port nets were paired with other net names in each run (`runs/release_r1.rst`),
  because `splitnets` leaves new wires in an order taken from their addresses (`runs/synth_order_r1.rst`).
  Since 459ff87 the flow sorts the design after the second `splitnets`: two syntheses are byte-identical
  and have the released cells, 217,597 of the same types, with only that pairing differing from
  `release_r2` (run `synth_order_r2`). A sort before the mapping as well gave another mapping, 30 ps
  slower at placement (build `next_r1`, stopped at global routing). A build at 459ff87 or later therefore
  differs from the released databases from the tree stage on, and is judged by its own sign-off; two builds
  from empty folders (`ci_r17` and `next_r2`) gave the same databases byte for byte through scan
  stitching; later stages were not compared.
- Review row R20 stays open: the cross-gate paths of the regenerator's clone meet setup at 1.0 ns and
  hold at FF, but its registers arrive 25.6 ps after the main gate's at SS against a bound of 10 ps
  (`runs/regen_clone_r1.rst`, on `flow_r4`; the ECO changes no clock cell). The cause was
  the tree stage's balancing, which gave the clone one buffer more than its gate in its last round. On
  the unmerged branch `next` the clone was balanced to its own gate, and the build `next_r2` put it 10.3 ps before
  the gate at the tree stage by the estimate, which the drift measured on the released base would turn
  into about 1.4 ps after it once extracted (`runs/next_r2.rst`). It was not detail-routed or extracted,
  and on its global route setup read -28.3 ps at 1.0 ns and +11.2 ps at 1.0395 ns against the
  release's -1.4 and +38.1 ps, a loss in the hold repair whose paths were not read.
- `make views-flat` still fails, a listed miss, on the tool's own models `pcc_<corner>.lib`:
  `write_timing_model` leaves the block's derates out and gives each output one arrival for early and
  late, so against flat timing with the derates those models are up to 74 ps optimistic for input setup
  and 90 ps for output hold at SS (run `views_flat_r1`). The derated pairs pass the same comparison. A chip
  should read the pair with `-max` and `-min`, set the block instance's derate to 1.0 and keep 2 ps of hold
  margin at the block's outputs (`doc/integration.rst`). Input slew at the block's pins, the shift mode
  and timing inside a chip are not checked.
- CI passed on a clean clone with an empty HOME at commit ca3fd4b in 1,891 s (run `ci_r18`, alone), on a
  host that ran the unchanged CI files about 45% slower than the earlier one (synthesis 594 s against
  371 s, global placement 994 s against 731 s, the mutants 1,691 s against 1,182 s). On the earlier host
  it passed at commit 8df8124 in 1,308 s (22 minutes, run `ci_r17`),
  beside another build's placement and tree stage, at ea29692 in 1,377 s (`ci_r16`) beside a global
  route, and at 483197f in 1,341 s (`ci_r15`) beside two timing sessions; alone at c269df3 it took 1,371 s (`ci_r13`), against 1,855 s
  at 1d93c36 (`ci_r10`). The aim of 20 minutes is not met. The placement gate now reads the stitched
  placement legalized without repair (stage `legal`, about 6 s), so the placement stage's repair (about
  300 s) left the pole (`runs/ci_speed_r2.rst`); before that the grid check of the `pdn` stage, the clock
  lookups of stitching and of the floorplan check, and the placement reports had left it
  (`runs/ci_speed_r1.rst`). What is left is synthesis (377 to 418 s), timing-driven global placement (647
  to 773 s, about two cores busy whatever the thread count) and the early sign-off run (130 to 190 s).
  Alone this comes to about 1,230 s, an estimate, since no run alone followed the change. Any change to
  synthesis or global placement changes the database, so it waits for a release run.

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
and checks the floorplan and scan targets on the stitched placement, legalized without repair.

Other targets: `make synth`, `floorplan`, `pdn`, `ir`, `scan`, `global`, `stitch`, `legal` (the stitched placement
legalized without repair, which CI's placement gate reads), `place`,
`place-report` (the placement's reports, which the tree stage waits for), `cts`, `grt`,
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
database into `build/pcc/views`, with the derated model pairs of `make views-pair`, and reads each one
back (`REVISION=eco` for the ECO revision's), and
`make eco1g` runs one round of the 1.0 GHz ECO (`ECO_ROUND=N`) into `build/pcc_eco` in three sessions
(repair and placement, routing alone, timing of the routed round), `make eco1g-placed` stops a round
before routing, and `make eco1g-rounds` runs rounds 1 to `ECO_ROUNDS`, each again only when its inputs
changed. `make views-faults` breaks a copy of each view and checks that its read-back fails. `make views-flat`
compares each corner's timing models with flat timing of the final database, port by port.

The stages run at pinned thread counts, those that built the signed-off databases: 8 threads, global
route and extraction 12, detailed and ECO routing 14 (`THREADS`, `GRT_THREADS`, `RCX_THREADS`,
`DRT_THREADS`). Detailed and ECO routing need about 45 GB each and should run alone on a 47 GB machine;
the whole sign-off run of the 1.0 GHz revision peaked at 32.5 GB. From an empty build folder, the base
takes about four hours to GDS on 15 cores, each sign-off run about two hours, and an ECO round about 50
minutes. For a release, run `make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`; the release bars compare the
main figures with `runs/signoff.csv`, which a run of its own with `--record` renews, since the command
takes `--record` and `--release` only apart.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the behavioural SRAM and clock-gate models |
| `model/` | the bit-exact reference model and the generator of the bench's frames |
| `tests/cases/` | frames and expected results written by `model/gen.py` and `tests/gen_cases.py` |
| `tests/unit/` | a bench for each unit |
| `tests/fourstate/` | the four-state reset run in Icarus |
| `scripts/` | the floorplan and scan check, the scan shift simulation, the own figures, the layout picture, a per-command timer for stage scripts |
| `flow/` | one script per stage from synthesis to GDS, and the constraints |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification (`plan.rst`), the interface, each unit's arithmetic, the floorplan, the integration guide, the review table |
| `runs/` | the table of runs and a record of each run that decided something |
