# Scan flop swap

# Replace every flop by its scan twin and open the clock gates in shift.
# SDFH has only QN, which matches DFFHQN. A flop with Q gets an inverter
# behind its twin, so the net that Q drove keeps its value. Each SI is tied to
# its own QN, so a flop holds in shift until the chains are stitched.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Find the scan enable net
  set enable_term [$block findBTerm $enable_port]
  if { $enable_term == "NULL" } {
    utl::error FLW 701 "No port $enable_port for the scan enable."
  }
  set enable_net [$enable_term getNet]
  if { $enable_net == "NULL" } {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable_net
  }

  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFH(QN?)x(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> output drive flavor] } {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if { $twin == "NULL" } {
      utl::error FLW 702 "No scan twin SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]."
    }

    # Create the twin beside the old flop
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach pin {D CLK} {
      set net [[$inst findITerm $pin] getNet]
      if { $net != "NULL" } {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net

    # Drive the old output net from QN, through an inverter for a Q flop
    set output_net [[$inst findITerm $output] getNet]
    if { $output eq "QN" } {
      if { $output_net == "NULL" } {
        set output_net [odb::dbNet_create $block "${name}__qn"]
      }
      [$scan findITerm QN] connect $output_net
    } else {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavor] "${name}__q"]
      set inner_net [odb::dbNet_create $block "${name}__qn"]
      [$scan findITerm QN] connect $inner_net
      [$inverter findITerm A] connect $inner_net
      if { $output_net != "NULL" } {
        [$inverter findITerm Y] connect $output_net
      }
      set output_net $inner_net
      incr inverted
    }
    [$scan findITerm SI] connect $output_net

    # Take the old flop's name
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }

  # Open the clock gates whose test pin synthesis tied low
  set opened 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if { $net == $enable_net } {
      continue
    }
    if { $net != "NULL" && ![tied_low $net] } {
      utl::warn FLW 703 "Clock gate [$inst getName] has its test pin on [$net getName]; left as it is."
      continue
    }
    $test_pin disconnect
    $test_pin connect $enable_net
    incr opened
  }
  remove_unloaded_ties

  utl::info FLW 704 "Swapped $swapped flops for scan twins ($inverted with an inverter), opened $opened clock gates in shift."
}

# A net driven only by a tie-low cell
proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# Drop tie cells that drive nothing
proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { ![string match TIE* [[$inst getMaster] getName]] } {
      continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Scan chain stitching

# The clock port that reaches a flop's clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 1000 && $net != "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The net that carries a port's value into the core, behind its port buffer
proc port_input_net {block name} {
  set term [$block findBTerm $name]
  if { $term == "NULL" } {
    utl::error FLW 740 "No port $name for a scan chain."
  }
  set net [$term getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A" } {
      return [[$inst findITerm Y] getNet]
    }
  }

  # Buffer the port at its pin, since port buffering at placement passes over
  # a port that has no load yet
  set base [regsub -all {\[(\d+)\]} $name {_\1}]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master ${base}_port_buffer]
  set pin [$term getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block ${base}_buffered]
  [$buffer findITerm Y] connect $buffered
  utl::info FLW 754 "Buffered port $name for its scan chain."
  return $buffered
}

# The input pin that drives a port, in front of its port buffer
proc port_output_pin {block name} {
  set term [$block findBTerm $name]
  if { $term == "NULL" } {
    utl::error FLW 741 "No port $name for a scan chain."
  }
  set net [$term getNet]
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        return [$inst findITerm A]
      }
    }
  }
  return $term
}

