# Clock sinks across a partition from their driver
#
# The tree builder clusters its sinks without regard to the partitions, so a
# net of its lowest branch level can drive leaf buffers on both sides of a
# partition. No buffer can stand on the partition, so the wire runs round it.
# In probe p13 the branch net of clkbuf_4_9_0 at (564, 145) um in the east
# strip drove leaf buffers at x = 421 to 428 um, in the channel west of
# u_chain7: about 330 um of global route for a span of 145 um, and 514 ps of
# slew at those leaf buffers after the tree builder's own wire repair.
#
# The tree builder's own wire repair would hide such a crossing inside a
# chain of its buffers (probe p16: a branch in the channel east of u_chain4
# reached seven leaf buffers on the west edge through two of them, 431.96 ps
# at global routing), so its repair buffers are taken out again first.
# After the tree is legalized, each leaf buffer of the tree
# builder (a buffer whose output clocks a register or a clock gate) whose
# driver reaches it only across a partition moves to the nearest other net
# of the same tree that drives leaf buffers and reaches it without crossing;
# a register so placed moves to the nearest net of the tree that clocks
# registers (probe p17: a register in the east strip behind a branch west
# of u_chain3).
# A path crosses where both L-shaped routes between driver and sink pass
# through a partition shrunk by 1 um. Trees end at the level's own scripted
# clock buffers, so a leaf never moves to a port tree. The clock nets are
# then repaired for wire length and legalized again, and every tree buffer
# still across a partition from its driver is reported.

proc partition_boxes {block} {
  set inset [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
  }
  return $boxes
}

# Whether a horizontal (axis x) or vertical (axis y) segment enters a box
proc segment_enters_box {axis fixed from to box} {
  lassign $box x0 y0 x1 y1
  set low [expr {min($from, $to)}]
  set high [expr {max($from, $to)}]
  if { $axis eq "x" } {
    return [expr {$fixed > $y0 && $fixed < $y1 && $high > $x0 && $low < $x1}]
  }
  return [expr {$fixed > $x0 && $fixed < $x1 && $high > $y0 && $low < $y1}]
}

proc path_crosses_partition {x0 y0 x1 y1 boxes} {
  set first 0
  set second 0
  foreach box $boxes {
    # Along x first, then along y
    if { [segment_enters_box x $y0 $x0 $x1 $box] || [segment_enters_box y $x1 $y0 $y1 $box] } {
      set first 1
    }
    # Along y first, then along x
    if { [segment_enters_box y $x0 $y0 $y1 $box] || [segment_enters_box x $y1 $x0 $x1 $box] } {
      set second 1
    }
  }
  return [expr {$first && $second}]
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Buffers of the level's own clock scripts (trunk, branch delays, port
# trees, port balance), which bound the tree builder's trees
proc scripted_clock_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clock_* $name] || [string match port_clock_* $name]}]
}

# The net that drives a buffer or inverter of the tree builder, or NULL
proc clock_buffer_input_net {inst} {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match ICG* [$master getName]] || [scripted_clock_buffer $inst] } {
    return "NULL"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  if { [llength $inputs] != 1 || [[lindex $inputs 0] getSigType] ne "CLOCK" } {
    return "NULL"
  }
  return [lindex $inputs 0]
}

# The root of a clock net: the first net up the tree whose driver is not a
# buffer of the tree builder (a port, a clock gate, a partition or a
# scripted buffer)
proc clock_net_root {net} {
  set seen 0
  while { $seen < 100 } {
    set driver [clock_net_driver $net]
    if { $driver == "NULL" } {
      return $net
    }
    set input [clock_buffer_input_net $driver]
    if { $input == "NULL" } {
      return $net
    }
    set net $input
    incr seen
  }
  return $net
}

# Whether an input pin belongs to a buffer of the tree builder, and whether
# that buffer is a leaf: its output net clocks a register or a clock gate
proc tree_buffer_pin {iterm} {
  set inst [$iterm getInst]
  return [expr {[clock_buffer_input_net $inst] != "NULL"}]
}

proc leaf_buffer_pin {iterm} {
  if { ![tree_buffer_pin $iterm] } {
    return 0
  }
  foreach output [[$iterm getInst] getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      if { ![$sink isOutputSignal] && ![[[$sink getInst] getMaster] isBlock]
           && [[$sink getMTerm] getName] eq "CLK" } {
        return 1
      }
    }
  }
  return 0
}

# A register's clock pin; clock gates stay on the delay chains that the
# tree builder hangs them on
proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] || [string match ICG* [$master getName]] } {
    return 0
  }
  return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
}

# What a sink can move to: a leaf buffer to a net that drives leaf buffers,
# a register to a net that clocks registers
proc sink_kind {iterm} {
  if { [leaf_buffer_pin $iterm] } {
    return leaf
  }
  if { [register_clock_pin $iterm] } {
    return register
  }
  return ""
}

