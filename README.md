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
`runs/pnc_chain_cells.png`, `runs/pnc_top_cts_cells.png` (r13) and `runs/pnc_top_cells.png` (r22, final) show the
cell density, the macros and the clock nets of each level (`make pictures`);
`runs/pnc_chain_r26_cells.png` and `runs/pnc_chain_r26_route.png` (routed, with
the supply grid) show r26's partition, which r27 rebuilt unchanged, and
`runs/pnc_top_r27_cells.png` r27's final top and `runs/pnc_top_r28_cells.png`
r28's, with the boundary clusters.

## Status

**Run r27: one `make signoff` from a clean clone gives SIGNOFF PASS at
both levels on the reset-gated partition** (`runs/r27_clean_signoff.rst`).
r27 is `make signoff RUN=r27 CHAIN_CORES=8 TOP_CORES=10 SIGNOFF_CORES=10`
on a clean clone of commit f4443ff with an empty build area. Its first
pass built both levels from synthesis; the top's sign-off failed by
1.4 ps of setup on one FFT bus endpoint, so the ECO's setup margin went
from 5 to 15 ps (commit 43049af) and the same `make signoff` ran again at
43049af in the same clone, rerunning the top's ECO and everything after
it (stages rerun when their inputs' content changes; only the ECO's
script had changed). The figures below are r27's.

- `pnc_chain`: SIGNOFF PASS, 28 checks passed, and `--release`: SIGNOFF
  PASS, 29 passed. The partition is r26's rebuilt: its views, abstract and
  latencies came out byte for byte equal. Setup +24.0 ps, hold +13.8 ps,
  7,769.3 um2 of cells, 51,959 cells from synthesis, clock slew 43.6 ps,
  port skew 45.0 ps, static drop 0.26% (estimate), DRC and LVS clean,
  0 router violations.
- `pnc_top`: SIGNOFF PASS, 29 checks passed. Setup +18.0 ps at SS in
  `func` (+452.3 ps in shift), hold +5.8 ps at FF and +12.4 ps at TT;
  worst slew 290.1 ps against 320 ps; clock slew 46.8 ps at TT; port skew
  46.8 ps at SS; static drop 1.41% (estimate, typical SRAM model); DRC on
  the deck's 568 sampled windows, LVS, routing with 0 router violations,
  power 491.7 mW, crossings, equivalence, the benches, gate-level runs and
  the levels check. `signoff run signoff/pnc_top.toml --release` at commit
  dd12e29 (documents only since 43049af): SIGNOFF PASS, 30 passed.
- Own checks: the scan chains flush at both levels (4 partition chains,
  20 top chains); the four-state runs pass on the RTL and on the final
  netlists of both levels, the top's with eight partition netlists (the
  release's pending row `four_state_simulation` is closed); flat timing
  passes in all four sessions (`func` and shift at SS and FF: setup
  +18.0 ps at SS, hold +5.8 ps at FF, +17.2 ps at SS); the withdrawn-shape
  check passes on the build and on every hand-off view; the memory map
  agrees with the RTL; the hand-off wrote 35 files
  (`runs/r27_manifest.tsv`); the SLVT share is 8.1% in the partition,
  3.9% in the top and 7.9% in all. `check_floorplan` passes 20 of 21 and
  fails the partition's utilization, 57.0% against the plan's 54% +-2
  (new pending row `partition_utilization`), so `make signoff` exited with
  status 2. Clock skew across the partition boundary without derates is
  up to 160.0 ps at SS (602 of 2,683 register paths over the
  specification's 110 ps) and 92.0 ps at FF (none over); pending row
  `clock_skew`. From commit aa9203e flat timing judges that skew, so at
  HEAD it fails on r27's databases (seen on r27: `func` at SS fails with
  602 paths over).

**Run r28: the boundary clusters meet the clock skew budget, and the top
fails sign-off** (`runs/r28_boundary_clusters.rst`). r28 is `make signoff
RUN=r28 CHAIN_CORES=8 TOP_CORES=10 SIGNOFF_CORES=10` on a clean clone of
commit 17f5113 with a copy of r27's build area: the partition's abstract
stage and the whole top ran again. The top's registers at the partition
pins hung on clusters fed from their column's branch of the trunk
(specification, "Clock distribution"). Flat timing reads the boundary skew
without derates at 56.7 ps at SS and 49.4 ps at FF, no path over 110 ps.
The top's sign-off failed: setup -21.1 ps on one FFT bus endpoint between
two clusters, hold -18.6 ps on one scan input, and three pins over the
slew limit (405.6 ps); 27 other checks passed, and the partition passed as
in r27. The ECO's router left 187 violations in the central channel. HEAD
therefore keeps r27's clock (`boundary_trees 0` in
`flow/pnc_top/settings.tcl`); with it the top's clock-tree stage gives
r27's database byte for byte (probe p24), the later stages' scripts are
r27's, and the whole top has not been rerun at HEAD. Probe p25 (same
record) rebuilt the partition with a 5 ps hold margin and no clock-tree
dummy loads and reached 56.1% utilization at global routing, still over
56%.

