# Slew repair on the routed ECO database

# The ECO sizes its slew drivers on the wires of the route stage, before it
# routes its changed nets again. When that route detours, as on run r31 where
# DRT-1231 sent it round from 7,365 violations, the new wires are timed only
# at sign-off (r31: two placement buffers at 332.4 and 329.9 ps, whose
# drivers' nets grew from 15.6 and 11.9 fF of wire to 17.6 fF). This stage
# reads the extraction of the ECO's own wires and repairs slew once more.
source flow/scripts/common.tcl
source flow/scripts/eco_steps.tcl
load_routed_stage 5_2_eco $::env(ECO_SPEF)
report_check_types -max_slew -max_capacitance -violators

# Note the nets and masters before the repair
set before [net_snapshot]
set masters_before [master_snapshot]

# Size the slew drivers and buffer what stays over
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_macro_extension $macro_extension
global_route -start_incremental
repair_slew_by_sizing

# Repair what the sizing changed in the timing, without margin, since the
# unchanged wires now carry their extracted parasitics
repair_hold_in_modes 0 0
report_worst_slack -max
report_worst_slack -min

# Legalize, route the changed nets again and save
finish_eco 5_3_eco $masters_before $before
