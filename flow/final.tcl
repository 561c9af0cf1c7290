# PCC fill and final database
source flow/config.tcl
read_db $build_dir/$::env(FINAL_SOURCE).odb

# Fill the rows
# Decap cells carry M1 obstructions that can break spacing to the routed M1 wires, so only the plain
# fillers, which draw nothing but the rails, go in after routing.
# Each threshold voltage has its own implant, so each gets its own fillers.
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the final views
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
