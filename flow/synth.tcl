yosys -import
source [file join [file dirname [info script]] settings.tcl]

set build $::env(BUILD_DIR)
set top lambro_ce
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros [lsort -unique [lmap {wrapper plan} $macro_plan {lindex $plan 0}]]

# LIBRARIES
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
foreach macro $macros {
  read_liberty -overwrite -setattr liberty_cell -lib $sram/lib/${macro}_slow_1p08V_125C.lib
}

# ELABORATION
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# REGISTER NAMES
# Flops are split into bits and named inside their own modules, before flattening merges a register's
# net with its aliases in neighbouring lanes. Each lane keeps its own copies of the row's control
# registers, which flat synthesis would otherwise merge into one flop for the row.
setattr -set keep 1 {lce_lag_lane*/t:$*dff*} {lce_solver_lane*/t:$*dff*}
opt_clean
techmap {t:$*dff*} {t:$*dffe*} {t:$*adff*}
opt_clean
# splitnets creates the single-bit wires in the order of the old wires' addresses in memory, which
# follow the process's environment and the checkout's path, and every later pass visits the wires in
# that order. Each splitnets is therefore followed by sort, which puts wires and cells in name order.
splitnets
sort
yosys rename -wire -suffix _reg {t:$_*DFF*}

# GENERIC SYNTHESIS
synth -flatten -top $top -noabc
opt_clean -purge
splitnets
sort
yosys rename -wire -suffix _reg t:*DFF*

# TECHNOLOGY MAPPING
# Scan flops are swapped in after the floorplan, and the clock gates come from the RTL.
set dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# The area script maps for delay on this kit and gives faster logic than the speed script.
set constraints $build/objects/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D 8695

splitnets
sort
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS
tee -o $build/reports/synth_check.txt check
check -assert -mapped
set stat_args [list -liberty $cell_lib]
foreach macro $macros {
  lappend stat_args -liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_args
tee -q -o $build/reports/synth_registers.txt select -list t:sg13g2_df*

# ABC's buffers are removed at the floorplan, so cells are counted without them too.
proc count_cells {selection} {
  llength [split [string trim [tee -q -s result.string select -list $selection]] "\n"]
}
set channel [open $build/reports/synth_cells.txt w]
puts $channel "cells [count_cells t:*]"
puts $channel "buffers [count_cells t:sg13g2_buf_*]"
puts $channel "cells_without_buffers [expr {[count_cells t:*] - [count_cells t:sg13g2_buf_*]}]"
puts $channel "flops [count_cells t:sg13g2_df*]"
puts $channel "macros [count_cells t:RM_IHPSG13_*]"
close $channel

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
