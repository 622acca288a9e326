source [file join [file dirname [info script]] settings.tcl]

# SESSION
set_thread_count 8
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sdc_file constraints/lambro_ce.sdc
set macro_masters [lsort -unique [lmap {wrapper plan} $macro_plan {lindex $plan 0}]]

# OUTLINE
proc on_grid {value} {
  expr {round($value / $::manufacturing_grid) * $::manufacturing_grid}
}

proc pitch_floor {value origin pitch} {
  on_grid [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc pitch_ceil {value origin pitch} {
  on_grid [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

set notch_x [on_grid [expr {$die_width * (1.0 - $notch_width_fraction)}]]
set notch_y [on_grid [expr {$die_height * (1.0 - $notch_height_fraction)}]]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [pitch_floor [expr {$die_width - $core_margin_x}] $core_x0 $site_width]
set core_y1 [pitch_floor [expr {$die_height - $core_margin_y}] $core_y0 $row_height]
set core_notch_x [pitch_floor [expr {$notch_x - $core_margin_x}] $core_x0 $site_width]
set core_notch_y [pitch_floor [expr {$notch_y - $core_margin_y}] $core_y0 $row_height]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) \
  - ($core_x1 - $core_notch_x) * ($core_y1 - $core_notch_y)}]

proc in_notch {x0 y0 x1 y1} {
  expr {$x1 > $::notch_x && $y1 > $::notch_y && $x0 < $::die_width && $y0 < $::die_height}
}

# MACROS
proc find_macro {wrapper} {
  set master [lindex [dict get $::macro_plan $wrapper] 0]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$wrapper\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master inside $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

# The side of a placed macro that its signal pins lie on, nearest to their mean.
proc pin_side {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list [expr {$y - $y0}] south [expr {$y1 - $y}] north [expr {$x - $x0}] west [expr {$x1 - $x}] east]
  lindex [lsort -real -stride 2 -index 0 $distances] 1
}

# Distance from one macro to another across the given side, or -1 where the other does not lie across it.
proc gap_across {inst other side} {
  lassign [box_of $inst] x0 y0 x1 y1
  lassign [box_of $other] ox0 oy0 ox1 oy1
  set overlap_x [expr {$ox0 < $x1 && $ox1 > $x0}]
  set overlap_y [expr {$oy0 < $y1 && $oy1 > $y0}]
  switch $side {
    south { expr {$overlap_x && $oy1 <= $y0 ? $y0 - $oy1 : -1} }
    north { expr {$overlap_x && $oy0 >= $y1 ? $oy0 - $y1 : -1} }
    west { expr {$overlap_y && $ox1 <= $x0 ? $x0 - $ox1 : -1} }
    east { expr {$overlap_y && $ox0 >= $x1 ? $ox0 - $x1 : -1} }
  }
}

# NETLIST WALKS
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The input that a buffer, inverter or clock gate passes on, or nothing for any other cell.
proc pass_through_input {inst} {
  set master [$inst getMaster]
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  if {"CLK" in $inputs && [$master findMTerm GCLK] ne "NULL"} {
    return [$inst findITerm CLK]
  }
  if {[llength $inputs] == 1 && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
    return [$inst findITerm [lindex $inputs 0]]
  }
  return ""
}

# The port or the cell output that a net comes from, looking through buffers, inverters and clock gates.
proc source_of {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return $driver
    }
    set input [pass_through_input [$driver getInst]]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return $driver
    }
    set net [$input getNet]
  }
}

# The clock port behind every scan flop.
proc scan_domains {} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set root [source_of [[$inst findITerm CLK] getNet]]
    if {$root eq "" || ![string match "*dbBTerm*" $root]} {
      error "the clock of [$inst getName] does not come from a port"
    }
    dict set domains $inst [$root getName]
  }
  return $domains
}

# A first synchronizer stage takes its data from a port, a tie cell or a flop of the other domain.
proc first_stage {inst domain_of} {
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source eq "" || [string match "*dbBTerm*" $source]} {
    return 1
  }
  set driver [$source getInst]
  if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
    return 1
  }
  if {[dict exists $domain_of $driver] && [dict get $domain_of $driver] ne [dict get $domain_of $inst]} {
    return 1
  }
  return 0
}

# LIBRARIES
proc read_libraries {{corners {slow fast}}} {
  set cells {slow slow_1p08V_125C fast fast_1p32V_m40C typical typ_1p20V_25C}
  set macros {slow slow_1p08V_125C fast fast_1p32V_m55C typical typ_1p20V_25C}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::platform/lib/sg13g2_stdcell_[dict get $cells $corner].lib
    foreach master $::macro_masters {
      read_liberty -corner $corner $::sram/lib/${master}_[dict get $macros $corner].lib
    }
  }
}

