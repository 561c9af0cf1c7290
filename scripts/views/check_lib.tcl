# PCC timing model read-back in OpenSTA
source scripts/views/common.tcl
set check check_lib
set corner $::env(VIEW_CORNER)

# Read the model and check its cell
read_liberty [view_file pcc_$corner.lib]
check_model_cell pcc_$corner
finish
