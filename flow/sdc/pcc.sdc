# PCC constraints, functional and shift modes
# Times in ps, capacitance in fF.

if {![info exists ::SIGNOFF_MODE]} {
    set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {![info exists ::PERIOD]} {
    set ::PERIOD [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 1.0395}]
}
set shift [expr {$::SIGNOFF_MODE eq "shift"}]

# Clocks
set clk_period [expr {$shift ? 10000.0 : 1000.0 * $::PERIOD}]
set pclk_period 10000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so they take 10% each way in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram_256x64}]

# Mode
# Functional mode holds scan and test off; shift mode turns both on.
set_case_analysis $shift [get_ports scan_en]
set_case_analysis $shift [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Samples in
set smp_in [get_ports {smp_valid smp_first smp_data[*] smp_frame[*]}]
set smp_out [get_ports smp_ready]

# Own symbols in
set sym_in [get_ports {sym_valid sym_first sym_data[*] sym_frame[*]}]
set sym_out [get_ports sym_ready]

# Extrinsics in and residual out
set ext_in [get_ports {ext_valid ext_first ext_data[*] ext_frame[*] ext_pass[*] res_ready}]
set ext_out [get_ports {ext_ready res_valid res_first res_last res_data[*] res_frame[*] res_pass[*]}]

# Configuration
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# Test
# Chains 0 to 14 hold clk flops and chain 15 the pclk flops (flow/stitch.tcl), so each chain's ports are
# budgeted against its own clock.
set scan_in {}
set scan_out {}
for {set i 0} {$i < 15} {incr i} {
    lappend scan_in "scan_in\[$i\]"
    lappend scan_out "scan_out\[$i\]"
}
set scan_in [get_ports $scan_in]
set scan_out [get_ports $scan_out]
set apb_scan_in [get_ports {scan_in[15]}]
set apb_scan_out [get_ports {scan_out[15]}]

if {!$shift} {
    set_input_delay {*}$outside -min 0 [concat $smp_in $sym_in $ext_in $scan_in]
    set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] $smp_in
    set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] $sym_in
    set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] $ext_in
    set_input_delay {*}$outside -max [expr {0.30 * $clk_period}] $scan_in
    set_output_delay {*}$outside -min 0 [concat $smp_out $sym_out $ext_out $scan_out]
    set_output_delay {*}$outside -max [expr {0.45 * $clk_period}] [concat $smp_out $sym_out $ext_out]
    set_output_delay {*}$outside -max [expr {0.30 * $clk_period}] $scan_out
    set_input_delay {*}$apb_outside -min 0 $apb_in
    set_input_delay {*}$apb_outside -max 5000 $apb_in
    set_output_delay {*}$apb_outside -min 0 $apb_out
    set_output_delay {*}$apb_outside -max 5000 $apb_out
    set_input_delay {*}$apb_outside -min 0 $apb_scan_in
    set_input_delay {*}$apb_outside -max [expr {0.30 * $pclk_period}] $apb_scan_in
    set_output_delay {*}$apb_outside -min 0 $apb_scan_out
    set_output_delay {*}$apb_outside -max [expr {0.30 * $pclk_period}] $apb_scan_out
} else {
    set_input_delay {*}$outside -min 0 [concat $smp_in $sym_in $ext_in $scan_in]
    set_input_delay {*}$outside -max [expr {0.30 * $clk_period}] [concat $smp_in $sym_in $ext_in $scan_in]
    set_output_delay {*}$outside -min 0 [concat $smp_out $sym_out $ext_out $scan_out]
    set_output_delay {*}$outside -max [expr {0.30 * $clk_period}] [concat $smp_out $sym_out $ext_out $scan_out]
    set_input_delay {*}$apb_outside -min 0 $apb_in
    set_input_delay {*}$apb_outside -max [expr {0.30 * $pclk_period}] $apb_in
    set_output_delay {*}$apb_outside -min 0 $apb_out
    set_output_delay {*}$apb_outside -max [expr {0.30 * $pclk_period}] $apb_out
    set_input_delay {*}$apb_outside -min 0 $apb_scan_in
    set_input_delay {*}$apb_outside -max [expr {0.30 * $pclk_period}] $apb_scan_in
    set_output_delay {*}$apb_outside -min 0 $apb_scan_out
    set_output_delay {*}$apb_outside -max [expr {0.30 * $pclk_period}] $apb_scan_out
}

# Asynchronous resets
if {!$shift} {
    # rst_n and presetn enter two-flop synchronizers in both domains. Bound them to one core period so that
    # every synchronizer sees a reset edge within the same core cycle, and drop hold, which has no meaning here.
    # Their delays count from the pins, since a reference to the tree's mean arrival would add its latency
    # to a bound that ignores the capture latency.
    set_input_delay -clock clk 0 [get_ports rst_n]
    set_input_delay -clock pclk 0 [get_ports presetn]
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
    set_false_path -hold -from [get_ports {rst_n presetn}]
} else {
    set_input_delay {*}$outside -min 0 [get_ports rst_n]
    set_input_delay {*}$outside -max [expr {0.30 * $clk_period}] [get_ports rst_n]
    set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
    set_input_delay {*}$apb_outside -max [expr {0.30 * $pclk_period}] [get_ports presetn]
}

# Crossings between clk and pclk
# The domains are asynchronous and cross only through synchronizers and held data, so each path is bounded
# to one core period to keep data ahead of its synchronized qualifier, and hold is dropped.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
