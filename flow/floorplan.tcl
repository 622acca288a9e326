source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_lefs
read_libraries
read_verilog $build/1_synth.v
link_design lambro_ce
read_constraints
check_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {microns} {
  ord::microns_to_dbu $microns
}
proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# OUTLINE
# The die is the bounding rectangle of the L. The notch is then closed to rows, cells, wires and the grid.
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] < [dbu $core_notch_y]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set sites [expr {round(($core_notch_x - $core_x0) / $site_width)}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [dbu $site_width]
}

odb::dbBlockage_create $block [dbu $core_notch_x] [dbu $core_notch_y] [dbu $die_width] [dbu $die_height]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
  }
}

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# TIES AND SYNTHESIS BUFFERS
# Every flop of the kit has a reset pin, so each flop without a reset in the RTL gets a tie cell.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Each reset pin then has a tie-high cell of its own, some 4,900 cells and over 1% of the L. The reset
# pins of one register's bits share a tie instead, in bit order and at most the kit's fanout limit to
# a tie, since a register's bits are placed side by side.
set tie_fanout 8
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
    continue
  }
  set loads [net_loads [[$inst findITerm L_HI] getNet]]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "RESET_B"} {
    continue
  }
  set flop [string map {\\ {}} [[[lindex $loads 0] getInst] getName]]
  if {![regexp {^(.*)\[(\d+)\]_reg$} $flop -> register bit]} {
    set register $flop
    set bit 0
  }
  dict lappend registers $register [list $bit $inst [lindex $loads 0]]
}
set ties_before 0
set ties_after 0
dict for {register bits} $registers {
  set bits [lsort -integer -index 0 $bits]
  incr ties_before [llength $bits]
  for {set first 0} {$first < [llength $bits]} {incr first $tie_fanout} {
    set group [lrange $bits $first [expr {$first + $tie_fanout - 1}]]
    set shared [[[lindex $group 0 1] findITerm L_HI] getNet]
    foreach entry [lrange $group 1 end] {
      lassign $entry bit tie load
      set old [$load getNet]
      $load disconnect
      $load connect $shared
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
    incr ties_after
  }
}
puts "reset pins tied high: $ties_before, tie-high cells for them: $ties_after"

set buffers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

# MACROS
proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [um [$master getWidth]] [um [$master getHeight]]
}

dict for {wrapper plan} $macro_plan {
  set $wrapper [find_macro $wrapper]
}
proc plan_orient {wrapper} {
  lindex [dict get $::macro_plan $wrapper] 1
}

# The correlation buffers are mirrored so that their pins face north into the lane row.
lassign [macro_size $u_corr_buf0] buffer_width buffer_height
set x [pitch_ceil [expr {$core_x0 + $halo_core}] $core_x0 $site_width]
set y [pitch_ceil [expr {$core_y0 + $halo_core}] $core_y0 $row_height]
place_at $u_corr_buf0 $x $y [plan_orient u_corr_buf0]
set x [pitch_ceil [expr {$x + $buffer_width + $halo_macro}] $core_x0 $site_width]
place_at $u_corr_buf1 $x $y [plan_orient u_corr_buf1]

lassign [macro_size $u_matrix_store] store_width store_height
set store_x [pitch_floor [expr {$core_notch_x - $halo_core - $store_width}] $core_x0 $site_width]
set store_y [pitch_floor [expr {$core_y1 - $halo_core - $store_height}] $core_y0 $row_height]
place_at $u_matrix_store $store_x $store_y [plan_orient u_matrix_store]

# The acorr table stays a pin channel below the matrix store, whose pins face south over it.
lassign [macro_size $u_acorr_table] table_width table_height
set x [pitch_ceil [expr {$core_x0 + $halo_core}] $core_x0 $site_width]
set y [pitch_floor [expr {$store_y - $halo_pins - $table_height}] $core_y0 $row_height]
place_at $u_acorr_table $x $y [plan_orient u_acorr_table]

lassign [macro_size $u_history] history_width history_height
set y [pitch_floor [expr {$core_notch_y - $halo_core - $history_height}] $core_y0 $row_height]
place_at $u_history $core_notch_x $y [plan_orient u_history]

