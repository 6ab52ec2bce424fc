# pnc_chain stage settings

# Views and constraints
set macro_lefs [list $platform/lef/fakeram_256x64.lef]
proc macro_libraries {corner} {
  return [list $::platform/lib/NLDM/fakeram_256x64.lib]
}
set func_sdc constraints/pnc_chain.func.sdc

# Floorplan
set utilization 0.54
set placement_growth 1.03
set core_margin 1.35
set sram_channel 12.0
set half_gap 12.0
set macro_halo 2.0

# Placement
set place_density 0.60
set routing_layers M1-M6
set signal_layers M2-M6
set clock_layers M4-M6