Open, each a row of `signoff/pending` with its figure: `partition_cells`
(51,959 cells from synthesis against the plan's 24,000), `partition_utilization`
(57.0% against 54% +-2; attempt 1, probe p25) and `clock_skew` (160.0 ps
at SS against 110 ps in r27; attempt 1, run r28, met the skew and failed
sign-off). Closed in r27: the four-state runs of both final netlists.

`runs/signoff.csv` holds r27's figures of both levels, written by its
sign-off runs with `--record`; r28's sign-off runs wrote theirs in r28's
clone, and the record quotes them. Since r27 the flow has changed by the
boundary clusters (off), the partition's data-pin latency beside its views
(new files, views unchanged), the port balance step written as a procedure
(same result) and flat timing's skew verdict. The tag `v1.0` (below) stays
on the release of r22, whose partition netlist fails the four-state run.

**Release 1.0: both levels are SIGNOFF PASS** in run r22
(`runs/r22_release.rst`), and both pass the release bars (`signoff run
--release`). The tag `v1.0` marks the release commit; the figures below
come from r22 unless a row names another run.

Run r22 is `make signoff RUN=r22` on a clean clone of commit 54c07ca that
took a copy of run r20's build area. r20 (`runs/r20_clean_signoff.rst`) was
the first `make signoff` from a clean clone, both levels from synthesis.
Stages rerun when their inputs' content changes, and between r20 and
54c07ca only the top's ECO script changed, so r22 ran the top's ECO, final
stage and GDS again, then both sign-off runs (with `--record`), the own
checks and the hand-off; every earlier stage is r20's. During the run the
clone took commits 85abc55 and ca6d47f (documents and `runs/signoff.csv`),
which change no stage's input, and the release runs ran at ca6d47f. The
release commit differs from ca6d47f in documents and in the order of the
simulations inside `make signoff` (9580837) only. A `make signoff` from a
clean checkout of the release commit builds both levels from synthesis (r20
took about 3 hours of flow on 12 cores, then about an hour of sign-off).
Its stages before the top's ECO have the inputs that r20's had, but the
results also depend on the thread count: a start at 10 threads mirrored
13,198 cells in the partition's detailed placement, where r20 at 14
mirrored 13,197. The release databases were made with the partition at
`NUM_CORES=14`, the top through routing at 12 and the top's ECO at 9; a
rebuild with those counts (see Use) should give r20's databases up to the
ECO and r22's after it. Run r23, that rebuild from a clean clone of commit
1241311 (whose flow inputs are the release's), gave the partition's
synthesized netlist (apart from source paths), timing views, latencies and
abstract byte for byte equal to r20's; its top had not been built when this
was written, so the whole rebuild has not been shown at the release
commit.

The partition, `pnc_chain`: **SIGNOFF PASS**, 28 checks passed, and
`signoff run signoff/pnc_chain.toml --release`: SIGNOFF PASS, 29 checks
passed. Its figures, views and netlist equal runs r07, r09, r13, r14, r17
and r20: 0 router violations, DRC and LVS clean, setup +9.9 ps, hold
+3.1 ps, static drop 0.20%, clock slew 46.6 ps, port skew 49.7 ps.

The top, `pnc_top`: **SIGNOFF PASS**, 29 checks passed, and `signoff run
signoff/pnc_top.toml --release`: SIGNOFF PASS, 30 checks passed. Setup +3.0 ps at SS in
`func` and +395.2 ps in shift; hold +4.6 ps at FF, +10.0 ps at TT; worst
slew 299.9 ps against 320 ps; clock slew 40.6 ps at TT; port skew 35.4 ps;
static drop 1.50% (an estimate on the typical SRAM model); DRC on the
deck's 568 sampled windows, LVS, routing with 0 router violations, power
487.8 mW, crossings, equivalence, the benches and gate-level runs, and the
levels check. At the tag `v1.0`, `runs/signoff.csv` holds both levels' r22 figures.

The change that closed the top is in the ECO's hold repair. The
partition's timing views carry no on-chip variation (`write_timing_model`
leaves the derates out; probe p19), so r20's top read +16.3 ps of hold at a
partition pin where flat timing read -3.5 ps behind it. The ECO now
derates the views' hold checks by 1.15 while it repairs hold: 137 hold
buffers against r20's 99, and the worst flat hold across the boundary went
from -5.6 ps to +14.3 ps.

Own checks on r22: flat timing passes in all four sessions (setup +3.0 ps
at SS, hold +4.6 ps at FF, in `func` and shift); the scan chains flush at
both levels; the RTL four-state runs pass at both levels; the top's
netlist four-state run passes (run alone, since the partition's netlist
run stopped the target before it; the target now runs both); the
floorplan checks pass (21 of 21); the withdrawn-shape check passes on the
build and on every hand-off view; the memory map agrees with the RTL; the
hand-off wrote 35 files (`runs/r22_manifest.tsv`); the SLVT share is 9.2% in
the partition, 4.1% in the top and 8.9% in all.

Not met at the release, each then in `signoff/pending` with its figure:
the partition's netlist four-state run failed at cycle 3449 from
X-pessimism (fixed from commit 7c280cb; both netlists pass in r27, and the
row is gone); clock skew across the partition boundary (`clock_skew`, with
r27's figures); the partition's cell count (`partition_cells`). `make
signoff` on the release exits with status 2.

The flow steps that this closure added:

- Clock tree: the tree builder's branch nets drove leaf buffers across a
  partition, whose wire the router takes round it unbuffered (probe p13:
  514 ps at global routing). After the tree, its repair buffers are taken
  out, leaf buffers and registers that their driver reaches only across a
  partition move to the nearest net of the same tree on their side, and
  the clock nets are repaired again (r20: 27 sinks moved, none left).
- Route stage: driver wires capped at 120 um (r19 at 150 um left 352.9 ps
  after 148 um on the west edge).
- ECO: driver sizing judged at 300 ps; one buffer at the middle of the
  channel path for each load that sizing leaves over the limit (r20: one);
  a clock buffer of its own for each register over 40 um from its leaf
  driver (r20's first sign-off: 77.0 ps of clock slew at TT on three
  ring-clock registers 42 to 120 um from theirs); setup repaired with a
  margin, 5 ps from r21 and 15 ps from r27; hold repaired with the partition views' hold checks
  derated by 1.15, since the views carry no on-chip variation (r22).

The flow's own timing agrees with sign-off's to a picosecond or two. The
constraints set the port budgets against the mean register clock arrival,
and the ECO and the partition views read them again once the wires are
read. The ECO times the routed top from an extraction in a session of its
own, since extraction rewrites the wires it measures (OpenROAD bug report
"extract_parasitics corrupts the routing it measures").

Known weaknesses, besides the pending items:

- The top's scan stitch has hops across a partition (14 in r14, longest
  481 um; one hop of 930 um in p04), because the tour between leaf clock nets
  can strand its end far from the leaves it has left.
- The flow's global-route estimates read up to half the slew that sign-off
  reads on the channels' long wires (r18: 216 against 435 ps at the end of
  180 um of M5). The route stage caps every driver's wire at 120 um and
  repairs again on the new buffers' routes, and the ECO sizes up drivers and
  buffers what remains at the middle of its channel path; the estimates
  themselves are not corrected.
