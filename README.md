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
them, the supply straps over everything. The routed top of run r16 is in
`runs/pnc_top_route.png`. With the supply grid hidden,
`runs/pnc_chain_cells.png`, `runs/pnc_top_cts_cells.png` (r13) and `runs/pnc_top_cells.png` (r16) show the
cell density, the macros and the clock nets of each level (`make pictures`).

## Status

The design is **not signed off**: the partition is, the top is not.

The partition, `pnc_chain`, gives **SIGNOFF PASS** (run r14, on the flow of
commit a60338c, rebuilt on a new machine with figures equal to runs r07, r09
and r13): 0 router violations, DRC and LVS clean, setup +9.9 ps, hold +3.1
ps, static drop 0.20%, clock slew 46.6 ps, port skew 49.7 ps. Its scan
chains flush on the final netlist, and `make handoff-chain` writes its
hand-off package.

The top, `pnc_top`, was last signed off in run r16 (commit b786993, built
from synthesis on the partition's views of r14): routed with 0 router
violations, SIGNOFF OPEN (`runs/r16_top_sequencer_clock_layers.rst`).
Setup is met at every corner (worst +17.5 ps at SS; r15 -160.1 ps), and the
clocks check passes (clock slew and port skew at SS, TT and FF; r15 127.2 ps
of clock slew). Open are hold -12.4 ps at FF on 4 scan-input endpoints (r15
-35.5 ps on 49) and 26 slew misses over 320 ps at SS, worst 495.4 ps (r15 40,
466.5 ps). The run's verdict was SIGNOFF FAIL only because the pending row for clocks no longer had anything to hold; that row is removed. DRC, LVS, routing, bench, mutants, coverage, equivalence, gate-level simulation, crossings, placement and the static drop (1.58% VDD, 1.86% VSS, an estimate on the typical SRAM model) pass. The top's 20 scan chains flush on r16's final netlist. Flat timing across the hierarchy (r16 with the partition's r14) reads setup -15.6 ps at SS on one endpoint (the `fft_frame` port into its edge register) and hold -7.9 ps at FF on 4 scan-input endpoints, in func and shift (r13: -257.5 and -73.9 ps). The top's four-state netlist run passes. The ECO stage,
which repairs the last hold and slew misses on the sign-off parasitics, was
started on r16 and killed by the kernel (signal 9) before it routed, with
the sign-off's DRC and the flat timing beside it; no ECO result has been
through sign-off. Every open item is in
`signoff/pending` with its figure. The RTL is frozen at commit 164252c, with
the bus-stage resets of commit 59ec96a and the sequencer's input register of
commit 7afaff5, and both dies are fixed figures of the floorplan stages.

Since r15 the sequencer registers the west stage's first flags and frame
flag beside itself (7afaff5; design review PT-3), and the clock-tree stage
keeps registers off the upper nets of the register tree, so that the router
keeps those nets on the clock layers, and buffers the tree's wires every
60 um (b786993). In r15 one upper net that also clocked a register ran
160 um on M2 and M3, and both the worst hold path and the clock slew misses
were behind it. Since r13 the top repairs hold in func and shift, has port
registers on clock trees of their own, places every bus stage on its path
with the buses along the outer channels, and repairs slew with a 20% margin
at global routing. Probes p05 to p07 tried clock trees for the other bus
stages (design review PT-1); none is taken.

Known weaknesses, besides the pending items:

- The top's scan stitch has hops across a partition (14 in r14, longest
  481 um; one hop of 930 um in p04), because the tour between leaf clock nets
  can strand its end far from the leaves it has left.
- The route stage's slew repair judges long nets on global-route estimates;
  sign-off reads up to 495.4 ps on wires of 146 to 236 um that it left (r16).
- The roots of the gated clock trees sit far from their ICGx1 clock gates: at
  global routing of r16 up to 320 ps of slew at a root buffer's input.
- The ECO stage stopped once with DRT-1231 on r15 (probe p08, 46 minutes into
  detailed routing); it now legalizes with the unchanged cells locked, which
  no completed run has yet confirmed.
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
| top setup and hold, routed, extracted | met | setup +17.5 ps at SS; hold -12.4 ps at FF on 4 endpoints | r16, commit b786993 |
| top static IR drop | at most 2.5% (its share of 3%) | 1.58% VDD, 1.86% VSS (estimate, typical SRAM model) | r16 |
| top DRC | clean | clean (r11: 55,017 V6 spacing markers) | r13, r15; r16, commit b786993 |
| top channels | at most 12 um | widest 11.90 um (check_floorplan on the placed top) | r13 |
| SLVT share | at most 32% | partition 9.2%, top 4.2%, in all 9.0% (final netlists) | r13 |
| mutants caught | 26 of 30, 14 of 20 control | partition 28, 16; top 26, 18 | commit 53bcdcd |
| line and branch coverage | 90% each | partition 99.8%, 99.1%; top 100%, 98.8% | r07; top with commit 34243f4 |
| withdrawn 256x128 SRAM in the build | none | none | `make check-withdrawn` |

Figures that rest on the SRAM's typical-only timing and power model are
estimates: every path through an SRAM, the power and the IR drop. The
partition's figures are from its sign-off runs r07 (RTL of commit c3e8086,
stages of commit 8d52a0e), r13 and r14, which gave the same figures; its
gate-level runs pass there. The top's are from its sign-off run r16 (RTL and
stages of commit b786993), on extracted wires, unless the row names another run.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and its `sta`, OpenROAD-flow-scripts at `$FLOW_HOME`,
KLayout, Verilator, Icarus Verilog and Python 3 with NumPy and KLayout's
module.

## Use

    make ci                 # the test command: what continuous integration runs
    make final-chain        # partition to GDS
    make abstract-chain     # partition views for the top, one corner per session
    make final-top          # top to GDS on the partition's views, through the ECO stage
    make eco-top            # ECO of the routed top on its own extraction
    make final-top TOP_ECO=0  # top to GDS from the routed database, without the ECO
    make signoff            # both levels to GDS, the sign-off command on each, the own
                            # checks and the hand-off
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
