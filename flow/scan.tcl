# PCC scan flop replacement
source flow/config.tcl
read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Replace each flop by the scan flop of the same drive
# The kit's scan flops have other pins than the plain ones, so dbInst::swapMaster refuses them. Each flop is
# recreated under its own name with its connections. SI and SE stay open until the chains are stitched,
# because the timing-driven placer repaired a 27,680-pin scan enable net for over 20 minutes.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}
puts "replaced $swapped flops by scan flops"
if {$swapped == 0} {
    error "no flop was replaced"
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "flop [$inst getName] has no scan twin"
    }
}
global_connect
write_db $build_dir/scan.odb
