# PCC utilization figure
source scripts/figures/common.tcl
set name utilization

set block [open_figure_db $name]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum the areas by kind
# Fill and decaps (LEF class CORE SPACER) are left out, because they only close the gaps. Taps and
# macros count, as in the floorplan's derivation of the core area from 52%.
set areas {macro 0.0 tap 0.0 fill 0.0 cell 0.0}
set counts {macro 0 tap 0 fill 0 cell 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [instance_kind $inst]
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    dict incr counts $kind
}
if {[dict get $counts cell] == 0} {
    fail $name "no standard cells in the block"
}
dict for {kind area} $areas {
    note $name [format "%-5s %7d instances %10.1f um2" $kind [dict get $counts $kind] $area]
}

# Divide by the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
    fail $name "the block has no core area"
}
set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
set percent [expr {100.0 * $used / $core_area}]
note $name [format "core %.1f um2, cells, taps and macros %.1f um2, cells alone %.1f%%" \
    $core_area $used [expr {100.0 * [dict get $areas cell] / $core_area}]]

# Judge against 52% within 2 points
# The outline is sized from estimated growth (scan and the tree, about 12% each, on the synthesized area),
# so the final figure may land off 52%. Two points either way is about 4% of the used area. Below 50% the
# core is larger than it needs to be, and above 54% the routing margin that the outline was sized for is spent.
set low 50
set high 54
figure $name [format "%.2f" $percent] "$low-$high" [expr {$percent >= $low && $percent <= $high}]