proc read_lefs {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach master $::macro_masters {
    read_lef $::sram/lef/$master.lef
  }
}

# CHECKPOINTS
proc load_checkpoint {name {corners {slow fast}}} {
  read_libraries $corners
  read_db $::build/$name.odb
}

proc save_checkpoint {name} {
  write_db $::build/$name.odb
}

# CONSTRAINTS
# OpenSTA only warns about a name that matches nothing, so such warnings are collected and turned into an error.
proc read_constraints {} {
  set ::unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched $message
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {uplevel #0 [list source $::sdc_file]} error_message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "$::sdc_file: $error_message"
  }
  if {[llength $::unmatched]} {
    error "$::sdc_file names objects that do not exist: [join $::unmatched {; }]"
  }
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [sta::redirect_string_end]

  # Spare flops take no clock until a fix connects one. Their clock pins are dropped from the report,
  # and so is its count when they are all that it counts.
  set spares 0
  set kept {}
  foreach line [split $report \n] {
    if {[regexp {^\s*spare_\d+_flop_0/CLK$} $line]} {
      incr spares
    } else {
      lappend kept $line
    }
  }
  set report [join $kept \n]
  if {$spares} {
    set count_line [format {Warning: There are %d unclocked register/latch pins.} $spares]
    set report [string map [list $count_line ""] $report]
  }
  if {[string trim $report] ne ""} {
    puts $report
    error "check_setup found unconstrained or unclocked logic"
  }
}

# ROUTING MODEL
proc set_routing_model {} {
  set_routing_layers -signal $::signal_layer_min-$::signal_layer_max
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  source $::platform/setRC.tcl
}

# CLOCK FANOUT
# On a compact branch the tree builder can let one buffer drive every cluster below it. Such a net's
# loads are cut in halves by position until each part holds at most the limit, and each part gets a
# buffer of its own at its centre, so every load of the net gains the same level.
proc split_load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set points {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_load_groups [lrange $sorted 0 $half-1] $limit] [split_load_groups [lrange $sorted $half end] $limit]
}

proc split_clock_fanout {limit buffer} {
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [net_loads $net]] <= $limit} {
      continue
    }
    set groups [split_load_groups [net_loads $net] $limit]
    if {[llength $groups] > $limit} {
      error "clock net [$net getName] has [llength [net_loads $net]] loads, more than one level of buffers can split"
    }
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set count [llength $group]
      insert_buffer -buffer_cell $buffer -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
        -buffer_name clock_split_${split}_$index -net_name clock_split_${split}_$index
      incr index
    }
    puts "clock net [$net getName]: [llength [net_loads $net]] loads after splitting into $index groups"
    incr split
  }
  return $split
}

proc check_clock_fanout {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [net_loads $net]] > $limit} {
      lappend over "[$net getName] ([llength [net_loads $net]])"
    }
  }
  if {[llength $over]} {
    error "clock nets over a fanout of $limit: [join $over {, }]"
  }
}

# CLOCK PIN SLEW
# Sign-off judges the slew at every clock pin at the typical corner, which must therefore be loaded.
# A leaf whose pins exceed the limit has its driver sized up one step at a time. Where a pin still
# exceeds it behind the largest buffer, or behind a driver that is not a buffer, and buffers are
# allowed, it gets a buffer of its own beside it. Placement parasitics must be estimated again
# after sizing, or buffer insertion stops on them.
proc typical_slew {pin} {
  set typical [list [sta::find_scene typical]]
  set vertex [lindex [$pin vertices] 0]
  expr {max([$vertex slew_scenes_string rise $typical max 0 6], [$vertex slew_scenes_string fall $typical max 0 6])}
}

proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[typical_slew $pin] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

proc repair_clock_pin_slew {limit prefix refresh insert} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set sized 0
  while {1} {
    set drivers [dict create]
    set lone {}
    foreach pin [slow_clock_pins $limit] {
      # A leaf whose own input is already slow is mended one level up.
      set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
      while {$driver ne "" && [string match "*dbITerm*" $driver]} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [typical_slew [sta::find_pin "[[$driver getInst] getName]/A"]] <= $limit} {
          break
        }
        set parent [net_driver [$input getNet]]
        if {$parent eq "" || ![string match "*dbITerm*" $parent]
            || [lsearch $sizes [[[$parent getInst] getMaster] getName]] < 0} {
          break
        }
        set driver $parent
      }
      if {$driver ne "" && [string match "*dbITerm*" $driver]} {
        set step [lsearch $sizes [[[$driver getInst] getMaster] getName]]
        if {$step >= 0 && $step < [llength $sizes] - 1} {
          dict set drivers [$driver getInst] [lindex $sizes $step+1]
          continue
        }
      }
      lappend lone $pin
    }
    if {![dict size $drivers]} {
      break
    }
    dict for {inst master} $drivers {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr sized
    }
    eval $refresh
  }

  set buffered 0
  if {$insert} {
    foreach pin $lone {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_buffer_${prefix}_$buffered -net_name clock_leaf_${prefix}_$buffered
      incr buffered
    }
  }
  puts "clock pins over $limit ns at the typical corner: $sized drivers sized up, [llength $lone] pins left\
    behind the largest buffer or another driver, $buffered of them given a buffer"
  return [expr {$sized + $buffered}]
}

