# PCC slow and fast corner views

# Read the slow and fast views as two corners of one session
# The SRAMs have one typical view, which serves both corners under the SDC's 10% derates.
proc read_corner_views {} {
    global macro_libs
    suppress_message STA 1212
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib [concat [cell_libs $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

# Open a database after the clock tree with both corners and propagated clocks
# The SDC is read once the tree is built, so that the port budgets count from the tree's mean arrival.
# scan_en is left free in the flow, so that the shift paths from each scan flop to the next get hold repair.
proc open_routed_stage {db period} {
    read_db $db
    read_corner_views
    set ::clock_tree_built 1
    read_constraints func $period
    unset_case_analysis [get_ports scan_en]
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Write setup and hold slack at the gate and base periods, both corners together
proc report_periods {file} {
    global gate_period base_period
    set report [open $file w]
    foreach period [list $gate_period $base_period] {
        read_constraints func $period
        unset_case_analysis [get_ports scan_en]
        puts $report [format "period_ns %.4f setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
            $period [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
            [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
    }
    close $report
    puts [exec cat $file]
}