# Sinks across a partition from their driver: leaf buffers and registers,
# or with all_sinks every buffer of the tree builder and every register
proc count_leaf_crossings {block boxes {all_sinks 0}} {
  set crossings {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [clock_net_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getLocation] dx dy
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [sink_kind $iterm] eq "" && !($all_sinks && [tree_buffer_pin $iterm]) } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if { [path_crosses_partition $dx $dy $x $y $boxes] } {
        lappend crossings [list $iterm $net]
      }
    }
  }
  return $crossings
}

# Take out the buffers of the tree builder's wire repair (named wire*,
# max_length*, load_slew*): every buffer of its trees that is neither a
# branch, leaf or delay buffer nor a dummy load. Their sinks go back to the
# net that drove them.
proc remove_clock_repair_buffers {block} {
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match clkbuf_* $name] || [string match delaybuf* $name] || [string match clkload* $name] } {
      continue
    }
    if { [clock_buffer_input_net $inst] != "NULL" } {
      lappend names $name
    }
  }
  set removed 0
  foreach name $names {
    set inst [$block findInst $name]
    set input [clock_buffer_input_net $inst]
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output [$iterm getNet]
      }
    }
    if { $input == "NULL" || $output == "NULL" || [$output getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$output getITerms] {
      if { ![$iterm isOutputSignal] } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  utl::info FLW 797 "Took out $removed buffers of the tree builder's clock-net repair."
  return $removed
}

proc move_leaf_buffers_off_partition_crossings {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [partition_boxes $block]
  remove_clock_repair_buffers $block
  # Legalize first: the tree builder leaves buffers on the partitions, which
  # the legalizer then moves to the channels
  detailed_placement
  set crossings [count_leaf_crossings $block $boxes]
  utl::info FLW 792 "[llength $crossings] leaf buffers and registers across a partition from their driver."

  # Nets that drive leaf buffers, and nets that clock registers, by clock root
  set parents [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [clock_net_driver $net] == "NULL" } {
      continue
    }
    set kinds {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        set kind [sink_kind $iterm]
        if { $kind ne "" && $kind ni $kinds } {
          lappend kinds $kind
          dict lappend parents [list [[clock_net_root $net] getName] $kind] $net
        }
      }
    }
  }

  set moved 0
  foreach crossing $crossings {
    lassign $crossing iterm net
    lassign [[$iterm getInst] getLocation] x y
    set best "NULL"
    set best_distance 0
    set key [list [[clock_net_root $net] getName] [sink_kind $iterm]]
    if { ![dict exists $parents $key] } {
      set key {}
    }
    foreach candidate [expr {$key eq {} ? {} : [dict get $parents $key]}] {
      if { $candidate == $net } {
        continue
      }
      lassign [[clock_net_driver $candidate] getLocation] cx cy
      if { [path_crosses_partition $cx $cy $x $y $boxes] } {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if { $best == "NULL" || $distance < $best_distance } {
        set best $candidate
        set best_distance $distance
      }
    }
    if { $best == "NULL" } {
      utl::warn FLW 793 "No clock net of its kind reaches [[$iterm getInst] getName] without crossing a partition."
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    utl::info FLW 794 [format "Clock sink %s moved from %s to %s, %.1f um away." \
      [[$iterm getInst] getName] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }

  # Buffer the long wires, as the tree builder would have, and count again
  # once the new buffers are legal
  repair_clock_nets
  detailed_placement
  set left [count_leaf_crossings $block $boxes 1]
  foreach crossing $left {
    lassign $crossing iterm net
    utl::warn FLW 796 "Clock sink [[$iterm getInst] getName] across a partition from the driver of [$net getName]."
  }
  utl::info FLW 795 "Moved $moved clock sinks; [llength $left] tree buffers and registers left across a partition from their driver."
  return $moved
}

# Give each register far from the driver of its clock net a clock buffer of
# its own beside it, fed from the net that feeds that driver
proc clock_sink_buffers {distance master prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$distance * $dbu}]
  set moves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    # The level's own scripted trees (port trees, port balance) keep their
    # leaves as balanced
    set driver [clock_net_driver $net]
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]]
         || [scripted_clock_buffer $driver] } {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if { $parent == "NULL" || [$parent getSigType] ne "CLOCK" } {
      continue
    }
    lassign [$driver getLocation] dx dy
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || ![register_clock_pin $iterm] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set length [expr {abs($x - $dx) + abs($y - $dy)}]
      if { $length > $limit } {
        lappend moves [list $iterm $net $parent [expr {$length / double($dbu)}]]
      }
    }
  }
  set buffer_master [[ord::get_db] findMaster $master]
  set index 0
  foreach move $moves {
    lassign $move iterm net parent length
    incr index
    set inst [$iterm getInst]
    set buffer [odb::dbInst_create $block $buffer_master "${prefix}_$index"]
    set local [odb::dbNet_create $block "${prefix}_net_$index"]
    $local setSigType CLOCK
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $local
    $iterm disconnect
    $iterm connect $local
    utl::info FLW 764 [format "Clock buffer %s_%d for %s, %.1f um from the driver of %s, fed from %s." \
      $prefix $index [$inst getName] $length [$net getName] [$parent getName]]
  }
  utl::info FLW 765 "Gave $index far registers a clock buffer of their own."
  return $index
}
