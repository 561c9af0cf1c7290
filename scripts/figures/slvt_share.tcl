# PCC SLVT share figure
source scripts/figures/common.tcl
set name slvt_share

set limits {base 24 eco 28}
set limit [dict get $limits [revision $name]]
set block [open_figure_db $name]

# Count standard cells by threshold flavour
set counts {L 0 R 0 SL 0}
set other 0
foreach inst [$block getInsts] {
    if {[instance_kind $inst] ne "cell"} continue
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } else {
        incr other
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + $other}]
if {$total == 0} {
    fail $name "no standard cells in the block"
}
note $name "cells $total: LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL], other $other"

# Judge the share against the revision's cap
set percent [expr {100.0 * [dict get $counts SL] / $total}]
figure $name [format "%.2f" $percent] $limit [expr {$percent <= $limit}]