# A flop whose clock passes a clock gate
proc behind_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 1000 && $net != "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    set cell [$driver getInst]
    if { [string match ICG* [[$cell getMaster] getName]] } {
      return 1
    }
    set input [$cell findITerm A]
    if { $input == "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Band and position along the band of a location, alternating direction
proc serpentine_key {location band dbu} {
  lassign $location x y
  set row [expr {int($y / ($band * $dbu))}]
  return [list $row [expr {$row % 2 == 0 ? $x : -$x}]]
}

# Where a clock net's driver stands, or the given flop where it has none
proc clock_net_location {block net_name flop} {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  return [$flop getLocation]
}

# Whether the segment between two points passes through a box's interior
proc crosses_box {x1 y1 x2 y2 box} {
  lassign $box left bottom right top
  set low 0.0
  set high 1.0
  foreach {delta distance} [list [expr {$x1 - $x2}] [expr {$x1 - $left}] \
      [expr {$x2 - $x1}] [expr {$right - $x1}] \
      [expr {$y1 - $y2}] [expr {$y1 - $bottom}] \
      [expr {$y2 - $y1}] [expr {$top - $y1}]] {
    if { $delta == 0 } {
      if { $distance <= 0 } {
        return 0
      }
      continue
    }
    set ratio [expr {double($distance) / $delta}]
    if { $delta < 0 } {
      set low [expr {max($low, $ratio)}]
    } else {
      set high [expr {min($high, $ratio)}]
    }
    if { $low >= $high } {
      return 0
    }
  }
  return 1
}

# Order items {x y payload} as a path from start or the south-west, each step to the
# nearest item whose hop crosses none of the boxes, or to the nearest of all
# where every hop would cross one
proc tour_order {items boxes {start {}}} {
  if { [llength $start] == 0 } {
    set start [lindex [lsort -real -index 0 [lmap item $items {
      list [expr {[lindex $item 0] + [lindex $item 1]}] $item
    }]] 0 1]
  }
  set current $start
  set ordered [list $current]
  set left [lsearch -all -inline -not -exact $items $start]
  while { [llength $left] > 0 } {
    lassign $current x y
    set best -1
    set best_distance 0
    set best_free -1
    set best_free_distance 0
    set index 0
    foreach item $left {
      lassign $item ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if { $best < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      if { $best_free < 0 || $distance < $best_free_distance } {
        set crossing 0
        foreach box $boxes {
          if { [crosses_box $x $y $ix $iy $box] } {
            set crossing 1
            break
          }
        }
        if { !$crossing } {
          set best_free $index
          set best_free_distance $distance
        }
      }
      incr index
    }
    if { $best_free >= 0 } {
      set best $best_free
    }
    set current [lindex $left $best]
    lappend ordered $current
    set left [lreplace $left $best $best]
  }
  if { [llength $boxes] > 0 } {
    set ordered [uncross_order $ordered $boxes]
  }
  return $ordered
}

# Whether the hop between two items crosses a box
proc hop_crosses {from to boxes} {
  foreach box $boxes {
    if { [crosses_box [lindex $from 0] [lindex $from 1] [lindex $to 0] [lindex $to 1] $box] } {
      return 1
    }
  }
  return 0
}

proc hop_length {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Remove the hops that cross a box where reversing a stretch of the path
# gives two hops that cross none, taking the reversal that adds least length
proc uncross_order {ordered boxes} {
  set count [llength $ordered]
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set a [lindex $ordered $i]
      set b [lindex $ordered [expr {$i + 1}]]
      if { ![hop_crosses $a $b $boxes] } {
        continue
      }
      set best -1
      set best_cost 0
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set c [lindex $ordered $j]
        if { [hop_crosses $a $c $boxes] } {
          continue
        }
        set cost [expr {[hop_length $a $c] - [hop_length $a $b]}]
        if { $j + 1 < $count } {
          set d [lindex $ordered [expr {$j + 1}]]
          if { [hop_crosses $b $d $boxes] } {
            continue
          }
          set cost [expr {$cost + [hop_length $b $d] - [hop_length $c $d]}]
        }
        if { $best < 0 || $cost < $best_cost } {
          set best $j
          set best_cost $cost
        }
      }
      if { $best >= 0 } {
        set stretch [lreverse [lrange $ordered [expr {$i + 1}] $best]]
        set ordered [lreplace $ordered [expr {$i + 1}] $best {*}$stretch]
        set changed 1
      }
    }
    if { !$changed } {
      break
    }
  }
  return $ordered
}

