# Port register clock trees

# The tree builder centres its clusters on the partitions, so the edge
# strips hung from long leaf nets and their port registers came up to 100 ps
# late (run r13). Each group of port registers gets a tree of its own
# instead, with short leaf nets, fed from the trunk's centre.

source flow/scripts/port_registers.tcl

set port_tree_sinks [dict create]
set port_tree_roots [dict create]
set port_tree_index 0

# Take each group's register clock pins off the clock before the tree
# builder runs; registers behind a clock gate stay with the tree builder
dict for {group patterns} $clock_port_groups {
  set sinks {}
  set gated 0
  foreach iterm [port_register_clock_pins $patterns] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getName] ne [$register_root getName] } {
      incr gated
      continue
    }
    $iterm disconnect
    lappend sinks $iterm
  }
  if { [llength $sinks] == 0 } {
    utl::error FLW 780 "No port register of group $group on the register root."
  }
  dict set port_tree_sinks $group $sinks
  utl::info FLW 781 "Port tree $group: [llength $sinks] registers held off the tree builder, $gated left to it."
}

# The top's registers at the partitions' pins on trees of their own, where
# the level asks for it
if { [info exists boundary_trees] && $boundary_trees } {
  source flow/scripts/clock_boundary_trees.tcl
  hold_boundary_registers
}

proc port_tree_buffer {group master x y} {
  global block port_tree_index
  incr port_tree_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_port_${group}_$port_tree_index"]
  set output [odb::dbNet_create $block "clock_port_${group}_net_$port_tree_index"]
  $output setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Buffer a wire from a net to a point, one buffer at least every trunk step
proc port_tree_wire {group net x1 y1 x2 y2} {
  global clock_trunk_step clock_port_buffer dbu
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set stages [expr {int(ceil($length / ($clock_trunk_step * $dbu))) - 1}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {$stage / double($stages + 1)}]
    set buffer [port_tree_buffer $group $clock_port_buffer \
      [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

# Split the sinks at the middle of their longer side until each part is a
# small cluster, and put each parent midway between its children. Registers
# placed in several channels make the branches unequal; the balance step
# delays the early leaves afterwards.
proc port_tree_node {group sinks} {
  global clock_port_buffer clock_port_leaf_buffer clock_port_leaf_size clock_cluster_diameter dbu
  set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set extent [expr {max($x_max - $x_min, $y_max - $y_min)}]

  if { [llength $sinks] <= $clock_port_leaf_size && $extent <= $clock_cluster_diameter * $dbu } {
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $sinks])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $sinks])}]
    set buffer [port_tree_buffer $group $clock_port_leaf_buffer $x $y]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm $sinks {
      $iterm connect $output
    }
    return [list $x $y $buffer]
  }

  # Cut at the middle of the longer side, or at the median where all sinks
  # sit on one point
  set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}]
  set cut [expr {$axis == 0 ? ($x_min + $x_max) / 2.0 : ($y_min + $y_max) / 2.0}]
  set low {}
  set high {}
  foreach iterm $sinks {
    if { [lindex [[$iterm getInst] getLocation] $axis] <= $cut } {
      lappend low $iterm
    } else {
      lappend high $iterm
    }
  }
  if { [llength $high] == 0 } {
    set half [expr {[llength $sinks] / 2}]
    set low [lrange $sinks 0 [expr {$half - 1}]]
    set high [lrange $sinks $half end]
  }
  set children [list [port_tree_node $group $low] [port_tree_node $group $high]]
  set x [expr {([lindex $children 0 0] + [lindex $children 1 0]) / 2.0}]
  set y [expr {([lindex $children 0 1] + [lindex $children 1 1]) / 2.0}]
  set buffer [port_tree_buffer $group $clock_port_buffer $x $y]
  set output [[$buffer findITerm Y] getNet]
  foreach child $children {
    lassign $child child_x child_y child_buffer
    [$child_buffer findITerm A] connect [port_tree_wire $group $output $x $y $child_x $child_y]
  }
  return [list $x $y $buffer]
}

# Build each group's tree and run the trunk to its root along the central
# channel first, then along the group's own channel
proc build_port_trees {} {
  global port_tree_sinks port_tree_roots centre_net trunk_x trunk_y port_tree_index dbu
  # The tree builder's leaf buffers off partition crossings first, where the
  # level asks for it: that step repairs the clock nets for wire length
  # again, which must leave the port trees and their feed as built here
  if { [info exists ::clock_crossing_leaves] && $::clock_crossing_leaves } {
    source flow/scripts/clock_crossings.tcl
    move_leaf_buffers_off_partition_crossings
  }
  dict for {group sinks} $port_tree_sinks {
    set first [expr {$port_tree_index + 1}]
    lassign [port_tree_node $group $sinks] x y root
    set turn [trunk_path $centre_net $trunk_x $trunk_y $x $trunk_y]
    set feed [trunk_path $turn $x $trunk_y $x $y]
    [$root findITerm A] connect $feed
    dict set port_tree_roots $group $root
    utl::info FLW 782 [format "Port tree %s: %d registers, %d buffers, root at (%.1f, %.1f) um." \
      $group [llength $sinks] [expr {$port_tree_index - $first + 1}] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  if { [info exists ::boundary_tree_sinks] } {
    build_boundary_trees
  }
}
