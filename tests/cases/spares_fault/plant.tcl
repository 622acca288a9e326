# Plants faults in a copy of a checkpoint after the clock tree and runs the flow's spare and clock
# reserve checks on it, each of which must fail and name its fault:
#  - a spare NAND2's input taken off its tie;
#  - the VDD pin of a reserve clock buffer left on no net, as global_connect leaves a dont_touch cell.
source [file join [file dirname [info script]] .. .. .. flow common.tcl]

load_checkpoint $::env(CHECK_STAGE)
set block [ord::get_db_block]

set gate [$block findInst spare_000_nand2_0]
if {$gate eq "NULL"} {
  error "spares fault: no spare_000_nand2_0 in $::env(CHECK_STAGE)"
}
$gate setDoNotTouch 0
[$gate findITerm A] disconnect
$gate setDoNotTouch 1

set reserve ""
foreach inst [$block getInsts] {
  if {[string match reserve_*_clock_buffer [$inst getName]]} {
    set reserve $inst
    break
  }
}
if {$reserve eq ""} {
  error "spares fault: no reserve clock buffer in $::env(CHECK_STAGE)"
}
$reserve setDoNotTouch 0
[$reserve findITerm VDD] disconnect
$reserve setDoNotTouch 1

set failed 0
foreach check [list check_spares [list check_clock_reserve $cts_cluster_size]] {
  if {[catch {{*}$check} message]} {
    puts "[lindex $check 0] failed: $message"
    incr failed
  } else {
    puts "[lindex $check 0] passed"
  }
}
puts "spares fault: $failed of 2 checks failed"
