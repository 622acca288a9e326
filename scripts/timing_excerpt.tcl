# Reports, for one mode at the slow corner, the data pins with the slowest transitions and the worst
# setup path of the final database, timed on the extracted parasitics of the hand-off views.
#
#   BUILD_DIR=build/lambro_ce VIEW_MODE=func openroad -no_init -exit scripts/timing_excerpt.tcl
#
# Writes reports/timing_MODE.txt under the build folder. A data pin is a load pin outside the clock
# network. The script fails when no data pin has a slew, which would mean the parasitics were not read.
source [file join [file dirname [info script]] .. flow common.tcl]

set mode $::env(VIEW_MODE)
read_lefs
read_libraries
read_db $build/final.odb

# Read the parasitics ahead of the constraints. The port delays refer to the register nearest the mean
# clock arrival, which is chosen as the constraints are read, and without the wires it was one whose
# clock comes 67 ps early, so every port path read 67 ps away from the sign-off.
foreach corner {slow fast} {
  read_spef -corner $corner $build/views/lambro_ce_$corner.spef
}
set ::clock_tree_built 1
set sdc_file constraints/$mode.sdc
read_constraints

set limit 1.0
set slews {}
foreach pin [get_pins *] {
  if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} {
    continue
  }
  lappend slews [list $slew [get_full_name $pin]]
}
if {![llength $slews]} {
  error "timing_excerpt: no data pin has a slew"
}
set slews [lsort -real -decreasing -index 0 $slews]

set channel [open $build/reports/timing_$mode.txt w]
puts $channel "mode $mode, slow corner, final database with the views' extracted parasitics"
set over_limit [llength [lmap entry $slews {expr {[lindex $entry 0] > $limit ? 1 : [continue]}}]]
set over_075 [llength [lmap entry $slews {expr {[lindex $entry 0] > 0.75 ? 1 : [continue]}}]]
puts $channel [format "data pins %d, over %.2f ns %d, over 0.75 ns %d" [llength $slews] $limit $over_limit $over_075]
puts $channel "slowest data pins (ns):"
foreach entry [lrange $slews 0 9] {
  lassign $entry slew name
  puts $channel [format "  %.3f %s" $slew $name]
}
puts $channel [format "worst setup slack %.3f ns (slow), worst hold slack %.3f ns (fast)" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
close $channel
report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  >> $build/reports/timing_$mode.txt
puts [exec cat $build/reports/timing_$mode.txt]
