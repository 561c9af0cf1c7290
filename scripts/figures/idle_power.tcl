# PCC idle power in OpenSTA
source scripts/figures/common.tcl
set name idle_power_share
set limit 15
set register_floor 90

set corner [expr {[info exists ::env(FIGURE_CORNER)] ? $::env(FIGURE_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
    fail $name "FIGURE_CORNER must be SS, TT or FF, not '$corner'"
}
if {![info exists ::env(ACTIVITY_TABLE)] || ![file isfile $::env(ACTIVITY_TABLE)]} {
    fail $name "no activity table; run scripts/figures/idle_power_share.py"
}
set period [expr {[revision $name] eq "eco" ? $gate_period : $base_period}]

# Load the block, its views and constraints
set block [open_figure_db $name]
read_views $corner
read_constraints func $period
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
set_propagated_clock [all_clocks]

# Read the activity table
# The activity is the RTL simulation's, set on register outputs, ports and named nets and propagated through
# the rest of the netlist by OpenSTA, so the figure is an estimate, not a gate-level power analysis.
set activity [dict create]
set table [open $::env(ACTIVITY_TABLE)]
while {[gets $table line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign [split $line "\t"] key load_density load_duty idle_density idle_duty
    dict set activity $key [list $load_density $load_duty $idle_density $idle_duty]
}
close $table
note $name "[dict size $activity] simulated names"
if {[dict size $activity] == 0} {
    fail $name "the activity table is empty"
}

# Match register outputs by the RTL name that synthesis kept
# A register of an array whose index synthesis renamed takes the array's mean activity. A QN output carries
# the inverse of the RTL register, so it takes the register's duty inverted.
set targets {}
set registers 0
set by_bit 0
set by_array 0
foreach inst [all_registers -edge_triggered] {
    set cell [[$inst liberty_cell] name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
    incr registers
    regsub {\$_[A-Z0-9_]+_$} [get_full_name $inst] {} key
    set kind bit
    if {![dict exists $activity $key]} {
        set kind array
        if {![regsub {(\[\d+\])+$} $key {[*]} key] || ![dict exists $activity $key]} continue
    }
    set found 0
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_driver]} continue
        switch -- [[$pin liberty_port] function] {
            IQ { lappend targets $pin $key 0 }
            IQN { lappend targets $pin $key 1 }
            default { continue }
        }
        set found 1
    }
    $pins finish
    if {$found} {
        incr by_$kind
    }
}
set matched_registers [expr {$by_bit + $by_array}]
set annotated [dict create]
foreach {pin key invert} $targets {
    dict set annotated $pin 1
}

# Match input ports and the nets that kept an RTL name
set matched_ports 0
foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    set key [get_full_name $port]
    if {[sta::is_clock_src $pin] || ![dict exists $activity $key]} continue
    lappend targets $pin $key 0
    dict set annotated $pin 1
    incr matched_ports
}
set matched_nets 0
foreach net [$block getNets] {
    set key [string map {\\ {}} [$net getName]]
    if {![dict exists $activity $key]} continue
    set sta_net [sta::find_net $key]
    if {$sta_net eq "NULL"} continue
    foreach driver [sta::net_driver_pins $sta_net] {
        if {[$driver is_top_level_port] || [dict exists $annotated $driver]} continue
        lappend targets $driver $key 0
        dict set annotated $driver 1
        incr matched_nets
    }
}
set register_share [expr {100.0 * $matched_registers / max($registers, 1)}]
note $name [format "annotated %d of %d registers (%.1f%%, %d by bit and %d by array mean), %d input ports and %d drivers of named nets" \
    $matched_registers $registers $register_share $by_bit $by_array $matched_ports $matched_nets]

# Refuse a result that rests mostly on propagation
# Registers left out take their activity from their inputs by propagation; below the floor that guess would
# carry too much of the figure.
if {$register_share < $register_floor} {
    fail $name [format "only %.1f%% of registers annotated, floor %d%%" $register_share $register_floor]
}

# Sum standard-cell power over one window
# Macros are left out by subtracting each one's own power from the design total.
proc cell_power {window} {
    global targets activity block name
    set offset [expr {$window eq "load" ? 0 : 2}]
    foreach {pin key invert} $targets {
        lassign [lrange [dict get $activity $key] $offset [expr {$offset + 1}]] density duty
        if {$invert} {
            set duty [expr {1.0 - $duty}]
        }
        sta::set_power_pin_activity $pin [expr {1e9 * $density}] $duty
    }
    set scene [sta::cmd_scene]
    set power [sta::design_power $scene]
    lassign $power internal switching leakage total
    set macros 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macros [expr {$macros + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
        }
    }
    note $name [format "%s: total %.3f mW, macros %.3f mW, sequential %.3f, combinational %.3f, clock %.3f mW" \
        $window [expr {1e3 * $total}] [expr {1e3 * $macros}] [expr {1e3 * [lindex $power 7]}] \
        [expr {1e3 * [lindex $power 11]}] [expr {1e3 * [lindex $power 15]}]]
    return [expr {$total - $macros}]
}
set load_power [cell_power load]
set idle_power [cell_power idle]
note $name [format "standard cells: %.3f mW at full load, %.3f mW idle" [expr {1e3 * $load_power}] [expr {1e3 * $idle_power}]]
if {$load_power <= 0} {
    fail $name "no standard-cell power at full load"
}

# Judge the idle share
set share [expr {100.0 * $idle_power / $load_power}]
figure $name [format "%.2f" $share] $limit [expr {$share <= $limit}]
