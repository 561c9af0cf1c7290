# PCC scan helpers

# Find the clock port behind a clock net
# Each net's answer is kept, because finding a driver walks all of the net's pins, and an unbuffered
# branch net has thousands of flops that each ask for it.
proc clock_root {net} {
    set key [$net getName]
    if {![info exists ::clock_root_found($key)]} {
        set ::clock_root_found($key) [find_clock_root $net]
    }
    return $::clock_root_found($key)
}
proc find_clock_root {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [clock_root [[$inst findITerm CLK] getNet]]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            return [clock_root [[$inst findITerm A] getNet]]
        }
        error "clock net [$net getName] is driven by $master"
    }
    error "clock net [$net getName] has no driver"
}

# Find the branch gate behind a clock net
# A branch gate is the always-on gate or a unit gate; a memory wrapper's gate belongs to the branch above it.
# Each net's answer is kept, as for clock_root.
proc clock_branch {net} {
    set key [$net getName]
    if {![info exists ::clock_branch_found($key)]} {
        set ::clock_branch_found($key) [find_clock_branch $net]
    }
    return $::clock_branch_found($key)
}
proc find_clock_branch {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^u_icg_(aon|regen|softmap|accum|replica|solver)\.u_icg$} [$inst getName]]} {
            return [$inst getName]
        }
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        return [clock_branch [[$inst findITerm $input] getNet]]
    }
    error "clock net [$net getName] has no driver"
}

# Tell a synchronizer's first stage by its name
proc is_first_stage {inst} {
    set name [$inst getName]
    return [expr {[string match *_sync.stage1* $name] || [string match u_resets.*.stage1* $name]}]
}
