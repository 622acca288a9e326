# The third round's repair_timing stopped with RSZ-0074 (no global route joins both pins of a net
# that repair_design had just buffered) in run release-1.3-c. That round starts with setup and hold
# already met, so a repair that stops is reported and the round goes on with its slew, capacitance
# and SRAM input repairs, and the sign-off run judges the result.
rename repair_timing repair_timing_unguarded

proc repair_timing {args} {
  if {[catch {repair_timing_unguarded {*}$args} message]} {
    puts "repair_timing $args stopped, the round goes on without it: $message"
  }
}

source flow/eco.tcl
