# PCC clock tree
source flow/config.tcl
source flow/corners.tcl
read_db $build_dir/place.odb
read_corner_views
read_constraints func $gate_period
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $flow_dont_use]

# Build the tree below each clock gate
# Clock wires are estimated on M5, where the router puts the trunks, in place of the platform's average
# layer. Level balancing keeps the always-on branch as deep as the gated units behind it.
set_wire_rc -clock -layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -balance_levels
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Time the built tree
set ::clock_tree_built 1
read_constraints func $gate_period
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -setup > $build_dir/cts_skew.rpt
report_clock_skew -hold >> $build_dir/cts_skew.rpt
puts [exec cat $build_dir/cts_skew.rpt]
puts [format "after tree: setup wns %.1f ps, hold wns %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Repair setup, then hold at both corners
# Setup keeps a margin for what routing takes, and hold a margin for the fast corner's extraction.
set cts_setup_margin_ps 10
set hold_margin_ps 5
set hold_buffer BUFx2_ASAP7_75t_L
repair_timing -setup -setup_margin $cts_setup_margin_ps -max_utilization $max_repair_util -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0 -max_utilization $max_repair_util \
    -hold_buffer_cell $hold_buffer -verbose
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
write_db $build_dir/cts.odb

# Report setup and hold at both periods
report_periods $build_dir/cts_report.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/cts_hold.rpt
