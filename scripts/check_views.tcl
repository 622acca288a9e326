source [file join [file dirname [info script]] .. flow common.tcl]

set folder [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
set lef_file $folder/lambro_ce.lef
set models [lmap name {slow fast shift_slow shift_fast} {file join $folder lambro_ce_$name.lib}]
set rtl_file rtl/lambro_ce.sv
set tolerance 0.0005

set results {}
proc record {check faults {figure ""}} {
  lappend ::results [list $check $faults $figure]
}

proc text_of {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc near {a b} {
  expr {abs($a - $b) <= $::tolerance}
}

proc show {values} {
  join [lmap value $values {regsub {\.?0+$} [format %.3f $value] {}}]
}

# RTL PORTS
# The top's ANSI port list, one declaration a line, with literal ranges.
set ports [dict create]
set faults {}
if {[catch {text_of $rtl_file} rtl]} {
  lappend faults $rtl
} elseif {![regexp {module\s+lambro_ce\M[^(]*\(([^;]*)\);} [regsub -all {//[^\n]*} $rtl {}] - port_list]} {
  lappend faults "no port list of lambro_ce in $rtl_file"
} else {
  foreach line [split $port_list \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^(input|output)\s+(?:logic|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\w+),?$} $line - direction msb lsb name]} {
      dict set ports $name [list $direction $msb $lsb]
    } else {
      lappend faults "unparsed port declaration: $line"
    }
  }
}
set bits [dict create]
dict for {name port} $ports {
  lassign $port direction msb lsb
  if {$msb eq ""} {
    dict set bits $name $direction
  } else {
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
      dict set bits "$name\[$index\]" $direction
    }
  }
}
if {![dict size $ports]} {
  lappend faults "no ports read from $rtl_file"
}
record rtl $faults "[dict size $ports] ports, [dict size $bits] bits"

# LEF ABSTRACT
# Every statement of the macro is recognized, or the check fails on it.
set size {}
set origin {0 0}
set pins [dict create]
set obstructions {}
set faults {}
if {[catch {text_of $lef_file} lef]} {
  lappend faults $lef
  set lef ""
}
set statement ""
set pin ""
set layer ""
set in_obstructions 0
foreach line [split $lef \n] {
  regsub {#.*} $line {} line
  set statement [string trim "$statement $line"]
  if {$statement eq "" || ([regexp {^(RECT|POLYGON)\M} $statement] && ![string match *\; $statement])} {
    continue
  }
  set words [regexp -all -inline {\S+} [string trimright $statement " ;"]]
  set statement ""
  switch -regexp -matchvar match -- [join $words] {
    {^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE MICRONS|FOREIGN|CLASS|SYMMETRY|SITE|SHAPE) } -
    {^(UNITS|PORT)$} {}
    {^MACRO (\S+)$} {
      if {[lindex $match 1] ne "lambro_ce"} {
        lappend faults "the abstract describes [lindex $match 1]"
      }
    }
    {^ORIGIN (\S+) (\S+)$} {
      set origin [lrange $match 1 2]
    }
    {^SIZE (\S+) BY (\S+)$} {
      set size [lrange $match 1 2]
    }
    {^PIN (\S+)$} {
      set pin [lindex $match 1]
      dict set pins $pin [dict create direction "" use SIGNAL shapes {} antenna {} model 0]
    }
    {^ANTENNAMODEL (\S+)$} {
      if {$pin eq ""} {
        lappend faults "[join $words] outside every pin"
      } elseif {[lindex $match 1] ne "OXIDE1"} {
        lappend faults "$pin has antenna model [lindex $match 1]"
      } else {
        dict set pins $pin model 1
      }
    }
    {^ANTENNA(PARTIALMETALAREA|PARTIALCUTAREA|DIFFAREA|GATEAREA) ([0-9.]+)( LAYER (\S+))?$} {
      lassign $match - kind value - layer_name
      if {$pin eq ""} {
        lappend faults "[join $words] outside every pin"
      } elseif {![string is double -strict $value] || $value <= 0} {
        lappend faults "$pin has ANTENNA$kind $value"
      } elseif {$kind eq "GATEAREA" && ![dict get $pins $pin model]} {
        lappend faults "$pin has ANTENNAGATEAREA before its ANTENNAMODEL"
      } else {
        set figures [dict get $pins $pin antenna]
        lappend figures [list $kind $value $layer_name]
        dict set pins $pin antenna $figures
      }
    }
    {^(DIRECTION|USE) (\S+)$} {
      if {$pin eq ""} {
        lappend faults "[join $words] outside every pin"
      } else {
        dict set pins $pin [string tolower [lindex $match 1]] [lindex $match 2]
      }
    }
    {^OBS$} {
      set in_obstructions 1
    }
    {^LAYER (\S+)$} {
      set layer [lindex $match 1]
    }
    {^RECT( [-0-9.]+){4}$} {
      set shape [list $layer RECT {*}[lrange $words 1 end]]
      if {$in_obstructions} {
        lappend obstructions $shape
      } elseif {$pin ne ""} {
        set shapes [dict get $pins $pin shapes]
        lappend shapes $shape
        dict set pins $pin shapes $shapes
      } else {
        lappend faults "a RECT outside every pin and obstruction"
      }
    }
    {^POLYGON( [-0-9.]+ [-0-9.]+)+$} {
      if {$in_obstructions} {
        lappend obstructions [list $layer POLYGON {*}[lrange $words 1 end]]
      } else {
        lappend faults "a POLYGON outside the obstructions"
      }
    }
    {^END (\S+)$} {
      set ended [lindex $match 1]
      if {$ended eq $pin} {
        set pin ""
      }
    }
    {^END$} {
      set in_obstructions 0
      set layer ""
    }
    default {
      lappend faults "unparsed LEF statement: [join $words]"
    }
  }
}

if {$statement ne ""} {
  lappend faults "unterminated LEF statement: $statement"
}

# SIZE
# The abstract must be the bounding rectangle of the L at the origin.
if {[llength $size] != 2} {
  lappend faults "no SIZE in $lef_file"
} elseif {![near [lindex $size 0] $die_width] || ![near [lindex $size 1] $die_height]} {
  lappend faults "SIZE [show [lindex $size 0]] BY [show [lindex $size 1]], the die is [show $die_width] BY [show $die_height]"
}
if {![near [lindex $origin 0] 0] || ![near [lindex $origin 1] 0]} {
  lappend faults "ORIGIN [show $origin], not 0 0"
}
record size $faults [join [lmap value $size {show $value}] { BY }]

# PIN EDGES
proc edge_of {x0 y0 x1 y1} {
  global die_width die_height notch_x notch_y tolerance
  if {$x1 > $notch_x + $tolerance && $y1 > $notch_y + $tolerance} {
    return "the notch"
  }
  if {[near $x1 $notch_x] && $y0 >= $notch_y - $tolerance} {
    return "the west face of the notch"
  }
  if {[near $y1 $notch_y] && $x0 >= $notch_x - $tolerance} {
    return "the south face of the notch"
  }
  if {$x0 <= $tolerance} { return "the west edge" }
  if {$x1 >= $die_width - $tolerance} { return "the east edge" }
  if {$y0 <= $tolerance} { return "the south edge" }
  if {$y1 >= $die_height - $tolerance} { return "the north edge" }
  return "no edge"
}

set faults {}
set sides [dict create west $west_pins east $east_pins south $south_pins]
set counts [dict create]
dict for {name pin} $pins {
  if {[dict get $pin use] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $bits $name]} {
    lappend faults "$name is no port of the RTL"
  } elseif {[dict get $pin direction] ne [string toupper [dict get $bits $name]]} {
    lappend faults "$name is [dict get $pin direction], an [dict get $bits $name] in the RTL"
  }
  set planned ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {$planned eq "" && [string match $pattern $name]} {
        set planned $side
      }
    }
  }
  if {$planned eq ""} {
    lappend faults "$name is in no pin list of the floorplan"
  }
  set shapes [dict get $pin shapes]
  if {![llength $shapes]} {
    lappend faults "$name has no shape"
  }
  foreach shape $shapes {
    lassign $shape layer - x0 y0 x1 y1
    set edge [edge_of $x0 $y0 $x1 $y1]
    if {$edge ne "the $planned edge"} {
      lappend faults "$name lies on $edge, planned on the $planned edge"
    }
    if {$layer ni $pin_layers} {
      lappend faults "$name is on $layer"
    }
  }
  dict incr counts $planned
}
dict for {name port} $bits {
  if {![dict exists $pins $name]} {
    lappend faults "port $name has no pin"
  }
}
record pins $faults [join [lmap side {west east south} {
  expr {[dict exists $counts $side] ? "$side [dict get $counts $side]" : "$side 0"}
}] {, }]

