# PCC repair of the violations that the ECO's routing stage leaves
# The routing stage keeps the wires of nets away from the changes and routes them without guides, so the
# router cannot rip those nets up freely and some violations against them stay. This stage takes up every
# net in a violation and every net with a pin on a cell within fix_halo um of one, gives those nets back
# their guides from the repaired database (eco.odb), and routes them again with all other wires kept.
source flow/config.tcl
source flow/corners.tcl
set fix_halo 1.0

# Read the violations
# A violation line that does not parse stops the stage, so that no violation is silently left in place.
set violations {}
set fh [open $build_dir/eco_route_violations.rpt]
set nets {}
while {[gets $fh line] >= 0} {
    if {[regexp {^violation type: } $line]} {
        set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> srcs]} {
        foreach src $srcs {
            if {[string match net:* $src]} {
                lappend nets [string range $src 4 end]
            }
        }
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
            $line -> x0 y0 x1 y1 layer]} {
        lappend violations [list $nets $x0 $y0 $x1 $y1]
    } elseif {[string trim $line] ne ""} {
        close $fh
        error "eco_fix: line not understood in eco_route_violations.rpt: $line"
    }
}
close $fh
puts "eco_fix: [llength $violations] violations read"
set route [expr {[llength $violations] > 0}]
read_db $build_dir/eco_route.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Find a net by the name that the router prints
# The router and the database escape the brackets of hierarchical names differently, so names are
# compared without their escapes.
set net_by_name {}
foreach net [$block getNets] {
    dict set net_by_name [string map {\\ {}} [$net getName]] $net
}
proc find_net {name} {
    global net_by_name
    set key [string map {\\ {}} $name]
    return [expr {[dict exists $net_by_name $key] ? [dict get $net_by_name $key] : "NULL"}]
}

# Collect the nets to route again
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
set selected {}
proc select_net {net} {
    upvar selected selected
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} return
    dict set selected [$net getName] $net
}
foreach violation $violations {
    lassign $violation names x0 y0 x1 y1
    foreach name $names {
        if {$name in {VDD VSS}} continue
        set net [find_net $name]
        if {$net eq "NULL"} {
            error "eco_fix: net $name of a violation is not in the database"
        }
        select_net $net
    }
    set hx0 [expr {round(($x0 - $fix_halo) * $dbu)}]
    set hy0 [expr {round(($y0 - $fix_halo) * $dbu)}]
    set hx1 [expr {round(($x1 + $fix_halo) * $dbu)}]
    set hy1 [expr {round(($y1 + $fix_halo) * $dbu)}]
    for {set bx [expr {$hx0 / $bin}]} {$bx <= $hx1 / $bin} {incr bx} {
        for {set by [expr {$hy0 / $bin}]} {$by <= $hy1 / $bin} {incr by} {
            if {![dict exists $bins "$bx $by"]} continue
            foreach inst [dict get $bins "$bx $by"] {
                set box [$inst getBBox]
                if {[$box xMax] < $hx0 || [$box xMin] > $hx1 || [$box yMax] < $hy0 || [$box yMin] > $hy1} continue
                foreach iterm [$inst getITerms] {
                    select_net [$iterm getNet]
                }
            }
        }
    }
}

# Give the selected nets their guides from the repaired database and take up their wires
set ref [odb::dbDatabase_create]
odb::read_db $ref $build_dir/eco.odb
set ref_block [[$ref getChip] getBlock]
set guides 0
dict for {name net} $selected {
    set ref_net [$ref_block findNet $name]
    if {$ref_net eq "NULL" || [llength [$ref_net getGuides]] == 0} {
        error "eco_fix: net $name has no guides in eco.odb"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    foreach guide [$ref_net getGuides] {
        set via_layer [$guide getViaLayer]
        if {$via_layer ne "NULL"} {
            set via_layer [$tech findLayer [$via_layer getName]]
        }
        set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via_layer \
            [$guide getBox] [$guide isCongested]]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        $copy setIsJumper [$guide isJumper]
        incr guides
    }
}
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $selected [$net getName]]} continue
    $net clearGuides
    incr kept
}
puts "eco_fix: [dict size $selected] nets to route again with $guides guides, $kept nets keep their wires"

# Route them
set droute_iterations 20
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {$route} {
    detailed_route -output_drc $build_dir/eco_fix_violations.rpt \
        -droute_end_iter $droute_iterations -verbose 1
} else {
    close [open $build_dir/eco_fix_violations.rpt w]
}
check_antennas -report_file $build_dir/eco_fix_antennas.rpt
write_db $build_dir/eco_fix.odb

# Report the repaired database with fresh extraction
read_corner_views
float_aon_enables
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco_fix.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/eco_fix.spef
}
report_periods $build_dir/eco_fix_report.txt
read_tree_constraints $base_period
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/eco_fix_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/eco_fix_hold.rpt
