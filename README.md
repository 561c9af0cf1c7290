# PCC: paired-carrier canceller

PCC is one slice of a satellite hub modem. The hub transmits and receives in one transponder band, so its own
carrier lies under the remote terminal's. PCC holds one frame (4,096 symbols at two samples per symbol),
regenerates the hub's own signal from the symbols it sent, fits a replica of it by weighted least squares and
sends the frame less the replica to the LDPC decoder. Between decoder passes it refines the fit by
expectation-maximization from the decoder's extrinsics. It is one flat ASAP7 block, `pcc`, with nine SRAM macros,
written in SystemVerilog and implemented with the project's own Yosys and OpenROAD scripts.

![Routed block](runs/routed.png)

*Run `drt_r2` (flow inputs of commit c6ba9fa, the frame-number RTL): the block routed in detail with no
violation, 344 x 345 um die. The grey bars are the nine SRAM macros (frame banks south-west, moment banks
south-east, correlation and own-symbol banks north). Registers are coloured by unit: accumulators blue,
solver red, regenerator green, replica orange, soft mapper purple, APB brown, input ports pink; other cells
are light grey, because the flat netlist keeps no unit in their names. Drawn by `scripts/layout_boxes.tcl`
and `scripts/layout_png.py` (`make picture-routed`).*

## Targets and results

