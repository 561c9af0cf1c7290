# PCC legalized global placement
source flow/config.tcl
read_db $build_dir/stitch.odb

# Legalize the stitched cells for the placement gate
detailed_placement
check_placement -verbose
write_db $build_dir/legal.odb
