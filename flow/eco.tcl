source [file join [file dirname [info script]] common.tcl]

# Each round starts from the routed database or from the previous round.
set start $::env(ECO_START)
set result $::env(ECO_RESULT)
load_checkpoint $start {slow fast typical}

# SETUP MARGIN
# The rounds repair setup on the slow corner's parasitics with the metal fill, which slows the capture
# clock as much as the launch. The timing bound with fill takes the capture clock without it. On the
# routed layout of release 1.3 the fill delayed the port budgets' reference register by 0.14 ns and the
# tap_ready paths' data by 0.06 ns, so setup is repaired to 0.2 ns here.
set eco_setup_margin 0.2

# EXTRACTED PARASITICS
# They come before the constraints, whose port budgets refer to the register at the mean clock arrival.
# The slow corner's, which setup repair reads, count the start's metal fill as grounded metal, since
# the fill slows long data wires by several percent and sign-off's extraction does not see it. The
# fast corner's, for hold, and the typical corner's, for the clock-pin slew, are without fill.
read_spef -corner slow $build/objects/${start}_fill_slow.spef
foreach corner {fast typical} {
  read_spef -corner $corner $build/objects/${start}_$corner.spef
}
set ::clock_tree_built 1
read_constraints
set_routing_model
set_dont_use $dont_use_cells
# Repair here times the wires that it adds on estimates. A long-wire buffer of the smallest size that
# the second round added (sg13g2_buf_1, 0.16 pF over 780 um) reached 1.03 ns of slew once routed,
# with antenna diodes on its net, so the rounds add nothing weaker than sg13g2_buf_2.
set_dont_use sg13g2_buf_1
set block [ord::get_db_block]

# ROUTED FIGURES
# The violation counts are valid only after a report of the same checks.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${result}.electrical_routed.txt
set setup_slack [worst_slack -corner slow -max]
set hold_slack [worst_slack -corner fast -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]

set clock_slew_limit [expr {$clock_slew_bar - [dict get $clock_slew_margin eco]}]
set slow_clock_pins [slow_clock_pins $clock_slew_limit]
puts [format "routed: setup %.3f ns, hold %.3f ns, electrical violations %d, clock pins over %.3f ns at the typical corner %d" \
  $setup_slack $hold_slack $electrical $clock_slew_limit [llength $slow_clock_pins]]

# NOTHING TO FIX
if {$setup_slack >= $eco_setup_margin && $hold_slack >= 0 && $electrical == 0 && ![llength $slow_clock_pins]} {
  puts "no violation on the routed design, which is kept as it is"
  save_checkpoint $result
  exit
}

# PINS BEFORE REPAIR
# A net keeps its wires only where none of its pins was added, removed, moved or resized.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged [$inst getName] [[$inst getMaster] getName]
  }
}

# REPAIR
# The decaps and fill cells give their gaps to the repairs and fill what is left after legalization.
set row_fill [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
remove_fillers
global_route -start_incremental

# SRAM INPUT DRIVERS
# The extracted wires into the SRAM inputs are slower than the estimate that placement sized their
# buffers for, and repair here times the wires that it changes without parasitics, so it misses those
# slews. A buffer of the two smallest sizes that drives an SRAM input is sized up, and a hold delay
# cell that drives one hands its wire to a buffer beside it. This runs again after hold repair.
proc strengthen_sram_inputs {round} {
  set stronger [[ord::get_db] findMaster sg13g2_buf_4]
  set sized 0
  set delay_pins {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "" || ![string match "*dbITerm*" $driver]} {
        continue
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[regexp {^sg13g2_buf_(1|2)$} $master]} {
        [$driver getInst] swapMaster $stronger
        incr sized
      } elseif {[string match sg13g2_dlygate* $master]} {
        lappend delay_pins "[$inst getName]/[[$iterm getMTerm] getName]" [[$driver getInst] getLocation]
      }
    }
  }
  set index 0
  foreach {pin location} $delay_pins {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] \
      -location [lmap value $location {ord::dbu_to_microns $value}] \
      -buffer_name sram_buffer_${::result}_${round}_$index -net_name sram_input_${::result}_${round}_$index
    incr index
  }
  puts "SRAM inputs: $sized buffers sized up, $index delay cells given a buffer"
}
strengthen_sram_inputs 0

# CLOCK PIN SLEW
repair_clock_pin_slew $clock_slew_limit $result {} 1