Figures come from the commit that the run names. Only the sign-off command's SIGNOFF PASS signs the block
off, and the block is not signed off. The last full sign-off run (`signoff_r1`, `runs/signoff_first.rst`)
was made on commit 6fea3fa, whose RTL is that of 8c05636, on a routed database filled without the timing
ECO; it ends SIGNOFF FAIL. Since then the RTL carries frame numbers on its streams and registers every
port pin, and it has been placed, given its clock tree and routed globally and in detail again
(`place_r6`, `cts_r4`, `grt_r3`, `drt_r2`). Rows marked `signoff_r1` describe the older database until sign-off runs on the new one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame throughput | at most 91,000 cycles (`bench_frame_cycles`) | 89,124 cycles | `tb2` (sign-off bench, d54b724) |
| Inter-pass gap | at most 1,000 cycles | 708 cycles | same |
| Bench, twelve runs, bit-exact against the model | all pass, under 40 s together | all pass, 13.3 s | `tb3` (sign-off bench, 46e9251) |
| Coverage, lines and branches | 90% each | 99.4% and 98.6% | same |
| Mutants | 85% of 30 and 70% of 20 caught | 96.7% and 90.0% (survivors 1, 97, 110, each argued in `doc/verification.rst`) | `tb3` |
| No control output unknown after reset (four-state) | none | none | CI |
| Bench from random starts on the RTL | all pass | 48 of 48 | `random_start_r1` (d54b724) |
| Gate-level runs from random starts | all pass | 33 of 44 on the synthesized netlist, 22 of 44 on the final one with the old bench; the causes were in the bench (`random_start_r1`); not run again | `gatesim_r1` |
| Netlist against the RTL | equal | equal to the synthesized netlist (equiv); 8,635 registers differ from the RTL (rtl): missed, not run again | `signoff_r1` |
| Crossings | listed and structured | missed on the chain-15 scan port and a shift-mode entry; both constraints fixed in 8867ada, not run again | `signoff_r1` |
| Size | about 50,000 cells; ceiling 150,000 synthesized | 217,212 synthesized: missed | `place_r6` |
| Tap count L | 6 to 10, nearest 50,000 cells | 6 | `runs/taps.rst` |
| Full scan in 16 chains, one domain each | 16 chains | 15 clk chains and 1 pclk chain; shift simulation passes on `signoff_r1`'s database | CI; own check |
| Setup at an ideal 1.0 ns clock after placement, with scan (R12) | at least 0 ps | +9.7 ps: met | `place_r6` (8867ada) |
| Setup at 1.0395 ns, SS | at least 0 ps | +42.6 ps on the routed block with extracted wires in the flow (+3.1 ps at 1.0 ns); -191.5 ps on the old routed database, only from `scan_in[15]` | `drt_r2`; `signoff_r1` |
| Hold, SS, TT and FF, both modes | at least 0 ps | -19.6 ps on the routed block with extracted wires in the flow, before the timing ECO; -114.4 ps at SS and -90.7 ps at FF on the old routed database: missed | `drt_r2`; `signoff_r1` |
| Port registers against the mean clock arrival | within 5% of the period | 61.2 ps against 52.0 ps (42 of 246): missed | `signoff_r1` |
| Clock skew over every sink of clk | at most 80 ps | 128.9 ps (own figure, extracted wires): missed | own check on `signoff_r1`'s database |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 72 data pins up to 4.21 ns on the old database; at placement the same slew shows on loads of the single low tie net, and every tied pin now has its own tie cell (`place_r6` onward) | `signoff_r1`; `cts_r4` |
| Global routing overflow | none | none | `grt_r3` |
| Routing, DRC | no violation | router 0 on the new database (`drt_r2`); on the old one router 0, DRC pass and one open net (the always-on tie net), tied before the last global route since | `drt_r2`; `signoff_r1` |
| LVS | clean | one open net, the same: missed | same |
| Static IR drop per rail, bump feed points | at most 3% | VDD 3.17%: missed; VSS 2.77%; feed points now spread over each 16 um bump pad, not run again | same |
| Power at the workload | (reported) | 99.1 mW at 962 MHz, TT, 31.9 mW of it in the macros | same |
| Standard-cell idle power | at most 15% of full load | 6.1% | own check on `signoff_r1`'s database |
| SLVT share | at most 24% at the base | 0.3% at placement; 5.38% on the old final database | `place_r6`; `signoff_r1` |
| Utilization | 52% | 48.4% at placement; 50.09% on the old final database | `place_r6`; `signoff_r1` |
| Outline at 52% utilization | near square | core 333.72 x 333.72 um, die 338.04 x 338.04 um (from `signoff_r1`'s 57,886 um2 of cells, taps and macros); not yet in the limits | `signoff_r1` |

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact model, every unit at full size, the frame numbers on the
streams (review cases S1 to S3), the testbench with twelve runs that pass bit for bit, also from random
starts, coverage and mutants in CI, the four-state reset run, the constraints in both modes, the flow from
synthesis to GDS with a saved database after each stage, the CI check of the floorplan and scan targets,
the scan shift simulation through every chain, and one full sign-off run in both modes at SS, TT and FF,
read in `runs/signoff_first.rst`. The placed design meets the 1.0 ns gate (R12, `place_r6`), and the tree
and global routing meet the base period at SS in the flow's estimate.

Open, each with its figure in `signoff/pending`:
- The new RTL is routed in detail without violation (`drt_r2`), but the timing ECO, fill, GDS and sign-off
  have not run on it. Every
  sign-off figure above is from the older database (`signoff_r1`).
- Gate-level runs: not run again since the bench fixes; the RTL passes from random starts.
- The netlist-to-RTL check found 8,635 registers whose next states differ on the old database, whose
  layout is older than its RTL; not run again.
- One open net on the old database: the always-on gates' tie net. Global routing now ties the enables
  before its last incremental route.
- Hold and the port-register and clock skew misses: on the new routed block the ECO's repair takes hold
  from -19.6 ps to +3.0 ps with 41 buffers, but its routing stage, which now also takes up the nets beside
  each change (the first ECO stopped on DRT-1231, `runs/eco_first.rst`), has not completed a run
  (`runs/eco_r2.rst`).
- IR drop on VDD 3.17% at the east edge on the old database.
- The block is about four times the planned 50,000 cells and above the sign-off ceiling of 150,000
  synthesized cells (`runs/area.rst`). The router's memory (about 42 GB) follows from the same size.
- The RTL is not frozen until sign-off has run on this RTL. The outline in the table is what 52% gives on
  the old routed design; it joins the limits at the freeze.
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
`FINAL_SOURCE` names: `drt` by default, or `eco_route`), `make figures` (the own figures on a database, `FIGURE_DB=...`), `make unit`,
`make model`, `make random-start` (the bench from random starts) and `make signoff` (`SIGNOFF_FLAGS=--record` adds its row to `runs/signoff.csv`), which rebuilds the block to GDS, runs the whole sign-off and then the own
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
