# Bus stage regions

# Each FFT and equalizer bus runs through three register stages between its
# edge ports and its partition's pins. Left free, the placer put the bits of
# one stage at both ends of the bus, 420 um apart, so the stage's reset
# register could reach neither end in a cycle (run r13), and with only the
# middle stage placed it put the outer stages in the next channel over, so
# that their wires crossed a partition, which has no free horizontal layer
# (run r14). Each stage and its reset register are therefore placed in a box
# on the bus's path: the edge stage beside the ports, the partition stage
# beside the pins, and the middle stage halfway along the channels. The top
# row's buses run along the north channel and the bottom row's along the
# south channel, as their ports are placed; through the central channel they
# crowded it, and global routing detoured its nets around the partitions.

set half_channel [expr {$channel / 2.0}]
set north_y [expr {($top_y + $chain_height + $die_height - $core_margin) / 2.0}]
set south_y [expr {($core_margin + $bottom_y) / 2.0}]
set east_strip_x [expr {$die_width - $keepout / 2.0}]
set keepout_x [expr {$die_width - $keepout}]
set stage_reach 20.0
set lane_width [expr {$channel / 4.0}]
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Centre and vertical span of a set of pins, in um
proc pin_span {boxes} {
  global dbu
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

proc port_boxes {names} {
  global block
  set boxes {}
  foreach name $names {
    lappend boxes [[$block findBTerm $name] getBBox]
  }
  return $boxes
}

proc partition_pin_boxes {inst patterns} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend boxes [$iterm getBBox]
        break
      }
    }
  }
  return $boxes
}

# Point halfway along a path of channel segments, with the box around it:
# the stage reach along the segment, half the channel's width across it
proc path_middle_box {points} {
  global lane_width stage_reach
  set total 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set left [expr {$total / 2.0}]
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x1 y1
    lassign $b x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if { $left <= $length && $length > 0 } {
      set x [expr {$x1 + ($x2 - $x1) * $left / $length}]
      set y [expr {$y1 + ($y2 - $y1) * $left / $length}]
      if { $y1 == $y2 } {
        set low [expr {max($x - $stage_reach, min($x1, $x2) - $lane_width)}]
        set high [expr {min($x + $stage_reach, max($x1, $x2) + $lane_width)}]
        return [list $low [expr {$y - $lane_width}] $high [expr {$y + $lane_width}]]
      }
      set low [expr {max($y - $stage_reach, min($y1, $y2) - $lane_width)}]
      set high [expr {min($y + $stage_reach, max($y1, $y2) + $lane_width)}]
      return [list [expr {$x - $lane_width}] $low [expr {$x + $lane_width}] $high]
    }
    set left [expr {$left - $length}]
  }
  utl::error FLW 745 "Bus path of [llength $points] points has no middle."
}

