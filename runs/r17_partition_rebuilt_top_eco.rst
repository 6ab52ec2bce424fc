r17: partition rebuilt from a clean clone, and the top's ECO stage on r16
=========================================================================

Run r17 rebuilds the partition from a clean clone of commit 324d518 in a
build area of its own, and probes p10 to p12 take the top's ECO stage
through detailed routing on run r16's routed database. The partition inputs
of 324d518 are those of every later commit of this session.

Partition, r17
--------------

.. code-block:: text

   $ make final-chain abstract-chain NUM_CORES=6
   $ signoff run signoff/pnc_chain.toml -j 5

SIGNOFF PASS, 29 passed. Every figure equals r14's: setup +9.9 ps at SS,
hold +3.1 ps at FF, 0 router violations, DRC and LVS clean, static drop
0.196% (estimate, typical SRAM model), clock slew 46.6 ps, port skew
49.7 ps, 50,065 placed cells, 334,878 um of wire and 533,111 vias. The
routing passes read 14,051, 2,235 and 1,398 violations, as in r14. The
timing views, the abstract, the clock latencies and the final netlist are
identical to r14's, so the clock-tree stage of commit b786993 builds the
partition's tree as before (its two new options are off there), and the
top of r16 was built on the views that a clean build gives. The run was
made without ``--record``, so ``runs/signoff.csv`` still holds r14's equal
figures.

Hold disagreement
-----------------

The flow read -29.3 ps of hold at FF on r16 with the sign-off run's own
parasitics, where sign-off read -12.4 ps on the same endpoint
(``scan_in[18]`` into ``u_combiner.g_column[2].top_q[1]_reg/SI``). The
required times agree (573.7 ps); the arrival differs by the input delay,
427.3 ps in the flow against 444.1 ps in sign-off. The constraints set the
scan port budgets against the mean register clock arrival, and the flow
read them before the parasitics, so the timer took that mean without wires.
Loading one corner or two gave the same -29.3 ps, so the corners were not
the cause. The ECO stage and the partition views now read the constraints
again once the wires are read; the ECO then reads +17.51 ps of setup and
-14.06 ps of hold on r16, against +17.5 and -12.4 ps in sign-off.

Extraction in the routing session
---------------------------------

The ECO stage first extracted r16's wires in its own session and routed
after. The first routing pass then read 58,239 violations at a tenth of the
die and 662,379 at nine tenths, against 119 at a tenth when the same
session read a parasitics file. Extraction re-encodes the wires that it
measures, and not always to the same shapes (OpenROAD bug report
"extract_parasitics corrupts the routing it measures"). Extraction is now a
stage of its own (``flow/scripts/extract.tcl``) that never saves the
database. The final stage already saved its database before extracting.

Probes on r16
-------------

=====  ==========================================  ======================  ================
probe  ECO                                         routing                 result
=====  ==========================================  ======================  ================
p10    slew repair (23 buffers, 26 nets), hold at  1,188 violations left   stopped
       15 ps (184 buffers), nets beside new cells  after 64 passes
       routed again (576 nets)
p11    hold at 5 ps (25 buffers), no slew repair   55 violations left      hold met in
       (50 nets)                                   after 64 passes         sign-off (r18)
p12    as p11, then every signal wire dropped and  stopped at three        not judged
       routed again on the kept guides             tenths of the first
                                                   pass
=====  ==========================================  ======================  ================

In p10 and p11 detailed routing stopped once with DRT-1231 on
``g_chain[1].eq_stage_data[38]_reg/SE``, six tenths into the first pass,
a scan enable pin of an unchanged register beside which p10 had placed no
new cell. The stage then drops that pin's net (the scan enable net
``net13170``) and routes again, as it did in both. The scan enable net
spans the die: p11's first pass read 55 violations at six tenths before the
stop and 7,644 at its end after it (p10: 1,188 and 8,897).

p10's violations sat on the nets of the slew repair's new buffers: BUFx2
cells in the central channel near y = 214 um driving the BUFx16f repeaters
of the route stage in the middle vertical channel, up to 200 um away
(``net18019`` alone had 122 markers). The slew repair is left out of the
ECO since then (``eco_repair_design 0``).

