set script_dir [file dirname [info script]]
source [file join $script_dir .. flow common.tcl]
set_thread_count 4

# Power of a database at the typical corner on the workload's activity, with its clock network
# taken apart by level and buffer size.
set odb $::env(TREE_ODB)
set activity $::env(TREE_ACTIVITY)
set spef [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
set report $::env(TREE_REPORT)

# TYPICAL CORNER
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
  read_liberty $sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_routing_model
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# WORKLOAD ACTIVITY
# The file sets each pin that the workload's simulation saw. Pins that it does not name, such as new
# clock buffers, take activity propagated from their inputs.
namespace eval ::so {}
source $activity

# CLOCK NETWORK
# Every buffer, inverter and gate reached from a clock port, with its level below the port.
proc instance_power {inst} {
  set sta_inst [sta::find_instance [$inst getName]]
  lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3
}

# Routed nets are measured from their wires, placed ones by half the perimeter of their pins.
proc wire_length {nets} {
  set list_file $::report.nets
  set channel [open $list_file w]
  foreach net $nets {
    puts $channel [$net getName]
  }
  close $channel
  set output [exec openroad -python -no_init -exit [file join $::script_dir clock_wire_length.py] $::odb $list_file]
  if {![regexp {CLOCK WIRE routed ([\d.]+) estimated ([\d.]+)} $output - routed estimated]} {
    error "clock wire length not measured: $output"
  }
  list $routed $estimated
}

set channel [open $report w]
set tree {}
set sinks 0
set sink_cap 0.0
set clock_net_list {}
set nets {}
foreach port {clk apb_clk} {
  lappend nets [list [[$block findBTerm $port] getNet] 0]
}
while {[llength $nets]} {
  lassign [lindex $nets 0] net level
  set nets [lrange $nets 1 end]
  lappend clock_net_list $net
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
      incr sinks
      set lib_pin */[$master getName]/[[$iterm getMTerm] getName]
      if {![info exists sink_pin_cap($lib_pin)]} {
        set sink_pin_cap($lib_pin) [get_property [get_lib_pins $lib_pin] capacitance]
      }
      set sink_cap [expr {$sink_cap + $sink_pin_cap($lib_pin)}]
      continue
    }
    if {[pass_through_input $inst] eq ""} {
      continue
    }
    set output [expr {[$master findMTerm GCLK] ne "NULL" ? "GCLK" : ([$master findMTerm X] ne "NULL" ? "X" : "Y")}]
    set next [[$inst findITerm $output] getNet]
    set fanout [expr {$next eq "NULL" ? 0 : [llength [net_loads $next]]}]
    lappend tree [list [$inst getName] [$master getName] [expr {$level + 1}] $fanout [instance_power $inst]]
    if {$next ne "NULL"} {
      lappend nets [list $next [expr {$level + 1}]]
    }
  }
}

set clock_nets [llength $clock_net_list]
set clock_wire [wire_length $clock_net_list]

# SWITCHING BY LOAD
# Each clock net's switching power is split between its wire, the pins of the tree's own cells and
# the clock pins of registers and macros, at the rate of the pin that drives it.
set supply 1.2
set wire_power 0.0
set tree_pin_power 0.0
set sink_pin_power 0.0
set scene [sta::cmd_scene]
foreach net $clock_net_list {
  set driver [net_driver $net]
  if {[string match "*dbBTerm*" $driver]} {
    set rate [lindex [get_property [get_ports [$driver getName]] activity] 0]
  } else {
    set rate [lindex [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] activity] 0]
  }
  set sta_net [sta::find_net [$net getName]]
  set energy [expr {0.5 * $supply * $supply * $rate}]
  set wire_power [expr {$wire_power + $energy * [$sta_net wire_capacitance $scene max]}]
  foreach iterm [net_loads $net] {
    set master [[$iterm getInst] getMaster]
    set lib_pin */[$master getName]/[[$iterm getMTerm] getName]
    if {![info exists pin_cap($lib_pin)]} {
      set pin_cap($lib_pin) [expr {1e-12 * [get_property [get_lib_pins $lib_pin] capacitance]}]
    }
    if {[$master isBlock] || [$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
      set sink_pin_power [expr {$sink_pin_power + $energy * $pin_cap($lib_pin)}]
    } else {
      set tree_pin_power [expr {$tree_pin_power + $energy * $pin_cap($lib_pin)}]
    }
  }
}

# BY SIZE AND LEVEL
set by_master [dict create]
set power_of_master [dict create]
set by_level [dict create]
foreach entry $tree {
  lassign $entry name master level fanout power
  dict incr by_master $master
  dict set power_of_master $master [expr {[dict exists $power_of_master $master] ? [dict get $power_of_master $master] + $power : $power}]
  dict incr by_level $level
}
puts $channel "clock network cells by master (count, mW)"
foreach master [lsort [dict keys $by_master]] {
  puts $channel [format "  %-22s %5d %8.3f" $master [dict get $by_master $master] [expr {1e3 * [dict get $power_of_master $master]}]]
}
puts $channel "clock network cells by level"
foreach level [lsort -integer [dict keys $by_level]] {
  puts $channel [format "  %2d %5d" $level [dict get $by_level $level]]
}
puts $channel [format "clock nets %d, wire %.0f um routed and %.0f um estimated, sinks %d, sink pin capacitance %.1f pF" \
  $clock_nets {*}$clock_wire $sinks $sink_cap]

puts $channel [format "clock switching: wire %.3f mW, tree cell inputs %.3f mW, register and macro clock pins %.3f mW" \
  [expr {1e3 * $wire_power}] [expr {1e3 * $tree_pin_power}] [expr {1e3 * $sink_pin_power}]]

# INSERTION DELAY AND SLEW
set latest 0.0
set earliest 1e9
set slowest 0.0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
  set vertex [lindex [$pin vertices] 0]
  set slowest [expr {max($slowest, [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]])}]
}
puts $channel [format "register clock arrival %.3f to %.3f ns, worst clock-pin slew %.3f ns (typical)" $earliest $latest $slowest]

# POWER
sta::redirect_string_begin
report_power
set power_report [sta::redirect_string_end]
puts $channel $power_report
puts $channel "pins named in the workload activity: [array size ::so::activity]"
close $channel
puts [exec cat $report]
