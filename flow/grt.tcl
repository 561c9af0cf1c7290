# PCC global routing
source flow/config.tcl
source flow/corners.tcl
open_routed_stage $build_dir/cts.odb $gate_period
set_dont_use [get_lib_cells $flow_dont_use]

# Route globally
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/grt_congestion.rpt -verbose

# Repair antennas on the guides
# The kit's technology LEF states no antenna rules, so this finds nothing today; check_antennas runs again
# on the detailed routes.
repair_antennas -iterations 3
estimate_parasitics -global_routing

# Repair what the routed wires changed
# Setup repair is bounded as after the tree.
puts [format "global route: setup wns %.1f ps, hold wns %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
global_route -start_incremental
# The placement stage's flow-only fanout limit, for the same reason (see flow/place.tcl)
set_max_fanout 48 [current_design]
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin 5 -max_utilization $max_repair_util -repair_tns 100 -max_iterations 300
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
# Hold keeps 15 ps for what extraction takes: on drt_r2 the routed wires cost up to 12 ps at FF and
# 15 ps at TT on 99% of the scan links under 30 ps of slack, and 18 to 27 ps on the other endpoints
# (runs/hold_margin_r1.rst). The rarer larger losses are left to the timing ECO. Two ways to mend the
# loss that legalization and the last incremental route took on flow_r3b (9.4 ps on scan_in[13]) failed:
# a 22 ps margin would have repaired 19,713 endpoints against 3,537 (flow_r4a), and a second repair after
# the routed legalization stopped on EST-0104, since the always-on enables are opened in the database
# after the parasitics were estimated (flow_r4b).
set grt_hold_margin_ps 15
repair_timing -hold -hold_margin $grt_hold_margin_ps -setup_margin 0 -max_utilization $max_repair_util
detailed_placement
global_connect
check_placement -verbose
# Tie the always-on enables before the last routing, so that their tie net gets guides to every enable pin
# The timer sees them open, and a net routed that way reached no open pin (an LVS open at sign-off).
tie_aon_enables
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_final.rpt
estimate_parasitics -global_routing
write_db $build_dir/grt.odb
float_aon_enables

# Report setup and hold at both periods
report_periods $build_dir/grt_report.txt
read_tree_constraints $gate_period
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/grt_setup.rpt