# SLOW DATA PINS
# repair_design on a routed database has no estimated parasitics and falls back to wire-load models
# (EST-0027), so it leaves a net that is slow only on its extracted wires as it is: in run work-1.2d
# an sg13g2_a22oi_1 drove 0.08 pF over 241 um to 1.005 ns of slew at sign-off through three rounds.
# Here, on the slow corner's extraction with fill, the driver of each net with a pin within the rounds'
# margin of its own slew limit is sized up one drive strength of its own function, again until no pin
# is within it or no larger size is left; a driver with no larger size gets a buffer beside it that
# takes all its loads. Each pin's limit is the timer's: the constraints' 1.0 ns, or the SRAM inputs'
# own 0.595 ns. The pins come from the timer's slew report, read in order of slack until the slack
# reaches the margin of the largest limit; a line of it that is not understood stops the round.
proc slow_nets {fraction} {
  set count 1000
  while {1} {
    set file $::build/reports/${::result}.slew_pins.txt
    report_check_types -max_slew -max_count $count -digits 4 > $file
    set channel [open $file]
    set report [read $channel]
    close $channel
    set nets [dict create]
    set lines 0
    set last_slack ""
    foreach line [split $report \n] {
      if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit slew slack]} {
        error "$file: line not understood: $line"
      }
      if {$limit > 1.0} {
        error "$file: $name has a slew limit of $limit ns, above the constraints' 1.0 ns"
      }
      incr lines
      set last_slack $slack
      if {$slack < $limit * $fraction} {
        if {[string first / $name] >= 0} {
          set pin [sta::find_pin $name]
          set net [expr {$pin eq "NULL" || $pin eq "" ? "NULL" : [[sta::sta_to_db_pin $pin] getNet]}]
        } else {
          set bterm [$::block findBTerm $name]
          set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        }
        if {$net eq "NULL"} {
          error "$file: no net found for $name"
        }
        dict set nets $net $name
      }
    }
    if {!$lines} {
      error "$file holds no pin"
    }
    if {$lines < $count || $last_slack >= $fraction} {
      return $nets
    }
    set count [expr {$count * 4}]
  }
}

# The next drive strength of a cell's own function: the same name with the next larger size suffix
# that the rounds may use.
proc next_drive_strength {master} {
  if {![regexp {^(.+)_([0-9]+)$} $master -> base size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> candidate_size] && $candidate_size > $size
          && [lsearch -exact $::eco_dont_use $name] < 0 && ($best eq "" || $candidate_size < $best_size)} {
        set best $name
        set best_size $candidate_size
      }
    }
  }
  return $best
}

proc repair_slow_data_pins {fraction} {
  set sized 0
  set buffered 0
  set left {}
  while {1} {
    set drivers [dict create]
    set lone [dict create]
    dict for {net pin_name} [slow_nets $fraction] {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match "*dbITerm*" $driver] || [[$driver getInst] isDoNotTouch]} {
        dict set lone [$net getName] ""
        continue
      }
      set larger [next_drive_strength [[[$driver getInst] getMaster] getName]]
      if {$larger ne ""} {
        dict set drivers [$driver getInst] $larger
      } else {
        dict set lone [$net getName] $driver
      }
    }
    if {![dict size $drivers]} {
      break
    }
    dict for {inst master} $drivers {
      puts "slow data pin: [$inst getName] [[$inst getMaster] getName] -> $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr sized
    }
  }
  dict for {name driver} $lone {
    if {$driver eq ""} {
      lappend left $name
      continue
    }
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    lassign [[$driver getInst] getLocation] x y
    puts "slow data pin: [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] has no larger size, a buffer takes its [llength $loads] loads"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slew_buffer_${::result}_$buffered -net_name slew_net_${::result}_$buffered
    incr buffered
  }
  puts "data pins within [expr {round($fraction * 100)}]% of their slew limit at the slow corner: $sized drivers sized up, $buffered given a buffer,\
    [llength $left] nets driven by a port or a fixed cell left as they are[expr {[llength $left] ? ": [join $left {, }]" : ""}]"
}
set eco_dont_use [concat $dont_use_cells sg13g2_buf_1]
repair_slow_data_pins [expr {$eco_slew_margin / 100.0}]

repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
strengthen_sram_inputs 1

# Only new and resized cells move in legalization. Repair may have removed some of the others.
set locked {}
foreach {name master} $unchanged {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The legalizer can leave a resized cell overlapping a locked neighbour while reporting no failure.
# Placement is therefore checked at once, and if it fails, legalized again with every cell free; the
# nets of every cell that moved are routed again below.
detailed_placement
if {[catch {check_placement -verbose} message]} {
  puts "legalization with unchanged cells locked failed its check ($message), so it runs again with every cell free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
  check_placement -verbose
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement -prefix DECAP_ $row_fill
global_connect
check_placement -verbose

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $build/reports/${result}.congestion.rpt

# DETAILED ROUTE
set route_args [list -droute_end_iter $route_end_iteration \
  -output_drc $build/reports/${result}.drc.rpt -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < $antenna_iterations} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $antenna_margin
  filler_placement -prefix DECAP_ $row_fill
  global_connect
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $build/reports/${result}.antennas.txt
check_placement -verbose
check_clock_fanout $cts_cluster_size
check_clock_reserve $cts_cluster_size
check_spares

save_checkpoint $result
report_stage $result
