# PCC 1.0 GHz ECO revision
include = ["signoff/pcc.limits.toml", "signoff/coverage.toml", "signoff/power_sources.toml", "signoff/pcc_block.toml"]
design = "design_eco.json"

# The flat block has about 250,000 cells and nine macros, so every tool gets four times its time-out
patience = 4

[vars]
stage = "final"

[files]
synth = "build/pcc/synth.v"
odb = "build/pcc_eco/$stage.odb"
gds = "build/pcc_eco/final.gds"

# Modes at 1.0 ns
# The SDC takes the clk period from PERIOD, so the port budgets keep their shares of the period
# (400, 500 and 400 ps in, 450 ps out). Shift mode ignores it and stays at 10 ns.
[[mode]]
name = "func"
sdc = ["flow/sdc/pcc.sdc"]
vars = { PERIOD = "1.0" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/pcc.sdc"]
vars = { PERIOD = "1.0" }

# Base layout kept
[frozen]
start = "build/pcc/final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
# No exception: the frozen placement counts start cells that move or go, and the rounds add cells
# (eco1g_*) and keep every start cell in place, Vt swaps included. signoff_eco_r1p failed on an except
# entry for eco1g_* because it matched no change. A round whose legalizer moves a resized cell would need
# that cell listed here, with its reason.

# Revision targets
[[goal]]
figure = "period_ns"
max = 1.0

# At most 4% of the base's standard cells changed; placed_cells less cells_added is the base's count
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added)"
max = 4.0
