# PCC detailed routing
source flow/config.tcl
read_db $build_dir/grt.odb

# Route in detail on the global guides
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build_dir/drt_violations.rpt -output_maze $build_dir/drt_maze.log \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build_dir/drt_antennas.rpt
write_db $build_dir/drt.odb
