# Andkhoy-PNC

Andkhoy-PNC removes the common phase error, the inter-carrier leakage and the
receive image from the eight receive chains of a 5G FR2 transceiver. Each
chain has a hardened partition, `pnc_chain`, placed eight times; the top,
`pnc_top`, holds the symbol sequencer, the pilot reference generator, the
phase combiner, the register ring node and the bus pipelines. The RTL is
Verilog, the kit is ASAP7 and the core clock is 1.0 GHz. Synthesis is
OpenROAD-flow-scripts; floorplan, power grid and placement are the
project's own Tcl stages.

![pnc_chain placed](runs/pnc_chain_place.png)

The picture is the placed partition of run `r03`: the eight symbol-buffer
SRAMs in four columns of two at the north edge, the logic below them.

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size; clock trees, routing and GDS are not built yet, so only the
function checks and the early (pre-route) sign-off run. Every open item is in
`signoff/pending`.

| target | specification | measured | run, commit |
|---|---|---|---|
| iterations per symbol | at least 6 | 6 (top), 12 (partition workload) | `signoff --only bench`, r03, this commit |
| cycles from `sym_go` to last output bin | at most 8,920 | 7,618 (partition, 12 iterations) | r03, this commit |
| combine round trip | at most 11 cycles | 6 | top bench, r03, this commit |
| partition setup slack at SS, placed, ideal clocks | within 50 ps of 1.0 ns | +164 ps | r03 |
| top setup slack at SS, placed, ideal clocks | within 50 ps of 1.0 ns | -76 ps (open) | r02 |
| partition cells | 24,000 planned | 48,414 (`LEAK_TAPS` = 1) | r02 |
| top own cells | 12,000 planned | 13,666 | r02 |
| partition utilization | 54% | 53.1% | r03 |
| SLVT share | at most 32% | 11.7% (partition synthesis) | r01 |
| static IR drop | 3% per rail | not measured (no routed grid) | open |
| setup and hold at SS and FF, routed | met | not measured | open |
| withdrawn 256x128 SRAM in build | none | none in 571 files | `make check-withdrawn`, r03 |

Figures of the bench are from RTL simulation; netlist simulation has not run.
Power and IR figures would rest on the typical-only SRAM model and will be
estimates.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator,
Icarus Verilog, KLayout's Python module and Python 3 with NumPy.

## Use

    make ci                 # the test command: what continuous integration runs
    make place-chain        # partition through placement
    make place-top          # top through placement (needs the partition's views)
    make check              # withdrawn-shape and floorplan checks
    make early              # signoff --early on both levels
    make cases              # regenerate tests/cases from the model

`build/` holds everything built; it is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | bit-exact reference model, its self-checks and the case generator |
| `rtl/`, `sim/` | RTL, one module per file; simulation model of the SRAM |
| `tb/`, `tests/` | testbenches and test plan; model cases; unit test |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | synthesis settings, own Tcl stages, checks |
| `designs/`, `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, pictures and report excerpts |