# REPORTS
proc report_stage {name {timing 0}} {
  set channel [open $::build/reports/$name.txt w]
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.0f" $cell_area]
  puts $channel [format "macro_area_um2 %.0f" $macro_area]
  puts $channel [format "core_area_um2 %.0f" $::core_area]
  puts $channel [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $::core_area}]]
  if {$timing} {
    puts $channel [format "setup_wns_slow_ns %.3f" [worst_slack -corner slow -max]]
    puts $channel [format "setup_tns_slow_ns %.3f" [total_negative_slack -corner slow -max]]
    puts $channel [format "hold_wns_fast_ns %.3f" [worst_slack -corner fast -min]]
    report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
      -format full_clock_expanded > $::build/reports/$name.setup.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/reports/$name.electrical.txt
  }
  close $channel
  puts "$name: [string map {\n {, }} [string trim [exec cat $::build/reports/$name.txt]]]"
}

# SPARE CELLS
# Cluster contents, in the order that they are placed along a row. A dash starts a new tie, since a tie
# drives at most the kit's fanout limit of eight pins.
set spare_ties {
  {nand2_0 {A B}} {nand2_1 {A B}} {nor2_0 {A B}} {nor2_1 {A B}}
  -
  {inv_0 {A}} {inv_1 {A}} {buf_0 {A}} {mux2_0 {A0 A1 S}}
  -
  {a21oi_0 {A1 A2 B1}} {flop_0 {D CLK RESET_B}}
}
set spare_master {
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 buf sg13g2_buf_1 mux2 sg13g2_mux2_1
  a21oi sg13g2_a21oi_1 flop sg13g2_dfrbp_1 tie sg13g2_tielo
}

# Each row's parts that no macro or hard placement blockage covers.
proc row_segments {} {
  set block [ord::get_db_block]
  set covers {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend covers [$blockage getBBox]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend covers [$inst getBBox]
    }
  }
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach cover $covers {
      if {[$cover yMin] >= [$box yMax] || [$cover yMax] <= [$box yMin]} {
        continue
      }
      set left {}
      foreach part $free {
        lassign $part x0 x1
        if {[$cover xMax] <= $x0 || [$cover xMin] >= $x1} {
          lappend left $part
          continue
        }
        if {[$cover xMin] > $x0} {
          lappend left [list $x0 [$cover xMin]]
        }
        if {[$cover xMax] < $x1} {
          lappend left [list [$cover xMax] $x1]
        }
      }
      set free $left
    }
    foreach part $free {
      lassign $part x0 x1
      lappend segments [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $segments
}

# Samples of the rows on a square grid, in segments at least the given length.
proc row_samples {step {shortest 0.0}} {
  set segments [lsearch -all -inline -not -exact [lmap segment [row_segments] {
    expr {[lindex $segment 2] - [lindex $segment 0] >= $shortest ? $segment : "-"}
  }] -]
  set samples {}
  for {set y [expr {$::core_y0 + $step / 2}]} {$y < $::core_y1} {set y [expr {$y + $step}]} {
    for {set x [expr {$::core_x0 + $step / 2}]} {$x < $::core_x1} {set x [expr {$x + $step}]} {
      foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y < $y1} {
          lappend samples [list $x $y]
          break
        }
      }
    }
  }
  if {![llength $samples]} {
    error "no standard-cell row found"
  }
  return $samples
}

proc spare_cluster_width {} {
  set width 0.0
  foreach entry [concat - $::spare_ties] {
    set kind [expr {$entry eq "-" ? "tie" : [lindex [split [lindex $entry 0] _] 0]}]
    set width [expr {$width + [ord::dbu_to_microns [[[ord::get_db] findMaster [dict get $::spare_master $kind]] getWidth]]}]
  }
  return $width
}

