# Repair on the routed database
source flow/scripts/common.tcl
source flow/scripts/eco_steps.tcl
load_routed_stage 5_route $::env(ECO_SPEF)

# Note the nets and masters before the repair
set before [net_snapshot]
set masters_before [master_snapshot]

# Repair slew and capacitance, then setup, then hold in every test mode
if { ![info exists macro_extension] } {
  set macro_extension 2
}
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_macro_extension $macro_extension
if { ![info exists eco_hold_margin] } {
  set eco_hold_margin $hold_margin
}
global_route -start_incremental
if { ![info exists eco_repair_design] || $eco_repair_design } {
  repair_design -verbose
}

# Size up the drivers of the last slew misses, where the level asks for it
if { [info exists eco_slew_sizing] && $eco_slew_sizing } {
  repair_slew_by_sizing
}

# Registers far from the driver of their clock net, such as those that the
# clock-tree stage moved off an upper net to a leaf buffer 40 to 120 um away
# (r20: 77.0 ps of clock slew at TT at u_ring_reset.synchronized_n_reg/CLK,
# 120 um from its leaf buffer, against 60 ps), each get a clock buffer of
# their own beside them, fed from the net that feeds their leaf buffer, so
# that they keep the number of stages and the long wire carries one buffer
# input on the clock layers.
source flow/scripts/clock_crossings.tcl
# A leaf cluster spans at most 20 um (clock_cluster_diameter), so 40 um
# finds only registers hung on a leaf from elsewhere
if { ![info exists eco_clock_sink_distance] } {
  set eco_clock_sink_distance 40
}
if { ![info exists eco_clock_sink_buffer] } {
  set eco_clock_sink_buffer BUFx4_ASAP7_75t_R
}
clock_sink_buffers $eco_clock_sink_distance $eco_clock_sink_buffer eco_clock

# Repair setup with a margin too, and again after the hold buffers. The
# ECO's figures after its repairs time the new nets without wires, and the
# changed nets are routed again afterwards: r20's second ECO left one
# endpoint at -0.1 ps at sign-off, and r27's ECO ended at +6.1 ps on its
# own extraction for the FFT bus paths into chain_fft_data[107], where
# sign-off read -1.4 ps on g_chain[3].fft_stage_data[81] to
# chain_fft_data[107] (7.5 ps lost). The margin is twice that loss.
if { ![info exists eco_setup_margin] } {
  set eco_setup_margin 15
}
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_hold_in_modes $eco_hold_margin $eco_setup_margin

# Legalize, route the changed nets again and save
finish_eco 5_2_eco $masters_before $before
