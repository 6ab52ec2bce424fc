name,figure,value
pnc_chain,bench_iterations_per_symbol,12
pnc_chain,bench_symbol_cycles,7618
pnc_chain,cell_area_um2,7308.14
pnc_chain,core_area_um2,23694.4
pnc_chain,die_area_um2,24551
pnc_chain,excepted_endpoints,0
pnc_chain,exceptions,4
pnc_chain,hold_slack_ns,0.003089
pnc_chain,period_ns,1
pnc_chain,power_mw,59.2206
pnc_chain,setup_slack_ns,0.009929
pnc_chain,synth_cells,47901
pnc_chain,timed_endpoints,28528
pnc_chain,wire_length_um,334878