proc nearest_distance {x y places} {
  set nearest -1
  foreach place $places {
    lassign $place px py
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Every cluster must still hold each of its cells, tied as it was made and with its outputs open, and
# every point of the rows must lie within reach of a cluster's flop. Rows shorter than a cluster, in
# pockets beside the macros, are left out of the reach and their farthest point is reported.
proc check_spares {} {
  set block [ord::get_db_block]
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_(.+)$} [$inst getName] -> cluster name]} {
      dict set clusters $cluster $name $inst
    }
  }
  set faults {}
  set places {}
  dict for {cluster cells} $clusters {
    set tie_index -1
    foreach entry [concat - $::spare_ties] {
      if {$entry eq "-"} {
        incr tie_index
        if {![dict exists $cells tie_$tie_index]} {
          lappend faults "$cluster has lost tie_$tie_index"
          set tie_net ""
        } else {
          set tie_net [[[dict get $cells tie_$tie_index] findITerm L_LO] getNet]
        }
        continue
      }
      lassign $entry name pins
      if {![dict exists $cells $name]} {
        lappend faults "$cluster has lost $name"
        continue
      }
      set inst [dict get $cells $name]
      set master [dict get $::spare_master [lindex [split $name _] 0]]
      if {[[$inst getMaster] getName] ne $master} {
        lappend faults "${cluster}_$name is [[$inst getMaster] getName], not $master"
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$pin in $pins} {
          if {$tie_net eq "" || $tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
            lappend faults "${cluster}_$name/$pin is not on its tie"
          }
        } elseif {[$iterm getNet] ne "NULL"} {
          lappend faults "${cluster}_$name/$pin drives [[$iterm getNet] getName]"
        }
      }
      if {$name eq "flop_0"} {
        lassign [$inst getLocation] x y
        lappend places [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
  if {![dict size $clusters]} {
    lappend faults "no spare cluster found"
  }
  set farthest 0.0
  set farthest_pocket 0.0
  if {[llength $places]} {
    foreach sample [row_samples $::spare_sample [spare_cluster_width]] {
      set farthest [expr {max($farthest, [nearest_distance {*}$sample $places])}]
    }
    if {$farthest > $::spare_reach} {
      lappend faults [format "a part of the rows lies %.1f um from the nearest spare flop" $farthest]
    }
    foreach sample [row_samples $::spare_sample] {
      set farthest_pocket [expr {max($farthest_pocket, [nearest_distance {*}$sample $places])}]
    }
  }
  if {[llength $faults]} {
    error "spare cells: [join [lrange $faults 0 19] {; }]"
  }
  puts [format "spare cells: %d clusters intact, farthest row point from a spare flop %.1f um, %.1f um with the pockets" \
    [dict size $clusters] $farthest $farthest_pocket]
}

# A fix that clocks a spare flop needs a net of the main clock's tree nearby with a load to spare. A
# net's distance is that of its nearest pin.
proc check_clock_reserve {limit} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [net_loads $net]] >= $limit} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match "*dbITerm*" $driver]} {
      continue
    }
    set root [source_of $net]
    if {$root eq "" || ![string match "*dbBTerm*" $root] || [$root getName] ne "clk"} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    lappend nets [list [$net getName] [llength [net_loads $net]] $points]
  }

  set report [open $::build/reports/clock_reserve.tsv w]
  puts $report "cluster\tclock_net\tloads\tdistance_um"
  set faults {}
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_flop_0$} [$inst getName] -> cluster]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set fx [ord::dbu_to_microns $fx]
    set fy [ord::dbu_to_microns $fy]
    set best ""
    foreach entry $nets {
      lassign $entry name loads points
      set distance [nearest_distance $fx $fy $points]
      if {$distance >= 0 && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $name $loads]
      }
    }
    if {$best eq "" || [lindex $best 0] > $::spare_reach} {
      lappend faults $cluster
      puts $report "$cluster\t-\t-\t-"
      continue
    }
    lassign $best distance name loads
    set worst [expr {max($worst, $distance)}]
    puts $report [format "%s\t%s\t%d\t%.1f" $cluster $name $loads $distance]
  }
  close $report
  if {[llength $faults]} {
    error "no net of clk below $limit loads within $::spare_reach um of [join $faults {, }]"
  }
  # Every supply pin of the reserve buffers and the spare cells is on a net of its kind.
  set unpowered {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_|reserve_\d+_clock_buffer$)} [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unpowered]} {
    error "[llength $unpowered] supply pins of spare cells or reserve buffers are on no net of their kind: [join [lrange $unpowered 0 9] {, }]"
  }
  puts [format "clock reserve: %d nets of clk below %d loads, worst distance from a spare flop %.1f um" \
    [llength $nets] $limit $worst]
}
