source [file join [file dirname [info script]] common.tcl]

load_checkpoint 5_place {slow fast typical}
read_constraints
set_routing_model
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked apart from the registers that
# feed and sample them. Their clock pins leave the clock net here and join the register tree below.
set sram_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      dict lappend sram_clock_pins $inst [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# TREE
# The tree builder takes each clock gate as a sink of its own tree and counts the gated branch below
# it as that sink's insertion delay, so it holds the ungated registers back to the gated ones. Built
# without that (-no_insertion_delay), the tree had some 155 fewer delay buffers and setup gained, but
# the gated port registers then came up to 0.9 ns after the ungated ones, against the port-register
# skew bar of 0.5 ns, so the gates' insertion delay stays counted.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -tree_buf $cts_tree_buffer -sink_clustering_buffer $cts_leaf_buffer \
  -repair_clock_nets -apply_ndr none

# The tree leaves long wires between its last branch points and the leaf buffers, whose slew alone
# can exceed the clock-pin bar. They get repeaters.
repair_clock_nets -max_wire_length $cts_wire_max

# SRAM CLOCK BUFFERS
# Each macro gets a leaf buffer of its own beside its clock pin, a sibling of the nearest register
# leaf on an ungated branch, so that it is clocked at the registers' latency.
proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set sinks 0
      foreach load [net_loads $output] {
        if {[$load getSigType] eq "CLOCK" && [[[$load getInst] getMaster] isSequential]} {
          incr sinks
        }
      }
      if {$sinks && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend leaves $inst
      }
      lappend nets $output
    }
  }
  return $leaves
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves_of [dict create]
dict for {inst pins} $sram_clock_pins {
  set clock_net_name [lindex [lindex $pins 0] 1]
  if {![dict exists $leaves_of $clock_net_name]} {
    dict set leaves_of $clock_net_name [clock_leaves [$block findNet $clock_net_name]]
  }
  lassign [pin_center [lindex [lindex $pins 0] 0]] pin_x pin_y

  set ranked {}
  foreach leaf [dict get $leaves_of $clock_net_name] {
    lassign [$leaf getLocation] x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  set chosen ""
  foreach entry [lsort -integer -index 0 $ranked] {
    set parent [[[lindex $entry 1] findITerm A] getNet]
    if {[llength [net_loads $parent]] < 8} {
      set chosen [lindex $entry 1]
      break
    }
  }
  if {$chosen eq ""} {
    error "no register leaf of $clock_net_name has room for the clock of [$inst getName]"
  }

  set wrapper [lindex [split [$inst getName] .] 0]
  set buffer [odb::dbInst_create $block [$chosen getMaster] ${wrapper}_clock_buffer]
  set leaf_net [odb::dbNet_create $block ${wrapper}_clock]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [[$chosen findITerm A] getNet]
  [$buffer findITerm X] connect $leaf_net
  foreach pin $pins {
    [lindex $pin 0] connect $leaf_net
  }

  # The buffer starts just outside the macro's keep-out, level with its clock pin.
  lassign [box_of $inst] x0 y0 x1 y1
  set clearance [ord::microns_to_dbu [expr {$macro_keepout + $row_height}]]
  set start_y [expr {[pin_side $inst] eq "south" ? [ord::microns_to_dbu $y0] - $clearance : [ord::microns_to_dbu $y1] + $clearance}]
  $buffer setLocation $pin_x $start_y
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]: clocked by [$buffer getName], sibling of [$chosen getName]"
}

# CLOCK FANOUT
split_clock_fanout $cts_cluster_size $cts_tree_buffer
global_connect

# CLOCK RESERVE FOR THE SPARE FLOPS
# A spare flop with no net of the main clock's tree within reach that has a load to spare gets a
# reserve buffer beside it, hung on the nearest such net and driving nothing, which a fix can use.
proc clock_nets_with_room {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [net_loads $net]] >= $limit || [string match reserve_* [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    set root [source_of $net]
    if {$driver eq "" || ![string match "*dbITerm*" $driver] || $root eq ""
        || ![string match "*dbBTerm*" $root] || [$root getName] ne "clk"} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    lappend nets [list $net $points]
  }
  return $nets
}

set reserves 0
set reserve_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_flop_0$} [$inst getName] -> cluster]} {
    continue
  }
  lassign [$inst getLocation] fx fy
  set fx [ord::dbu_to_microns $fx]
  set fy [ord::dbu_to_microns $fy]
  set best ""
  foreach entry [clock_nets_with_room $cts_cluster_size] {
    lassign $entry net points
    set distance [nearest_distance $fx $fy $points]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq "" || [lindex $best 0] <= $spare_reach} {
    continue
  }
  lassign $best distance net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_leaf_buffer] reserve_${cluster}_clock_buffer]
  set output [odb::dbNet_create $block reserve_${cluster}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [ord::microns_to_dbu [pitch_floor [expr {$fx + 16.0}] $core_x0 $site_width]] [ord::microns_to_dbu $fy]
  $buffer setPlacementStatus PLACED
  lappend reserve_buffers [$buffer getName]
  puts [format "clock reserve: [$buffer getName] on [$net getName], %.1f um away" $distance]
  incr reserves
}
puts "clock reserve: $reserves reserve buffers"
# global_connect leaves dont_touch cells out, so the supplies are connected before the buffers are
# kept from repair.
global_connect
foreach name $reserve_buffers {
  set_dont_touch [get_cells $name]
}

# CONSTRAINTS WITH THE TREE
# The port budgets refer to the register at the mean clock arrival, which the constraints find when
# they are read, so the parasitics come first.
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
report_stage 6_1_cts_tree 1

# CLOCK PIN SLEW
# Leaf drivers are sized here, and a pin left over gets its own buffer only in the routed ECO.
set limit [expr {$clock_slew_bar - [dict get $clock_slew_margin cts]}]
if {[repair_clock_pin_slew $limit cts {estimate_parasitics -placement} 0]} {
  detailed_placement
  estimate_parasitics -placement
}

# TIMING REPAIR
# Setup is repaired against the slow corner and hold against the fast one, with both loaded.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring

# CHECKS
check_clock_fanout $cts_cluster_size
check_clock_reserve $cts_cluster_size
check_spares
check_placement -verbose
check_constraints

save_checkpoint 6_cts
estimate_parasitics -placement
report_stage 6_cts 1
report_clock_skew -setup -corner slow > $build/reports/6_cts.skew.txt
report_clock_skew -hold -corner fast >> $build/reports/6_cts.skew.txt
