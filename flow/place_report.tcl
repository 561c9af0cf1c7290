# PCC placement reports
# Setup at both periods, the Vt counts and area, the worst paths, and the failing endpoints by unit, read
# from the placed database. They are written apart from the placement, which CI needs without them.
source flow/config.tcl
open_stage $build_dir/place.odb
estimate_parasitics -placement

# Count cells by Vt and sum the placed area
proc placed_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts {L 0 R 0 SL 0}
    set cell_area 0.0
    set total_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set total_area [expr {$total_area + $area}]
        if {[$master isBlock] || [string match TAPCELL* $name]} continue
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
            dict incr counts $tag
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    return [list $counts $cell_area [expr {$total_area / $core_area}]]
}

# Report setup at both periods
set report [open $build_dir/place_report.txt w]
foreach period [list $gate_period $base_period] {
    read_constraints func $period
    puts $report [format "period_ns %.4f wns_ps %.1f tns_ps %.1f" $period [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
}
lassign [placed_figures] counts cell_area utilization
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts $report "cells $total"
puts $report "cells_by_vt $counts"
set slvt_share [expr {double([dict get $counts SL]) / $total}]
puts $report [format "slvt_share %.3f cap %.2f %s" $slvt_share $slvt_cap [expr {$slvt_share <= $slvt_cap ? "met" : "over"}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization %.3f" $utilization]
close $report
puts [exec cat $build_dir/place_report.txt]

# Keep the worst paths at the gate period
read_constraints func $gate_period
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $build_dir/place_slew.rpt

# Group the failing endpoints by the units at both ends
# A unit is the first level of the flat instance name. Registers of the top itself are "top", and a
# port is its own unit.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[string first . $instance] < 0} {
        return top
    }
    return [lindex [split $instance .] 0]
}
set groups {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set key "[unit_of $start] [unit_of $end]"
    set count 1
    if {[dict exists $groups $key]} {
        set worst [dict get $groups $key]
        set count [expr {[lindex $worst 1] + 1}]
        if {$slack >= [lindex $worst 0]} {
            dict set groups $key [lreplace $worst 1 1 $count]
            continue
        }
    }
    dict set groups $key [list $slack $count [get_full_name $start] [get_full_name $end]]
}
set rows {}
dict for {key worst} $groups {
    lappend rows [concat $worst $key]
}
set report [open $build_dir/place_units.txt w]
puts $report [format "%-10s %-10s %9s %9s  %s" from to endpoints worst_ps "worst start -> end"]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack count start end from to
    puts $report [format "%-10s %-10s %9d %9.1f  %s -> %s" $from $to $count $slack $start $end]
}
close $report
puts [exec cat $build_dir/place_units.txt]
