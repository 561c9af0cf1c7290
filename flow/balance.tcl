# PCC clock branch balancing

# Name the branch gate that clocks a sink
# Each unit gate under u_icg_root, its clone for a far group of its registers, and the always-on gate head
# one branch of clk each.
set branch_pattern {^u_icg_(aon|regen|softmap|accum|replica|solver)\.u_icg(_far)?$}
proc branch_of {pin} {
    global branch_pattern
    set net [[sta::sta_to_db_pin $pin] getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[regexp $branch_pattern [$driver getName]]} {
            return [$driver getName]
        }
        set master [[$driver getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
}

# Size the always-on pair and set the root gate beside the other
# The root gate was the kit's smallest and drove a 60 um net at 160 ps of slew, so the pair took 120 ps
# against 20 ps for a unit gate, which the port registers must match.
proc place_aon_pair {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set root [$block findInst u_icg_aon_root.u_icg]
    set gate [$block findInst u_icg_aon.u_icg]
    $root swapMaster $master
    $gate swapMaster $master
    lassign [$gate getLocation] x y
    $root setLocation [expr {$x - [$master getWidth]}] $y
    $root setPlacementStatus PLACED
}

# Move registers on upper tree buffers down to the leaves
# The tree builder hangs a few registers on buffers that also drive buffers, and those registers came
# 25 to 45 ps early. A leaf buffer of their own overshot: on flow_r3b those registers came 20 to 53 ps late.
# Each such register now moves to the nearest leaf buffer in the subtree of the buffer that drove it, so it
# sits at the leaf level like its neighbours, under the same clock gate. A buffer with no leaf below it
# (one that drives only clock gates besides its registers) gives them a leaf buffer as before.
proc tree_loads {inst} {
    set buffers {}
    set registers {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $load]} {
            lappend buffers [$iterm getInst]
        } elseif {[string match ICG* $load]} {
            lappend buffers ""
        } else {
            lappend registers $iterm
        }
    }
    return [list $buffers $registers]
}
proc subtree_leaves {inst} {
    set leaves {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue node]
        lassign [tree_loads $node] buffers registers
        if {[llength $buffers] == 0 && $node ne $inst} {
            lappend leaves $node
        }
        foreach buffer $buffers {
            if {$buffer ne ""} {
                lappend queue $buffer
            }
        }
    }
    return $leaves
}
proc hang_upper_sinks {buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    set count 0
    set stale 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        lassign [tree_loads $inst] buffers registers
        if {[llength $buffers] == 0 || [llength $registers] == 0} continue
        set leaves [subtree_leaves $inst]
        if {[llength $leaves]} {
            foreach iterm $registers {
                lassign [[$iterm getInst] getLocation] x y
                set best ""
                foreach leaf $leaves {
                    lassign [$leaf getLocation] lx ly
                    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $leaf
                        set best_distance $distance
                    }
                }
                $iterm disconnect
                $iterm connect [[$best findITerm Y] getNet]
                incr moved
                set stale 1
            }
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set x [expr {$sum_x / [llength $registers] / $dbu}]
        set y [expr {$sum_y / [llength $registers] / $dbu}]

        # Estimate again after moves, which insert_buffer otherwise refuses (EST-0104)
        if {$stale} {
            estimate_parasitics -placement
            set stale 0
        }
        insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
            -buffer_name clk_leaf_$count -net_name clk_leaf_net_$count
        incr count
    }
    puts "upper sinks: $moved moved to leaves, $count leaf buffers"
}

# Give the far group of a unit's registers a clone of the unit's gate
# The regenerator's registers lie in the north-west but for about 250 that the placer set 150 to 300 um east,
# by the ports they feed. The tree builder reached them from its west subtree through 200 um of buffered
# wire, so they came 34 ps late on average and up to 88 ps at the tree stage, the latest sinks of clk. A
# clone with the same clock, enable and test enable, set at the group's centroid, heads a small tree of
# its own, which the branch balancing then delays to the others' mean. The group is every register of the
# gate east of the given line.
proc clone_far_gate {gate_name east_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gate [$block findInst $gate_name]
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {$x < $east_um * $dbu} continue
        lappend far $iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {[llength $far] == 0} {
        error "clone_far_gate: $gate_name has no register east of $east_um um"
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "${gate_name}_far"]
    foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clock_net [odb::dbNet_create $block "${gate_name}_far_gclk"]
    $clock_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clock_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $clock_net
    }
    set x [expr {int($sum_x / [llength $far])}]
    set y [expr {int($sum_y / [llength $far])}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    puts [format "far gate %s at %.1f %.1f um for %d registers" [$clone getName] [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [llength $far]]
}

# Measure the mean slow-corner latency of each branch
proc branch_latencies {} {
    set sums {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set branch [branch_of $pin]
        if {$branch eq ""} continue
        dict lappend sums $branch [dict get $corners SS]
    }
    set means {}
    dict for {branch values} $sums {
        set sorted [lsort -real $values]
        dict set means $branch [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [lindex $sorted 0] [lindex $sorted end] [llength $values]]
    }
    return $means
}

# Delay the early branches at their gate's clock pin
# The tree builder balances each gate's subtree but left the always-on branch 300 ps ahead of the unit
# branches, so a chain of buffers in front of each early gate brings its mean to the latest one.
proc balance_branches {buffer rounds} {
    set count 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set means [branch_latencies]
        set target 0.0
        dict for {branch figures} $means {
            set target [expr {max($target, [lindex $figures 0])}]
        }
        dict for {branch figures} $means {
            lassign $figures mean least most sinks
            puts [format "round %d %-24s mean %6.1f ps, %6.1f to %6.1f, %d sinks" $round $branch \
                [expr {1e12 * $mean}] [expr {1e12 * $least}] [expr {1e12 * $most}] $sinks]
        }
        dict for {branch figures} $means {
            set deficit [expr {1e12 * ($target - [lindex $figures 0])}]
            set added [expr {int($deficit / 25.0)}]
            if {$round > 0} {
                set added [expr {int($deficit / 25.0 + 0.5)}]
            }
            set gate [[ord::get_db_block] findInst $branch]
            lassign [$gate getLocation] x y
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            for {set i 0} {$i < $added} {incr i} {
                insert_buffer -buffer_cell $buffer -load_pins [get_pins $branch/CLK] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name clk_balance_$count -net_name clk_balance_net_$count
                incr count
            }
        }
    }
    puts "balance: $count buffers"
}