p11 ended with 55 violations, mostly M2 spacing: on the west-edge FFT port
nets that took hold buffers (``fft_data[29]``, ``fft_data[94]``), and on
the gated clock nets of the east strip beside the supply rails. Its sign-off
(``signoff run signoff/pnc_top.toml --only parasitics,slack,electrical,clocks,routing,corners``)
read hold met at every corner and mode: +3.1 ps at FF, +10.6 ps at TT,
+22.3 ps at SS (r16: -12.4 ps at FF, -6.9 ps at TT). Slew was unchanged
(27 pins over 320 ps at SS, worst 494.7 ps at ``wire13623/A``), as the
ECO no longer repairs it. Clocks pass.

p12 was stopped a third into its first routing pass (2,360 violations at
three tenths) to give r18's sign-off the cores, so the whole-level reroute
is not judged, and the stage is back to the incremental route.

Top, r18
--------

Run r18 is p11's database taken to GDS (``make final-top``) and signed off
in full, from a worktree of commit 5f4ee62, whose RTL matches r16's netlist
(the sequencer's flag register has had new names since ecac9e9):

.. code-block:: text

   $ signoff run signoff/pnc_top.toml -j 14 --record
   SIGNOFF OPEN pnc_top (not signed off): 28 passed; open: electrical

====================  ========================================  ========================================
item                  r16                                       r18
====================  ========================================  ========================================
setup, SS             +17.5 ps                                  +1.0 ps
hold, FF              -12.4 ps, 4 endpoints                     +3.1 ps
hold, TT              -6.9 ps, 1 endpoint                       +10.6 ps
slew over 320 ps      26 pins at SS, worst 495.4 ps             27 pins at SS, worst 494.7 ps
clock slew, TT        50.8 ps                                   52.0 ps
static drop           1.58% VDD, 1.86% VSS                      1.58% VDD, 1.87% VSS
cell area             3,544.8 um2                               3,546.6 um2
====================  ========================================  ========================================

Slack passes in both modes at SS, TT and FF. DRC (51 minutes, on the
deck's sampled windows), LVS, routing, bench, mutants, coverage,
equivalence, gate-level simulation, crossings, clocks, placement, grid,
power and the static drop (an estimate on the typical SRAM model) pass. The
pending row for the top's slack is removed. The hold buffers cost setup on
the paths they lengthen, from +17.5 to +1.0 ps at SS; the ECO checks setup
before it adds a buffer, but only on its own estimate of the new wires.

Own checks on r18
-----------------

* Flat timing (``make flat-timing``, r18's top and r14's partition with
  their sign-off parasitics, 23 minutes): hold passes at FF in func and
  shift (+0.6 ps; r16 -7.9 ps), shift passes at SS, and func at SS fails
  setup by 19.5 ps on one endpoint, the ``fft_frame`` port into
  ``u_frame_edge.data_out_reg`` (r16 -15.6 ps). The top alone meets that
  path. The difference has not been traced.
* Scan flush of both levels' final netlists: every chain passes (20 at the
  top).
* Four-state runs of the final netlists: the top with the partition's
  netlist passes; the partition's netlist fails at cycle 3449 as before
  (pending row ``four_state_simulation``).

* ``make check-withdrawn``: passes, 1,159 files and the cells of 628 GDS in
  the build area, none naming the withdrawn macro.
* ``make check-floorplan`` on both final databases: 21 passed, 0 failed.

* ``make handoff-top RUN=r18``: the top's 17 views, after a fix to the
  hand-off session, which took the reference register's clock arrival
  before the timer had brought the arrivals up to date and found none at
  the top (the partition's hand-off had passed that way). The written SDC
  gives the same port slacks as the project's, within 0.1 ps.

Not run: a clean ``make signoff`` of both levels, which would take about six
hours with the ECO.

``runs/pnc_top_cells.png`` is of r18 (cell density, macros and clock nets,
supply grid hidden); ``runs/pnc_top_route.png`` is still r16's, which
differs from r18 by the ECO's 25 hold buffers.
