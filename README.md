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
them, the supply straps over everything. The routed top of run r11 is in
`runs/pnc_top_route.png`.

## Status

The design is **not signed off**: the partition is, the top is not.

The partition, `pnc_chain`, gives **SIGNOFF PASS** (run r07 on commit
8d52a0e, repeated with equal figures in run r09 on commit 164252c): 0 router
violations, DRC and LVS clean, setup +9.9 ps, hold +3.1 ps, static drop 0.20%,
clock slew 46.6 ps, port skew 49.7 ps; its scan chains flush on the final
netlist.

The top, `pnc_top`, is routed with 0 router violations and streamed to GDS
(run r11: RTL of commit 164252c, stages of commit 8c81460). Its full sign-off
run gives SIGNOFF FAIL. Bench, mutants, coverage, equivalence, gate-level
simulation, LVS, routing and placement pass; open are setup -195.1 ps at SS,
hold -4.9 ps at FF, static drop 3.60%, 55,017 V6 spacing markers in the top's
M6 to M7 via arrays, port skew 94.2 ps, 239 slew misses and the crossing
entries (renamed since, not yet in a full run). The top's 20 scan chains flush
on its final netlist, and flat timing runs and fails (-282.5 ps setup, -64.7 ps
hold). Every open item is in `signoff/pending` with its figure. The RTL is
frozen at commit 164252c with the die 650.214 x 420.120 um.

Since r11, four of the top's misses have been worked on (commits 59ec96a to
8e6b15b, run r12, `runs/r12_top_reset_grid_clock.rst`). Each bus stage now has
its own reset register, the only RTL change after the freeze. The M8 and M9
mesh is four times denser, which the flow's own grid analysis puts at 1.36%
drop against 3.56% for the old grid. The stacked vias have the deck's V6
spacing, and early port registers are delayed to the register mean after the
clock tree. Run r12 reached global routing with no overflow and -52.2 ps of
setup in `func`. Its detailed routing had not converged when it was stopped,
so none of these changes has been through a sign-off run yet, and the
figures below for the top are still those of r11.

Known weaknesses, besides the pending items:

- The scan stitch orders leaf clock nets in 10 um bands across the whole die.
  Bands that lie inside a row of partitions hold only edge registers, so a
  chain can cross the die in one hop (r12: `eq_data[31]` to
  `edge_fft_data[59]`, about 590 um), and such shift paths are slow.
- The top's clock tree needs a clustering unbalance ratio of 1.0. At the
  default it fed west-edge registers from an east branch, 300 ps late.
- The equalizer output registers are not held within 30 um of the east edge
  by a fence, since placement regions diverged (r10). Only the pull of the
  ports places them there.
- The partition's four-state netlist run fails from X-pessimism (pending row
  `four_state_simulation`).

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
| die rectangle | about 1.6 : 1 | 650.214 x 420.120 um, 1.55 : 1, frozen | r11 floorplan, commit 8c81460 |
| top setup and hold, routed, extracted | met | -195.1 ps at SS, -4.9 ps at FF | r11, commit 8c81460 |
| top static IR drop | at most 2.5% (its share of 3%) | 3.60% VDD, 3.17% VSS (estimate, typical SRAM model) | r11 |
| top DRC | clean | 55,017 V6 spacing markers | r11 |
| top channels | at most 12 um | widest 11.90 um (check_floorplan on the top after its clock tree) | r11 |
| SLVT share | at most 32% | partition 9.2%, top 4.4%, in all 8.9% (final netlists) | r09, r11 |
| mutants caught | 26 of 30, 14 of 20 control | partition 28, 16; top 26, 18 | commit 53bcdcd |
| line and branch coverage | 90% each | partition 99.8%, 99.1%; top 100%, 98.8% | r07; top with commit 34243f4 |
| withdrawn 256x128 SRAM in the build | none | none | `make check-withdrawn` |

Figures that rest on the SRAM's typical-only timing and power model are
estimates: every path through an SRAM, the power and the IR drop. The
partition's figures are from its sign-off run r07 (RTL of commit c3e8086,
stages of commit 8d52a0e); its gate-level runs pass there. The top's are from
its sign-off run r11 (RTL of commit 164252c, stages of commit 8c81460), on
extracted wires.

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
