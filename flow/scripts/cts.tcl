# Clock tree
source flow/scripts/common.tcl
load_stage_corners 3_place
read_constraints free
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Take the SRAM clock pins off the net, so the tree builder gives them no
# macro tree of their own that it balances apart from the registers
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
utl::info FLW 750 "Held [llength $macro_clocks] macro clock pins off the tree."

# Estimate clock wires on M5, whose resistance is a third of the platform's clock figure
set_wire_rc -clock -layer M5

# Build the tree from strong buffers with small clusters, for the clock slew limit
set cts_options {}
if { [info exists clock_unbalance_ratio] } {
  lappend cts_options -clustering_unbalance_ratio $clock_unbalance_ratio
}
# Buffer long tree wires, where the level asks for it
if { [info exists clock_buffer_distance] } {
  lappend cts_options -distance_between_buffers $clock_buffer_distance
}
# Rise to the partitions' trunk where the level has one, and leave the tree
# builder the registers
if { [info exists clock_trunk_port] } {
  source flow/scripts/clock_trunk.tcl
}
# Take the port registers off the clock where the level gives them trees of
# their own
if { [info exists clock_port_groups] } {
  source flow/scripts/clock_port_trees.tcl
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets {*}$cts_options
if { [info exists clock_port_groups] } {
  build_port_trees
}
# Keep registers off the upper nets of the tree, so that those nets are
# routed on the clock layers
if { [info exists clock_leaf_registers] && $clock_leaf_registers } {
  source flow/scripts/clock_leaf_registers.tcl
  move_registers_off_upper_clock_nets
}

# Hang each macro clock pin on the nearest register leaf net
proc leaf_nets {root_net} {
  set leaves {}
  set pending [list $root_net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if { [string match BUF* $name] } {
        # Dummy loads that balance the tree drive nothing
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { [string match SDF* $name] } {
        set has_sink 1
      }
    }
    if { $has_sink } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  return {0 0}
}

set leaves_of [dict create]
foreach pair $macro_clocks {
  lassign $pair iterm root
  set key [$root getName]
  if { ![dict exists $leaves_of $key] } {
    dict set leaves_of $key [leaf_nets $root]
  }
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best "NULL"
  set best_distance 0
  foreach net [dict get $leaves_of $key] {
    lassign [net_driver_location $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 751 "No register leaf of [$root getName] for [[$iterm getInst] getName]."
  }

  # Drive the pin through a buffer of its own beside it, so that the leaf
  # sees one small input and the pin a sharp edge
  set macro [$iterm getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "[$macro getName]_clock_buffer"]
  set local [odb::dbNet_create $block "[$macro getName]_clock"]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $local
  $iterm connect $local
}
utl::info FLW 752 "Connected [llength $macro_clocks] macro clock pins to register leaves through buffers."

# Buffer registers that the tree builder hung on an upper net far from its
# driver, where the level asks for it (r25: 68.4 ps of clock slew at TT on
# a register 70 um from the driver of a third-level net, against 60 ps)
if { [info exists clock_sink_distance] } {
  source flow/scripts/clock_crossings.tcl
  clock_sink_buffers $clock_sink_distance $clock_sink_buffer clock_sink
}

# Stitch the scan chains along the leaf clock nets, at the top in a path
# that stays in the channels instead of crossing a row of partitions
set scan_boxes {}
if { [info exists scan_avoid_blocks] && $scan_avoid_blocks } {
  set inset [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend scan_boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
  }
  utl::info FLW 753 "Scan chains kept off [llength $scan_boxes] blocks."
}
stitch_scan_chains $scan_chains $scan_band $results/scan_chains.tsv $scan_boxes

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement

# Read the constraints again with the tree built, so that port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Branch the trunk to the partitions, and delay the register tree to the
# partitions' registers
if { [info exists clock_trunk_port] } {
  source flow/scripts/clock_branches.tcl
}

# Bring the port registers to one clock arrival, for the port skew limit
if { [info exists balanced_ports] } {
  source flow/scripts/balance_ports.tcl
}
report_clock_skew
report_clock_latency

# Repair setup with the test controls held off, as in functional mode
repair_timing -setup -verbose

# Repair hold at both corners in every test mode, so that shift paths are
# repaired too, with a margin for the flat top
foreach mode [hold_repair_modes] {
  read_constraints $mode
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin -verbose
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Summary
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 4_cts
write_verilog $results/4_cts.v
