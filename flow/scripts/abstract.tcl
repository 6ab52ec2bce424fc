# Block views for the top
# One corner per session: with several loaded, every view would get the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
set ::pnc_timing_view 1
source flow/scripts/common.tcl
load_stage $abstract_stage $corner
if { ![string match 3_* $abstract_stage] } {
  set ::clock_tree_built 1
}
read_constraints

# Extract the routed wires, or estimate them before routing
if { ![string match {[56]_*} $abstract_stage] } {
  utl::warn FLW 731 "Views from the unrouted database $abstract_stage, with estimated wires."
  estimate_parasitics -placement
} else {
  # Read the extracted wires back, since extraction alone leaves the timer
  # without them
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/${design}_$corner.spef
  read_spef $results/${design}_$corner.spef
}

# Read the constraints again, since their port budgets refer to the mean
# register clock arrival, which the timer took without wires at first
read_constraints

# Abstract once, from the slow session
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}

# Mean register clock arrival behind the clock pin, for the top's tree
if { ![string match 3_* $abstract_stage] } {
  set handle [open $results/${design}_$corner.latency w]
  puts $handle [format %.1f [mean_clock_arrival core_clk]]
  close $handle
}

# Timing model of this corner
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
utl::info FLW 730 "Wrote the $corner view of $design."
