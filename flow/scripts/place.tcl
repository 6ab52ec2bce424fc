# Placement
source flow/scripts/common.tcl
load_stage 2_floorplan SS
read_constraints free
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Global placement with timing
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Repair slew, capacitance and fanout, with the test controls free where
# the level asks for it, so that the scan enable's buffers are placed here
# rather than added after global routing
if { [info exists repair_design_free] && $repair_design_free } {
  read_constraints free
  estimate_parasitics -placement
  repair_design -verbose
  read_constraints
} else {
  repair_design -verbose
}
estimate_parasitics -placement

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Repair again where legalization stretched nets in the narrow channels
repair_design -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the repair buffers
global_connect

# Stop on an unconnected supply or an illegal macro
source flow/scripts/check_placed.tcl

# Summary
report_design_area
report_wns
report_tns

save_stage 3_place