# ANTENNA FIGURES
# Every output names the diffusion that drives it, every input that is wired inside names the gate
# area that it reaches, partial areas name a layer that the block occupies, and no pin names one
# layer twice.
set faults {}
set counts [dict create]
set block_layers [lsort -unique [lmap shape $obstructions {lindex $shape 0}]]
dict for {name pin} $pins {
  if {[dict get $pin use] in {POWER GROUND}} {
    if {[llength [dict get $pin antenna]]} {
      lappend faults "supply pin $name has antenna figures"
    }
    continue
  }
  set kinds {}
  set layers {}
  foreach figure [dict get $pin antenna] {
    lassign $figure kind value layer
    dict incr kinds $kind
    if {[string match PARTIAL* $kind]} {
      if {$layer eq ""} {
        lappend faults "$name has ANTENNA$kind without a layer"
      } elseif {$layer ni $block_layers} {
        lappend faults "$name has ANTENNA$kind on $layer, which the abstract does not obstruct"
      } elseif {$layer in $layers} {
        lappend faults "$name has two partial areas on $layer"
      }
      lappend layers $layer
    } elseif {[dict get $kinds $kind] > 1} {
      lappend faults "$name has ANTENNA$kind twice"
    }
  }
  set direction [dict get $pin direction]
  set wired [dict exists $kinds PARTIALMETALAREA]
  if {$direction eq "OUTPUT" && ![dict exists $kinds DIFFAREA]} {
    lappend faults "output $name has no ANTENNADIFFAREA"
  }
  if {$direction eq "OUTPUT" && !$wired} {
    lappend faults "output $name has no wiring inside"
  }
  if {$direction eq "INPUT" && $wired && ![dict exists $kinds GATEAREA]} {
    lappend faults "input $name is wired inside but has no ANTENNAGATEAREA"
  }
  if {$direction eq "INPUT" && !$wired && [dict size $kinds]} {
    lappend faults "input $name has antenna figures but no wiring inside"
  }
  dict incr counts [expr {$wired ? "wired" : "unwired"}]
}
record antenna $faults [join [lmap kind {wired unwired} {
  expr {[dict exists $counts $kind] ? "$kind [dict get $counts $kind]" : "$kind 0"}
}] {, }]

