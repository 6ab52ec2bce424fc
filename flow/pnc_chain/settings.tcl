# pnc_chain stage settings

# Views and constraints
set macro_lefs [list $platform/lef/fakeram_256x64.lef]
proc macro_libraries {corner} {
  return [list $::platform/lib/NLDM/fakeram_256x64.lib]
}
set func_sdc constraints/pnc_chain.func.sdc

# Floorplan
# The die frozen with the RTL; the specification derives it for 54%
# utilization and the top's 1.6:1 rectangle
set die_width 127.710
set die_height 192.240
set core_margin 1.35
set sram_channel 12.0
set half_gap 12.0
set macro_halo 2.0

# Placement
set scan_chains {core_clk {0 1 2 3}}
set scan_band 10.0
set scan_end_ports {cfg_* eq_* fft_* fill_* phase_* pilot_* proc_done status_* sym_*}
set place_density 0.60
set routing_layers M1-M6
set signal_layers M2-M6
set clock_layers M4-M6

# Clock tree
set macro_clock_pins {clk}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size 16
set clock_cluster_diameter 20
set clock_sink_distance 40
set clock_sink_buffer BUFx4_ASAP7_75t_R

# Hold margin over the flow's global-route estimates, which read up to
# 16 ps more hold than the extracted wires on r25's scan paths
set hold_margin 25
set macro_clock_buffer BUFx4_ASAP7_75t_R

# Routing
# Repair setup with a margin, since the partition has no ECO stage after
# detailed routing (r29: +0.9 ps on the estimates, +1.1 ps at sign-off)
set setup_margin 10

# Repair slews with a margin, since the extracted wires gave 320.1 ps at FF
# on a logic net of 92 loads that the estimates had under 320 ps (r25)
set route_repair_options {-slew_margin 10}
set congestion_iterations 50
set global_route_options {}
set routing_adjustment 0.25
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# Views for the top
set abstract_stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]
