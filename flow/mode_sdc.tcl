source [file join [file dirname [info script]] common.tcl]

set mode $::env(VIEW_MODE)
load_checkpoint final
foreach corner {slow fast} {
  read_spef -corner $corner $build/views/lambro_ce_$corner.spef
}

# The port delays refer to the register nearest the mean clock arrival, so that register is chosen on
# the extracted parasitics of both corners, as the sign-off times it.
set ::clock_tree_built 1
set sdc_file constraints/$mode.sdc
read_constraints
write_sdc -no_timestamp $build/views/lambro_ce_$mode.sdc
