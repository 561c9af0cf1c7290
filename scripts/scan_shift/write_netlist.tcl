# Scan simulation netlist
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Break the chains on request
# Faults are made in this copy of the database only, which is never written back. An inverter in a link
# is no fault, but it flips the chain's parity, which the trace must find.
proc scan_flop {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        error "no scan flop named $name"
    }
    return $inst
}
set fault [expr {[info exists ::env(SCAN_FAULT)] ? $::env(SCAN_FAULT) : ""}]
switch [lindex $fault 0] {
    "" {}
    swap {
        set first [[scan_flop [lindex $fault 1]] findITerm SI]
        set second [[scan_flop [lindex $fault 2]] findITerm SI]
        set first_net [$first getNet]
        set second_net [$second getNet]
        $first disconnect
        $second disconnect
        $first connect $second_net
        $second connect $first_net
        puts "fault: swapped SI of [lindex $fault 1] ([$first_net getName])\
            and [lindex $fault 2] ([$second_net getName])"
    }
    cut {
        set pin [[scan_flop [lindex $fault 1]] findITerm SI]
        puts "fault: cut SI of [lindex $fault 1] from [[$pin getNet] getName]"
        $pin disconnect
    }
    invert {
        set pin [[scan_flop [lindex $fault 1]] findITerm SI]
        set net [$pin getNet]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] scan_fault_inverter]
        set inverted [odb::dbNet_create $block scan_fault_inverted]
        $pin disconnect
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted
        $pin connect $inverted
        puts "fault: inverted SI of [lindex $fault 1] from [$net getName]"
    }
    default {
        error "unknown fault '$fault'"
    }
}

# Drop cells without signal pins
# Tap, filler and decap cells have no Liberty function, so the simulator would find no module for them.
set dropped 0
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts "dropped $dropped cells without signal pins"

# Write the netlist
write_verilog $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST) with [llength [$block getInsts]] cells"
