# Andkhoy-PNC

Andkhoy-PNC removes the common phase error, the inter-carrier leakage and the
receive image from the eight receive chains of a 5G FR2 transceiver. Each
chain has a hardened partition, `pnc_chain`, placed eight times; the top,
`pnc_top`, holds the symbol sequencer, the pilot reference generator, the
phase combiner, the register ring node and the bus pipelines. The RTL is
Verilog, the kit is ASAP7 and the core clock is 1.0 GHz. Synthesis is
OpenROAD-flow-scripts; floorplan, power grid, placement, scan, clock tree,
routing and GDS are the project's own Tcl stages.

![pnc_chain routed](runs/pnc_chain_route.png)

The picture is the signed-off partition of run r07: the eight symbol-buffer
SRAMs in four columns of two at the north edge, the logic below and between
them, the supply straps over everything. The top after its clock tree is in
`runs/pnc_top_cts.png`.

## Status

The design is **not signed off**: the partition is, the top is not routed.

The partition, `pnc_chain`, gives **SIGNOFF PASS** (run r07): routed with 0
router violations, DRC and LVS clean, setup +9.9 ps and hold +3.1 ps, static
drop 0.20%, clock slew 46.6 ps, port skew 49.7 ps, and its scan chains flush
on the final netlist.

The top, `pnc_top`, is placed and has its clock tree (run r08), on the
partition views of the run before (r06). Global routing leaves 103 overflows
after 50 rounds, because every horizontal net must stay in the 12 um channels
(only M7, which is vertical, is free over a partition), and the detours read
-2,080 ps of setup on global-route parasitics. Detailed routing, the top's
GDS and its sign-off run, flat timing and the top's scan flush on a final
netlist have not run. Every open item is in `signoff/pending` with its figure.

Both levels' benches, mutant checks and coverage pass in continuous
integration.

| target | specification | measured | run |
|---|---|---|---|
| iterations per symbol | at least 6 | 6 (top workload), 12 (partition workload) | bench, commit 53bcdcd; partition netlists r07 |
| cycles from `sym_go` to last output bin | at most 8,920 | 7,618 (partition, 12 iterations) | bench, r07 |
| combine round trip | at most 11 cycles | 7 | top bench, commit 53bcdcd |
| partition setup slack at SS, routed, extracted | met | +9.9 ps | r07 |
| partition hold slack at FF, routed, extracted | met | +3.1 ps | r07 |
| partition DRC, LVS, router violations | clean | clean, 0 router violations (the kit has no antenna rules) | r07 |
| partition static IR drop, every SRAM at 3 mW | at most 0.5% (its share of 3%) | 0.20% (estimate, typical SRAM model) | r07 |
| partition clock slew at TT, port skew | 60 ps, 50 ps | 46.6 ps, 49.7 ps | r07 |
| partition cells | 24,000 planned | 47,901 from synthesis, 50,065 placed, `LEAK_TAPS` = 1 | r07 |
| partition utilization | 54% | 55.0% | r07 |
| die rectangle | about 1.6 : 1 | 650.2 x 420.1 um, 1.55 : 1 | r08 floorplan |
| top setup and hold | met | -154 ps and +10.3 ps after the clock tree; not routed | r08 |
| top channels | at most 12 um | widest 11.90 um (check_floorplan on the top after its clock tree) | r08 |
| SLVT share | at most 32% | partition 9.2% (final netlist); top 4.0%, in all 9.0% (top's clock-tree netlist) | r07, r08 |
| mutants caught | 26 of 30, 14 of 20 control | partition 28, 16; top 26, 18 | commit 53bcdcd |
| line and branch coverage | 90% each | partition 99.8%, 99.1%; top 100%, 98.8% | r07; top with commit 34243f4 |
| withdrawn 256x128 SRAM in the build | none | none | `make check-withdrawn` |

Figures that rest on the SRAM's typical-only timing and power model are
estimates: every path through an SRAM, the power and the IR drop. The
partition's figures are from its sign-off run r07 (RTL of commit c3e8086,
stages of commit 8d52a0e); its gate-level runs pass there. The top's are from
its stages (run r08) on estimated and global-route wires.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and its `sta`, OpenROAD-flow-scripts at `$FLOW_HOME`,
KLayout, Verilator, Icarus Verilog and Python 3 with NumPy and KLayout's
module.

## Use

    make ci                 # the test command: what continuous integration runs
    make final-chain        # partition to GDS
    make abstract-chain     # partition views for the top, one corner per session
    make final-top          # top to GDS, on the partition's views
    make signoff            # both levels to GDS, the sign-off command, the own checks
    make check              # withdrawn-shape and floorplan checks
    make early              # signoff --early on both levels
    make scan-shift         # scan flush through every chain of the final netlists
    make four-state         # four-state reset simulation of both levels' RTL
    make flat-timing        # flat timing across the hierarchy, after the sign-off runs
    make slvt-share         # SLVT share per level and in all
    make cases              # regenerate tests/cases from the model

`build/` holds everything built; it is not committed. Stages rerun when the
content of their inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | bit-exact reference model, its self-checks and the case generator |
| `rtl/`, `sim/` | RTL, one module per file; simulation model of the SRAM |
| `tb/`, `tests/` | testbenches and test plan; model cases; unit test; scan flush; four-state simulation |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | synthesis settings, own Tcl stages, checks and own sign-off scripts |
| `designs/`, `signoff/` | sign-off configuration, locked limits, bump feed points, pending items |
| `runs/` | run table, run records, pictures and report excerpts |
