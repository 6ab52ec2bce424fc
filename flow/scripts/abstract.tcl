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

  # Mean clock arrival of the registers at the data pins, which the top's
  # registers at those pins are balanced to; the clock, test, scan and reset
  # pins are left out. On run r27's partition (probe p24) the 189 registers
  # averaged 463.0 ps at SS, against 442.1 ps for all registers.
  source flow/scripts/port_registers.tcl
  set pins [port_register_clock_pins {cfg_* eq_* fft_* fill_* phase_* pilot_* proc_done status_* sym_*}]
  set total 0.0
  foreach iterm $pins {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    get_property $pin arrival_max_rise
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set total [expr {$total + [lindex [dict get $times core_clk] 1]}]
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 732 "No register at the data pins of $design."
  }
  set port_latency [sta::time_sta_ui [expr {$total / [llength $pins]}]]
  set handle [open $results/${design}_$corner.port_latency w]
  puts $handle [format %.1f $port_latency]
  close $handle
  utl::info FLW 733 [format "%d registers at the data pins, mean clock arrival %.1f at %s." [llength $pins] $port_latency $corner]
}

# Timing model of this corner
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
utl::info FLW 730 "Wrote the $corner view of $design."
