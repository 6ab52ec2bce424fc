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
them, the supply straps over everything. The routed top of run r15 is in
`runs/pnc_top_route.png`. With the supply grid hidden,
`runs/pnc_chain_cells.png`, `runs/pnc_top_cts_cells.png` (r13) and `runs/pnc_top_cells.png` (r15) show the
cell density, the macros and the clock nets of each level (`make pictures`).

## Status

The design is **not signed off**: the partition is, the top is not.

The partition, `pnc_chain`, gives **SIGNOFF PASS** (run r14, on the flow of
commit a60338c, rebuilt on a new machine with figures equal to runs r07, r09
and r13): 0 router violations, DRC and LVS clean, setup +9.9 ps, hold +3.1
ps, static drop 0.20%, clock slew 46.6 ps, port skew 49.7 ps. Its scan
chains flush on the final netlist, and `make handoff-chain` writes its
hand-off package.

The top, `pnc_top`, was last signed off in run r15 (probe p04 of commit
47412eb carried on to GDS; RTL of commit 59ec96a): routed in 17 iterations
with 0 router violations, SIGNOFF OPEN (`runs/r15_top_bus_stages.rst`).
Bench, mutants, coverage, equivalence, gate-level simulation, crossings,
DRC, LVS, routing, placement and the static drop (1.39% VDD, 1.55% VSS, an
estimate on the typical SRAM model) pass, and port skew now passes at every
corner. Open are setup -160.1 ps at SS (22 endpoints, the FFT edge stage
into a clock-gate enable by the sequencer), hold -35.5 ps at FF (49
endpoints), clock slew 127.2 ps on 15 pins and 40 slew misses. The top's 20
scan chains flush on its final netlist, and its four-state netlist run
passes. Flat timing, the ECO stage and the top's hand-off were not run on
r15. Every open item is in `signoff/pending` with its figure. The RTL is
frozen at commit 164252c (with the bus-stage resets of commit 59ec96a), and
both dies are fixed figures of the floorplan stages.

Since r13 the top repairs hold in func and shift (27196a2), has port
registers on clock trees of their own (a60338c), places every bus stage on
its path with the buses along the outer channels and soft blockages between
the columns (47412eb), and repairs slew with a 20% margin at global routing.
Run r14, before the bus-stage placement, was stopped at global routing after
30 minutes of detours round the partitions. Probes p05 to p07 tried clock
trees for the other bus stages, which arrive up to 170 ps after the mean on
the register tree (design review PT-1); none is taken yet.

Known weaknesses, besides the pending items:

- The top's scan stitch has hops across a partition (14 in r14, longest
  481 um; one hop of 930 um in p04), because the tour between leaf clock nets
  can strand its end far from the leaves it has left.
- In p04 the worst setup path at global routing runs from a west-edge port
  register, late on its port tree, to the enable of a clock gate high in the
  register tree (-77.2 ps after repair).
- The partition's four-state netlist run fails from X-pessimism (pending row
  `four_state_simulation`).
- The top's hand-off (`make handoff-top`) has not run; the partition's has.
- The interface gave the sticky-clear handshake as eight ring cycles; the
  RTL ends it after six, and the interface now says so. Second clears 6 or
  more cycles after the first are not tested.

| target | specification | measured | run |
|---|---|---|---|
| iterations per symbol | at least 6 | 6 (top workload), 12 (partition workload) | bench, commit 53bcdcd; partition netlists r07 |
| cycles from `sym_go` to last output bin | at most 8,920 | 7,618 (partition, 12 iterations) | bench, r07 |
| combine round trip | at most 11 cycles | 7, measured at the partition pins on the RTL and with the synthesized partition netlist; 7 derived | top bench with `-DPNC_PARTITION_PINS`, commit 3a0a536 |
| partition setup slack at SS, routed, extracted | met | +9.9 ps | r07, r13, r14 |
| partition hold slack at FF, routed, extracted | met | +3.1 ps | r07, r13, r14 |
| partition DRC, LVS, router violations | clean | clean, 0 router violations (the kit has no antenna rules) | r07 |
| partition static IR drop, every SRAM at 3 mW | at most 0.5% (its share of 3%) | 0.20% (estimate, typical SRAM model) | r07 |
| partition clock slew at TT, port skew | 60 ps, 50 ps | 46.6 ps, 49.7 ps | r07 |
| partition cells | 24,000 planned | 47,901 from synthesis, 50,065 placed, `LEAK_TAPS` = 1 | r07 |
| partition utilization | 54% | 55.0% | r07 |
| die rectangle | about 1.6 : 1 | 650.214 x 420.120 um, 1.55 : 1, frozen | r11 floorplan, commit 8c81460 |
| top setup and hold, routed, extracted | met | -160.1 ps at SS, -35.5 ps at FF | r15, commit 47412eb |
| top static IR drop | at most 2.5% (its share of 3%) | 1.39% VDD, 1.55% VSS (estimate, typical SRAM model) | r15 |
| top DRC | clean | clean (r11: 55,017 V6 spacing markers) | r13; r15, commit 47412eb |
| top channels | at most 12 um | widest 11.90 um (check_floorplan on the placed top) | r13 |
| SLVT share | at most 32% | partition 9.2%, top 4.2%, in all 9.0% (final netlists) | r13 |
| mutants caught | 26 of 30, 14 of 20 control | partition 28, 16; top 26, 18 | commit 53bcdcd |
| line and branch coverage | 90% each | partition 99.8%, 99.1%; top 100%, 98.8% | r07; top with commit 34243f4 |
| withdrawn 256x128 SRAM in the build | none | none | `make check-withdrawn` |

Figures that rest on the SRAM's typical-only timing and power model are
estimates: every path through an SRAM, the power and the IR drop. The
partition's figures are from its sign-off runs r07 (RTL of commit c3e8086,
stages of commit 8d52a0e), r13 and r14, which gave the same figures; its
gate-level runs pass there. The top's are from its sign-off run r15 (RTL of
commit 59ec96a, stages of commit 47412eb), on extracted wires.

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
    make eco-top            # ECO of the routed top on its sign-off parasitics
    make final-top TOP_ECO=1  # top to GDS from the ECO's database
    make signoff            # both levels to GDS, the sign-off command (with the top's ECO
                            # where its first run fails), the own checks and the hand-off
    make handoff RUN=NAME   # hand-off views, memory map and manifest of both levels
    make check              # withdrawn-shape and floorplan checks
    make early              # signoff --early on both levels
    make scan-shift         # scan flush through every chain of the final netlists
    make four-state         # four-state reset simulation of both levels' RTL
    make four-state-netlist # the same on both levels' final netlists
    make pictures           # cell density, macros and clock tree of both levels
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
