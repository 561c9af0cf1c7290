# PCC clock tree
source flow/config.tcl
source flow/corners.tcl
source flow/balance.tcl
source /opt/signoff/sdc.tcl
read_db $build_dir/place.odb
read_corner_views
float_aon_enables
read_tree_constraints $gate_period 0
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $flow_dont_use]

# Place the always-on pair and the memory gates
set gate_master ICGx4_ASAP7_75t_L
place_memory_gates $gate_master
place_aon_pair $gate_master
clone_far_gate u_icg_regen.u_icg 150
detailed_placement

# Build the tree below each clock gate
# Clock wires are estimated on M5, where the router puts the trunks, in place of the platform's average
# layer. Dummy loads are off, because the tree builder found no layout master for its SLVT inverter
# (CTS-0118) in the two-corner session. Its own latency balancing is off too: it put 36 delay buffers
# above the unit gates for 1.08 ns of insertion at SS, against 0.73 ns without, and the branches are
# balanced below instead.
set_wire_rc -clock -layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -dont_use_dummy_load \
    -no_insertion_delay
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Time the built tree and balance its memories and branches
read_tree_constraints $gate_period
hang_upper_sinks BUFx4_ASAP7_75t_L
balance_branches BUFx4_ASAP7_75t_L 3
hoist_memory_gates 80
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup > $build_dir/cts_skew.rpt
report_clock_skew -hold >> $build_dir/cts_skew.rpt
puts [exec cat $build_dir/cts_skew.rpt]
puts [format "after tree: setup wns %.1f ps, hold wns %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Repair setup, then hold at every corner
# Setup keeps a margin for what routing takes, and hold a margin for the fast corner's extraction. Setup
# repair is bounded, because with a missed gate it would run for hours.
set cts_setup_margin_ps 10
set hold_margin_ps 10
repair_timing -setup -setup_margin $cts_setup_margin_ps -max_utilization $max_repair_util -repair_tns 100 \
    -max_iterations 800 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0 -max_utilization $max_repair_util -verbose
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
tie_aon_enables
write_db $build_dir/cts.odb
float_aon_enables

# Report setup and hold at both periods
report_periods $build_dir/cts_report.txt
read_tree_constraints $gate_period
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/cts_hold.rpt
