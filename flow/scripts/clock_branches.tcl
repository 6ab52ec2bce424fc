# Partition clock branches

# Split the columns in halves down to single columns, each branch point at
# the middle of its columns, so every pin sees the same wire and stages
proc split_columns {input from_x columns} {
  global trunk_y
  if { [llength $columns] == 1 } {
    set output [trunk_path $input $from_x $trunk_y [lindex $columns 0 0] $trunk_y]
    foreach iterm [lindex $columns 0 1] {
      $iterm connect $output
    }
    # Keep the column's branch for its boundary tree
    dict set ::column_nets [lsearch -exact $::column_list [lindex $columns 0]] $output
    return
  }
  set half [expr {[llength $columns] / 2}]
  foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
    if { [llength $part] == 1 } {
      split_columns $input $from_x $part
    } else {
      set x [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}]
      split_columns [trunk_path $input $from_x $trunk_y $x $trunk_y] $x $part
    }
  }
}
set first_branch [expr {$trunk_index + 1}]
set column_nets [dict create]
split_columns $centre_net $trunk_x $column_list

utl::info FLW 774 "Clock trunk: [expr {$trunk_index - $first_branch + 1}] branch buffers to [llength $partition_pins] partition pins."

# The boundary trees from their columns' branches, delayed to the
# partitions' data-pin registers
if { [info exists boundary_clusters] } {
  feed_boundary_trees
}

# Register tree delay against the partitions

# The partition's mean register clock arrival behind its pin, from its
# views; with boundary trees, the mean at its data-pin registers, which the
# boundary trees meet, so that the register tree meets them too
if { [info exists boundary_clusters] } {
  set partition_latency [partition_port_latency $clock_delay_corner]
} else {
  set handle [open $chain_views/pnc_chain_$clock_delay_corner.latency]
  set partition_latency [string trim [read $handle]]
  close $handle
}

# Mean clock arrival of the register tree's registers at one corner: every
# register of the clock, or without boundary trees and port trees where the
# level has them
proc register_tree_arrival {corner} {
  global clock_trunk_port
  if { ![info exists ::boundary_clusters] } {
    return [mean_clock_arrival $clock_trunk_port $corner]
  }
  set held [dict create]
  set iterms [boundary_tree_pins]
  if { [info exists ::port_tree_sinks] } {
    dict for {group sinks} $::port_tree_sinks {
      lappend iterms {*}$sinks
    }
  }
  foreach iterm $iterms {
    dict set held [lindex [get_pins "[[$iterm getInst] getName]/CLK"] 0] 1
  }
  lassign [::clock_arrival::measure $clock_trunk_port] name pins means
  set total 0.0
  set count 0
  dict for {pin corners} $pins {
    if { ![dict exists $held $pin] } {
      set total [expr {$total + [dict get $corners $corner]}]
      incr count
    }
  }
  return [sta::time_sta_ui [expr {$total / $count}]]
}

# Mean clock arrival at pins at one corner, midway between early and late,
# once a search has run
proc mean_pin_arrival {pins corner} {
  global clock_trunk_port
  set total 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set total [expr {$total + [dict get $times $clock_trunk_port $corner]}]
  }
  return [sta::time_sta_ui [expr {$total / [llength $pins]}]]
}
set partition_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == pnc_chain" *] -filter "name == $clock_trunk_port"]
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set register_input [[$block findInst $register_root_buffer] findITerm A]

# Add delay stages ahead of the register root until its registers reach the
# partitions' mean, keeping the nearer of the last two counts. The count is
# taken at the fast corner, where a boundary path has no hold to spare;
# setup across the boundary has room for what the slow corner then differs.
set stages 0
set previous_error ""
while { 1 } {
  estimate_parasitics -placement
  set registers [register_tree_arrival $clock_delay_corner]
  set target [expr {[mean_pin_arrival $partition_clock_pins $clock_delay_corner] + $partition_latency}]
  set error [expr {$registers - $target}]
  utl::info FLW 772 [format "Register tree delay at %s: %d stages, registers %.1f, partition pins plus %.1f gives %.1f, off by %.1f." \
    $clock_delay_corner $stages $registers $partition_latency $target $error]
  if { $error >= 0 || $stages >= $clock_delay_limit } {
    break
  }
  set input_net [$register_input getNet]
  set buffer [odb::dbInst_create $block $delay_master "clock_delay_$stages"]
  set output [odb::dbNet_create $block "clock_delay_net_$stages"]
  $output setSigType CLOCK
  $buffer setLocation {*}[[$block findInst $register_root_buffer] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  $register_input disconnect
  [$buffer findITerm Y] connect $output
  $register_input connect $output
  incr stages
  set previous_error $error
}

# Take the last stage out where the count before it came nearer
if { $stages > 0 && $previous_error ne "" && abs($previous_error) < abs($error) } {
  set stage [expr {$stages - 1}]
  set buffer [$block findInst clock_delay_$stage]
  set input_net [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $register_input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $register_input connect $input_net
  estimate_parasitics -placement
  incr stages -1
  utl::info FLW 773 "Register tree delay: kept $stages stages, off by [format %.1f $previous_error]."
}

# Keep repair off the trunk and the delay stages, so that the branches stay
# equal; connect their supplies first, since a global connection skips an
# instance marked so
global_connect
for {set index 1} {$index <= $trunk_index} {incr index} {
  [$block findInst clock_trunk_$index] setDoNotTouch 1
  [$block findNet clock_trunk_net_$index] setDoNotTouch 1
}
for {set stage 0} {$stage < $stages} {incr stage} {
  [$block findInst clock_delay_$stage] setDoNotTouch 1
  [$block findNet clock_delay_net_$stage] setDoNotTouch 1
}
