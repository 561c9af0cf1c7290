# PCC derated port timing for the model pair
source flow/config.tcl
source flow/corners.tcl
source scripts/views/slack_common.tcl

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set pair_dir $::env(PAIR_DIR)
set started [clock seconds]

# Report progress with the time since the start
proc progress {text} {
    global started
    puts "measure_pair: [expr {[clock seconds] - $started}] s, $text"
    flush stdout
}

# Read the load axis of the tool's clock-to-output tables
set file [open $view_dir/pcc_$corner.lib]
set text [read $file]
close $file
if {![regexp {lu_table_template\(template_1\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> axis]} {
    error "measure_pair: no load axis in template_1 of pcc_$corner.lib"
}
set loads [lmap value [split $axis ,] {string trim $value}]

# Write every value of the model at every load, and the clock tree latencies
proc write_values {ports loads file} {
    set out [open $file w]
    puts $out "# kind port clock transition load_ff value_ps"

    # Read the clock latencies, rise to rise and fall to fall, from the timer's report
    # The report goes through a file, since with_output_to_variable captures nothing inside a proc.
    foreach clock {clk pclk} {
        set latency [file rootname $file]_$clock.rpt
        report_clock_latency -clock [get_clocks $clock] -digits 4 > $latency
        set channel [open $latency]
        set report [read $channel]
        close $channel
        set found 0
        set section ""
        foreach line [split $report \n] {
            if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source end]} {
                set section [expr {$source eq $end ? $end : ""}]
            } elseif {$section ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> minimum maximum]} {
                puts $out [format "tree_min %s %s %s - %.4f" $clock $clock $section $minimum]
                puts $out [format "tree_max %s %s %s - %.4f" $clock $clock $section $maximum]
                incr found
            }
        }
        if {$found != 2} {
            error "measure_pair: unparsed clock latency report of $clock:\n$report"
        }
    }
    progress "[file tail $file]: clock latencies"

    # Input constraints
    set count 0
    foreach item [ports_of $ports input] {
        lassign $item name direction clock
        foreach value [port_values $name $direction $clock] {
            lassign $value kind transition ps
            puts $out [format "%s %s %s %s - %.3f" $kind $name $clock $transition $ps]
            incr count
        }
    }

    # Reset recovery to each clock, the reset launched by the capturing clock to stay within one domain
    foreach name {rst_n presetn} {
        set port [get_ports $name]
        foreach clock {clk pclk} {
            unset_input_delay $port
            set_input_delay 0 -clock [get_clocks $clock] $port
            foreach transition {rise fall} {
                set slack [port_slack $name input $transition max $clock]
                if {$slack ne ""} {
                    set ps [expr {[clock_period $clock] - $::setup_uncertainty - $slack}]
                    puts $out [format "setup %s %s %s - %.3f" $name $clock $transition $ps]
                    incr count
                }
            }
        }
    }
    progress "[file tail $file]: $count input constraints"

    # Output arrivals at each load of the tables
    set outputs [ports_of $ports output]
    foreach load $loads {
        set_load $load [get_ports [lmap item $outputs {lindex $item 0}]]
        set count 0
        foreach item $outputs {
            lassign $item name direction clock
            foreach value [port_values $name $direction $clock] {
                lassign $value kind transition ps
                puts $out [format "%s %s %s %s %s %.3f" $kind $name $clock $transition $load $ps]
                incr count
            }
        }
        progress "[file tail $file]: $count output arrivals at $load fF"
    }
    close $out
}

open_final $corner $view_dir
set ports [neutral_budgets]

# Time the resets as plain checks
# The block bounds rst_n and presetn by a maximum delay and drops their hold, while write_timing_model
# gives each a setup arc to both clocks. The bound is removed so that the arcs are read as checks.
unset_path_exceptions -from [get_ports {rst_n presetn}]
progress "$corner opened, [llength $ports] data ports, loads $loads fF"

# Measure with the block's derates
write_values $ports $loads $pair_dir/derated_$corner.txt

# Measure without them, as write_timing_model times the block
unset_timing_derate
write_values $ports $loads $pair_dir/nominal_$corner.txt
progress "done"
