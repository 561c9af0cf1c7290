# PCC placement
source flow/config.tcl
open_stage $build_dir/stitch.odb

# Routing layers and cells kept out of repair
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set_dont_use [get_lib_cells $flow_dont_use]

# Give every tied pin a tie cell of its own beside it
# Synthesis maps all constants to one tie cell of each kind (hilomap -singleton), whose nets then reach
# pins all over the block: the low tie's net had slews up to 10 us at placement. repair_design leaves
# constant nets alone.
set tie_separation 0.5
foreach tie [list $synth_tie_lo $synth_tie_hi] {
    lassign $tie cell pin
    repair_tie_fanout -separation $tie_separation [get_lib_pins */$cell/$pin]
}

estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
# test_mode and scan_en are constant under case analysis in both modes, and buffer_ports and repair_design
# pass over constant nets, which left test_mode's loads unbuffered. Both are freed for this repair, and the
# next read of the constraints holds them again.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs
# Flow-only fanout limit of 48 loads, not part of the block's constraints: on flow_r3b this repair left a
# BUFx10 driving 109 loads spread over the block, whose slew the global-route estimate put within 20% of
# the limit and the extraction put 7% over it at the loads (runs/signoff_r3.rst). 157 signal nets had more
# than 48 loads at placement, 34 more than 64; the repair splits them into local groups.
set flow_max_fanout 48
set_max_fanout $flow_max_fanout [current_design]
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
estimate_parasitics -placement

# Repair setup at the 1.0 GHz gate with an ideal clock
# Repair reaches every failing endpoint and keeps a margin for the slack that legalization takes. With the
# pipelined units a full repair reached +0.01 ps in 5 minutes, and detailed placement then lost 5 ps.
read_constraints func $gate_period
set legalize_margin_ps 15
repair_timing -setup -setup_margin [expr {$setup_margin_ps + $legalize_margin_ps}] -max_utilization $max_repair_util \
    -repair_tns 100 -max_iterations 4000 -verbose
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
check_placement -verbose
write_db $build_dir/place.odb
