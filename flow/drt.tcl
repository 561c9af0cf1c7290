# PCC detailed routing
source flow/config.tcl
read_db $build_dir/grt.odb

# Route in detail on the global guides
# The router stops after a fixed number of repair iterations, so that a run that does not converge ends
# with its violations listed in place of running on.
set droute_iterations 20
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build_dir/drt_violations.rpt -output_maze $build_dir/drt_maze.log \
    -drc_report_iter_step 5 -droute_end_iter $droute_iterations -verbose 1
check_antennas -report_file $build_dir/drt_antennas.rpt
write_db $build_dir/drt.odb
