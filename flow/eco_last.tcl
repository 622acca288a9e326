# The third round's repair_timing stopped with RSZ-0074 (no global route joins both pins of a net
# that repair_design had just buffered) in run release-1.3-c. That round starts with setup and hold
# already met, so a repair that stops is reported and the round goes on with its other repairs, and
# the sign-off run judges the result.
rename repair_timing repair_timing_unguarded

proc repair_timing {args} {
  if {[catch {repair_timing_unguarded {*}$args} message]} {
    puts "repair_timing $args stopped, the round goes on without it: $message"
  }
}

# MACRO OUTPUT LOADS
# repair_design times a changed net by wire-load models here, so in run release-1.3-c it left an SRAM
# output over its capacitance limit (67.8 fF against 64 fF) on a 370 um net. Each macro output over
# its limit gets a buf_4 just outside the macro's edge nearest the pin, which takes the whole net.
proc buffer_macro_outputs {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  set buffered 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line - name]} {
      continue
    }
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} {
        lappend loads [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set step [ord::microns_to_dbu 4]
    set gaps [list [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}] [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set y [expr {[$macro yMin] - $step}] }
      1 { set y [expr {[$macro yMax] + $step}] }
      2 { set x [expr {[$macro xMin] - $step}] }
      default { set x [expr {[$macro xMax] + $step}] }
    }
    puts "macro output over its capacitance limit: $name, a buf_4 takes its [llength $loads] loads"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name macro_buffer_$buffered -net_name macro_net_$buffered
    incr buffered
  }
  puts "macro outputs over their capacitance limit: $buffered given a buffer"
}

# EARLY TAP REGISTERS
# In run release-1.3-c the tree clocked tap_index[1] and [2] 0.52 ns before the port registers'
# mean, against the port-register skew bar of 0.5 ns, and 0.25 ns before the other tap output
# registers. A register that drives a tap output and is clocked more than 0.15 ns before those
# registers' median at the slow corner gets a buf_2 on its clock pin, one for each clock net.
proc late_clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ slow \^\S+ clk \^ \(clock prop\)} [$path tag]]} {
      lappend late [$path arrival]
    }
  }
  $paths finish
  return [tcl::mathfunc::max {*}$late]
}

# The register behind an output port, through the port's buffers.
proc port_register {net} {
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc delay_early_tap_registers {} {
  worst_slack -max
  set arrivals [dict create]
  foreach bterm [$::block getBTerms] {
    if {![string match tap_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [port_register [$bterm getNet]]
    if {$inst ne ""} {
      dict set arrivals $inst [late_clock_arrival [sta::find_pin "[$inst getName]/CLK"]]
    }
  }
  set sorted [lsort -real [dict values $arrivals]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set groups [dict create]
  dict for {inst arrival} $arrivals {
    if {$arrival < $median - 0.15e-9} {
      set net [[$inst findITerm CLK] getNet]
      dict lappend groups [$net getName] $inst
    }
  }
  set buffered 0
  dict for {net insts} $groups {
    set pins [lmap inst $insts {sta::find_pin "[$inst getName]/CLK"}]
    lassign [[lindex $insts 0] getLocation] x y
    puts "tap registers clocked early on $net: [join [lmap inst $insts {$inst getName}] {, }], a buf_2 on their clock pins"
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name tap_clock_buffer_$buffered -net_name tap_clock_net_$buffered
    incr buffered
  }
  puts "tap output registers: median clock arrival [format %.3f [expr {$median * 1e9}]] ns, $buffered clock nets given a buffer"
}

# TIMING AS THE BOUND WITH FILL TAKES IT
# The earlier rounds time the slow corner with the fill on both sides of each check. The timing bound
# with fill takes it on late paths only, so on the layout of run release-1.3.1-a it missed hold at the
# slow corner by 27 ps at two endpoints, the worst a scan data pin behind a gated clock whose capture
# clock the fill delays, while setup passed. The last round reads the slow corner's extraction with
# fill as its maximum and the one without fill as its minimum, as the bound does, and repairs both
# checks on that.
rename read_spef read_spef_stock

proc read_spef {args} {
  if {[lrange $args 0 1] eq {-corner slow} && [string match *_fill_slow.spef [lindex $args end]]} {
    set fill [lindex $args end]
    set plain [string map {_fill_slow.spef _slow.spef} $fill]
    set_operating_conditions -analysis_type on_chip_variation
    read_spef_stock -corner slow -max $fill
    read_spef_stock -corner slow -min $plain
    puts "slow corner: $fill on late paths, $plain on early ones"
  } else {
    read_spef_stock {*}$args
  }
}

rename repair_design repair_design_stock

proc repair_design {args} {
  buffer_macro_outputs
  delay_early_tap_registers
  repair_design_stock {*}$args
}

source flow/eco.tcl
