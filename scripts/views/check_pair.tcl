# PCC derated model pair read-back in OpenSTA
source scripts/views/common.tcl
source scripts/views/slack_common.tcl
set check check_pair
set corner $::env(VIEW_CORNER)

# Read the pair as a top reads it, and check each model's pins and arcs
read_liberty -max [view_file pcc_${corner}_late.lib]
read_liberty -min [view_file pcc_${corner}_early.lib]
set late [lsort [check_model_cell pcc_${corner}_late]]
set early [lsort [check_model_cell pcc_${corner}_early]]
if {$late ne $early} {
    set differing [llength [lmap arc [concat $late $early] {
        if {$arc in $late && $arc in $early} continue
        set arc
    }]]
    problem "the early and the late model differ in $differing arcs"
}
if {$problems} {
    finish
}

# Time the outputs, whose early arrival must come before the late one
# Equal arrivals would mean that the timer read one model for both, or that the early model is a copy.
set wrapper [file tempfile path check_pair.v]
close $wrapper
model_top $path
file delete $path
set ports [neutral_budgets]
set timed 0
foreach item [ports_of $ports output] {
    lassign $item name direction clock
    set arrivals [dict create]
    foreach value [port_values $name $direction $clock] {
        lassign $value kind transition ps
        dict set arrivals $transition $kind $ps
    }
    dict for {transition sides} $arrivals {
        if {![dict exists $sides late] || ![dict exists $sides early]} {
            problem "$name $transition: timed on one side only ($sides)"
            continue
        }
        incr timed
        if {[dict get $sides early] >= [dict get $sides late] - 0.01} {
            problem [format "%s %s: early arrival %.2f ps, not before the late %.2f ps" $name $transition \
                [dict get $sides early] [dict get $sides late]]
        }
    }
}
note "$timed output transitions timed at 4 fF"
if {$timed == 0} {
    problem "no output was timed"
}
finish
