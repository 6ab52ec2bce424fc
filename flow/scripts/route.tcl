# Routing
source flow/scripts/common.tcl
load_stage_corners 4_cts
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route, leaving room on the lower layers for pin access
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if { ![info exists macro_extension] } {
  set macro_extension 2
}
set_macro_extension $macro_extension
global_route -congestion_iterations $congestion_iterations {*}$global_route_options \
  -congestion_report_file $results/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on routed estimates, then route the changes
# Free the test controls first where the level asks for it: repair passes
# over constant nets, and the top's scan enable spans the die
if { ![info exists route_repair_options] } {
  set route_repair_options {}
}
proc repair_routed_design {} {
  if { [info exists ::repair_design_free] && $::repair_design_free } {
    read_constraints free
    estimate_parasitics -global_routing
    repair_design -verbose {*}$::route_repair_options
    read_constraints
    estimate_parasitics -global_routing
  } else {
    repair_design -verbose {*}$::route_repair_options
  }
}

# Repair setup on the routed estimates
# The global router's incremental updates inside repair_timing can wrap an
# edge's usage below zero (GRT-0228 with usage 65535; OpenROAD issue "grt:
# routing congestion with 3D edge usage underflow"), so route the whole
# design again and repair once more.
if { ![info exists setup_margin] } {
  set setup_margin 0
}
proc repair_routed_setup {} {
  if { [catch { repair_timing -setup -setup_margin $::setup_margin -verbose } message options] } {
    if { ![string match *GRT-0228* $message] } {
      return -options $options $message
    }
    utl::warn FLW 799 "Setup repair stopped: $message. Routing the design globally again."
    global_route -congestion_iterations $::congestion_iterations {*}$::global_route_options
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::setup_margin -verbose
  }
}
repair_routed_design
repair_routed_setup
foreach mode [hold_repair_modes] {
  read_constraints $mode
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $hold_margin -verbose
}
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental {*}$global_route_options -congestion_report_file $results/5_congestion_repair.rpt
read_constraints
estimate_parasitics -global_routing

# Repair again on the new buffers' own routes, which the incremental route
# may lay on M2 and M3 for the whole length
if { ![info exists route_repair_rounds] } {
  set route_repair_rounds 0
}
set block [ord::get_db_block]
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  set cells [llength [$block getInsts]]
  repair_routed_design
  set added [expr {[llength [$block getInsts]] - $cells}]
  puts "Repair round $round on the incremental routes: $added cells added"
  if { $added == 0 } {
    break
  }
  repair_routed_setup
  foreach mode [hold_repair_modes] {
    read_constraints $mode
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -start_incremental
  global_route -end_incremental {*}$global_route_options
  read_constraints
  estimate_parasitics -global_routing
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 5_1_grt

# Timing in functional mode with the test controls held, as sign-off reads it
read_constraints
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -fields {slew cap input_pins} -format full_clock_expanded

# Detailed route
detailed_route -output_drc $results/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $results/5_antennas.rpt
save_stage 5_route
