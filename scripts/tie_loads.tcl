# Counts the tie cells of a database by the kind of pin that each drives.
#
#   TIE_ODB=build/lambro_ce/final.odb TIE_REPORT=build/lambro_ce/reports/tie_loads.txt \
#     openroad -no_init -exit scripts/tie_loads.tcl
#
# A pin's kind is its name and the class of its cell: a flop, a clock gate, an SRAM or any other
# cell. A tie cell that drives pins of several kinds is counted once under the list of its kinds.
# The script fails on a tie cell that drives nothing, or whose output is not the only driver. With
# TIE_FAULT=1 it first disconnects the first tie cell's output, and then must fail.
source [file join [file dirname [info script]] .. flow settings.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master [lsort -unique [lmap {wrapper plan} $macro_plan {lindex $plan 0}]] {
  read_lef $sram/lef/$master.lef
}
read_db $::env(TIE_ODB)
if {[info exists ::env(TIE_FAULT)] && $::env(TIE_FAULT)} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
          puts "planted fault: output of [$inst getName] disconnected"
        }
      }
      break
    }
  }
}

proc cell_class {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return SRAM
  }
  if {[regexp {^sg13g2_s?df} $name]} {
    return flop
  }
  if {[regexp {^sg13g2_s?lgcp} $name]} {
    return "clock gate"
  }
  return "logic cell"
}

set block [ord::get_db_block]
set by_kind [dict create]
set by_kinds [dict create]
set tie_count [dict create]
set problems {}
foreach inst [$block getInsts] {
  set tie [[$inst getMaster] getName]
  if {![regexp {^sg13g2_tie(hi|lo)$} $tie]} {
    continue
  }
  dict incr tie_count $tie
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    lappend problems "[$inst getName] ($tie) has no output net"
    continue
  }
  set kinds {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
      lappend problems "[$inst getName] ($tie) shares its net with another driver"
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} pin
    set kind "$pin of [cell_class [$load getMaster]]"
    if {[cell_class [$load getMaster]] eq "logic cell"} {
      set kind "input of logic cell"
    }
    dict incr by_kind [list $tie $kind]
    lappend kinds $kind
  }
  if {[$net getBTerms] ne ""} {
    lappend kinds "output port"
    dict incr by_kind [list $tie "output port"]
  }
  if {![llength $kinds]} {
    lappend problems "[$inst getName] ($tie) drives nothing"
    continue
  }
  dict incr by_kinds [list $tie [join [lsort -unique $kinds] {, }]]
}

set channel [open $::env(TIE_REPORT) w]
puts $channel "database [file normalize $::env(TIE_ODB)]"
dict for {tie count} $tie_count {
  puts $channel [format "%-14s %6d cells" $tie $count]
}
puts $channel "\npins driven, by kind"
foreach {key count} [lsort -stride 2 -index 0 $by_kind] {
  lassign $key tie kind
  puts $channel [format "%-14s %-28s %6d pins" $tie $kind $count]
}
puts $channel "\ntie cells, by the kinds of pin that each drives"
foreach {key count} [lsort -stride 2 -index 0 $by_kinds] {
  lassign $key tie kinds
  puts $channel [format "%-14s %-40s %6d cells" $tie $kinds $count]
}
close $channel
puts [exec cat $::env(TIE_REPORT)]
if {[llength $problems]} {
  puts [join [lrange $problems 0 19] \n]
  error "tie_loads: [llength $problems] tie cells could not be classified"
}
