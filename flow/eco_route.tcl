# PCC detailed routing of the timing ECO
source flow/config.tcl
source flow/corners.tcl
read_db $build_dir/eco.odb
set block [ord::get_db_block]

# Keep the routed nets as they are
# The router lays tracks over every net that has guides, routed or not, and its shapes then collide with the
# wires that are still in place. Nets that kept their wires through the ECO therefore lose their guides, so
# that only the new and changed nets are routed.
set kept 0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        $net clearGuides
        incr kept
    } elseif {[llength [$net getGuides]] > 0} {
        incr routed
    }
}
puts "eco_route: $kept nets keep their wires, $routed nets to route"

# Route the changed nets
set droute_iterations 20
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build_dir/eco_route_violations.rpt \
    -droute_end_iter $droute_iterations -verbose 1
check_antennas -report_file $build_dir/eco_route_antennas.rpt
write_db $build_dir/eco_route.odb

# Report the repaired database with fresh extraction
read_corner_views
float_aon_enables
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/eco.spef
}
report_periods $build_dir/eco_report.txt
read_tree_constraints $base_period
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/eco_hold.rpt
