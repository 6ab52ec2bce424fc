# Placed timing at the slow corner
source flow/scripts/common.tcl
load_stage 3_place SS
read_constraints
estimate_parasitics -placement
set report $results/3_place_timing.rpt

# Count flops, scan twins and clock gates
set flops 0
set scan_flops 0
set clock_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match SDF* $name] } {
    incr scan_flops
  }
  if { [regexp {^(DFF|SDF)} $name] } {
    incr flops
  }
  if { [string match ICG* $name] } {
    incr clock_gates
  }
}
lassign [instance_areas] cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
set core_area [expr {[$core dx] * [$core dy] / $scale}]

# Summary
set handle [open $report w]
puts $handle "design $design, SS corner, func mode, placed with ideal clocks"
puts $handle [format "instances %d, flops %d, scan flops %d, clock gates %d" \
  [llength [[ord::get_db_block] getInsts]] $flops $scan_flops $clock_gates]
puts $handle [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $handle [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle

# Worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 >> $report
report_checks -path_delay max -group_path_count 50 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [exec head -4 $report]
