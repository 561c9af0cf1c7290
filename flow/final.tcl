# PCC fill and final database
source flow/config.tcl
read_db $build_dir/eco.odb

# Fill the rows
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the final views
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
