# pnc_top stage settings

# Views and constraints
if { [info exists ::env(RESULTS_DIR)] } {
  set chain_views [file join [file dirname $::env(RESULTS_DIR)] pnc_chain]
} else {
  set chain_views build/pnc_chain
}
set macro_lefs [list $chain_views/pnc_chain.lef]
proc macro_libraries {corner} {
  return [list $::chain_views/pnc_chain_$corner.lib]
}
set func_sdc constraints/pnc_top.func.sdc
set shift_sdc constraints/pnc_top.shift.sdc

# M8 and M9 carry only the supply mesh, and the platform gives them no resistance
proc level_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Floorplan
# The die frozen with the RTL, derived in the specification from the
# partition, the channels and the keep-out column
set die_width 650.214
set die_height 420.120
set channel 12.0
set keepout 80.0
set core_margin 1.35
set partition_halo 1.0

# Placement
set scan_chains {core_clk {16 17 18} ring_clk {19}}
set scan_band 10.0
set scan_avoid_blocks 1
set place_density 0.50
set routing_layers M1-M7
set signal_layers M2-M7
set clock_layers M4-M7

# Clock tree
# The partitions hang on a balanced trunk from the port up the middle channel
# and along the central channel; the tree builder takes the registers, whose
# root is then delayed to the partitions' mean register arrival
set clock_trunk_port core_clk
set clock_trunk_buffer BUFx12f_ASAP7_75t_R
set clock_trunk_step 60.0
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_delay_corner FF
set clock_delay_limit 30
set macro_clock_pins {}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size 16
set clock_cluster_diameter 20
# Let the tree take each sink cluster to its nearest branch; at the default
# the west edge's registers hung from an east branch, 300 ps late
set clock_unbalance_ratio 1.0
# Keep registers off the tree's upper nets, which the router would otherwise
# take for leaf nets and route on M2 and M3 (run r15: 333 ps of slew at TT on
# a 160 um upper net, 127.2 ps at a register behind it)
set clock_leaf_registers 1
# Move a leaf buffer or register across a partition from its driver to a
# net of the tree on its own side (probe p13: a branch in the east strip
# drove five leaf buffers west of u_chain7 round the partition, 514 ps of
# slew at global routing)
set clock_crossing_leaves 1
# A buffer at least every 60 um of tree wire, the trunk's own step (run r15:
# upper nets of 100 to 185 um read 120 to 270 ps of slew at TT)
set clock_buffer_distance 60
set hold_margin 15
# The ECO times with the extracted wires, within 2 ps of sign-off on run r16,
# so a small hold margin serves there. Its slew repair is left out: on r16
# the 23 buffers that it placed in the central channel drove new nets of up
# to 200 um, which the router left with 1,188 violations after 64 passes.
set eco_hold_margin 5
set eco_repair_design 0
# Size up the drivers of the last slew misses instead. On r19 nine drivers
# at twice their strength took the twelve pins to two at sign-off; the worst
# left is a wire-dominated net that sizing cannot reach.
set eco_slew_sizing 1
# Size at 300 ps in place of the Liberty's 320: r19's sign-off read 320.6 ps
# at _14292_/Y, a pin that the ECO's extraction had left under the limit
set eco_slew_sizing_limit 300
# Repair hold in functional mode and in shift at 10 ns: with the test
# controls merely freed, the scan paths were timed at 1 ns and their setup
# stopped hold repair (run r13 at global routing: 20 buffers for 340 endpoints)
set hold_modes {held shift}
set macro_clock_buffer BUFx4_ASAP7_75t_R
# Port registers of the west and east strips on trees of their own, each
# delayed at its root to the registers' mean
set clock_port_groups {
  west {fft_data* fft_valid* fft_first* fft_frame}
  east {eq_data* eq_valid*}
}
set clock_port_leaf_size 16
set clock_port_buffer BUFx12f_ASAP7_75t_R
set clock_port_leaf_buffer BUFx8_ASAP7_75t_R
# The top's registers at the partitions' pins can hang on clusters of their
# own, fed from their column's branch of the trunk and delayed at SS to the
# partitions' data-pin registers. Off: run r28 built them and failed
# sign-off (setup -21.1 ps on the FFT bus between two clusters, hold
# -18.6 ps on a scan path, three slew pins), and its ECO left 187 router
# violations in the central channel
set boundary_trees 0
set boundary_delay_corner SS
# Each column's registers in clusters of at most 50 um, each with its own
# feed and delay (probe p24: one tree a column spread them over 235 ps)
set boundary_cluster_extent 50.0
# Grid of the clusters' feed paths round the partitions, a third of a channel
set boundary_feed_grid 4.0
# Cluster leaves of up to 24 registers within 30 um on a BUFx16f
set boundary_leaf_size 24
set boundary_leaf_diameter 30
set boundary_leaf_buffer BUFx16f_ASAP7_75t_R
# Two rings: the registers at the pins and those one register stage from them
set boundary_rings 2
# Port registers of the core clock, brought to one clock arrival after the
# tree for the port skew limit
set balanced_ports {fft_data* fft_valid* fft_first* fft_frame eq_data* eq_valid*}
set balance_clock core_clk
set balance_buffer BUFx4_ASAP7_75t_R
set balance_tolerance 10.0

# Routing
# The central channel keeps about 100 global-routing overflows where the rail
# vias under the M7 straps cross it; detailed routing clears them
set congestion_iterations 50
set global_route_options {-allow_congestion}
set routing_adjustment 0.15
# Repair the scan enable's long wires after global routing too
set repair_design_free 1
# Repair slew with a margin at global routing, since the routed wires came
# out longer: 152 pins over the limit at sign-off in run r13
# Cap each driver's wire at 120 um, since the channels' wires read up to
# twice the estimated slew at sign-off (run r18: 435 ps at the end of 180 um
# of M5, 495 ps after 222 um of M2 and M3; run r19 at a 150 um cap: 352.9 ps
# at the end of 148 um on the west edge), and repair again once the new
# buffers' nets have routes of their own
set route_repair_options {-slew_margin 20 -cap_margin 10 -max_wire_length 120}
set route_repair_rounds 2
# No blocked margin around the partitions: two gcells on each side took a
# third of every 12 um channel and sent the channel nets round the partitions
set macro_extension 0
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