# Place the named registers in a box, in um, row by row on free sites, and
# fix them there. The global placer diverged with a region for each box, so
# the registers are placed before it runs and it places the rest around them.
proc hold_in_box {name box registers} {
  global block dbu core_box
  lassign $box x1 y1 x2 y2
  lassign $core_box core_x1 core_y1 core_x2 core_y2
  set box [list [expr {max($x1, $core_x1)}] [expr {max($y1, $core_y1)}] [expr {min($x2, $core_x2)}] [expr {min($y2, $core_y2)}]]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2

  # Cells already placed in the box, such as taps
  set taken {}
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] && ![[$inst getMaster] isBlock] } {
      set other [$inst getBBox]
      if { [$other xMax] > $x1 && [$other xMin] < $x2 && [$other yMax] > $y1 && [$other yMin] < $y2 } {
        lappend taken [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
      }
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= $y1 && [$row_box yMax] <= $y2 && [$row_box xMin] < $x2 && [$row_box xMax] > $x1 } {
      lappend rows [list [$row_box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  set pending $registers
  foreach item $rows {
    lassign $item row_y row
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set row_box [$row getBBox]
    set x [expr {$origin_x + int(ceil((max($x1, [$row_box xMin]) - $origin_x) / double($site_width))) * $site_width}]
    set end [expr {min($x2, [$row_box xMax])}]
    while { [llength $pending] > 0 } {
      set inst [$block findInst [lindex $pending 0]]
      if { $inst == "NULL" } {
        utl::error FLW 746 "Region $name: no register [lindex $pending 0]."
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      if { $x + $width > $end } {
        break
      }
      set blocked 0
      foreach other $taken {
        lassign $other ox1 oy1 ox2 oy2
        if { $ox2 > $x && $ox1 < $x + $width && $oy2 > $row_y && $oy1 < $row_y + $height } {
          set blocked 1
          set x [expr {$origin_x + int(ceil(($ox2 - $origin_x) / double($site_width))) * $site_width}]
          break
        }
      }
      if { $blocked } {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
      set pending [lrange $pending 1 end]
    }
  }
  if { [llength $pending] > 0 } {
    utl::error FLW 748 "Region $name: [llength $pending] registers do not fit in the box."
  }
  return [llength $registers]
}

proc bit_names {prefix first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "${prefix}\\\[$bit\\\]_reg"
  }
  return $names
}

set held 0
foreach inst $chains {
  regexp {^u_chain([0-7])$} [$inst getName] -> chain
  set column [expr {$chain % 4}]
  set box [$inst getBBox]
  set west_x [expr {[$box xMin] / double($dbu)}]
  set east_x [expr {[$box xMax] / double($dbu)}]
  set stage "g_chain\\\[$chain\\\]"
  set outer_y [expr {$chain < 4 ? $north_y : $south_y}]

  # FFT bus: ports on the west edge to the partition's west pins
  set ports [list "fft_valid\[$chain\]" "fft_first\[$chain\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend ports "fft_data\[[expr {32 * $chain + $bit}]\]"
  }
  lassign [pin_span [port_boxes $ports]] - port_y port_low port_high
  lassign [pin_span [partition_pin_boxes $inst {fft_data* fft_valid fft_first}]] - pin_y pin_low pin_high
  if { $column == 0 } {
    set path [list [list 0 $port_y] [list $half_channel $port_y] [list $half_channel $pin_y] [list $west_x $pin_y]]
  } else {
    set lane [expr {$west_x - $half_channel}]
    set path [list [list 0 $port_y] [list $half_channel $port_y] [list $half_channel $outer_y] \
      [list $lane $outer_y] [list $lane $pin_y] [list $west_x $pin_y]]
  }
  incr held [hold_in_box fft_edge_$chain [list $core_margin [expr {$port_low - 5}] [expr {$channel - 1}] [expr {$port_high + 5}]] \
    [concat [bit_names edge_fft_data [expr {32 * $chain}] 32] [list "edge_fft_valid\\\[$chain\\\]_reg" \
      "edge_fft_first\\\[$chain\\\]_reg" "${stage}.g_stage\\\[0\\\].u_fft_reset.data_out_reg"]]]
  incr held [hold_in_box fft_partition_$chain [list [expr {$west_x - $channel + 1}] [expr {$pin_low - 5}] [expr {$west_x - 1}] [expr {$pin_high + 5}]] \
    [concat [bit_names chain_fft_data [expr {32 * $chain}] 32] [list "chain_fft_valid\\\[$chain\\\]_reg" \
      "chain_fft_first\\\[$chain\\\]_reg" "${stage}.g_stage\\\[2\\\].u_fft_reset.data_out_reg"]]]
  incr held [hold_in_box fft_middle_$chain [path_middle_box $path] \
    [concat [bit_names ${stage}.fft_stage_data 68 34] [list "${stage}.g_stage\\\[1\\\].u_fft_reset.data_out_reg"]]]

  # Equalizer bus: the partition's east pins to the ports on the east edge
  set ports [list "eq_valid\[$chain\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend ports "eq_data\[[expr {32 * $chain + $bit}]\]"
  }
  lassign [pin_span [port_boxes $ports]] - port_y port_low port_high
  lassign [pin_span [partition_pin_boxes $inst {eq_data* eq_valid}]] - pin_y pin_low pin_high
  set lane [expr {$east_x + $half_channel}]
  if { $column == 3 } {
    set path [list [list $east_x $pin_y] [list $lane $pin_y] [list $lane $port_y] [list $die_width $port_y]]
  } elseif { $chain < 4 } {
    set last_lane [expr {$keepout_x - $half_channel}]
    set path [list [list $east_x $pin_y] [list $lane $pin_y] [list $lane $outer_y] \
      [list $last_lane $outer_y] [list $last_lane $port_y] [list $die_width $port_y]]
  } else {
    set path [list [list $east_x $pin_y] [list $lane $pin_y] [list $lane $outer_y] \
      [list $east_strip_x $outer_y] [list $east_strip_x $port_y] [list $die_width $port_y]]
  }
  incr held [hold_in_box eq_partition_$chain [list [expr {$east_x + 1}] [expr {$pin_low - 5}] [expr {$east_x + $channel - 1}] [expr {$pin_high + 5}]] \
    [concat [bit_names ${stage}.eq_stage_data 33 33] [list "${stage}.g_stage\\\[0\\\].u_eq_reset.data_out_reg"]]]
  incr held [hold_in_box eq_edge_$chain [list [expr {$die_width - $core_margin - $channel + 2}] [expr {$port_low - 5}] [expr {$die_width - $core_margin}] [expr {$port_high + 5}]] \
    [concat [bit_names eq_data [expr {32 * $chain}] 32] [list "eq_valid\\\[$chain\\\]_reg" \
      "${stage}.g_stage\\\[2\\\].u_eq_reset.data_out_reg"]]]
  incr held [hold_in_box eq_middle_$chain [path_middle_box $path] \
    [concat [bit_names ${stage}.eq_stage_data 66 33] [list "${stage}.g_stage\\\[1\\\].u_eq_reset.data_out_reg"]]]
}
utl::info FLW 747 "Bus stages: $held registers placed and fixed on their buses."

# Keep the global placer's other cells out of the channels between the
# columns beside the partitions: a cell there joined to one in the next
# channel at the same height has no horizontal layer across the partition
# between them. The bus stages are placed already, and later repair may
# still use the channels.
set soft 0
foreach inst $chains {
  set box [$inst getBBox]
  foreach other $chains {
    set other_box [$other getBBox]
    if { [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax] \
         && [$other_box xMin] - [$box xMax] < 2 * $channel * $dbu } {
      set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$other_box xMin] [$box yMax]]
      $blockage setSoft
      incr soft
    }
  }
}
utl::info FLW 749 "Bus stages: $soft soft blockages in the channels between partitions."
