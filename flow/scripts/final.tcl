# Final database, netlist and DEF
source flow/scripts/common.tcl
set source_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_route"}]
load_stage $source_stage SS
read_constraints

# Fill the empty sites, with fillers of every threshold flavor in use, and
# connect every supply, also of the cells held from repair, which a global
# connection would skip
filler_placement $fill_cells
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Stop on a supply pin left open by fill or repair
source flow/scripts/check_placed.tcl

save_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v

# Parasitics of the routed wires for hand-off; the platform has one set of
# extraction rules for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
