# pnc_chain scan shift mode

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the derate on the SRAMs to 10%, because their only timing view is typical
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Hold scan shift and test mode on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set data_inputs [get_ports {rst_n fft_* sym_* pilot_* phase_common_* cfg_* scan_in[*]}]
set data_outputs [get_ports {eq_* fill_* proc_done phase_est_* status_* scan_out[*]}]
set_load 10 $data_outputs

# Leave every input undriven while a timing view is written, because write_timing_model folds the driver's delay into the arcs and the parent drives the pins
if {![info exists ::pnc_timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# Partition port budgets against the mean register clock
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 150 $data_inputs
set_input_delay {*}$core_outside -min 0 $data_inputs
set_output_delay {*}$core_outside -max 150 $data_outputs
set_output_delay {*}$core_outside -min 0 $data_outputs
