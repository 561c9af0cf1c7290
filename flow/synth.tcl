# PCC synthesis
yosys -import
source flow/config.tcl
file mkdir $build_dir

# Read cells and macros as black boxes
set all_libs [concat [cell_libs SS] $macro_libs]
foreach lib $all_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set rtl_files $::env(RTL_FILES)
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Map register arrays to flip-flops one word at a time, before synth's memory passes can join words into
# wide ones (memory_share): memory_map names a word's flip-flops by its index, so a widened u_regen.mu_copy
# came out as mu_copy[0..2][0..39], and names such as mu_copy[1][5] then belonged to another RTL register.
yosys proc
flatten
memory_collect
memory_map

# Keep clock gates and macros
setattr -set keep 1 t:ICG*
foreach master $macro_masters {
    setattr -set keep 1 t:$master
}

# Synthesize generic logic
# -nofsm: FSM recoding made u_solver.u_recip.length, u_solver.seq, u_solver.weight_state and u_accum.rw_state
# one-hot under their RTL names (length[0..26] for a 6-bit register), so those names meant other bits.
# -nordff: memory_dff moved u_accum.rw_entry into the read port of the constant table entry_complex that
# memory_bmux2rom made of entry_complex[rw_entry], so a new unnamed register held the table's output.
synth -top $top -flatten -noabc -nofsm -nordff -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Keep register names
# Name each flip-flop after the wire its output is connected to while that is still the register's own:
# synth cleans without -purge, which keeps a flip-flop's output on the register's wire. A purging clean
# first would pick, among the wires that alias the output, the one with the most attributes or the
# first name (a kept adder wire such as g_first.plain, a port of a sub-instance), and rename -wire
# would take that name.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flip-flops to LVT DFFHQN cells
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt
setundef -zero

# Map logic in LVT and RVT
# Area mapping under the clock target is the default, because the delay script gave a quarter more cells
# and worse slack after placement. ABC inserts no buffers, so repair_design buffers from the placed loads.
# SLVT is left to timing repair, where its share is watched against its cap.
set constr_file $build_dir/abc.constr
set out [open $constr_file w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_L"
puts $out "set_load 3.898"
close $out
set mapping [expr {[info exists ::env(SYNTH_MAPPING)] ? $::env(SYNTH_MAPPING) : $synth_mapping}]
if {$mapping eq "delay"} {
    set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
} else {
    set abc_script "+strash;&get -n;&fraig -x;&put;scorr;dc2;strash;&get -n;&dch -f;&nf -D $synth_period_ps;&put;topo;stime -c"
}
puts "mapping logic for $mapping"
set lib_args {}
foreach lib [cell_libs SS $synth_vts] {
    lappend lib_args -liberty $lib
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constr_file -D $synth_period_ps

# Tie constants and clean up
# Sort after splitnets, which leaves the new wires in an order taken from their addresses in the session,
# so that the passes below pick among aliased wires, and name the tie buffers, the same way in every run.
# A sort before the mapping as well gave another mapping, 30 ps slower at placement.
splitnets
sort
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_hi -locell {*}$synth_tie_lo
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report cells and the SLVT share
set stat_args {}
foreach lib $all_libs {
    lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_args
proc count_cells {selection} {
    regexp {(\d+)} [tee -q -s result.string select -count $selection] -> count
    return $count
}
set count_all [count_cells t:*_ASAP7_75t_*]
set count_slvt [count_cells t:*_ASAP7_75t_SL]
set count_flops [count_cells t:DFF*]
set out [open $build_dir/synth_report.txt w]
puts $out "cells $count_all"
puts $out "flops $count_flops"
puts $out "slvt_cells $count_slvt"
puts $out [format "slvt_share %.3f" [expr {double($count_slvt) / $count_all}]]
close $out

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
