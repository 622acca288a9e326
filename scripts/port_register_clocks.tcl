source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build/final.odb"}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build/views/lambro_ce"}]

read_libraries
read_db $database
foreach corner {slow fast} {
  read_spef -corner $corner ${parasitics}_$corner.spef
}
set ::clock_tree_built 1
set sdc_file constraints/func.sdc
read_constraints
set block [ord::get_db_block]

# PORT REGISTERS
# A register counts for a port when the port reaches its D pin, or its output reaches the port,
# through combinational cells alone.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}

proc registers_after {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[dict exists $::registers $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc registers_before {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $::registers $inst]} {
      lappend found $inst
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $found
}

# Registers by interface, named by the ports' prefix (sym, tap, apb, bist, scan).
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk apb_clk} || $net eq "NULL"} {
    continue
  }
  set interface [lindex [split $name _] 0]
  set found [expr {[$bterm getIoType] eq "INPUT" ? [registers_after $net] : [registers_before $net]}]
  foreach inst $found {
    dict set groups $interface $inst 1
  }
}
if {![dict size $groups]} {
  error "no port register found in $database"
}

# CLOCK ARRIVAL
# The arrival of the rising clock edge at each register's clock pin, midway between the early and the
# late arrival, so that the 5% derates cancel. Every port register has one at each corner.
proc arrival_of {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\d+ (\S+) \^\S+ (\S+) \^ \(clock prop\)} [$path tag] - corner clock]} {
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        dict lappend times [list $clock $corner] $side $time
      }
    }
    $paths finish
  }
  set arrivals [dict create]
  dict for {key values} $times {
    set early [tcl::mathfunc::min {*}[dict get $values min]]
    set late [tcl::mathfunc::max {*}[dict get $values max]]
    dict set arrivals {*}$key [expr {($early + $late) / 2 * 1e9}]
  }
  if {[llength [dict keys $arrivals]] != 1} {
    error "[$inst getName] is clocked by [join [dict keys $arrivals] { and }]"
  }
  return $arrivals
}

set all [dict create]
dict for {interface members} $groups {
  set all [dict merge $all $members]
}
dict set groups all $all

# Arrivals are found only by a timing update, which a slack query starts.
worst_slack -max
set rows [dict create]
set register_arrivals [dict create]
dict for {inst -} $all {
  dict set register_arrivals $inst [arrival_of $inst]
}
dict for {interface members} $groups {
  dict for {inst -} $members {
    dict for {clock corners} [dict get $register_arrivals $inst] {
      foreach corner {slow fast} {
        if {![dict exists $corners $corner]} {
          error "no propagated clock arrival at [$inst getName] at the $corner corner"
        }
        dict lappend rows [list $clock $interface $corner] [dict get $corners $corner]
      }
    }
  }
}

# TABLE
puts [format "%-8s %-10s %-6s %9s %9s %9s %9s %9s" clock interface corner registers "min ns" "mean ns" "max ns" "skew ns"]
set clocks [lsort -unique [lmap key [dict keys $rows] {lindex $key 0}]]
set interfaces [concat [lsort [lsearch -all -inline -not -exact [dict keys $groups] all]] all]
foreach clock $clocks {
  foreach interface $interfaces {
    foreach corner {slow fast} {
      if {![dict exists $rows [list $clock $interface $corner]]} {
        continue
      }
      set values [dict get $rows [list $clock $interface $corner]]
      set count [llength $values]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
      puts [format "%-8s %-10s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $clock $interface $corner $count $low $mean $high [expr {$high - $low}]]
    }
  }
}
puts "on $database with ${parasitics}_slow.spef and ${parasitics}_fast.spef"
