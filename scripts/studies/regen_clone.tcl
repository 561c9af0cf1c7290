# PCC study: the regenerator's gate clone on an extracted database
# Reports, for the registers under u_icg_regen.u_icg and under its clone u_icg_regen.u_icg_far, the mean
# and range of the clock latency at SS and FF, the worst setup at 1.0 ns (SS) and hold (FF and SS) on
# paths between the two groups, both ways, and the latency of the port registers u_regen.token_j.
# Environment: STUDY_DB (database), STUDY_SPEF (its extraction), STUDY_OUT (report file).
source flow/config.tcl
source flow/corners.tcl
source flow/balance.tcl
source /opt/signoff/sdc.tcl
foreach var {STUDY_DB STUDY_SPEF STUDY_OUT} {
    if {![info exists ::env($var)]} {
        error "regen_clone: $var is not set"
    }
}
foreach file [list $::env(STUDY_DB) $::env(STUDY_SPEF)] {
    if {![file isfile $file]} {
        error "regen_clone: no file $file"
    }
}
open_routed_stage $::env(STUDY_DB) $gate_period
read_corner_spefs $::env(STUDY_SPEF)
read_tree_constraints $gate_period
set out [open $::env(STUDY_OUT) w]
proc say {text} {
    global out
    puts $text
    puts $out $text
}
say "regen_clone: $::env(STUDY_DB) with $::env(STUDY_SPEF), clk at $gate_period ns"

# Sort the regenerator's register clock pins by gate
set groups {u_icg_regen.u_icg {} u_icg_regen.u_icg_far {}}
set latencies [dict get [::clock_arrival::latencies] clk]
dict for {pin corners} $latencies {
    set branch [branch_of $pin]
    if {[dict exists $groups $branch]} {
        dict lappend groups $branch $pin
    }
}
dict for {branch pins} $groups {
    if {[llength $pins] == 0} {
        error "regen_clone: no register under $branch"
    }
}

# Latency by group and corner
foreach corner {SS FF} {
    set means {}
    dict for {branch pins} $groups {
        set values [lmap pin $pins {expr {1e12 * [dict get $latencies $pin $corner]}}]
        set sorted [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend means $mean
        say [format "latency %s %-24s %4d registers, mean %6.1f ps, from %6.1f to %6.1f ps" $corner $branch \
            [llength $pins] $mean [lindex $sorted 0] [lindex $sorted end]]
    }
    say [format "latency %s means differ by %.1f ps" $corner [expr {abs([lindex $means 0] - [lindex $means 1])}]]
}

# Worst paths between the groups
# Each group's registers are named by instance; a path counts when it starts at a register of one group
# and ends at a register of the other.
proc group_insts {pins} {
    return [lsort -unique [lmap pin $pins {get_full_name [get_cells -of_objects $pin]}]]
}
set west [group_insts [dict get $groups u_icg_regen.u_icg]]
set east [group_insts [dict get $groups u_icg_regen.u_icg_far]]
foreach {from to label} [list $west $east "west to east" $east $west "east to west"] {
    foreach {check corner} {max SS min FF min SS} {
        set paths [find_timing_paths -path_delay $check -scenes $corner -from [get_cells $from] \
            -to [get_cells $to] -sort_by_slack -group_path_count 1]
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        if {[llength $paths] == 0} {
            say "paths $label $kind $corner: none constrained"
            continue
        }
        set path [lindex $paths 0]
        # A path's slack property is in the constraints' unit, ps, unlike the latencies above (seconds).
        say [format "paths %s %s %s: worst %.1f ps, %s to %s" $label $kind $corner \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}

# The port registers token_j
set token {}
dict for {pin corners} $latencies {
    if {[string match u_regen.token_j* [get_full_name $pin]]} {
        lappend token [list [expr {1e12 * [dict get $corners SS]}] [get_full_name $pin] [branch_of $pin]]
    }
}
set token [lsort -real -index 0 $token]
say [format "token_j: %d registers at SS from %.1f ps (%s, %s) to %.1f ps (%s, %s)" [llength $token] \
    {*}[lindex $token 0] {*}[lindex $token end]]
close $out
