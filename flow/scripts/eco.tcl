# Repair on the routed database
source flow/scripts/common.tcl
load_stage_corners 5_route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time the routed wires with the parasitics that the extraction stage wrote;
# the rules give one set for every corner
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Read the constraints again, since their port budgets refer to the mean
# register clock arrival, which the timer took without wires at first
read_constraints
report_worst_slack -max
report_worst_slack -min
report_tns

# Note each net's pins and each cell's place, to find the wires that the
# repair invalidates
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins "[$inst getName]/[[$term getMTerm] getName]@[$inst getLocation]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set before [$net getName] [net_pins $net]
  }
}

# Note each cell's master, to tell the cells that the repair leaves alone
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance, then setup, then hold in every test mode
if { ![info exists macro_extension] } {
  set macro_extension 2
}
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_macro_extension $macro_extension
if { ![info exists eco_hold_margin] } {
  set eco_hold_margin $hold_margin
}
global_route -start_incremental
if { ![info exists eco_repair_design] || $eco_repair_design } {
  repair_design -verbose
}

# Size up the drivers of nets over the slew limit, where the level asks for
# it. Sizing adds no net, whereas buffers placed in the central channel
# drive nets that the router cannot finish there (probe p10).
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

if { [info exists eco_slew_sizing] && $eco_slew_sizing } {
  # Judge the slew below the Liberty limit where the level gives a sizing
  # limit, for the pins that this extraction reads just under sign-off's
  if { [info exists eco_slew_sizing_limit] } {
    set_max_transition $eco_slew_sizing_limit [current_design]
  }
  for {set round 1} {$round <= 3} {incr round} {
    sta::with_output_to_variable text { report_check_types -max_slew -violators }
    set drivers {}
    foreach line [split $text \n] {
      if { ![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name] } {
        continue
      }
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
  if { [info exists eco_slew_sizing_limit] } {
    set_max_transition 1000 [current_design]
  }
  report_check_types -max_slew -max_capacitance -violators
}
# Registers far from the driver of their clock net, such as those that the
# clock-tree stage moved off an upper net to a leaf buffer 40 to 120 um away
# (r20: 77.0 ps of clock slew at TT at u_ring_reset.synchronized_n_reg/CLK,
# 120 um from its leaf buffer, against 60 ps), each get a clock buffer of
# their own beside them, fed from the net that feeds their leaf buffer, so
# that they keep the number of stages and the long wire carries one buffer
# input on the clock layers.
source flow/scripts/clock_crossings.tcl
# A leaf cluster spans at most 20 um (clock_cluster_diameter), so 40 um
# finds only registers hung on a leaf from elsewhere
if { ![info exists eco_clock_sink_distance] } {
  set eco_clock_sink_distance 40
}
if { ![info exists eco_clock_sink_buffer] } {
  set eco_clock_sink_buffer BUFx4_ASAP7_75t_R
}
clock_sink_buffers $eco_clock_sink_distance $eco_clock_sink_buffer eco_clock

# Repair setup with a margin too, and again after the hold buffers. The
# ECO's figures after its repairs time the new nets without wires, and the
# changed nets are routed again afterwards: r20's second ECO left one
# endpoint at -0.1 ps at sign-off, and r27's ECO ended at +6.1 ps on its
# own extraction for the FFT bus paths into chain_fft_data[107], where
# sign-off read -1.4 ps on g_chain[3].fft_stage_data[81] to
# chain_fft_data[107] (7.5 ps lost). The margin is twice that loss.
if { ![info exists eco_setup_margin] } {
  set eco_setup_margin 15
}
repair_timing -setup -setup_margin $eco_setup_margin -verbose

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
foreach mode [hold_repair_modes] {
  read_constraints $mode
  derate_chain_hold_checks $eco_chain_hold_check_derate
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
}
derate_chain_hold_checks 1.0
read_constraints
repair_timing -setup -setup_margin $eco_setup_margin -verbose

# Legalize with every cell that the repair left alone locked, so that only
# new and resized cells move. A moved cell can land under the wires of nets
# that keep their routing, and the router then finds no access to its pins
# (probe p08 on run r15 stopped 46 minutes into detailed routing with
# DRT-1231 on a register's scan enable pin).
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

# Drop the wires of every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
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
global_route -end_incremental {*}$global_route_options

# Route the changed nets. The router can stop on a pin of an unchanged net
# for which it finds no access point (DRT-1231; on r16 a scan enable pin with
# no new cell beside it); drop that net's wires too and route again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $results/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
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
  global_route -end_incremental {*}$global_route_options
}
check_antennas -report_file $results/5_2_eco_antennas.rpt

save_stage 5_2_eco
