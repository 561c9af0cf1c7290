# PCC global placement
source flow/config.tcl
open_stage $build_dir/scan.odb

# Routing layers and cells kept out of repair
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set_dont_use [get_lib_cells $flow_dont_use]

# Place globally
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
global_connect
estimate_parasitics -placement
write_db $build_dir/global.odb