# SUPPLY PINS
set faults {}
set figure {}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name]} {
    lappend faults "no $name pin"
    continue
  }
  if {[dict get $pins $name use] ne $use} {
    lappend faults "$name has USE [dict get $pins $name use], not $use"
  }
  set stripes 0
  foreach shape [dict get $pins $name shapes] {
    lassign $shape layer - x0 y0 x1 y1
    if {$layer ne $supply_pin_layer} {
      lappend faults "$name has a shape on $layer"
    } elseif {[edge_of $x0 $y0 $x1 $y1] eq "the notch"} {
      lappend faults "$name has a shape in the notch"
    } else {
      incr stripes
    }
  }
  if {!$stripes} {
    lappend faults "$name has no shape on $supply_pin_layer"
  }
  lappend figure "$name $stripes"
}
dict for {name pin} $pins {
  if {[dict get $pin use] in {POWER GROUND} && $name ni {VDD VSS}} {
    lappend faults "supply pin $name is not in the grid"
  }
}
record supplies $faults [join $figure {, }]

# OVERLAP SHAPE
# The OVERLAP polygon must be exactly the L, read from either corner in either direction.
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
proc same_ring {points reference} {
  set count [expr {[llength $reference] / 2}]
  if {[llength $points] != [llength $reference]} {
    return 0
  }
  set reversed {}
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    lappend reversed {*}[lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]]
  }
  foreach ring [list $points $reversed] {
    for {set shift 0} {$shift < $count} {incr shift} {
      set rotated [concat [lrange $ring [expr {2 * $shift}] end] [lrange $ring 0 [expr {2 * $shift - 1}]]]
      set equal 1
      foreach a $rotated b $reference {
        if {![near $a $b]} {
          set equal 0
          break
        }
      }
      if {$equal} {
        return 1
      }
    }
  }
  return 0
}

