# Planted fault for the ECO rounds' slew report reader (slow_nets in flow/eco.tcl): the timer's report
# is replaced by one whose first pin row has no slew figure, and the reader must stop on it.
source [file join [file dirname [info script]] ../../../flow/common.tcl]
set result slew_report_fault
set block [ord::get_db_block]
set channel [open [file join [file dirname [info script]] ../../../flow/eco.tcl]]
set source [read $channel]
close $channel
if {![regexp "(proc slow_nets .*?\n\\\}\n)" $source -> body]} {
  error "flow/eco.tcl has no slow_nets procedure"
}
eval $body
file mkdir $build/reports
proc report_check_types {args} {
  set channel [open $::build/reports/$::result.slew_pins.txt w]
  puts $channel "max slew\n\nPin                                    Limit    Slew   Slack"
  puts $channel "------------------------------------------------------------"
  puts $channel "_2_/Y                                  1.0000   n/a    0.0400 (MET)"
  close $channel
}
if {[catch {slow_nets 0.1} message]} {
  puts "the slew report reader stopped: $message"
} else {
  error "the slew report reader passed a report with a row that it cannot read"
}
