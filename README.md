# PCC: paired-carrier canceller

PCC is one slice of a satellite hub modem. The hub transmits and receives in one transponder band, so its own
carrier lies under the remote terminal's. PCC holds one frame (4,096 symbols at two samples per symbol),
regenerates the hub's own signal from the symbols it sent, fits a replica of it by weighted least squares and
sends the frame less the replica to the LDPC decoder. Between decoder passes it refines the fit by
expectation-maximization from the decoder's extrinsics. It is one flat ASAP7 block, `pcc`, with nine SRAM macros,
written in SystemVerilog and implemented with the project's own Yosys and OpenROAD scripts.

![Routed block](runs/routed.png)

*Run `drt_r1` (commit f3449d6, RTL of 8c05636): the block routed in detail, 344 x 345 um die. The grey bars
are the nine SRAM macros (frame banks south-west, moment banks south-east, correlation and own-symbol banks
north). Registers are coloured by unit: accumulators blue, solver red, regenerator green, replica orange, soft
mapper purple, APB brown, input ports pink; other cells are light grey, because the flat netlist keeps no
unit in their names. Drawn by `scripts/layout_boxes.tcl` and `scripts/layout_png.py` (`make picture-routed`).*

## Targets and results

Figures come from the commit that the run names. Only the sign-off command's SIGNOFF PASS signs the block
off, and the block is not signed off. The first full sign-off run (`signoff_r1`, `runs/signoff_first.rst`)
was made on commit 6fea3fa, whose RTL is that of 8c05636, on the routed database filled without the timing
ECO. It ends SIGNOFF FAIL. The RTL on main has since changed (rebalanced multipliers, shared carry-save
modules, a bench fix), and that RTL has been placed but not routed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame throughput | at most 91,000 cycles (`bench_frame_cycles`) | 89,124 cycles | `signoff_r1`; CI at 10032b0 |
| Inter-pass gap | at most 1,000 cycles | 708 cycles | same |
| Bench, eleven runs, bit-exact against the model | all pass | all pass | same |
| Coverage, lines and branches | 90% each | 99.3% and 98.5% | same |
| Mutants | 85% of 30 and 70% of 20 caught | 93.3% and 90.0% (survivors 1, 6, 95, 108, each argued in `doc/verification.rst`) | same |
| No control output unknown after reset (four-state) | none | none | same |
| Gate-level runs from random starts | all pass | 33 of 44 on the synthesized netlist, 22 of 44 on the final one: missed | `gatesim_r1` (bench of 909f371 on 6fea3fa) |
| Netlist against the RTL | equal | equal to the synthesized netlist (equiv); 8,635 registers differ from the RTL (rtl): missed | `signoff_r1` |
| Crossings | listed and structured | missed on the chain-15 scan port and a shift-mode entry | `signoff_r1` |
| Size | about 50,000 cells; ceiling 150,000 synthesized | 212,546 synthesized (216,827 with the rebalanced multipliers): missed | `signoff_r1`; `place_r5` |
| Tap count L | 6 to 10, nearest 50,000 cells | 6 | `runs/taps.rst` |
| Full scan in 16 chains, one domain each | 16 chains | 15 of 1,760 or 1,761 flops (clk), 1 of 1,278 (pclk); shift simulation passes on the final database | `place_r4`; own check on `signoff_r1`'s database |
| Setup at an ideal 1.0 ns clock after placement, with scan (R12) | at least 0 ps | +12.8 ps at 8871eac; -26.9 ps at 10032b0 on the two port paths from `ext_first`, every stage inside the units met: missed | `place_r5`; CI placement at 10032b0 |
| Setup at 1.0395 ns, SS, TT and FF, both modes | at least 0 ps | -191.5 ps at SS on 3 endpoints from `scan_in[15]`; every other endpoint meets | `signoff_r1` |
| Hold, SS, TT and FF, both modes | at least 0 ps | -114.4 ps at SS (250 scan endpoints), -90.7 ps at FF (708): missed | same |
| Port registers against the mean clock arrival | within 5% of the period | 61.2 ps against 52.0 ps (42 of 246): missed | same |
| Clock skew over every sink of clk | at most 80 ps | 128.9 ps (own figure, extracted wires): missed | own check on `signoff_r1`'s database |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 72 data pins up to 4.21 ns, 2 clock pins at 74.1 ps: missed | `signoff_r1` |
| Global routing overflow | none | none | `grt_r2` |
| Routing, DRC | no violation, no stock-exceeding DRC class | router 0, DRC pass; one open net (the always-on tie net) | `signoff_r1` |
| LVS | clean | one open net, the same: missed | same |
| Static IR drop per rail, bump feed points | at most 3% | VDD 3.17%: missed; VSS 2.77% | same |
| Power at the workload | (reported) | 99.1 mW at 962 MHz, TT, 31.9 mW of it in the macros | same |
| Standard-cell idle power | at most 15% of full load | 6.1% | own check on `signoff_r1`'s database |
| SLVT share | at most 24% at the base | 5.38% | same |
| Utilization | 52% | 50.09% | `signoff_r1` |
| Outline at 52% utilization | near square | core 333.72 x 333.72 um, die 338.04 x 338.04 um (from `signoff_r1`'s 57,886 um2 of cells, taps and macros); not yet in the limits | `signoff_r1` |

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact model, every unit at full size, the testbench with
eleven runs that pass bit for bit, coverage and mutants in CI, the four-state reset run, the constraints in
both modes, the flow from synthesis to GDS with a saved database after each stage, the CI check of the
floorplan and scan targets, the scan shift simulation through every chain, and one full sign-off run in
both modes at SS, TT and FF, read in `runs/signoff_first.rst`. Every stage inside the units meets the
1.0 ns gate after placement (R12). Sign-off's IR check is fed at the bump points (`signoff/power_sources.toml`, 49 points a
rail on a 50 um pitch).

