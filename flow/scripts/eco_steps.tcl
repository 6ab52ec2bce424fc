# ECO steps on a routed database

# Load a routed stage and time its wires with the parasitics of its
# extraction, which the rules give as one set for every corner. The
# constraints are read again after the wires, since their port budgets refer
# to the mean register clock arrival, which the timer took without wires at
# first.
proc load_routed_stage {stage spef} {
  load_stage_corners $stage
  set ::clock_tree_built 1
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  read_constraints
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Each net's pins and each cell's place, to find the wires that a repair
# invalidates
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins "[$inst getName]/[[$term getMTerm] getName]@[$inst getLocation]"
  }
  return [lsort $pins]
}

proc net_snapshot {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# Each cell's master, to tell the cells that a repair leaves alone
proc master_snapshot {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Size up the drivers of nets over the slew limit. Sizing adds no net,
# whereas buffers placed in the central channel drive nets that the router
# cannot finish there (probe p10).
proc stronger_cell {master} {
  if { ![regexp {^(.*)x(\d+)f?(_ASAP7_75t_\w+)$} $master -> base drive flavor] } {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${base}x*${flavor}] {
    set name [get_name $cell]
    if { ![regexp "^${base}x(\\d+)f?${flavor}\$" $name -> candidate] } {
      continue
    }
    if { $candidate >= 2 * $drive && ($best eq "" || $candidate < $best_drive) } {
      set best $name
      set best_drive $candidate
    }
  }
  return $best
}
# Slew buffers: the shortest path between two points on a grid of step um
# cells that avoids the partitions, and its middle point in um, or {} for a
# path of fewer than four cells
proc channel_path_middle {x0 y0 x1 y1 boxes step} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set columns [expr {int(ceil([$die xMax] / double($dbu) / $step))}]
  set rows [expr {int(ceil([$die yMax] / double($dbu) / $step))}]
  set blocked [dict create]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    for {set i [expr {int($bx0 / $step)}]} {$i <= int($bx1 / $step) && $i < $columns} {incr i} {
      for {set j [expr {int($by0 / $step)}]} {$j <= int($by1 / $step) && $j < $rows} {incr j} {
        set cx [expr {($i + 0.5) * $step}]
        set cy [expr {($j + 0.5) * $step}]
        if { $cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1 } {
          dict set blocked "$i,$j" 1
        }
      }
    }
  }
  set start "[expr {int($x0 / $step)}],[expr {int($y0 / $step)}]"
  set goal "[expr {int($x1 / $step)}],[expr {int($y1 / $step)}]"
  dict unset blocked $start
  dict unset blocked $goal
  set parent [dict create $start {}]
  set queue [list $start]
  set head 0
  while { $head < [llength $queue] } {
    set cell [lindex $queue $head]
    incr head
    if { $cell eq $goal } {
      break
    }
    lassign [split $cell ,] i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      set next "$ni,$nj"
      if { $ni < 0 || $nj < 0 || $ni >= $columns || $nj >= $rows
           || [dict exists $blocked $next] || [dict exists $parent $next] } {
        continue
      }
      dict set parent $next $cell
      lappend queue $next
    }
  }
  if { ![dict exists $parent $goal] } {
    return {}
  }
  set path {}
  for {set cell $goal} {$cell ne {}} {set cell [dict get $parent $cell]} {
    lappend path $cell
  }
  if { [llength $path] < 4 } {
    return {}
  }
  lassign [split [lindex $path [expr {[llength $path] / 2}]] ,] i j
  return [list [expr {($i + 0.5) * $step}] [expr {($j + 0.5) * $step}] [expr {[llength $path] * $step}]]
}

proc slew_violating_pins {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return $pins
}

proc slew_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0]
  # insert_buffer asks the legalizer for a position, which stops on one that
  # has not been set up (SIGFPE); a legalization with every cell locked sets
  # it up and moves nothing
  set statuses {}
  foreach inst [$block getInsts] {
    lappend statuses $inst [$inst getPlacementStatus]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  set loads [dict create]
  set nets [dict create]
  foreach name [slew_violating_pins] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" || [get_property $pin direction] ne "input" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
      continue
    }
    set net_name [get_full_name $net]
    dict set nets $net_name $net
    dict lappend loads $net_name $pin
  }
  set inserted 0
  dict for {net_name pins} $loads {
    set net [dict get $nets $net_name]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if { $driver eq "" } {
      continue
    }
    # Pin locations come in metres
    lassign [sta::pin_location $driver] dx dy
    lassign [sta::pin_location [lindex $pins 0]] lx ly
    set middle [channel_path_middle [expr {$dx * 1e6}] [expr {$dy * 1e6}] \
      [expr {$lx * 1e6}] [expr {$ly * 1e6}] $boxes 4.0]
    if { $middle eq {} } {
      utl::warn FLW 761 "No channel path for a slew buffer on $net_name."
      continue
    }
    lassign $middle x y length
    incr inserted
    # Placed by hand: insert_buffer with -location stops on a legalizer that
    # has not been set up (SIGFPE in the legal position search)
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -buffer_name eco_slew_$inserted -net_name eco_slew_net_$inserted]]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 762 [format "Slew buffer %s on %s at (%.1f, %.1f) um, the middle of %.0f um of channel path, for %d loads." \
      [$buffer getName] $net_name $x $y $length [llength $pins]]
  }
  utl::info FLW 763 "Inserted $inserted slew buffers."
  return $inserted
}

