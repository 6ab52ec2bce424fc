# Synthesis with clock gating
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set synth_args [env_var_or_empty SYNTH_ARGS]
lappend synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Coarse synthesis
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}

# Fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Gate enabled registers
# A synchronous reset that overrides the enable would stop the inference, so
# each such flop becomes an enabled flop whose gate also opens in reset.
tee -o $::env(REPORTS_DIR)/synth_sync_resets.txt select -count t:\$_SDFF*
set reset_map_args {}
if { $::env(SYNTH_RESET_GATE_CELLS) } {
  lappend reset_map_args -D PNC_RESET_GATE_CELLS
}
techmap {*}$reset_map_args -map $::env(CLOCK_GATE_RESET_MAP)
techmap
opt_expr
opt_merge
opt_clean
clockgate -pos {*}$::env(CLOCK_GATE_CELL) -tie_lo $::env(CLOCK_GATE_TEST_PIN) \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:[lindex $::env(CLOCK_GATE_CELL) 0]

# Name flops after their registers
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops and logic
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Tie cells and port buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
