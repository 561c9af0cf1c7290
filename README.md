# PCC: paired-carrier canceller

PCC is one slice of a satellite hub modem. The hub transmits and receives in one transponder band, so its own
carrier lies under the remote terminal's. PCC holds one frame (4,096 symbols at two samples per symbol),
regenerates the hub's own signal from the symbols it sent, fits a replica of it by weighted least squares and
sends the frame less the replica to the LDPC decoder. Between decoder passes it refines the fit by
expectation-maximization from the decoder's extrinsics. It is one flat ASAP7 block, `pcc`, with nine SRAM macros,
written in SystemVerilog and implemented with the project's own Yosys and OpenROAD scripts.

![Block after the clock tree and global routing](runs/grt.png)

*Run `grt_r2` (commit 134ae7e): the block after scan, the clock tree and global routing, 344 x 345 um die.
The grey bars are the nine SRAM macros (frame banks south-west, moment banks south-east, correlation and
own-symbol banks north). Registers are coloured by unit: accumulators blue, solver red, regenerator green,
replica orange, soft mapper purple, APB brown, input ports pink; other cells are light grey, because the
flat netlist keeps no unit in their names. Drawn by `scripts/layout_boxes.tcl` and `scripts/layout_png.py`
(`make picture` draws the placed database).*

## Targets and results

Figures come from the commit that the run names. Only the sign-off command's SIGNOFF PASS signs the block
off. No full sign-off run has been made yet: the block was routed in detail late in this pass, and the
timing ECO, fill, GDS and sign-off on it are still to come.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame throughput | at most 91,000 cycles (`bench_frame_cycles`) | 89,124 cycles | CI at 134ae7e (`signoff --only bench`) |
| Inter-pass gap | at most 1,000 cycles | 708 cycles | same |
| Bench, eleven runs, bit-exact against the model | all pass | all pass | CI at 134ae7e |
| Coverage, lines and branches | 90% each | 99.3% and 98.5% | `signoff --only coverage`, a588f2b; passes in CI at 134ae7e |
| Mutants | 26 of 30 and 14 of 20 caught | pass, 6 survivors (4 open) | CI at 134ae7e |
| No control output unknown after reset (four-state) | none | none | CI at 134ae7e |
| Crossings | listed and structured | pass on the placed netlist before scan | `signoff --only crossings`, a588f2b |
| Size | about 50,000 cells; ceiling 150,000 synthesized | 212,546 synthesized, 230,896 placed, 243,551 after global routing | `runs/area.rst`, `place_r4`, `grt_r2` |
| Tap count L | 6 to 10, nearest 50,000 cells | 6 | `runs/taps.rst` |
| Full scan in 16 chains, one domain each | 16 chains | 15 of 1,760 or 1,761 flops (clk), 1 of 1,278 (pclk); shift simulation passes after global routing | `place_r4`; `grt_r2` |
| Setup at an ideal 1.0 ns clock after placement, with scan (R12) | at least 0 ps | -23.4 ps on 391 endpoints: missed | `place_r4`, repeated at 13cd937 |
| Setup at 1.0395 ns after placement | at least 0 ps | +16.1 ps | same |
| Setup at 1.0395 ns after the tree | at least 0 ps | -17.5 ps on three port registers: missed | `cts_r3`, 13cd937 |
| Setup at 1.0395 ns after global routing | at least 0 ps | -51.4 ps: missed | `grt_r2`, 134ae7e |
| Hold at SS and FF after global routing | at least 0 ps | -0.6 ps | same |
| Global routing overflow | none | none (M2 30%, M3 31% used) | same |
| SLVT share | at most 24% at the base | 5.38% | own figure on `grt_r2` |
| Utilization | 52% | 50.09% | own figure on `grt_r2` |
| Clock skew over every sink of clk | at most 80 ps | 211.0 ps (placement estimate): missed | own figure on `grt_r2` |
| Standard-cell idle power | at most 15% of full load | 5.8% (estimate from RTL activity) | own figure, `cts_r2` |
| Static IR drop per rail | at most 3% | 1.39% VDD, 1.53% VSS (estimate: macro power only, at the floorplan) | `floorplan_first` |
| Detailed routing | no violation | 0 after 7 passes (51,334 after the first), 1,372,793 um, 0 antenna violations; router's own count | `drt_r1`, f3449d6 |
| DRC, LVS, power, IR at the workload, port registers against the mean arrival, full sign-off in both modes | see the specification | not made | |

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact model, every unit at full size, the testbench with
eleven runs that pass bit for bit, coverage and mutants in CI, the four-state reset run, the constraints
in both modes, and the flow through synthesis, floorplan, power grid, scan insertion, placement, the
clock tree and global routing, with a CI check of the floorplan and scan targets and a scan shift
simulation through every chain, and detailed routing without violations. The stages after it (the timing
ECO, fill and GDS) and `make signoff` are written but not yet run to the end, and sign-off's IR check is fed at the bump points
(`signoff/power_sources.toml`, 49 points a rail on a 50 um pitch).

Open:
- The block is routed in detail without violations (`runs/drt_first.rst`; the first attempt was killed at
  the machine's memory limit of 47 GB, the router's peak is 42 GB). The timing ECO on it, fill, GDS, the
  full sign-off run in both modes, the figures at TT and FF, power, IR, DRC and LVS are not made.
- The block is about four times the planned 50,000 cells and above the sign-off ceiling of 150,000
  synthesized cells (`signoff/pending`, `runs/area.rst`). The multipliers that one symbol per cycle needs
  set the floor. The router's memory follows from the same size.
- The 1.0 ns gate after placement misses by 23.4 ps with scan flops (`runs/place_r4.rst`).
- The base period misses by 17.5 ps after the tree and by 51.4 ps after global routing, on port
  registers whose input logic is deep (`ext_first` and `smp_first` pass about twelve gates, because the
  area mapping shares the counter's carry chain with the beat select) and which sit early in the
  always-on branch (`runs/cts_r3.rst`, `runs/grt_r2.rst`). The ECO stage delays their clocks; the RTL
  fix is not made.
- Clock skew over every sink of clk misses 80 ps in the own estimate (211 ps), and the estimate disagrees
  with the flow's branch means; the figure on extracted parasitics has not been made.
- The RTL is not frozen and the outline is not fixed, because the port logic, the frame numbers below
  and the size are still open. `scripts/outline.tcl` writes the outline and pin table once they are.
- Three cases of the second review reading (a core reset alone can pair frames wrongly or leave the decoder
  waiting) need frame numbers on the streams and a first-sample marker on the residual port; they are
  listed in `signoff/pending` and `doc/design_review.rst`.
- Four surviving mutants have no killing test yet (`doc/verification.rst`).
- The requirements' 1.0 GHz ECO revision is not started.
- CI takes about 47 minutes at four threads (the aim is 20), most of it in global placement and placement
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
`drt`, `eco`, `final` and `gds` (each stage saves a database under `build/pcc/` and reruns only when the content
of its inputs changes), `make figures` (the own figures on a database, `FIGURE_DB=...`), `make unit`,
`make model` and `make signoff`, which rebuilds the block to GDS, runs the whole sign-off and then the own
checks (four-state run, scan shift simulation, figures). `scripts/scan_shift/run.sh` runs the scan shift
simulation on any database (`SCAN_DB=...`). `make power-sources` writes the bump feed points from the power
grid, `make power-sources-check` compares them with the committed file, and `make outline` writes the
outline and pin table of the final database.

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
