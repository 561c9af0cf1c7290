# PCC figure helpers
source flow/config.tcl

set figure_dir [expr {[info exists ::env(FIGURE_DIR)] ? $::env(FIGURE_DIR) : "build/figures"}]

# Print a progress line under the figure's name
proc note {name text} {
    puts "$name: $text"
    flush stdout
}

# Stop with a nonzero exit and drop the last result, so that a figure that cannot be measured never reads as one
proc fail {name text} {
    global figure_dir
    file delete [file join $figure_dir $name.txt]
    puts "$name: ERROR $text"
    flush stdout
    exit 2
}

# Print the figure line and write it to FIGURE_DIR/NAME.txt
proc figure {name value limit met} {
    global figure_dir
    set line "FIGURE $name $value $limit [expr {$met ? "met" : "miss"}]"
    file mkdir $figure_dir
    set out [open [file join $figure_dir $name.txt] w]
    puts $out $line
    close $out
    puts $line
    flush stdout
}

# Open the database named by FIGURE_DB, by default the final one
proc open_figure_db {name} {
    global build_dir
    set db [expr {[info exists ::env(FIGURE_DB)] ? $::env(FIGURE_DB) : "$build_dir/final.odb"}]
    if {![file isfile $db]} {
        fail $name "no database at $db"
    }
    note $name "reading $db"
    read_db $db
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        fail $name "$db holds no instances"
    }
    return $block
}

# Return the revision from REVISION, base by default
proc revision {name} {
    set value [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
    if {$value ni {base eco}} {
        fail $name "REVISION must be base or eco, not '$value'"
    }
    return $value
}

# Sort an instance into macro, tap, fill or cell by its LEF class
proc instance_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    switch -- [$master getType] {
        CORE_WELLTAP { return tap }
        CORE_SPACER { return fill }
    }
    return cell
}
