# PCC detailed routing of the timing ECO
source flow/config.tcl
source flow/corners.tcl
read_db $build_dir/eco.odb
set block [ord::get_db_block]

# Reroute the nets around each change
# The router takes up wires of nets next to a new or changed net to clear violations, but it finds pin
# access only for nets that it routes from guides: in the first ECO it stopped on DRT-1231 at a scan input
# of an unchanged net beside a hold buffer. Every net with a pin on a cell within eco_halo um of a cell of
# a changed net therefore loses its wires as well and is routed again from its guides.
set eco_halo 2.0
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($eco_halo * $dbu)}]
set bin [expr {20 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
        for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
            dict lappend bins "$bx $by" $inst
        }
    }
}
set changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
        foreach iterm [$net getITerms] {
            dict set changed [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}
set near {}
dict for {name inst} $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $bins "$bx $by"]} continue
            foreach other [dict get $bins "$bx $by"] {
                set obox [$other getBBox]
                if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
                dict set near [$other getName] $other
            }
        }
    }
}
set opened 0
dict for {name inst} $near {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || [llength [$net getGuides]] == 0} continue
        odb::dbWire_destroy $wire
        incr opened
    }
}
puts "eco_route: [dict size $changed] cells on changed nets, [dict size $near] cells within $eco_halo um, $opened nets beside them taken up"

# Keep the other routed nets as they are
# The router lays tracks over every net that has guides, routed or not, and its shapes then collide with the
# wires that are still in place. Nets that kept their wires through the ECO therefore lose their guides, so
# that only the new, changed and neighbouring nets are routed.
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