- The clock-tree stage moves leaf buffers off partition crossings to the
  nearest branch on their side, up to 261 um away and eight of them to a
  branch of the level above (r20). r20's one setup miss (-0.1 ps) launched
  through such a leaf, 218 ps after its capture clock; the ECO's setup
  margin took that bus to +3.0 ps in r22. The stage's move of
  registers off upper nets can still put a register up to 120 um from its
  leaf buffer; the ECO then gives it a buffer of its own.
- The roots of the gated clock trees sit far from their ICGx1 clock gates: at
  global routing of r16 up to 320 ps of slew at a root buffer's input.
- In every ECO on r16 (p10, p11) and in r19's the incremental route stopped
  with DRT-1231 on a scan enable pin of an unchanged register, and went on
  once the stage dropped that pin's net and routed it again; why the pin
  loses its access point is not known. r20's two ECOs, r21's and r22's routed
  without it.
- The route stage repairs the partition's design rules and setup on port
  budgets read before any wires, as the ECO did before this change; the
  partition still signs off.
- The partition's hold repair works on global-route estimates, which read
  up to 16 ps more hold than the extracted wires on r25's scan paths and
  put 104 ps on a port wire that extraction gave 57 ps. The partition has
  no ECO stage after detailed routing; a 25 ps hold margin stands in for
  one (r26: 3,945 hold buffers at the tree stage, against 2,754 at 15 ps
  in r20).