# Names in dictionary order
proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Stitch the scan flops of each clock into the listed chains, in a serpentine
# order over the block, and write the chains beside the database.
# Put a flop of the ungated register tree at each end of a chain, whose clock
# arrives near the mean and so meets the port skew limit at scan_in and
# scan_out, and never a synchronizer's first stage, which the crossing check
# would read as a scan path into it
proc ungated_chain_ends {members chain} {
  set last [expr {[llength $members] - 1}]
  set tail $last
  while { $tail > 0 && ([string match *stage1_q* [[lindex $members $tail] getName]] \
      || [behind_clock_gate [lindex $members $tail]]) } {
    incr tail -1
  }
  if { [string match *stage1_q* [[lindex $members $tail] getName]] || [behind_clock_gate [lindex $members $tail]] } {
    utl::error FLW 745 "No ungated flop to end scan chain $chain on."
  }
  if { $tail != $last } {
    set flop [lindex $members $tail]
    set members [lreplace $members $tail $tail]
    lappend members $flop
  }
  set head 0
  while { $head < $last && ([string match *stage1_q* [[lindex $members $head] getName]] \
      || [behind_clock_gate [lindex $members $head]]) } {
    incr head
  }
  if { $head == $last } {
    utl::error FLW 755 "No ungated flop to start scan chain $chain on."
  }
  if { $head != 0 } {
    set flop [lindex $members $head]
    set members [linsert [lreplace $members $head $head] 0 $flop]
  }
  return $members
}

