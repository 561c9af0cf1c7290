# PCC port slack of the flat block
source flow/config.tcl
source flow/corners.tcl
source scripts/views/slack_common.tcl

set corner $::env(VIEW_CORNER)
set slack_dir $::env(SLACK_DIR)
open_final $corner $::env(VIEW_DIR)
set ports [neutral_budgets]

# Write the slacks with the block's derates
write_port_slacks $ports $slack_dir/flat_derated_$corner.txt

# Write the pair's comparison with the derates, at other budgets and loads than the pair was measured at
pair_budgets $ports
write_pair_slacks $ports $::env(PAIR_LOADS) $slack_dir/flat_pair_$corner

# Write the slacks without derates, as write_timing_model leaves them out
set ports [neutral_budgets]
set_load 4.0 [all_outputs]
unset_timing_derate
write_port_slacks $ports $slack_dir/flat_$corner.txt
puts "flat_slack: [llength $ports] ports at $corner written to $slack_dir, with and without derates"
