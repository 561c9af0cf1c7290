# PCC placement gate for CI
source flow/config.tcl
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Make every object query in the constraints fail when it matches nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [strict_QUERY {*}$args]
        if {![llength $found]} {
            fail "QUERY $args matches nothing"
        }
        return $found
    }]
}

# Read the placed and stitched design in both modes
# Before stitching every scan flop's SI and SE pins are open, so the check runs after it.
read_db $build_dir/stitch.odb
read_views SS
foreach mode {shift func} {
    puts "reading the constraints in $mode mode"
    read_constraints $mode $base_period
}

# Look for unconstrained endpoints
puts "checking for unconstrained endpoints"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
    fail "unconstrained endpoints\n$unconstrained"
}

# Check every macro is placed legally
puts "checking macros"
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set first [[lindex $macros $i] getBBox]
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
                && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fail "macro [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# Check every supply pin is connected and the grid is whole
puts "checking supplies"
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    fail "$open_pins supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "grid $net: $message"
    }
}

if {$failures} {
    puts "ci_check: $failures failures"
    exit 1
}
puts "ci_check: passed"
