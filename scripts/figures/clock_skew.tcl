# PCC clock skew figure
source scripts/figures/common.tcl
set name clock_skew

set mode [expr {[info exists ::env(FIGURE_MODE)] ? $::env(FIGURE_MODE) : "func"}]
set corner [expr {[info exists ::env(FIGURE_CORNER)] ? $::env(FIGURE_CORNER) : "SS"}]
if {$mode ni {func shift}} {
    fail $name "FIGURE_MODE must be func or shift, not '$mode'"
}
if {$corner ni {SS TT FF}} {
    fail $name "FIGURE_CORNER must be SS, TT or FF, not '$corner'"
}
set period [expr {[revision $name] eq "eco" ? $gate_period : $base_period}]
set limit_ps 80

# Load the block, its views and constraints
set block [open_figure_db $name]
note $name "mode $mode, corner $corner, clk period $period ns"
read_views $corner
read_constraints $mode $period
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)]} {
    if {![file isfile $::env(SPEF)]} {
        fail $name "no SPEF at $::env(SPEF)"
    }
    note $name "reading parasitics from $::env(SPEF)"
    read_spef $::env(SPEF)
} else {
    note $name "estimating parasitics from placement"
    estimate_parasitics -placement
}

# Find the clock gates and macros
set gates {}
set macro_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin [sta::find_pin "[$inst getName]/clk"]
        if {$pin eq "NULL"} {
            fail $name "macro [$inst getName] has no clk pin"
        }
        lappend macro_pins $pin
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates [$inst getName]
    }
}

# Let the rising edge through the gates whose enable is tied high
# OpenSTA takes the tie as a constant and disables the rising CLK to GCLK arc of such a gate, which is why the
# flow times the always-on branch as clk_aon. That clock starts at the gate's output without the insertion
# above it, so here it is removed and the tied enables are set to don't-care, and the branch is timed as clk.
# In shift mode test_mode holds every gate's SE high, which blocks the edge alike, so those pins go too.
set tied {}
if {$mode eq "shift"} {
    foreach gate $gates {
        lappend tied [sta::find_pin "$gate/SE"]
    }
}
foreach gate $gates {
    set enable [sta::find_pin "$gate/ENA"]
    foreach driver [sta::net_driver_pins [$enable net]] {
        if {![$driver is_top_level_port] && [string match TIEHI* [[[$driver instance] liberty_cell] name]]} {
            lappend tied $enable
        }
    }
}
if {[llength $tied]} {
    note $name "set to don't-care: [join [lmap pin $tied {get_full_name $pin}] {, }]"
    set_logic_dc $tied
}
if {[llength [get_clocks -quiet clk_aon]]} {
    delete_generated_clock [get_clocks clk_aon]
}
set_propagated_clock [all_clocks]

# Collect the sinks of clk
if {[llength [get_clocks -quiet clk]] == 0} {
    fail $name "the constraints define no clock clk"
}
set gate_pins [lmap gate $gates {sta::find_pin "$gate/CLK"}]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
    set cell [[[$pin instance] liberty_cell] name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
    lappend register_pins $pin
}
note $name "sinks: [llength $register_pins] register, [llength $macro_pins] macro and [llength $gate_pins] clock-gate clock pins"
foreach {group pins} [list registers $register_pins macros $macro_pins "clock gates" $gate_pins] {
    if {[llength $pins] == 0} {
        fail $name "found no $group on clk"
    }
}
set sinks [concat $register_pins $macro_pins $gate_pins]

# Check that a tree drives the sinks
# Without a tree every sink hangs on a gate output or on the clk port, and its arrival is a placement estimate
# of a net with thousands of loads.
set direct 0
set checked {}
foreach pin $sinks {
    set net [$pin net]
    if {$net eq "NULL"} {
        fail $name "[get_full_name $pin] is not connected"
    }
    set net_name [get_full_name $net]
    if {![dict exists $checked $net_name]} {
        set from_gate 0
        foreach driver [sta::net_driver_pins $net] {
            if {[$driver is_top_level_port] || [string match ICG* [[[$driver instance] liberty_cell] name]]} {
                set from_gate 1
            }
        }
        dict set checked $net_name $from_gate
    }
    incr direct [dict get $checked $net_name]
}
note $name "$direct of [llength $sinks] sinks hang directly on a clock gate or the clk port"
if {$direct > [llength $sinks] / 2} {
    fail $name "no clock tree: most sinks are driven by a clock gate or the clk port itself"
}

# Measure the late arrival of the rising edge at every sink
# Every sink of clk acts on the rising edge. Late arrivals carry the 5% OCV derate on every path alike, so the
# spread is the skew that a setup check sees before common-path credit.
proc late_arrivals {pins} {
    set extremes {}
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            fail clock_skew "[get_full_name $pin] has no clock arrival"
        }
        set arrival [expr {1e12 * [$path arrival]}]
        if {![llength $extremes]} {
            set extremes [list $arrival [get_full_name $pin] $arrival [get_full_name $pin]]
        } elseif {$arrival < [lindex $extremes 0]} {
            lset extremes 0 $arrival
            lset extremes 1 [get_full_name $pin]
        } elseif {$arrival > [lindex $extremes 2]} {
            lset extremes 2 $arrival
            lset extremes 3 [get_full_name $pin]
        }
    }
    return $extremes
}
sta::find_timing -full_update

# Report the gates apart from the leaves
# A gate's CLK pin is a node inside the tree, ahead of its own branch by that branch's insertion delay, so the
# gates are reported but do not enter the spread.
lassign [late_arrivals $gate_pins] early_gate early_gate_name late_gate late_gate_name
note $name [format "clock gates from %.1f ps at %s to %.1f ps at %s" $early_gate $early_gate_name $late_gate $late_gate_name]

# Combine registers and macros, each group reported on its own
set earliest ""
set latest ""
foreach {group pins} [list registers $register_pins macros $macro_pins] {
    lassign [late_arrivals $pins] early early_name late late_name
    note $name [format "%s from %.1f ps at %s to %.1f ps at %s" $group $early $early_name $late $late_name]
    if {$earliest eq "" || $early < $earliest} {
        set earliest $early
        set earliest_name $early_name
    }
    if {$latest eq "" || $late > $latest} {
        set latest $late
        set latest_name $late_name
    }
}
note $name [format "latest %.1f ps at %s" $latest $latest_name]
note $name [format "earliest %.1f ps at %s" $earliest $earliest_name]

# Judge the spread over registers and macros
set skew [expr {$latest - $earliest}]
figure $name [format "%.1f" $skew] $limit_ps [expr {$skew <= $limit_ps}]
