# PCC port slack of a view, shared by the flat and the model session
# Both sessions time the same ports with the same neutral budgets: every data port gets input or output
# delay 0 against its own clock at the clock port, so that a port's slack is the block's own share of
# the period (setup) or its own margin (hold), and the flat netlist and the timing model can be compared
# port by port. The reset and mode ports, whose constraints are exceptions, are left out.

set slack_skip {clk pclk rst_n presetn scan_en test_mode}
set setup_uncertainty 30.0
set hold_uncertainty 8.0

# Return the clock of a data port by its interface
proc port_clock {name} {
    if {[regexp {^(apb_|irq$)} $name] || $name in {{scan_in[15]} {scan_out[15]}}} {
        return pclk
    }
    return clk
}

# Open the final database as the model's session did (flow/views.tcl, step model)
proc open_final {corner view_dir} {
    global base_period gate_period
    foreach name {pcc_SS.spef pcc_model.sdc} {
        if {![file isfile $view_dir/$name]} {
            error "$view_dir/$name is missing, run make views first"
        }
    }
    set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
    read_db $::env(VIEW_DB)
    read_views $corner
    float_aon_enables
    read_spef $view_dir/pcc_SS.spef
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE func
    set ::PERIOD [expr {$revision eq "eco" ? $gate_period : $base_period}]
    read_sdc $view_dir/pcc_model.sdc
}

# Give every data port the neutral budget and return the ports as a list of name, direction and clock
proc neutral_budgets {} {
    global slack_skip
    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $slack_skip} continue
        set direction [get_property $port direction]
        set clock [port_clock $name]
        if {$direction eq "input"} {
            unset_input_delay $port
            set_input_delay 0 -clock [get_clocks $clock] $port
        } elseif {$direction eq "output"} {
            unset_output_delay $port
            set_output_delay 0 -clock [get_clocks $clock] $port
        } else {
            continue
        }
        lappend ports [list $name $direction $clock]
    }
    return $ports
}

# Give the data ports the budgets of the pair's comparison, away from the neutral ones
# Early and late differ, so that setup and hold are each read at a budget of their own.
proc pair_budgets {ports} {
    foreach item $ports {
        lassign $item name direction clock
        set port [get_ports $name]
        if {$direction eq "input"} {
            unset_input_delay $port
            set_input_delay -max 150 -clock [get_clocks $clock] $port
            set_input_delay -min 25 -clock [get_clocks $clock] $port
        } else {
            unset_output_delay $port
            set_output_delay -max 100 -clock [get_clocks $clock] $port
            set_output_delay -min -15 -clock [get_clocks $clock] $port
        }
    }
}

# Return the ports of one direction
proc ports_of {ports direction} {
    return [lsearch -all -inline -index 1 $ports $direction]
}

# Return the worst slack of one port and transition, or an empty string where no path is timed
# Transition is rise, fall or both; the path is taken from an input port, to the capturing clock if one
# is named, or to an output port.
proc port_slack {name direction transition delay {capture ""}} {
    set port [get_ports $name]
    set from [expr {$transition eq "both" ? "-from" : "-${transition}_from"}]
    set to [expr {$transition eq "both" ? "-to" : "-${transition}_to"}]
    if {$direction eq "input"} {
        set options [expr {$capture eq "" ? {} : [list -to [get_clocks $capture]]}]
        set paths [find_timing_paths $from $port {*}$options -path_delay $delay -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths $to $port -path_delay $delay -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Write each port's worst setup and hold slack in ps, or "none" where no path is timed
proc write_port_slacks {ports file} {
    set out [open $file w]
    puts $out "# port direction clock setup_ps hold_ps"
    foreach item [lsort -index 0 $ports] {
        lassign $item name direction clock
        set row [list $name $direction $clock]
        foreach delay {max min} {
            set slack [port_slack $name $direction both $delay]
            if {$slack eq ""} {
                lappend row none
            } else {
                lappend row [format %.2f $slack]
            }
        }
        puts $out [join $row " "]
    }
    close $out
}

# Write the slacks of the pair's comparison, the inputs at the first load and the outputs at every load
proc write_pair_slacks {ports loads prefix} {
    set outputs [ports_of $ports output]
    set first 1
    foreach load $loads {
        set_load $load [get_ports [lmap item $outputs {lindex $item 0}]]
        write_port_slacks [expr {$first ? $ports : $outputs}] ${prefix}_$load.txt
        puts "[file tail $prefix]: $load fF written"
        flush stdout
        set first 0
    }
}

# Return the clock period in ps
proc clock_period {clock} {
    return [get_property [get_clocks $clock] period]
}

# Link one instance of the model in a wrapper with the block's ports, constrained as a top would
# The clocks start at the ports with no latency, since the model's arcs hold the block's clock tree;
# their periods and uncertainty, the output load and the mode ports' values are those of the block's
# constraints.
proc model_top {wrapper} {
    global facts setup_uncertainty hold_uncertainty
    expected_ports
    set period_ps [dict get $facts clk_ps]

    # Write the wrapper from the netlist's port declarations
    set netlist [open [view_file pcc.v]]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $netlist
    if {![llength $names]} {
        stop "no port declaration found in pcc.v"
    }
    set out [open $wrapper w]
    puts $out "// Generated by scripts/views/slack_common.tcl: one instance of the timing model"
    puts $out "module pcc_top ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  pcc u_pcc ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $out "endmodule"
    close $out

    read_verilog $wrapper
    link_design pcc_top
    create_clock -name clk -period $period_ps [get_ports clk]
    create_clock -name pclk -period 10000 [get_ports pclk]
    # Propagated, as at a top after its tree: with ideal clocks OpenSTA subtracts the model's clock tree
    # path (min_clock_tree_path, max_clock_tree_path) from the capture and launch times, which turned
    # apb_paddr[10]'s hold at FF from -37.8 ps into +150.2 ps.
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
    set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_load 4.0 [all_outputs]
    # The crossings between clk and pclk as the block's constraints bound them
    set_max_delay -ignore_clock_latency $period_ps -from [get_clocks clk] -to [get_clocks pclk]
    set_max_delay -ignore_clock_latency $period_ps -from [get_clocks pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# Return a port's model values in ps, as a list of kind, transition and value, under the neutral budget
# An input gives its setup and hold constraints to the clock port, an output its late and early arrival
# after the clock port's edge; a transition without a timed path gives none.
proc port_values {name direction clock} {
    global setup_uncertainty hold_uncertainty
    set period [clock_period $clock]
    set values {}
    foreach transition {rise fall} {
        set late [port_slack $name $direction $transition max]
        set early [port_slack $name $direction $transition min]
        if {$direction eq "input"} {
            if {$late ne ""} {
                lappend values [list setup $transition [expr {$period - $setup_uncertainty - $late}]]
            }
            if {$early ne ""} {
                lappend values [list hold $transition [expr {-$early - $hold_uncertainty}]]
            }
        } else {
            if {$late ne ""} {
                lappend values [list late $transition [expr {$period - $setup_uncertainty - $late}]]
            }
            if {$early ne ""} {
                lappend values [list early $transition [expr {$early + $hold_uncertainty}]]
            }
        }
    }
    return $values
}
