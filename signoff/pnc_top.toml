# Andkhoy-PNC top level: the implementation
include = ["signoff/pnc_top.limits.toml", "signoff/pnc_top.bumps.toml"]
design = "designs/pnc_top.json"

# The build folder, which a second build beside the first can replace (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/pnc_top/1_synth.v"
odb = "$build/pnc_top/6_final.odb"
gds = "$build/pnc_top/6_final.gds"

# Scan ports: the ring chain at half the ring period, the others at the edge budgets
[[timing.port]]
name = "scan_in[19]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[19]"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Clocks, resets and test controls: drivers alone
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Shift mode: every budget at least the functional one
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "pnc_chain"
lef = "$build/pnc_chain/pnc_chain.lef"
gds = "$build/pnc_chain/6_final.gds"
lib = { slow = "$build/pnc_chain/pnc_chain_SS.lib", typical = "$build/pnc_chain/pnc_chain_TT.lib", fast = "$build/pnc_chain/pnc_chain_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pnc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan swaps every flop for its scan twin and opens the inferred clock gates with scan_en; the chains are stitched after placement"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset enters only the two-stage synchronizer of its own domain"

# Reset state of each domain, seen by the other
[[crossing]]
scheme = "synchroniser"
from = ["u_central_reset.*", "ring_reset_n_reg"]
reason = "the distributed reset of each domain reaches the other through a two-stage synchronizer"

# Configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config.request_q*"]
reason = "the commit request toggle crosses to core_clk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge_q*", "u_config.reload_q*"]
reason = "the acknowledge toggle and the reload request cross back to ring_clk through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_config.hold_*"]
reason = "the hold set never changes while a request is outstanding, and the core loads it only on the synchronized request"

# Sticky status flags and their clears
[[crossing]]
scheme = "synchroniser"
from = ["u_status.g_flag[*].u_flag_sync.data_in_reg", "u_status.g_flag[*].u_clear_acknowledge_sync.data_in_reg"]
reason = "each flag and each clear acknowledge crosses to ring_clk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.g_flag[*].u_clear_request_sync.data_in_reg"]
reason = "each clear request crosses to core_clk through a two-stage synchronizer"

# Scan inputs of the top row's partitions
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_chain*.scan_in"]
modes = ["func"]
reason = "scan_in[0] to scan_in[15] reach only the first flop of a partition chain, on its SI pin; in func scan_en is 0, so SE selects D, and the shift mode times these paths at 10 ns"
