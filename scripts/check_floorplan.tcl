# PCC floorplan and scan check
source flow/config.tcl
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
set util_tolerance 0.01
set failures 0
set checks 0

proc result {ok message} {
    global failures checks
    incr checks
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

puts "reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Check the outline to the nm
proc nm {value} {
    return [expr {round($value * 1000)}]
}
set die_nm [list [nm [um [$die xMin]]] [nm [um [$die yMin]]] [nm [um [$die xMax]]] [nm [um [$die yMax]]]]
set core_nm [list [nm [um [$core xMin]]] [nm [um [$core yMin]]] [nm [um [$core xMax]]] [nm [um [$core yMax]]]]
set die_wanted [list 0 0 [nm $die_width] [nm $die_height]]
set core_wanted [list [nm $core_margin] [nm $core_margin] [nm [expr {$die_width - $core_margin}]] \
    [nm [expr {$die_height - $core_margin}]]]
result [expr {$die_nm eq $die_wanted}] "die {$die_nm} nm is the fixed outline {$die_wanted}"
result [expr {$core_nm eq $core_wanted}] "core {$core_nm} nm is the fixed core {$core_wanted}"

# Measure utilization of cells, taps and macros
set used 0.0
set cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        set cells [expr {$cells + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set util [expr {$used / $core_area}]

# Before repair and the clock tree, project the cells by the growth that they still add
# The growth is that of the released block's routed cells over its stitched placement (33,434 over 31,815 um2).
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set route_growth 1.051
if {$stage eq "stitched"} {
    set projected [expr {($used + $cells * ($route_growth - 1.0)) / $core_area}]
    result [expr {abs($projected - $target_util) <= $util_tolerance}] \
        [format "utilization %.3f stitched, %.3f projected with growth %.3f, within %.2f of %.2f" \
             $util $projected $route_growth $util_tolerance $target_util]
} elseif {$stage ne "final"} {
    result 0 "check stage $stage is stitched or final"
} else {
    result [expr {abs($util - $target_util) <= $util_tolerance}] \
        [format "utilization %.3f within %.2f of %.2f" $util $util_tolerance $target_util]
}

# Find each macro's pin side from its signal pins
proc pin_side {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        incr sum [expr {$x - $centre}]
        incr count
    }
    return [expr {$sum / max($count, 1) > 0 ? "east" : "west"}]
}

# Collect the macros by master and name
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc macros_named {pattern} {
    global macros
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set frames [macros_named *u_frame*]
set moments [macros_named *u_moment*]
set corrs [macros_named *u_corr*]
set ownsym [macros_named *u_ownsym*]
result [expr {[llength $frames] == 4 && [llength $moments] == 2 && [llength $corrs] == 2 && [llength $ownsym] == 1}] \
    "nine macros found: 4 frame, 2 moment, 2 correlation, 1 own-symbol"

# Check macro places and pin sides
set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
foreach inst $frames {
    set box [$inst getBBox]
    result [expr {[pin_side $inst] eq "east" && [$box xMax] < $mid_x && [$box yMin] - [$core yMin] < $row}] \
        "[$inst getName] in the south-west with pins east"
}
foreach inst $moments {
    set box [$inst getBBox]
    result [expr {[pin_side $inst] eq "west" && [$box xMin] > $mid_x && [$box yMin] - [$core yMin] < $row}] \
        "[$inst getName] in the south-east with pins west"
}
if {[llength $corrs] == 2} {
    lassign $corrs west_corr east_corr
    set gap [um [expr {[[$east_corr getBBox] xMin] - [[$west_corr getBBox] xMax]}]]
    foreach inst $corrs side {east west} {
        result [expr {[pin_side $inst] eq $side && [$core yMax] - [[$inst getBBox] yMax] < $row}] \
            "[$inst getName] in the north band with pins $side"
    }
    result [expr {$gap >= $corr_min_gap}] [format "correlation banks %.1f um apart (at least %.1f)" $gap $corr_min_gap]
}
foreach inst $ownsym {
    set box [$inst getBBox]
    result [expr {[pin_side $inst] eq "east" && [$box xMax] < $mid_x && [$core yMax] - [$box yMax] < $row}] \
        "[$inst getName] in the north-west with pins east"
}

# Check that no logic cell lies in a keep-out
set channel [expr {round($macro_channel * [$block getDbUnitsPerMicron])}]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set west [expr {[pin_side $inst] eq "west" ? $channel : $halo}]
    set east [expr {[pin_side $inst] eq "east" ? $channel : $halo}]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $west}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $east}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
set example ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            set example "[$inst getName] in the keep-out of $name"
            break
        }
    }
}
result [expr {$intruders == 0}] "no logic cell in a macro keep-out ($intruders found) $example"

# Find the south strip between the banks' keep-outs
set frame_edge 0
set moment_edge [$core xMax]
foreach keepout $keepouts {
    if {[string match *u_frame* [lindex $keepout 0]]} {
        set frame_edge [expr {max($frame_edge, [lindex $keepout 3])}]
    }
    if {[string match *u_moment* [lindex $keepout 0]]} {
        set moment_edge [expr {min($moment_edge, [lindex $keepout 1])}]
    }
}

# Rank every port by edge, interface and place in its interface
set port_rank {}
dict for {edge groups} $pin_order {
    set group_index 0
    foreach group $groups {
        set port_index 0
        foreach port $group {
            dict set port_rank $port [list $edge $group_index $port_index]
            incr port_index
        }
        incr group_index
    }
}

