# Andkhoy-PNC receive-chain partition: the specification's targets
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000 cells of one partition

[limits]
ir_drop_pct = 0.5                  # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0      # every SRAM taken as active

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_iterations_per_symbol"
min = 6

[[goal]]
figure = "bench_symbol_cycles"
max = 8920

# Outline fixed at RTL freeze: 127.710 x 192.240 um
[[goal]]
figure = "die_area_um2"
max = 24552