Open, each with its figure in `signoff/pending`:
- Gate-level runs: from some random starts the first residual after reset is wrong or none comes at all.
  The bench first took beats before the core reset had acted, which is fixed; the runs after that fix still
  fail, so some state that neither reset sets decides the first pass (`runs/signoff_first.rst`). The RTL
  bench starts every register at zero and does not see it. This is a design fault to find before freeze.
- The netlist-to-RTL check finds 8,635 registers whose next states differ; the cause is not found.
- One open net: the always-on gates' tie net was routed while their enables were disconnected for the timer.
  Global routing now ties them first; the block has not been routed again.
- Hold misses on scan paths and the port-register and clock skew misses come from the routed database
  without a timing ECO. The ECO stage repairs hold (1,414 buffers), but its routing stops on DRT-1231
  (`runs/eco_first.rst`), so the final database is filled from detailed routing (`FINAL_SOURCE = drt`).
- R12 and the base period miss at placement on the current RTL only on the paths from `ext_first` to
  `u_ingress.ext_count[11]` and `ext_ready` (-26.9 ps at 1.0 ns, -3.2 ps at the base period, CI placement
  at 10032b0), where area mapping shares the beat counter's carry chain with the take select. A port that
  registers its pins before any decision removes these paths; it is not in this revision.
- The chain-15 scan ports are budgeted against clk in func mode, although that chain runs on pclk.
- IR drop on VDD is 3.17% at the east edge; slews of about 4.2 ns on one soft-mapper product are untraced.
- The block is about four times the planned 50,000 cells and above the sign-off ceiling of 150,000
  synthesized cells (`runs/area.rst`). The router's memory (about 42 GB) follows from the same size.
- Three cases of the second review reading (a core reset alone can pair frames wrongly or leave the decoder
  waiting) need frame numbers on the streams and a first-sample marker on the residual port; this revision
  does not have them (`doc/design_review.rst`).
- The RTL is not frozen, because the frame numbers and the gate-level and RTL mismatches above are open.
  The outline in the table is what 52% gives on the routed design; it joins the limits at the freeze.
- No row in `runs/signoff.csv` yet, so sign-off's record check fails.
- The requirements' 1.0 GHz ECO revision is not started.
- CI takes about 50 minutes at four threads (the aim is 20), most of it in global placement and placement
  of the full block.

## Running it

You need the tools installed on the design machine: Verilator 5, Icarus Verilog 13, Yosys 0.69 with
`read_slang`, OpenROAD, KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS signs the block off.

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the model self-tests, checks that `tests/cases/` is what `model/gen.py` writes, runs the
four-state reset check, runs `signoff run signoff/pcc.toml --only lock,design,bench,coverage,mutants`,
takes the flow through global placement and scan stitching (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), runs `signoff run --early` on the placed database,
and checks the floorplan and scan targets on the legalized placement.

Other targets: `make synth`, `floorplan`, `pdn`, `ir`, `scan`, `global`, `stitch`, `place`, `cts`, `grt`,
`drt`, `rcx`, `eco`, `eco_route`, `final` and `gds` (each stage saves a database or extraction under
`build/pcc/` and reruns only when the content of its inputs changes; `final` fills the database that
`FINAL_SOURCE` names, `drt` by default, or `eco_route`), `make figures` (the own figures on a database, `FIGURE_DB=...`), `make unit`,
`make model` and `make signoff`, which rebuilds the block to GDS, runs the whole sign-off and then the own
checks (four-state run, scan shift simulation, figures). `scripts/scan_shift/run.sh` runs the scan shift
simulation on any database (`SCAN_DB=...`). `make power-sources` writes the bump feed points from the power
grid, `make power-sources-check` compares them with the committed file, `make outline` writes the
outline and pin table of the final database, and `make picture-routed` draws the routed block.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the behavioural SRAM and clock-gate models |
| `model/` | the bit-exact reference model and the generator of the bench's frames |
| `tests/cases/` | frames and expected results written by `model/gen.py` |
| `tests/unit/` | a bench for each unit |
| `tests/fourstate/` | the four-state reset run in Icarus |
| `scripts/` | the floorplan and scan check, the scan shift simulation, the own figures, the layout picture |
| `flow/` | one script per stage from synthesis to GDS, and the constraints |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification (`plan.rst`), the interface, each unit's arithmetic, the floorplan, the review table |
| `runs/` | the table of runs and a record of each run that decided something |