# Sort the pins along each edge
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set best ""
    set least ""
    foreach {side distance} $distances {
        if {$least eq "" || $distance < $least} {
            set least $distance
            set best $side
        }
    }
    return $best
}
set misplaced {}
set unlisted {}
set loose {}
set outside_strip {}
set along_edge {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> port bit] || ![dict exists $port_rank $port]} {
        lappend unlisted $name
        continue
    }
    lassign [dict get $port_rank $port] wanted group_index port_index
    set box [$bterm getBBox]
    set edge [edge_of $bterm]
    if {$edge ne $wanted} {
        lappend misplaced $name
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose $name
    }
    if {$edge eq "south" && ([$box xMin] < $frame_edge || [$box xMax] > $moment_edge)} {
        lappend outside_strip $name
    }
    set position [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
    dict lappend along_edge $edge [list $position $group_index $port_index [expr {$bit eq "" ? 0 : $bit}] $name]
}
result [expr {![llength $unlisted]}] "every signal pin in the pin order ([llength $unlisted] unlisted) [lrange $unlisted 0 4]"
result [expr {![llength $misplaced]}] "every signal pin on its edge ([llength $misplaced] misplaced) [lrange $misplaced 0 4]"
result [expr {![llength $loose]}] "every signal pin fixed ([llength $loose] not FIRM) [lrange $loose 0 4]"
result [expr {![llength $outside_strip]}] "south pins in the middle strip ([llength $outside_strip] outside) [lrange $outside_strip 0 4]"

# Check the order along each edge
# Walking south to north or west to east, each pin must follow the one before it as the next bit of the
# same port, the next port of the same interface, or the next interface, each bus starting at bit 0.
dict for {edge pins} $along_edge {
    set faults {}
    set previous {}
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin position group_index port_index bit name
        if {![llength $previous]} {
            set follows [expr {$group_index == 0 && $port_index == 0 && $bit == 0}]
        } else {
            lassign $previous - last_group last_port last_bit last_name
            if {$group_index == $last_group && $port_index == $last_port} {
                set follows [expr {$bit == $last_bit + 1}]
            } elseif {$group_index == $last_group} {
                set follows [expr {$port_index == $last_port + 1 && $bit == 0}]
            } else {
                set follows [expr {$group_index == $last_group + 1 && $port_index == 0 && $bit == 0}]
            }
        }
        if {!$follows} {
            lappend faults [expr {[llength $previous] ? "$name after [lindex $previous end]" : "$name first"}]
        }
        set previous $pin
    }
    set groups [llength [dict get $pin_order $edge]]
    set complete [expr {[llength $previous] && [lindex $previous 1] == $groups - 1}]
    result [expr {![llength $faults] && $complete}] \
        "$edge pins in order, [llength $pins] pins in $groups interfaces, buses from bit 0 ([llength $faults] out of order) [lrange $faults 0 2]"
}

# Check routing layers
set top_signal [lindex $signal_layers end]
set top_clock [lindex $clock_layers end]
result [expr {$top_signal eq "M7" && $top_clock eq "M7"}] "flow routes signals and clocks up to $top_signal and $top_clock"
set high_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            incr supply_pins $supply
            if {(!$supply && $level > 7) || ($supply && [[$box getTechLayer] getName] ne "M9")} {
                incr high_pins
            }
        }
    }
}
result [expr {$high_pins == 0 && $supply_pins > 0}] \
    "signal pins at or below M7 and supply pins on M9 ($high_pins wrong, $supply_pins supply shapes)"

# Check scan ports and chains
set scan_in 0
set scan_out 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} { incr scan_in }
    if {[string match scan_out* [$bterm getName]]} { incr scan_out }
}
result [expr {$scan_in == 16 && $scan_out == 16}] "16 scan inputs and 16 scan outputs ($scan_in, $scan_out)"
# Trace each chain from its scan input
# A shift path may pass buffers and inverters that repair added, so the trace follows those to the next SI
# pin or scan output.
source flow/scan_procs.tcl
proc shift_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
            lappend found {*}[shift_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set lengths {clk {} pclk {}}
set chained 0
set chain_faults {}
for {set i 0} {$i < 16 && [llength $scan_flops]} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set length 0
    set domains {}
    set last ""
    while 1 {
        set loads [shift_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $i forks or stops after $length flops ([llength $loads] loads)"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$i\]"} {
                lappend chain_faults "chain $i ends at $item"
            }
            break
        }
        incr length
        dict set domains [clock_root [[$item findITerm CLK] getNet]] 1
        set last $item
        set net [[$item findITerm QN] getNet]
    }
    incr chained $length
    if {[dict size $domains] != 1} {
        lappend chain_faults "chain $i spans [dict size $domains] domains"
    } else {
        dict lappend lengths [lindex [dict keys $domains] 0] $length
    }
    if {$last ne "" && [is_first_stage $last]} {
        lappend chain_faults "chain $i ends on synchronizer stage [$last getName]"
    }
}
if {![llength $scan_flops]} {
    result 0 "scan flip-flops present"
} else {
    result [expr {![llength $chain_faults]}] "16 chains from scan_in to scan_out, one domain each [lrange $chain_faults 0 2]"
    result [expr {$chained == [llength $scan_flops]}] "every scan flip-flop on a chain ($chained of [llength $scan_flops])"
    dict for {domain list} $lengths {
        if {![llength $list]} continue
        set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
        result [expr {$spread <= 1}] "$domain chains balanced within one flop ([llength $list] chains, [lsort -integer -unique $list] flops)"
    }
}

puts "$checks checks, $failures failed"
if {$failures} {
    exit 1
}
