# PCC port slack of the derated model pair at one corner
source scripts/views/common.tcl
source scripts/views/slack_common.tcl
set check pair_slack
set corner $::env(VIEW_CORNER)
set slack_dir $::env(SLACK_DIR)
set loads $::env(PAIR_LOADS)

# Derate the top as the block's constraints derate the block
proc top_derates {} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    set_timing_derate -early -cell_check 0.95
    set_timing_derate -late -cell_check 1.05
}

# Read the pair as a top reads it
read_liberty -max [view_file pcc_${corner}_late.lib]
read_liberty -min [view_file pcc_${corner}_early.lib]
model_top [file join $slack_dir pcc_top_pair_$corner.v]

# Hold the model's arcs at 1.0 under the top's derates
# The pair already carries the block's derates, so a top derate would count them a second time.
top_derates
foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0 [get_cells u_pcc]
    set_timing_derate -$side -cell_check 1.0 [get_cells u_pcc]
}

# Write the slacks at the comparison's budgets and loads
set ports [neutral_budgets]
pair_budgets $ports
write_pair_slacks $ports $loads $slack_dir/pair_$corner

# Write them again without any derate, and with the top's derates alone
set first [lindex $loads 0]
set_load $first [all_outputs]
unset_timing_derate
write_port_slacks $ports $slack_dir/pair_no_derate_$corner.txt
top_derates
write_port_slacks $ports $slack_dir/pair_top_derate_$corner.txt
note "[llength $ports] ports at $corner written to $slack_dir, pair_$corner at $loads fF"