set faults {}
set overlap [lsearch -all -inline -index 0 -exact $obstructions OVERLAP]
if {[llength $overlap] != 1} {
  lappend faults "[llength $overlap] OVERLAP shapes, not one"
}
foreach shape $overlap {
  set points [lrange $shape 2 end]
  if {[lindex $shape 1] eq "RECT"} {
    lassign $points x0 y0 x1 y1
    set points [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
  }
  if {![same_ring $points $outline]} {
    lappend faults "the OVERLAP shape ([show $points]) is not the L ([show $outline])"
  }
}
record overlap $faults

# OBSTRUCTIONS
# Every layer that the block routes or powers is obstructed, never inside the notch or on a pin, and
# the chip's own layers are left free.
set faults {}
set obstructed [lsearch -all -inline -not -exact [lsort -unique [lmap shape $obstructions {lindex $shape 0}]] OVERLAP]
foreach layer [lsort -unique [list Metal1 {*}$pin_layers $signal_layer_min $signal_layer_max $supply_pin_layer]] {
  if {$layer ni $obstructed} {
    lappend faults "no obstruction on $layer"
  }
}
foreach layer $chip_layers {
  if {$layer in $obstructed} {
    lappend faults "an obstruction on the chip's $layer"
  }
}
set pin_shapes [dict create]
dict for {name pin} $pins {
  foreach shape [dict get $pin shapes] {
    dict lappend pin_shapes [lindex $shape 0] [list $name {*}[lrange $shape 2 end]]
  }
}
set rects 0
foreach shape $obstructions {
  lassign $shape layer kind
  if {$layer eq "OVERLAP"} {
    continue
  }
  if {$kind ne "RECT"} {
    lappend faults "a $kind obstruction on $layer"
    continue
  }
  lassign [lrange $shape 2 end] x0 y0 x1 y1
  incr rects
  if {$x0 < -$tolerance || $y0 < -$tolerance || $x1 > $die_width + $tolerance || $y1 > $die_height + $tolerance
      || [edge_of $x0 $y0 $x1 $y1] eq "the notch"} {
    lappend faults "an obstruction on $layer leaves the L ($x0 $y0 $x1 $y1)"
  }
  if {[dict exists $pin_shapes $layer]} {
    foreach pin_shape [dict get $pin_shapes $layer] {
      lassign $pin_shape name px0 py0 px1 py1
      if {$x0 < $px1 - $tolerance && $x1 > $px0 + $tolerance && $y0 < $py1 - $tolerance && $y1 > $py0 + $tolerance} {
        lappend faults "an obstruction on $layer covers pin $name"
      }
    }
  }
}
record obstructions [lrange [lsort -unique $faults] 0 49] "[llength $obstructed] layers besides OVERLAP, $rects rectangles"

# LIBERTY MODELS
# A small reader of the Liberty group syntax. Any token out of place fails the model.
proc liberty_tree {text} {
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {\\\n} $text { } text
  set ::tokens [regexp -all -inline {"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+} $text]
  set ::position 0
  set tree [liberty_statements]
  if {$::position < [llength $::tokens]} {
    error "unparsed Liberty text at token $::position: [lrange $::tokens $::position [expr {$::position + 5}]]"
  }
  return $tree
}

proc next_token {} {
  set token [lindex $::tokens $::position]
  incr ::position
  return $token
}

proc peek_token {} {
  lindex $::tokens $::position
}

# Each statement becomes {name {arguments} value {children}}.
proc liberty_statements {} {
  set statements {}
  while {$::position < [llength $::tokens] && [peek_token] ne "\}"} {
    set name [next_token]
    if {[regexp {[(){}:;,]} $name]} {
      error "unparsed Liberty text at token [expr {$::position - 1}]: $name"
    }
    switch -- [next_token] {
      : {
        set value [string trim [next_token] \"]
        if {[peek_token] eq ";"} {
          next_token
        }
        lappend statements [list $name {} $value {}]
      }
      ( {
        set arguments {}
        while {[set token [next_token]] ne ")"} {
          if {$token eq ""} {
            error "unclosed arguments of $name"
          }
          if {$token ne ","} {
            lappend arguments [string trim $token \"]
          }
        }
        set children {}
        if {[peek_token] eq "\{"} {
          next_token
          set children [liberty_statements]
          if {[next_token] ne "\}"} {
            error "unclosed group $name ($arguments)"
          }
        } elseif {[peek_token] eq ";"} {
          next_token
        }
        lappend statements [list $name $arguments {} $children]
      }
      default {
        error "unparsed Liberty text after $name"
      }
    }
  }
  return $statements
}

proc attribute {statements name} {
  foreach statement $statements {
    if {[lindex $statement 0] eq $name && [lindex $statement 2] ne ""} {
      return [lindex $statement 2]
    }
  }
  return ""
}

foreach model $models {
  set label [file tail $model]
  set faults {}
  set cells {}
  set types [dict create]
  if {[catch {liberty_tree [text_of $model]} tree]} {
    record $label [list $tree]
    continue
  }
  set libraries [lsearch -all -inline -index 0 -exact $tree library]
  if {[llength $libraries] != 1} {
    record $label [list "[llength $libraries] library groups"]
    continue
  }
  foreach statement [lindex $libraries 0 3] {
    lassign $statement name arguments - children
    if {$name eq "type"} {
      dict set types [lindex $arguments 0] [list [attribute $children bit_width] [attribute $children bit_from] [attribute $children bit_to]]
    } elseif {$name eq "cell"} {
      lappend cells [list [lindex $arguments 0] $children]
    }
  }
  if {[llength $cells] != 1 || [lindex $cells 0 0] ne "lambro_ce"} {
    record $label [list "cells [lmap cell $cells {lindex $cell 0}], not lambro_ce alone"]
    continue
  }

  # Ports of the model, as name {direction msb lsb}.
  set model_ports [dict create]
  set supplies [dict create]
  foreach statement [lindex $cells 0 1] {
    lassign $statement name arguments - children
    set port [lindex $arguments 0]
    switch -- $name {
      pin {
        dict set model_ports $port [list [attribute $children direction] {} {}]
      }
      bus {
        set type [attribute $children bus_type]
        if {![dict exists $types $type]} {
          lappend faults "bus $port has no type $type"
          continue
        }
        lassign [dict get $types $type] width from to
        if {$width != abs($from - $to) + 1} {
          lappend faults "bus $port is $width bits wide over \[$from:$to\]"
        }
        dict set model_ports $port [list [attribute $children direction] $from $to]
      }
      pg_pin {
        dict set supplies $port [attribute $children pg_type]
      }
    }
  }

  dict for {port expected} $ports {
    lassign $expected direction msb lsb
    if {![dict exists $model_ports $port]} {
      lappend faults "$port is missing from $label"
      continue
    }
    lassign [dict get $model_ports $port] model_direction from to
    if {$model_direction ne $direction} {
      lappend faults "$port is an $model_direction in $label, an $direction in the RTL"
    }
    if {$msb eq "" && $from ne ""} {
      lappend faults "$port is a bus \[$from:$to\] in $label, a single bit in the RTL"
    } elseif {$msb ne "" && "$from:$to" ne "$msb:$lsb"} {
      set range [expr {$from eq "" ? "a single bit" : "\[$from:$to\]"}]
      lappend faults "$port is $range in $label, \[$msb:$lsb\] in the RTL"
    }
  }
  dict for {port -} $model_ports {
    if {![dict exists $ports $port]} {
      lappend faults "$port of $label is no port of the RTL"
    }
  }
  foreach {net type} {VDD primary_power VSS primary_ground} {
    if {![dict exists $supplies $net] || [dict get $supplies $net] ne $type} {
      lappend faults "$label has no $type pin $net"
    }
  }
  record $label $faults "[dict size $model_ports] ports"
}

# SUMMARY
set failed 0
puts [format "%-20s %-6s %s" check result figure]
foreach result $results {
  lassign $result check faults figure
  puts [format "%-20s %-6s %s" $check [expr {[llength $faults] ? "FAIL" : "pass"}] $figure]
  foreach fault $faults {
    puts "    $fault"
  }
  if {[llength $faults]} {
    set failed 1
  }
}
puts "VIEWS CHECK [expr {$failed ? {FAIL} : {PASS}}] on $folder"
exit $failed
