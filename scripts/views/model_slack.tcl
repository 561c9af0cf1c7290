# PCC port slack of the tool's timing model
source scripts/views/common.tcl
source scripts/views/slack_common.tcl
set check model_slack
set corner $::env(VIEW_CORNER)

# Read the model without derates
# Its arcs carry none, since write_timing_model leaves the block's derates out (run views_flat_r1),
# and a derate here would act on the model's arcs as on one cell.
read_liberty [view_file pcc_$corner.lib]
model_top [file join $::env(SLACK_DIR) pcc_top_$corner.v]
set ports [neutral_budgets]
write_port_slacks $ports $::env(SLACK_DIR)/model_$corner.txt
note "[llength $ports] ports at $corner written to $::env(SLACK_DIR)/model_$corner.txt"
