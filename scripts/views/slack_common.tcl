# PCC port slack of a view, shared by the flat and the model session
# Both sessions time the same ports with the same neutral budgets: every data port gets input or output
# delay 0 against its own clock at the clock port, so that a port's slack is the block's own share of
# the period (setup) or its own margin (hold), and the flat netlist and the timing model can be compared
# port by port. The reset and mode ports, whose constraints are exceptions, are left out.

set slack_skip {clk pclk rst_n presetn scan_en test_mode}

# Return the clock of a data port by its interface
proc port_clock {name} {
    if {[regexp {^(apb_|irq$)} $name] || $name in {{scan_in[15]} {scan_out[15]}}} {
        return pclk
    }
    return clk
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

# Write each port's worst setup and hold slack in ps, or "none" where no path is timed
proc write_port_slacks {ports file} {
    set out [open $file w]
    puts $out "# port direction clock setup_ps hold_ps"
    foreach item [lsort -index 0 $ports] {
        lassign $item name direction clock
        set port [get_ports $name]
        set row [list $name $direction $clock]
        foreach delay {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            } else {
                set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            }
            if {[llength $paths]} {
                lappend row [format %.2f [get_property [lindex $paths 0] slack]]
            } else {
                lappend row none
            }
        }
        puts $out [join $row " "]
    }
    close $out
}
