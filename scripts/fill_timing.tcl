source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(FILL_CORNER)
set mode $::env(FILL_MODE)
set plain_spef $::env(PLAIN_SPEF)
set fill_spef $::env(FILL_SPEF)

# ONE CORNER
set corner_of {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corner_of {slow slow_1p08V_125C fast fast_1p32V_m55C}
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $corner_of $corner].lib
foreach master $macro_masters {
  read_liberty -corner $corner $sram/lib/${master}_[dict get $sram_corner_of $corner].lib
}
read_db $build/[expr {[info exists ::env(FILL_STAGE)] ? $::env(FILL_STAGE) : "final"}].odb

# LATE WITH FILL, EARLY WITHOUT
# On chip variation takes the maximum parasitics on late paths and the minimum on early ones, so the
# launch and data of a setup check and the capture clock of a hold check see the fill, and the rest
# does not.
set_operating_conditions -analysis_type on_chip_variation
read_spef -corner $corner -max $fill_spef
read_spef -corner $corner -min $plain_spef
set ::clock_tree_built 1
set sdc_file constraints/$mode.sdc
read_constraints

proc violators {kind} {
  set count 0
  foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set result [format "%s\t%s\t%.3f\t%.3f\t%d\t%.3f\t%d" $mode $corner $setup [total_negative_slack -max] \
  [violators max] $hold [violators min]]
puts "mode\tcorner\tsetup_wns_ns\tsetup_tns_ns\tsetup_violators\thold_wns_ns\thold_violators"
puts $result
set channel [open $::env(FILL_REPORT) w]
puts $channel $result
close $channel
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} > $::env(FILL_REPORT).setup.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} > $::env(FILL_REPORT).hold.txt
