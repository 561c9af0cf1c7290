# PCC port slack of the flat block at one corner, for comparison with its timing model
# Opens the final database as the model's session did (flow/views.tcl, step model): the corner's cell
# views, the always-on gates' enables floated, the views' extraction and the model's constraints, then
# gives the data ports the neutral budgets and writes each port's worst slack, with the constraints'
# derates and without them.
source flow/config.tcl
source flow/corners.tcl
source scripts/views/slack_common.tcl

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set period [expr {$revision eq "eco" ? $gate_period : $base_period}]
foreach name [list pcc_SS.spef pcc_model.sdc] {
    if {![file isfile $view_dir/$name]} {
        error "flat_slack: $view_dir/$name is missing; run make views first"
    }
}

read_db $::env(VIEW_DB)
read_views $corner
float_aon_enables
read_spef $view_dir/pcc_SS.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::PERIOD $period
read_sdc $view_dir/pcc_model.sdc
set ports [neutral_budgets]

# Write the slacks with the block's derates, then without them, as write_timing_model leaves them out
write_port_slacks $ports $::env(SLACK_DIR)/flat_derated_$corner.txt
unset_timing_derate
write_port_slacks $ports $::env(SLACK_DIR)/flat_$corner.txt
puts "flat_slack: [llength $ports] ports at $corner written to $::env(SLACK_DIR), with and without derates"
