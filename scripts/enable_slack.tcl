source [file join [file dirname [info script]] .. flow common.tcl]

# The table is read beside running stages, so it takes half the flow's threads.
set_thread_count 4

read_lefs
read_libraries
read_db $build/final.odb
read_spef -corner slow $build/views/lambro_ce_slow.spef
set ::clock_tree_built 1
read_constraints

# CLOCK SOURCE
# Walks back from a clock pin through buffers and inverters. Answers gated when a clock gate drives
# the net, the port's name when the port does, and nothing for any other driver.
proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return gated
    }
    set input [pass_through_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# UNGATED BANKS
set flops [dict create]
set worst [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  set data_pin [$inst findITerm D]
  if {$clock_pin eq "NULL" || $data_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {[clock_root [$clock_pin getNet]] ne "clk"} {
    continue
  }
  # A bank is the instance name without its bit and generate indices.
  set bank [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] ""]
  set bank [regsub {_reg$} $bank ""]
  set slack [get_property [get_pins [$inst getName]/D] slack_max]
  dict incr flops $bank
  if {$slack ne "" && $slack ne "INF" && (![dict exists $worst $bank] || $slack < [dict get $worst $bank])} {
    dict set worst $bank $slack
  }
}

# TABLE
# Largest banks first.
set rows {}
dict for {bank count} $flops {
  set slack [expr {[dict exists $worst $bank] ? [format %.3f [dict get $worst $bank]] : "none"}]
  lappend rows [list $bank $count $slack]
}
set channel [open $::env(SLACK_REPORT) w]
puts $channel "bank\tflops\tworst_d_slack_slow_ns"
foreach row [lsort -integer -decreasing -index 1 [lsort -index 0 $rows]] {
  puts $channel [join $row "\t"]
}
close $channel

# CLOCK GATES
# Setup slack at each clock gate's enable pin, and the clock that reaches the gate, worst first.
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] eq "NULL" || [$master findMTerm GATE] eq "NULL"} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/GATE] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    set slack untimed
  } else {
    set slack [format %.3f $slack]
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lappend rows [list [$inst getName] [$master getName] $root $slack]
}
set timed [lsearch -all -inline -not -index 3 $rows untimed]
set untimed [lsearch -all -inline -index 3 $rows untimed]
set channel [open $::env(GATE_REPORT) w]
puts $channel "gate\tcell\tclock\tenable_slack_slow_ns"
foreach row [concat [lsort -real -index 3 $timed] [lsort -index 0 $untimed]] {
  puts $channel [join $row "\t"]
}
close $channel
puts "clock gates: [llength $rows], timed [llength $timed], untimed [llength $untimed]"
