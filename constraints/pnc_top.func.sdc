# pnc_top functional mode

# Core and ring clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test controls off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port groups
set fft_inputs [get_ports {fft_data[*] fft_valid[*] fft_first[*] fft_frame}]
set eq_outputs [get_ports {eq_data[*] eq_valid[*]}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_input [get_ports {scan_in[19]}]
set ring_scan_output [get_ports {scan_out[19]}]
set reset_inputs [get_ports {core_rst_n ring_rst_n}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $fft_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ring_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_scan_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ring_scan_input
set_load 10 $eq_outputs
set_load 10 $ring_outputs
set_load 10 $core_scan_outputs
set_load 10 $ring_scan_output

# Port budgets against the mean register clock
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# FFT inputs and equalizer outputs
set_input_delay {*}$core_outside -max 450 $fft_inputs
set_input_delay {*}$core_outside -min 0 $fft_inputs
set_output_delay {*}$core_outside -max 400 $eq_outputs
set_output_delay {*}$core_outside -min 0 $eq_outputs

# Register ring, half the ring period each way
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports, held to the edge budgets of their clock
set_input_delay {*}$core_outside -max 450 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 5000 $ring_scan_input
set_input_delay {*}$ring_outside -min 0 $ring_scan_input
set_output_delay {*}$ring_outside -max 5000 $ring_scan_output
set_output_delay {*}$ring_outside -min 0 $ring_scan_output

# Bound each asynchronous reset by one core period; it only feeds the two-stage synchronizer of its domain
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# Drop the hold check on the asynchronous resets, which have no clock to hold against
set_false_path -hold -from $reset_inputs

# Bound the ring to core crossings by one core period; they end in the request and flag synchronizers or in the hold set that a synchronized request qualifies
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound the core to ring crossings alike; they end in the acknowledge, reset and flag synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Drop hold between the asynchronous clocks, whose edges have no fixed relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Drop hold from core to ring for the same reason
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Drop setup on the scan paths in functional mode. scan_en is held at 0 here and reaches
# every scan flop's SE pin, in the top and in the partitions, through buffers
# alone (check_floorplan checks this), so no flop takes its SI pin and the scan
# ports and the partitions' scan pins carry no functional data. The shift mode
# times these paths at 10 ns; hold stays, since it is the same in both modes.
set_false_path -setup -from [concat $core_scan_inputs $ring_scan_input]
# Drop the paths into the scan outputs, which only the chains' last flops drive
set_false_path -setup -to [concat $core_scan_outputs $ring_scan_output]
# Drop the paths into the partitions' scan inputs
set_false_path -setup -to [get_pins {u_chain*/scan_in[*]}]
# Drop the paths from the partitions' scan outputs; a block's output pin is no
# start point, so the paths are named through it
set_false_path -setup -through [get_pins {u_chain*/scan_out[*]}]