# The registers behind the level's data ports nearest each chain's scan_in
# and scan_out, as dictionaries of chain to first and to last flop
proc port_scan_ends {block flops chains} {
  source flow/scripts/port_registers.tcl
  set candidates {}
  foreach iterm [port_register_clock_pins $::scan_end_ports] {
    set inst [$iterm getInst]
    if { $inst in $flops && ![string match *stage1_q* [$inst getName]] } {
      lappend candidates $inst
    }
  }
  set heads [dict create]
  set tails [dict create]
  foreach chain $chains {
    foreach {side port} [list heads "scan_in\[$chain\]" tails "scan_out\[$chain\]"] {
      set box [[$block findBTerm $port] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best {}
      set best_distance 0
      foreach inst $candidates {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if { $best eq {} || $distance < $best_distance } {
          set best $inst
          set best_distance $distance
        }
      }
      if { $best eq {} } {
        utl::error FLW 767 "No register at the data ports left to put next to $port."
      }
      dict set $side $chain $best
      set candidates [lsearch -all -inline -not -exact $candidates $best]
    }
  }
  return [list $heads $tails]
}

# spec is a list of clock port and chain numbers, for example {core_clk {0 1 2 3}}.
# With boxes (left bottom right top, in database units), the leaf clock nets
# are taken in a path whose hops avoid crossing them instead.
proc stitch_scan_chains {spec band file {boxes {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Sort the flops by clock
  set flops [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    dict lappend flops $clock $inst
  }
  foreach clock [dict keys $flops] {
    if { ![dict exists $spec $clock] } {
      utl::error FLW 742 "[llength [dict get $flops $clock]] scan flops on clock '$clock', which has no chain."
    }
  }

  set handle [open $file w]
  puts $handle "chain\tposition\tinstance\tclock"
  foreach {clock chains} $spec {
    if { ![dict exists $flops $clock] } {
      utl::error FLW 743 "No scan flops on clock $clock."
    }

    # Order the leaf clock nets in bands from south to north, west to east and
    # back, and the flops of each leaf the same way, so that neighbours in a
    # chain mostly share a leaf buffer and need no hold buffer between them
    set groups [dict create]
    foreach inst [dict get $flops $clock] {
      set net [[$inst findITerm CLK] getNet]
      dict lappend groups [$net getName] $inst
    }
    set keyed_groups {}
    dict for {net_name members} $groups {
      lassign [serpentine_key [clock_net_location $block $net_name [lindex $members 0]] $band $dbu] row along
      set keyed {}
      foreach inst $members {
        lassign [serpentine_key [$inst getLocation] $band $dbu] inst_row inst_along
        lappend keyed [list $inst_row $inst_along $inst]
      }
      set sorted [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
      lappend keyed_groups [list $row $along $sorted]
    }
    set ordered {}
    if { [llength $boxes] == 0 } {
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed_groups]] {
        lappend ordered {*}[lindex $item 2]
      }
    } else {
      # Visit the leaves by a path that stays in the channels, and the flops
      # of each leaf from the one nearest to where the chain stands
      set leaves {}
      foreach net_name [lsort [dict keys $groups]] {
        set members [dict get $groups $net_name]
        lassign [clock_net_location $block $net_name [lindex $members 0]] x y
        lappend leaves [list $x $y $members]
      }
      set position {0 0}
      foreach leaf [tour_order $leaves $boxes] {
        set leaf_flops {}
        foreach inst [lsort -command compare_names [lindex $leaf 2]] {
          lappend leaf_flops [list {*}[$inst getLocation] $inst]
        }
        set start_flop [lindex [lsort -integer -index 0 [lmap flop $leaf_flops {
          list [expr {abs([lindex $flop 0] - [lindex $position 0]) + abs([lindex $flop 1] - [lindex $position 1])}] $flop
        }]] 0 1]
        foreach flop [tour_order $leaf_flops {} $start_flop] {
          lappend ordered [lindex $flop 2]
          set position [lrange $flop 0 1]
        }
      }
    }

    # Where the level names its data ports, take each chain's first and last
    # flop from the registers behind them, nearest scan_in and scan_out: their
    # clock stays within the port skew limit, while a flop of the ungated tree
    # can arrive more than 50 ps off the ports' mean (r30: 52.6 ps)
    set heads [dict create]
    set tails [dict create]
    if { [info exists ::scan_end_ports] } {
      lassign [port_scan_ends $block $ordered $chains] heads tails
      set picked [concat [dict values $heads] [dict values $tails]]
      set ordered [lmap inst $ordered {
        if { $inst in $picked } {
          continue
        }
        set inst
      }]
    }

    # Cut the order into chains of equal length
    set count [llength $ordered]
    set chain_count [llength $chains]
    set start 0
    set index 0
    foreach chain $chains {
      set end [expr {($index + 1) * $count / $chain_count}]
      set members [lrange $ordered $start [expr {$end - 1}]]
      if { [dict size $heads] > 0 } {
        set members [list [dict get $heads $chain] {*}$members [dict get $tails $chain]]
      } else {
        set members [ungated_chain_ends $members $chain]
      }

      # Link scan_in, each flop's QN to the next SI, and the last QN to scan_out
      set previous [port_input_net $block "scan_in\[$chain\]"]
      set position 0
      set longest 0.0
      set longest_at ""
      set crossing_hops 0
      set last_location {}
      foreach inst $members {
        set location [$inst getLocation]
        if { [llength $last_location] == 2 } {
          foreach box $boxes {
            if { [crosses_box {*}$last_location {*}$location $box] } {
              incr crossing_hops
              break
            }
          }
          set hop [expr {(abs([lindex $location 0] - [lindex $last_location 0]) \
            + abs([lindex $location 1] - [lindex $last_location 1])) / double($dbu)}]
          if { $hop > $longest } {
            set longest $hop
            set longest_at [format "(%.1f, %.1f) to (%.1f, %.1f)" \
              [expr {[lindex $last_location 0] / double($dbu)}] [expr {[lindex $last_location 1] / double($dbu)}] \
              [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
          }
        }
        set last_location $location
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $handle "$chain\t$position\t[$inst getName]\t$clock"
        incr position
      }
      set sink [port_output_pin $block "scan_out\[$chain\]"]
      set old [$sink getNet]
      $sink disconnect
      $sink connect $previous
      if { $old != "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 0 } {
        odb::dbNet_destroy $old
      }
      utl::info FLW 744 [format "Scan chain %s on %s: %d flops, longest hop %.1f um %s, %d hops across a block." $chain $clock [llength $members] $longest $longest_at $crossing_hops]
      set start $end
      incr index
    }
  }
  close $handle
  remove_unloaded_ties
}
