source [file join [file dirname [info script]] .. .. .. flow settings.tcl]

lassign $argv source target
file mkdir $target
set notch_x [expr {$die_width * (1.0 - $notch_width_fraction)}]
set notch_y [expr {$die_height * (1.0 - $notch_height_fraction)}]

proc read_view {name} {
  set channel [open $::source/$name]
  set text [read $channel]
  close $channel
  return $text
}

proc write_view {name text} {
  set channel [open $::target/$name w]
  puts -nonewline $channel $text
  close $channel
}

proc replace {text pattern replacement what} {
  if {[regsub -line -- $pattern $text $replacement text] != 1} {
    error "could not plant $what"
  }
  return $text
}

# The group that opens at the given index, up to its closing brace.
proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  error "unclosed group at $start"
}

# LEF: A WRONG SIZE, THE NOTCH CLOSED, A PIN ON THE NOTCH'S WEST FACE
set lef [read_view lambro_ce.lef]
set lef [replace $lef {^(\s*)SIZE \S+ BY \S+ ;} "\\1SIZE $die_width BY [expr {$die_height + 4}] ;" "a wrong size"]
set lef [replace $lef {^(\s*LAYER OVERLAP ;\n\s*)POLYGON [^;]*;} "\\1RECT 0 0 $die_width $die_height ;" "a closed notch"]
set start [string first "PIN tap_last\n" $lef]
set end [string first "END tap_last\n" $lef]
if {$start < 0 || $end < 0} {
  error "no pin tap_last to move"
}
set face [format "RECT %.3f %.3f %.3f %.3f ;" [expr {$notch_x - $pin_depth}] [expr {$notch_y + 100}] $notch_x [expr {$notch_y + 100.2}]]
set pin [replace [string range $lef $start $end] {RECT [^;]*;} $face "a pin on the notch"]
set lef [string replace $lef $start $end $pin]

# LEF: AN OUTPUT WITHOUT ITS DIFFUSION AREA, AN INPUT WITHOUT ITS GATE AREA
proc drop_in_pin {lef name pattern what} {
  set start [string first "PIN $name\n" $lef]
  set end [string first "END $name\n" $lef]
  if {$start < 0 || $end < 0} {
    error "no pin $name for $what"
  }
  set pin [replace [string range $lef $start $end] $pattern "" $what]
  string replace $lef $start $end $pin
}
set lef [drop_in_pin $lef apb_irq {^\s*ANTENNADIFFAREA [^;]*;\n} "an output without its diffusion area"]
set lef [drop_in_pin $lef {apb_paddr[0]} {^\s*ANTENNAGATEAREA [^;]*;\n} "an input without its gate area"]
write_view lambro_ce.lef $lef

# SLOW MODEL: A PORT DROPPED
set model [read_view lambro_ce_slow.lib]
set start [string first {pin("tap_ready")} $model]
if {$start < 0} {
  error "no port tap_ready to drop"
}
write_view lambro_ce_slow.lib [string replace $model $start [group_end $model $start] ""]

# FAST MODEL: A BUS NARROWED
set model [read_view lambro_ce_fast.lib]
set model [replace $model {^(\s*type \("bist_addr"\) \{\n(?:.*\n)*?\s*bit_width : )9;} "\\18;" "a narrower bus width"]
set model [replace $model {^(\s*type \("bist_addr"\) \{\n(?:.*\n)*?\s*bit_from : )8;} "\\17;" "a narrower bus range"]
write_view lambro_ce_fast.lib $model

# SHIFT MODELS: A PORT DROPPED FROM THE FAST ONE
write_view lambro_ce_shift_slow.lib [read_view lambro_ce_shift_slow.lib]
set model [read_view lambro_ce_shift_fast.lib]
set start [string first {pin("scan_en")} $model]
if {$start < 0} {
  error "no port scan_en to drop"
}
write_view lambro_ce_shift_fast.lib [string replace $model $start [group_end $model $start] ""]
puts "planted eight faults in $target"
