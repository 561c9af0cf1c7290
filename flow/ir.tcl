# PCC static IR estimate
source flow/config.tcl
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "pdn"}]
open_stage $build_dir/$stage.odb

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves both at zero, which stops the solver.
set_layer_rc -layer M8 -resistance $layer_res_m8
set_layer_rc -layer M9 -resistance $layer_res_m9

# Set the macro powers
set macro_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power_mw $master]} {
        set power [dict get $macro_power_mw $master]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
        set macro_total [expr {$macro_total + $power}]
    }
}

# Write the bump points of each rail (flow/bumps.tcl)
source flow/bumps.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set sites [bump_sites $die_w $die_h $bump_pitch]
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
    set out [open $build_dir/bumps_$net.csv w]
    foreach site [dict get $sites $net] {
        lassign $site x y
        puts $out [format "%.3f,%.3f,0.5,%.3f" $x $y $volts]
    }
    close $out
}

# Solve each rail
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $build_dir/ir_$stage.txt w]
puts $report [format "macro_power_mw %.1f" $macro_total]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.csv -voltage_file $build_dir/ir_${stage}_$net.csv
    set worst 0.0
    set file [open $build_dir/ir_${stage}_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set volts [lindex [split $line ,] end]
        if {![string is double -strict $volts]} continue
        set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $file
    puts $report [format "%s worst_drop_mv %.2f pct %.2f" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply_volts}]]
}
close $report
puts [exec cat $build_dir/ir_$stage.txt]
