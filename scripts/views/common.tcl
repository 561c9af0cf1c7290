# PCC view read-back helpers

set view_dir $::env(VIEW_DIR)
set problems 0

# Print a progress line under the check's name
proc note {text} {
    global check
    puts "$check: $text"
    flush stdout
}

# Count and print one fault of the view
proc problem {text} {
    global problems
    incr problems
    note "FAIL $text"
}

# Stop at once when the view cannot be read at all
proc stop {text} {
    note "FAIL $text"
    exit 1
}

# Return the file's path in the view folder, or stop if it is missing
proc view_file {name} {
    global view_dir
    set path [file join $view_dir $name]
    if {![file isfile $path] || [file size $path] == 0} {
        stop "missing or empty view $path"
    }
    return $path
}

# Read the ports that the database lists, as a dict of name and direction, and the facts in its header
proc expected_ports {} {
    global facts
    set facts [dict create]
    set ports [dict create]
    set file [open [view_file pcc_ports.txt]]
    while {[gets $file line] >= 0} {
        if {[regexp {^# (\S+) (.+)$} $line -> key value]} {
            dict set facts $key $value
        } elseif {[llength $line] == 2} {
            dict set ports {*}$line
        } else {
            stop "unparsed line in pcc_ports.txt: $line"
        }
    }
    close $file
    if {[dict size $ports] == 0} {
        stop "pcc_ports.txt lists no port"
    }
    return $ports
}

# Compare the ports that a view gives with the database's
proc compare_ports {found} {
    set expected [expected_ports]
    set found [dict map {name direction} $found {expr {$direction eq "bidirect" ? "inout" : $direction}}]
    dict for {name direction} $expected {
        if {![dict exists $found $name]} {
            problem "port $name is missing"
        } elseif {[dict get $found $name] ne $direction} {
            problem "port $name is [dict get $found $name], not $direction"
        }
    }
    dict for {name direction} $found {
        if {![dict exists $expected $name]} {
            problem "port $name is not in the database"
        }
    }
    note "[dict size $found] ports against [dict size $expected] in the database"
}

# Check the cell pcc of a timing model library and return its arcs as a list of from, to and role
# write_timing_model gives the supply pins as plain inputs with no arc, so they are listed and left out.
proc check_model_cell {library} {
    global facts
    set cell [get_lib_cells -quiet $library/pcc]
    if {[llength $cell] != 1} {
        stop "library $library has no cell pcc"
    }
    set cell [lindex $cell 0]

    # Compare its pins, bus bits one by one, with the database's ports
    expected_ports
    set supplies [dict get $facts supplies]
    set found [dict create]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set bits [list $port]
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend bits [$members next]
            }
        }
        foreach bit $bits {
            if {[$bit is_pwr_gnd]} continue
            if {[$bit name] in $supplies} {
                note "$library: supply pin [$bit name] written as [get_property $bit direction]"
                continue
            }
            dict set found [$bit name] [get_property $bit direction]
        }
    }
    compare_ports $found

    # Check that both clocks time the ports
    set roles [dict create]
    set clocked {clk 0 pclk 0}
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
        set from [$arc_set from]
        set from_name [expr {$from eq "NULL" ? "-" : [$from name]}]
        lappend arcs [list $from_name [[$arc_set to] name] [$arc_set role]]
        if {[dict exists $clocked $from_name]} {
            dict incr clocked $from_name
        }
    }
    note "$library arcs: [join [lmap {role count} $roles {list $role $count}] {, }]"
    foreach role {setup hold} {
        if {![dict exists $roles $role]} {
            problem "$library: no $role arc"
        }
    }
    dict for {clock count} $clocked {
        note "$library: $count arcs from $clock"
        if {$count == 0} {
            problem "$library: no arc from $clock"
        }
    }
    return $arcs
}

# End with the verdict
proc finish {} {
    global problems
    if {$problems} {
        note "FAIL ($problems)"
        exit 1
    }
    note PASS
    exit 0
}