# Size the drivers of the pins over the slew limit in up to three rounds,
# then buffer the loads that stay over it. The slew is judged at the sizing
# limit where the level gives one, below the Liberty's, for the pins that an
# extraction reads just under sign-off's.
proc repair_slew_by_sizing {} {
  if { [info exists ::eco_slew_sizing_limit] } {
    set_max_transition $::eco_slew_sizing_limit [current_design]
  }
  for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach name [slew_violating_pins] {
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" } {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
      }
    }
    set sized 0
    dict for {name cell} $drivers {
      set master [get_property $cell ref_name]
      set stronger [stronger_cell $master]
      if { $stronger eq "" } {
        utl::warn FLW 758 "No stronger cell for $name ($master)."
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
      utl::info FLW 759 "Sized $name from $master to $stronger."
      incr sized
    }
    utl::info FLW 760 "Slew sizing round $round: [dict size $drivers] drivers, $sized sized."
    if { $sized == 0 } {
      break
    }
  }
  report_check_types -max_slew -max_capacitance -violators

  # A wire that dominates its slew gains nothing from a stronger driver
  # (r19: 352.9 ps at the end of 148 um along the west edge, after BUFx3 to
  # BUFx6f). Each load still over the limit gets one buffer at the middle of
  # the shortest path from its driver through the channels, since the router
  # takes such a net round the partitions between them.
  slew_buffers

  # Back to the Liberty limits (320 ps): the design limit counts only where
  # it is the lower one
  if { [info exists ::eco_slew_sizing_limit] } {
    set_max_transition 1000 [current_design]
  }
  report_check_types -max_slew -max_capacitance -violators
}

# Hold checks at the partitions' pins come from their timing views, which
# carry no on-chip variation: write_timing_model leaves the derates out (probe
# p19 wrote the FF view with and without them and got the same file). A view's
# hold check therefore lacks 5% of the partition's clock insertion and of its
# input path. On r20's final database the view read 16.3 ps of hold at
# u_chain5/fft_data[26] where flat timing read -3.5 ps at the register behind
# it: 19.8 ps, 10.3% of the view's 191.5 ps check. Hold repair derates the
# views' hold checks by eco_chain_hold_check_derate, which covers that 10.3%
# with about 9 ps to spare. Flat timing remains the check of the result.
if { ![info exists eco_chain_hold_check_derate] } {
  set eco_chain_hold_check_derate 1.15
}
proc derate_chain_hold_checks {derate} {
  set views [get_lib_cells -quiet pnc_chain_*/pnc_chain]
  if { [llength $views] == 0 } {
    utl::error FLW 798 "No partition timing view to derate."
  }
  set_timing_derate -early -cell_check $derate $views
}

# Repair hold in every test mode, then setup again in the functional set
proc repair_hold_in_modes {hold_margin setup_margin} {
  foreach mode [hold_repair_modes] {
    read_constraints $mode
    derate_chain_hold_checks $::eco_chain_hold_check_derate
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  derate_chain_hold_checks 1.0
  read_constraints
  repair_timing -setup -setup_margin $setup_margin -verbose
}

# Legalize with every cell that the repair left alone locked, so that only
# new and resized cells move. A moved cell can land under the wires of nets
# that keep their routing, and the router then finds no access to its pins
# (probe p08 on run r15 stopped 46 minutes into detailed routing with
# DRT-1231 on a register's scan enable pin).
proc near_resized {inst windows} {
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      return 1
    }
  }
  return 0
}

proc legalize_changed_cells {masters_before} {
  set block [ord::get_db_block]

  # Leave free the row neighbours within 5 um of a resized cell, which may
  # need to step aside for it (r19: an SDFHx2 overlapped its locked neighbour)
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]

  # Free a resized cell that the floorplan fixed, such as a bus stage register,
  # and fix it again where the legalizer puts it
  set windows {}
  set refixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
      if { [$inst getPlacementStatus] eq "FIRM" } {
        $inst setPlacementStatus PLACED
        lappend refixed $inst
      }
      set box [$inst getBBox]
      lappend windows [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" && ![near_resized $inst $windows] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 756 "Locked [llength $locked] unchanged cells for legalization."
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $refixed {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
  global_connect
}

# Drop the wires of every net whose pins changed or moved
proc drop_changed_wires {before} {
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] } {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  utl::info FLW 750 "Routing $rerouted changed or new nets again."
  return $rerouted
}

# Route the changed nets. The router can stop on a pin of an unchanged net
# for which it finds no access point (DRT-1231; on r16 a scan enable pin with
# no new cell beside it); drop that net's wires too and route again.
proc route_changed_nets {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if { $attempt == 4 || ![string match *DRT-1231* $message] || $pins eq {} } {
      error "detailed routing failed: $message"
    }
    global_route -start_incremental
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if { $iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" } {
        error "detailed routing failed on pin $pin, which is not in the database"
      }
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      utl::warn FLW 757 "No access to $pin, routing net [$net getName] again (attempt [expr {$attempt + 1}])."
    }
    global_route -end_incremental {*}$::global_route_options
  }
}

# Legalize the new and resized cells, route their nets again and save
proc finish_eco {stage masters_before before} {
  legalize_changed_cells $masters_before
  drop_changed_wires $before
  global_route -end_incremental {*}$::global_route_options
  route_changed_nets $::results/${stage}_drc.rpt
  check_antennas -report_file $::results/${stage}_antennas.rpt
  save_stage $stage
}