# Move each memory's clock gate up its branch
# A memory's clock pin lies behind a gate of its own, which the tree builder hangs at the leaf level, so
# the pin arrives a gate delay after the registers around it. The gate's clock pin is moved to the input
# net of the buffer that drives it, one level at a time, while that brings the memory pin nearer the
# mean latency of the registers of clk. Only buffers near the gate serve, because a gate hung on a trunk
# loaded it with a long wire and put the registers behind it 50 ps late.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc memory_gate {clock_pin} {
    set gate [net_driver [$clock_pin getNet]]
    while {![string match ICG* [[$gate getMaster] getName]]} {
        set gate [net_driver [[$gate findITerm A] getNet]]
    }
    return $gate
}
proc memory_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    return [dict get [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]] clk SS]
}
proc distance_um {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc hoist_memory_gates {reach_um} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set latencies [dict get [::clock_arrival::latencies] clk]
    set values {}
    dict for {pin corners} $latencies {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend values [dict get $corners SS]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set memory_pin [sta::find_pin "[$inst getName]/clk"]
        set gate [memory_gate [$inst findITerm clk]]
        set gate_clock [$gate findITerm CLK]
        while 1 {
            set arrival [memory_arrival $memory_pin]
            set driver [net_driver [$gate_clock getNet]]
            if {$arrival - $mean < 20e-12 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set upper [[$driver findITerm A] getNet]
            set upper_driver [net_driver $upper]
            if {$upper_driver eq "" || [distance_um $upper_driver $gate] > $reach_um} {
                break
            }
            $gate_clock disconnect
            $gate_clock connect $upper
            estimate_parasitics -placement
            set after [memory_arrival $memory_pin]
            if {abs($after - $mean) >= abs($arrival - $mean)} {
                $gate_clock disconnect
                $gate_clock connect [[$driver findITerm Y] getNet]
                estimate_parasitics -placement
                break
            }
            incr moved
        }
        set arrival [memory_arrival $memory_pin]
        puts [format "memory %-28s %6.1f ps against a register mean of %6.1f ps" [$inst getName] \
            [expr {1e12 * $arrival}] [expr {1e12 * $mean}]]
    }
    puts "hoist: $moved moves"
}

# Place each memory's clock gate at the memory's clock pin
# The placer left the wrapper gates between their enable registers and the memories, and the kit's
# smallest gate then drove the wire to the pin at up to 0.374 ns at SS. A larger gate beside each pin keeps
# the memory clock sharp, and the tree then comes to the gate. The correlation wrapper clocks its two banks
# from one gate, 70 um apart, so the second bank gets a clone of it with the same enable and test enable.
proc place_memory_gates {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set dbu [$block getDbUnitsPerMicron]
    set gap [expr {2 * $dbu}]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set clock_pin [$inst findITerm clk]
        set gate [memory_gate $clock_pin]

        # Clone a gate that already serves another memory
        if {[$gate getName] in $placed} {
            set clone [odb::dbInst_create $block $master "[$gate getName]_[llength $placed]"]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set clock_net [odb::dbNet_create $block "[$clone getName]_gclk"]
            $clock_pin disconnect
            $clock_pin connect $clock_net
            [$clone findITerm GCLK] connect $clock_net
            set gate $clone
        }
        lappend placed [$gate getName]
        $gate swapMaster $master

        # Set the gate beside the pin, outside the memory
        set pin_box [$clock_pin getBBox]
        set macro_box [$inst getBBox]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
            set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
        } else {
            set x [expr {[$macro_box xMax] + $gap}]
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts [format "memory gate %-36s at %.2f %.2f um for %s" [$gate getName] [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] [$inst getName]]
    }
}
