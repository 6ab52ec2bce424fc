# Andkhoy-PNC receive-chain partition: the implementation
include = "signoff/pnc_chain.limits.toml"
design = "designs/pnc_chain.json"

# The build folder, which a second build beside the first can replace (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/pnc_chain/1_synth.v"
odb = "$build/pnc_chain/6_final.odb"
gds = "$build/pnc_chain/6_final.gds"

# Partition port budgets: a register at every pin inside the top, 30 um away
[[timing.port]]
name = "*"
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/pnc_chain.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_chain.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan swaps every flop for its scan twin and opens the inferred clock gates with scan_en; the chains are stitched after placement"