- OpenROAD's incremental global routing inside `repair_timing` can wrap an
  edge's usage below zero (GRT-0228). The route stage then routes the whole
  design globally and repairs again; p20 showed that path once, on the top.
- The partition's timing views carry no on-chip variation
  (`write_timing_model` leaves the derates out), and the release's hold
  checks include the delay of the data inputs' driving cell (2.5 to 2.9 ps
  at FF, probe p19). The top's sign-off times the partitions through these views
  as written. The ECO makes up for it by derating the views' hold checks
  by 1.15 during hold repair, a factor from one measured path (10.3% on
  r20's worst), not from each pin; flat timing is the check, and passes
  in r22 with +14.3 ps at the boundary. Setup through the views is kinder
  in the same way; flat setup across the boundary has 47.8 ps in r22. From
  r24 the views are written with every input undriven; views with the
  variation are not built.
- The release databases come from r22, whose stages before the top's ECO
  are r20's; a `make signoff` from a clean checkout of the release commit
  has not been run end to end. Its rebuild r23 gave r20's partition and
  r20's top through global routing, instance for instance, and was stopped
  in detailed routing.
- Clock skew across the partition boundary is over the specification's
  110 ps at SS at HEAD (pending row `clock_skew`), and flat timing fails on
  it. Flat timing's first figure, OpenSTA's `clk_skew`, holds the derates
  and the uncertainty and is printed only; the skew without derates, the
  figure the budget is for, is judged from commit aa9203e. Probe p24
  corrected p23's reading of the cause: the partition's data-pin registers
  see the clock 20.9 ps (not 63 to 73 ps) after its mean register at SS,
  and the top's registers at the partition pins spread over about 160 ps
  on the tree builder's leaves. Run r28's boundary clusters met the budget
  and failed sign-off on paths between clusters (OCV on about 470 ps of
  uncommon clock path each) and between clusters and the register tree
  (35 to 55 ps apart after routing); they are built and off.
- The ECO's sizing and slew buffers read the violators from the text of
  `report_check_types`; a line in another format is skipped, which would
  show as pins left over the limit rather than as an error.
- The interface gave the sticky-clear handshake as eight ring cycles; the
  RTL ends it after six, and the interface now says so. The benches test
  second clears at gaps of 3 to 7 ring cycles.

| target | specification | measured | run |
|---|---|---|---|
| iterations per symbol | at least 6 | 6 (top workload), 12 (partition workload) | bench, commit 53bcdcd; partition netlists r07; top on r22's final netlists |
| cycles from `sym_go` to last output bin | at most 8,920 | 7,618 (partition, 12 iterations) | bench, r07 |
| combine round trip | at most 11 cycles | 7, measured at the partition pins on the RTL and on the routed netlists; 7 derived | top bench with `-DPNC_PARTITION_PINS`, commit 3a0a536 (RTL); final netlists of r18 (top) and r17 (partition), commit b83d6f8; final netlists of r22, all eleven runs |
| partition setup slack at SS, routed, extracted | met | +24.0 ps (release: +9.9 ps) | r26, r27 (release: r07, r13, r14, r17, r20, r22) |
| partition hold slack at FF, routed, extracted | met | +13.8 ps (release: +3.1 ps) | r26, r27 (release: r07 to r22) |
| partition DRC, LVS, router violations | clean | clean, 0 router violations (the kit has no antenna rules) | r07, r26, r27 |
| partition static IR drop, every SRAM at 3 mW | at most 0.5% (its share of 3%) | 0.26% (release: 0.20%; estimates, typical SRAM model) | r26, r27 (release: r07) |
| partition clock slew at TT, port skew | 60 ps, 50 ps | 43.6 ps, 45.0 ps (release: 46.6 ps, 49.7 ps) | r26, r27 (release: r07) |
| partition cells | 24,000 planned | 51,959 from synthesis, 48,696 logic cells, 56,196 placed (release: 47,901, 43,649, 50,065), `LEAK_TAPS` = 1; pending | r26, r27 (release: r07) |
| partition utilization | 54% +-2 | not met: 57.0% (release: 55.0%); pending. Probe p25 (not in the repository): 56.1% at global routing with a 5 ps hold margin and no dummy loads | r26, r27, r28 (release: r07) |
| die rectangle | about 1.6 : 1 | 650.214 x 420.120 um, 1.55 : 1, frozen | r11 floorplan, commit 8c81460 |
| top setup and hold, routed, extracted | met | setup +18.0 ps at SS in `func`, +452.3 ps in shift; hold +5.8 ps at FF, +12.4 ps at TT (release r22: +3.0 ps, +4.6 ps; r27's first ECO: setup -1.4 ps) | r27 |
| flat timing across the hierarchy, SS and FF, both modes | met | setup +18.0 ps, hold +5.8 ps; across the partition boundary +147.9 ps setup, +9.9 ps hold (release r22: +3.0, +4.6; boundary +47.8, +14.3); from commit aa9203e the sessions also judge the boundary skew and fail on it (next row) | r27, commit 43049af |
| clock skew across the partition boundary, without derates | at most 110 ps at SS | not met: up to 160.0 ps at SS, 602 of 2,683 register paths over; 92.0 ps at FF, none over; pending. Met with the boundary clusters (56.7 ps at SS, 49.4 ps at FF; r28, commit 17f5113), whose top failed sign-off | r27, commit 43049af (release r22: 185.2 ps at SS) |
| top slew at SS | at most 320 ps | no pin over, worst 290.1 ps (release r22: 299.9 ps; r19: 2, 352.9 ps; r18: 27, 494.7 ps) | r27 |
| top clock slew at TT, port skew | 60 ps, 50 ps | 46.8 ps, 46.8 ps (release r22: 40.6 ps, 35.4 ps) | r27 |
| top static IR drop | at most 2.5% (its share of 3%) | 1.41% (estimate, typical SRAM model; release r22: 1.50%) | r27 |
| top DRC | clean | clean on the 568 sampled windows (r11: 55,017 V6 spacing markers) | r13, r15, r16, r18, r19, r20, r22, r27 |
| top channels | at most 12 um | widest 11.90 um (check_floorplan on the final top) | r13, r22, r27 |
| SLVT share | at most 32% | partition 8.1%, top 3.9%, in all 7.9% (final netlists; release r22: 9.2%, 4.1%, 8.9%) | r27 |
| mutants caught | 26 of 30, 14 of 20 control | partition 28, 16; top 26, 18 | commit 53bcdcd |
| line and branch coverage | 90% each | partition 99.8%, 99.1%; top 100%, 98.8% | r07; top with commit 34243f4 |
| withdrawn 256x128 SRAM in the build | none | none | `make check-withdrawn` |
| four-state runs of the final netlists | no control output unknown after reset | partition and top (with eight partition netlists) pass (release: the partition fails at cycle 3449) | r27; partition also r24 to r26 (release: r13 to r22) |

Figures that rest on the SRAM's typical-only timing and power model are
estimates: every path through an SRAM, the power and the IR drop. The
partition's figures are from its sign-off runs r07 (RTL of commit c3e8086,
stages of commit 8d52a0e), r13, r14, r17, r20 and r22, which gave the same
figures; its gate-level runs pass there. Rows that name r26 come from the
partition built at commit c3b635d and signed off with `--record` (commit
edc5943 holds its figures). Rows that name r27 come from the `make
signoff` of run r27 (commits f4443ff and 43049af, described under Status),
whose partition equals r26's; `runs/signoff.csv` holds its figures. Top
rows that name r22 are the release's (the `make signoff` of commit 54c07ca
on r20's earlier stages), on extracted wires.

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

Results depend on the thread count, so runs pin it: `NUM_CORES` sets it
for both levels' flow stages, and `CHAIN_CORES` and `TOP_CORES` set it for
one level (both default to `NUM_CORES`; `SIGNOFF_CORES` is the top's
sign-off run's). The partition of r26 was built with `make final-chain
abstract-chain NUM_CORES=8`. The release was built with these thread counts; a rebuild of
it from a clean checkout of the tag `v1.0`, with both release runs, is:

    make final-chain abstract-chain NUM_CORES=14
    make route-top NUM_CORES=12
    make signoff RUN=NAME NUM_CORES=9 SIGNOFF_CORES=10
    signoff run signoff/pnc_chain.toml --release --out build/signoff/pnc_chain_release
    signoff run signoff/pnc_top.toml --release --out build/signoff/pnc_top_release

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
