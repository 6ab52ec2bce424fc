# Partition clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set clock_net [[$block findBTerm $clock_trunk_port] getNet]

# Take the partitions' clock pins off the port net
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend partition_pins $iterm
  }
}
if { [llength $partition_pins] == 0 } {
  utl::error FLW 770 "No partition clock pin on $clock_trunk_port."
}
foreach iterm $partition_pins {
  $iterm disconnect
}

# Group the pins into columns, one pin of each row facing the central channel
set columns [dict create]
set pin_y {}
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend columns [expr {round($x / (2.0 * $dbu))}] [list $x $iterm]
  lappend pin_y $y
}
set column_list {}
foreach key [lsort -integer [dict keys $columns]] {
  set members [dict get $columns $key]
  set x [expr {round([tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members]))}]
  lappend column_list [list $x [lmap member $members { lindex $member 1 }]]
}
set trunk_y [expr {round([tcl::mathop::+ {*}$pin_y] / double([llength $pin_y]))}]
set trunk_x [expr {round(([lindex $column_list 0 0] + [lindex $column_list end 0]) / 2.0)}]

# Buffer one trunk net at a point
set trunk_index 0
proc trunk_buffer {input x y} {
  global block trunk_master trunk_index
  incr trunk_index
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_$trunk_index"]
  set output [odb::dbNet_create $block "clock_trunk_net_$trunk_index"]
  $output setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# Buffer a straight run, one buffer at least every step and one at its end
proc trunk_path {input x1 y1 x2 y2} {
  global clock_trunk_step dbu
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set stages [expr {max(1, int(ceil($length / ($clock_trunk_step * $dbu))))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {$stage / double($stages)}]
    set net [trunk_buffer $net [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
  }
  return $net
}

# Rise from the port to the middle of the central channel, up its channel
# first, with a buffer at the port, at every step and at the centre
set port_box [[$block findBTerm $clock_trunk_port] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set rise [expr {abs($trunk_y - $port_y)}]
set run [expr {abs($trunk_x - $port_x)}]
set length [expr {$rise + $run}]
set steps [expr {max(1, int(ceil($length / ($clock_trunk_step * $dbu))))}]
set port_loads [lmap iterm [$clock_net getITerms] { expr {$iterm} }]
set riser_input [odb::dbNet_create $block "clock_trunk_port"]
$riser_input setSigType CLOCK
set net $riser_input
for {set step 0} {$step <= $steps} {incr step} {
  set along [expr {$length * $step / double($steps)}]
  if { $along <= $rise } {
    set x $port_x
    set y [expr {$port_y + ($trunk_y > $port_y ? $along : -$along)}]
  } else {
    set x [expr {$port_x + ($trunk_x > $port_x ? 1 : -1) * ($along - $rise)}]
    set y $trunk_y
  }
  set net [trunk_buffer $net $x $y]
}
set centre_net $net

# Root the register tree at the centre, so that the riser is common to
# partitions and registers; the branches to the partitions are built after
# the tree, out of the tree builder's sight
set register_root [trunk_buffer $centre_net $trunk_x $trunk_y]
set register_root_buffer clock_trunk_$trunk_index
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $register_root
}

# Drive the riser from the port
set first [lindex [$riser_input getITerms] 0]
$first disconnect
$first connect $clock_net
odb::dbNet_destroy $riser_input

utl::info FLW 771 [format "Clock trunk: riser of %d buffers from (%.1f, %.1f) to (%.1f, %.1f) um, %d columns of partition pins held for the branches." \
  $trunk_index [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}] \
  [expr {$trunk_x / double($dbu)}] [expr {$trunk_y / double($dbu)}] [llength $column_list]]
