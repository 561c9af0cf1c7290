# Scan shift simulation

The pcc block is full scan. Every flop is an ASAP7 scan flop (SDFHx*) with an inverting output, and the
flops are stitched into 16 chains from `scan_in[i]` to `scan_out[i]`. Chains 0 to 14 are clocked by `clk`
and chain 15 by `pclk`. This simulation shifts random data through every chain of a layout database and
checks that each chain delivers it at `scan_out` after exactly its own length, inverted when the chain
inverts an odd number of times.

## Running it

Run the script from anywhere in the repository:

```
scripts/scan_shift/run.sh
SCAN_DB=build/pcc/stitch.odb scripts/scan_shift/run.sh
```

It needs OpenROAD, Yosys, Python 3, Verilator with make and a C++ compiler, and `FLOW_HOME` pointing at the
flow that holds the ASAP7 platform. A missing tool or file, a crash or a time-out ends the run with a FAIL
line and a nonzero exit status, as does any mismatch.

| Setting | Default | Meaning |
| --- | --- | --- |
| `SCAN_DB` | `build/pcc/final.odb` | database to simulate |
| `SCAN_CHAIN_FILE` | `build/pcc/scan_chains.txt` | stitch report to compare with |
| `SCAN_STEP_TIMEOUT` | 900 | time-out of each step, in seconds |
| `--seed N` | 1 | seed of the scan data |
| `--swap FLOP FLOP` | | exchange the SI connections of two scan flops |
| `--cut FLOP` | | disconnect the SI pin of one scan flop |
| `--invert FLOP` | | put an inverter in front of the SI pin of one scan flop |

Name the flops as the stitch report does, in single quotes, for example
`--cut 'u_accum.g_lane\[11\].u_lane.x_i\[2\]$_DFFE_PP_'`. These changes are made only in the netlist copy
that is simulated, never in the database, and the run then works in `build/scansim/fault` instead of
`build/scansim/nominal`. A swap or a cut must fail. An inverter must pass, with the parity of its chain
flipped, because the trace counts the inverters in each link.

## What is checked

The run takes these steps, and every one of them must pass:

| Step | Check |
| --- | --- |
| netlist | OpenROAD writes a Verilog netlist without tap, filler and decap cells |
| models | Yosys converts the TT Liberty files of all three Vt flavours to Verilog cell models |
| scan flop models | each SDFH model captures D with SE low and SI with SE high, inverted, on the rising edge only |
| trace | each chain is followed back from `scan_out` through buffers and inverters, and its flops, order and clock agree with the stitch report |
| simulation | the shift through all 16 chains matches the traced length and parity on every checked cycle |

The simulation holds `scan_en` and `test_mode` high, so every clock gate is open. Both clocks run at 10 ns,
with `pclk` a quarter period behind `clk`, so that a chain that passes from `clk` flops to `pclk` flops would
lose a stage. New data enters on every falling edge for the longest chain plus 256 cycles, and each
`scan_out` is compared from the cycle its chain is full, so that the longest chain is checked on 256 bits.

The clock gate ICGx1_ASAP7_75t_L comes from the project model in `tb/models`, because its Liberty statetable
cannot be converted. The SRAM macros also use the project models there.

## Results

The run passed on `build/pcc/stitch.odb` and on `build/pcc/place.odb` with the same chains. No buffer or
inverter had been put into a shift path by placement, so every link is a direct QN to SI connection.

| Chain | Clock | Flops | Parity |
| --- | --- | --- | --- |
| 0 to 6 | clk | 1760 | even |
| 7 | clk | 1761 | odd |
| 8 to 13 | clk | 1760 | even |
| 14 | clk | 1761 | odd |
| 15 | pclk | 1278 | even |

| Step | Time |
| --- | --- |
| netlist, models, model check and trace | 15 s |
| Verilator build of the shift testbench | 140 to 170 s |
| shift of 2017 cycles | 0.1 s |

The run has not yet been made on the databases after clock tree synthesis and routing.

## Limitations

The simulation is zero-delay, so it shows the connections and the clocking of the chains but not their
timing. Verilator has two-state logic, so a flop that would start unknown starts at zero, and an open input
reads as zero. The capture path (SE low) is not simulated in the design, and the scan flop models are
checked only in the small model test.
