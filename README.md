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

The picture is the placed partition of run r03: the eight symbol-buffer
SRAMs in four columns of two at the north edge, the logic below them. The
placed top is in `runs/pnc_top_place.png`.

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size; clock trees, routing and GDS are not built yet, so only the
function checks and the early (pre-route) sign-off run. The partition's
mutant check passes; the top's catches 20 of 30 mutants where 85% is needed
(runs/m02). Every open item is in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| iterations per symbol | at least 6 | 6 (top workload), 12 (partition workload) | bench, r03 |
| cycles from `sym_go` to last output bin | at most 8,920 | 7,618 (partition, 12 iterations) | bench, r03 |
| combine round trip | at most 11 cycles | 7 | top bench, r03 |
| partition setup slack at SS, placed, ideal clocks | no worse than -50 ps | +131.9 ps (r03), +167.0 ps (r04) | r03, r04 |
| top setup slack at SS, placed, ideal clocks | no worse than -50 ps | +36.1 ps | r03 |
| partition cells | 24,000 planned | 48,616 (r03), 48,442 (r04), `LEAK_TAPS` = 1 | r03, r04 |
| top own cells | 12,000 planned | 13,469 | r03 |
| partition utilization | 54% | 53.0% | r03 |
| die rectangle | about 1.6 : 1 | 562.5 x 506.3 um, 1.11 : 1 (open) | r03 |
| SLVT share | at most 32% | 11.7% (partition synthesis) | r01 |
| static IR drop | 3% per rail | not measured (no routed grid) | open |
| setup and hold at SS and FF, routed | met | not measured | open |
| withdrawn 256x128 SRAM in the build | none | none | `make check-withdrawn`, r03 |

All figures are from commit `7a96328` or its parent with the same RTL; the
run records in `runs/` name what produced each one. Run r04 is the
continuous-integration run on commit e949d08, whose compensator source was
edited after r03; both versions pass the same benches.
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