# MACRO CHECKS
set macros [lmap wrapper [dict keys $macro_plan] {set $wrapper}]
set faults {}
dict for {wrapper plan} $macro_plan {
  set inst [set $wrapper]
  if {[pin_side $inst] ne [lindex $plan 2]} {
    lappend faults "pins of $wrapper face [pin_side $inst], not [lindex $plan 2]"
  }
}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set name [$inst getName]
  set grid [dbu $manufacturing_grid]
  if {[[$inst getBBox] xMin] % $grid || [[$inst getBBox] yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {$x0 < $core_x0 + $halo_core || $y0 < $core_y0 + $halo_core
      || $x1 > $core_x1 - $halo_core || $y1 > $core_y1 - $halo_core} {
    lappend faults "$name lies outside the core or within $halo_core um of its edge"
  }
  if {$x1 > $core_notch_x - $halo_core && $y1 > $core_notch_y - $halo_core && $x0 < $core_x1} {
    lappend faults "$name lies in the notch or within $halo_core um of it"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_of $other] ox0 oy0 ox1 oy1
    set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
    set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
    if {max($gap_x, $gap_y) < $halo_macro} {
      lappend faults "$name and [$other getName] overlap or stand closer than $halo_macro um"
    }
    set gap [gap_across $inst $other [pin_side $inst]]
    if {$gap >= 0 && $gap < $halo_pins} {
      lappend faults "pins of $name face [$other getName] across $gap um"
    }
  }
}
if {[llength $faults]} {
  error "illegal macro placement: [join $faults {; }]"
}

# KEEP-OUTS
# Logic stays out of every channel narrower than a pin channel, and a few microns off each macro.
proc block_area {x0 y0 x1 y1} {
  if {$x1 > $x0 && $y1 > $y0} {
    odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}

foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  block_area [expr {$x0 - $macro_keepout}] [expr {$y0 - $macro_keepout}] \
    [expr {$x1 + $macro_keepout}] [expr {$y1 + $macro_keepout}]

  set north [expr {$x1 > $core_notch_x ? $core_notch_y : $core_y1}]
  set east [expr {$y1 > $core_notch_y ? $core_notch_x : $core_x1}]
  if {$x0 - $core_x0 < $halo_pins} { block_area $core_x0 $y0 $x0 $y1 }
  if {$y0 - $core_y0 < $halo_pins} { block_area $x0 $core_y0 $x1 $y0 }
  if {$east - $x1 < $halo_pins} { block_area $x1 $y0 $east $y1 }
  if {$north - $y1 < $halo_pins} { block_area $x0 $y1 $x1 $north }

  foreach other $macros {
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$ox0 >= $x1 && $ox0 - $x1 < $halo_pins && $oy0 < $y1 && $oy1 > $y0} {
      block_area $x1 [expr {max($y0, $oy0)}] $ox0 [expr {min($y1, $oy1)}]
    }
    if {$oy0 >= $y1 && $oy0 - $y1 < $halo_pins && $ox0 < $x1 && $ox1 > $x0} {
      block_area [expr {max($x0, $ox0)}] $y1 [expr {min($x1, $ox1)}] $oy0
    }
  }
}

# PINS
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names && [$bterm getSigType] ni {POWER GROUND}} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Pins are spread evenly along their stretch of edge, each on a routing track.
proc place_edge_pins {names edge from to} {
  set count [llength $names]
  set pitch [expr {($to - $from) / $count}]
  set depth $::pin_depth
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    switch $edge {
      south {
        set x [pitch_floor $along 0 $::track_pitch_x]
        set location [list $x [expr {$depth / 2}]]
        set layer $::pin_layer_vertical
        set size [list 0.2 $depth]
      }
      west {
        set y [pitch_floor $along 0 $::track_pitch_y]
        set location [list [expr {$depth / 2}] $y]
        set layer $::pin_layer_horizontal
        set size [list $depth 0.2]
      }
      east {
        set y [pitch_floor $along 0 $::track_pitch_y]
        set location [list [expr {$::die_width - $depth / 2}] $y]
        set layer $::pin_layer_horizontal
        set size [list $depth 0.2]
      }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size
  }
}

lassign [box_of $u_corr_buf0] - - - buffer_top
lassign [box_of $u_corr_buf1] - - buffer_east -
lassign [box_of $u_history] - history_bottom - -
place_edge_pins [ports_matching $south_pins] south [expr {$buffer_east + $halo_core}] [expr {$core_x1 - $halo_core}]
place_edge_pins [ports_matching $west_pins] west [expr {$buffer_top + $halo_pins}] [expr {$core_notch_y - $halo_pins}]
place_edge_pins [ports_matching $east_pins] east [expr {$buffer_top + $halo_pins}] [expr {$history_bottom}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

save_checkpoint 2_floorplan
report_stage 2_floorplan
