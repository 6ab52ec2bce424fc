r24 to r26: reset gates in the partition, and what its sign-off asked for
=========================================================================

The partition's netlist four-state run had failed at cycle 3449 since run
r13, with ``scan_out[0]`` unknown. ABC merges each synchronous reset into
the register's next-state logic, and for ``u_solve.iteration[1]_reg`` it
built NOR2(a, b) with a = ``iteration[1]`` and b = NOT ``iteration[1]`` in
reset: 0 for either value of the register, and X in a simulation that
starts from X. No RTL form holds that structure, so the fix is in the
synthesis map (commit 7c280cb). With ``SYNTH_RESET_GATE_CELLS = 1`` the
partition's map puts each synchronous reset behind an AND2 (reset to 0) or
OR2 (reset to 1) library cell ahead of the next-state logic, which ABC
cannot see through. The top keeps the merged reset; synthesized with the
new map file and r23's partition views, its netlist is the same as r23's
apart from the source paths in its attributes.

The same commit writes the partition's timing views with every input
undriven, so that no BUFx2 delay is folded into the views' arcs (probe p19
had measured 2.5 to 2.9 ps on the hold checks).

The check on a bad input
------------------------

Both synthesized netlists were put through ``tests/four_state/run.py
pnc_chain --netlist``:

===========================  =============  ==============================================
netlist                      cells (Yosys)  four-state run
===========================  =============  ==============================================
r23, merged resets           47,909         FAIL at cycle 3454: ``eq_valid``, ``proc_done``
                                            and ``phase_est_valid`` unknown
r24, reset gate cells        51,967         PASS, control outputs known for 7,668 cycles
===========================  =============  ==============================================

Of the partition's 6,742 flops, 6,706 have a synchronous reset, so the map
adds nearly one gate a flop: 4,058 cells and 306 um2 net of what ABC
saved (12,273 against 11,967 um2). Placed at 3 threads before run r24, the
partition's cells fill 55% of the core (r20: 53%), and the worst setup path
with ideal clocks has 120.7 ps at SS against 163.6 ps for r23's placed
database; each reset
gate sits in the register's input path (34 ps for an AND2x2 at SS).

Run r24
-------

``make final-chain abstract-chain NUM_CORES=14`` and ``make route-top
NUM_CORES=14``, to be followed by ``make signoff``, in a work tree of
commit 7c280cb with an empty build area (the platform folder copied from
r23's). The top's routing failed, so ``make signoff`` did not run.

The partition: clock tree +0.37 ps setup and +15.04 ps hold in the flow,
detailed routing with 0 violations, +1.82 ps setup and +15.03 ps hold at
global routing. Clock insertion behind the pin (mean register arrival)
440.0 ps at SS and 245.3 ps at FF, against r20's 466.5 and 257.8 ps. Its
final netlist passes the four-state run (177 s).

A sign-off run of the partition without ``--record``, one job, started
beside the top's build and stopped after its power check when r25 began,
had failed two checks; the others that had run passed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
   FAIL  slack        30 of 36 items passed
   hold/func/SS  -0.0281 ns  scan_in[3] to u_solve.u_post.u_lane1.held[11]_reg/SI
   hold/func/TT  -0.0162 ns, hold/func/FF -0.0063 ns, the same path

``scan_in[3]`` went straight to the first flop of its chain. Port buffering
at placement passes over the four ``scan_in`` ports, which have no load
until the chains are stitched, so in r20 and r22 each of them had been
buffered only by hold repair (``hold7271`` on ``scan_in[3]`` in r22, with
+24.2 ps of hold at SS). Timed with the flow's global-route estimates on
r24's database after global routing, the path read +25.0 ps at SS: the
estimate put 104.0 ps on the port's wire, where the extracted wire of the
final database gave 57.3 ps (and -31.6 ps of hold in the flow's own timing,
near sign-off's -28.1 ps). Hold repair therefore left it, and
sign-off's ``port_buffers`` item found a port that meets logic unbuffered.
Commit becf8af makes the scan stitch buffer each ``scan_in`` port that has
no buffer (a BUFx2 at the pin, legalized with the tree buffers).

The top's synthesis, floorplan, placement and clock tree ran. Its route
stage stopped in the second repair round, inside ``repair_timing -setup``:

.. code-block:: text

   [INFO RSZ-0032] Inserted 598 hold buffers.
   Repair round 1 on the incremental routes: 30 cells added
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (493, 407) usage=65535 limit=3300

A usage of 65535 is a count that went below zero, as in OpenROAD issue
"grt: routing congestion with 3D edge usage underflow" (incremental global
routing inside ``repair_timing``). r20's route stage, with r20's views,
never met it. The first hold repair added 598 buffers where r20 added 314:
the global-route hold miss was -80.9 ps on ``g_chain[0].fft_stage_data``
registers (r20: -10.7 ps), and the clock-tree stage moved 25 leaf buffers
off partition crossings, several onto the nets of the balance stages, up
to 264.7 um away. r24 has no top database beyond the clock tree.

Probe p20 ran r24's top route stage again from the same clock-tree
database and views, at 7 threads, with the setup repair wrapped so that
it routes the whole design globally and repairs once more after such an
error. The stage's figures before the error repeated r24's exactly
(-212.58 ps and -80.88 ps at global routing, 598 hold buffers), the
error came at the same edge, and the stage went on:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (493, 407) usage=65535 limit=3300
   [WARNING FLW-0799] Setup repair stopped: GRT-0228. Routing the design globally again.
   [INFO RSZ-0032] Inserted 52 hold buffers.
   Repair round 2 on the incremental routes: 65 cells added

The stage ended in 4,173 s at 7 threads with 0 router violations and no
antenna violation; at the end of global routing it read -63.6 ps of setup
and +15.0 ps of hold (r20: -18.1 ps and +15.0 ps). The top's extraction
and ECO stages then ran on that database as they stand at commit becf8af.
On the ECO's own extraction the top read -24.5 ps of setup and -12.6 ps of
hold; the ECO sized 26 slew drivers, added one slew buffer, four clock
buffers for far registers and 38 hold buffers, resized 12 cells for setup,
and ended at +8.3 ps of setup and +5.2 ps of hold on that extraction,
routed with 0 violations (2,223 s). p20 was not signed off: its partition
views are r24's, which r26 has since replaced.

Run r25
-------

r25 reruns the partition from its floorplan at commit becf8af (the stamp
of every partition stage after synthesis covers ``scan.tcl``), with
``NUM_CORES=14``. Each of the four ``scan_in`` ports got its buffer
(FLW-0754). Detailed routing ended with 0 violations; clock insertion
behind the pin 439.6 ps at SS, 315.3 ps at TT and 245.0 ps at FF. The final
netlist passes the four-state run (177 s).

``signoff run signoff/pnc_chain.toml -j 8`` (no ``--record``) on r25:
SIGNOFF FAIL, 25 checks passed, among them DRC, LVS, static drop, routing,
equivalence, crossings, the bench, gate-level runs, mutants and coverage.
The ``port_buffers`` item passed. Four checks failed:

=========== =========================================================================
check       miss
=========== =========================================================================
slack       hold -0.6 ps at FF in both modes, on a scan hop from
            ``u_compensator.filter_rows[63]_reg`` to ``u_solve.u_post.u_lane3.shifted[11]_reg/SI``
            (hold at SS +19.5 ps, setup at SS +32.4 ps)
clocks      clock slew 68.4 ps at TT (limit 60 ps) at ``u_compensator.word_down_reg/CLK``
            and two leaf buffer inputs on the same net: the tree builder hung the
            register on a third-level net, 70 um from its driver
electrical  slew 320.07 ps at FF (limit 320 ps) on three loads of ``net3172``, a logic
            net of 92 loads behind a BUFx10 that placement's repair inserted
record      cell area 7,634.8 um2, setup slack and synthesized cells differ from the
            recorded r22 figures; the run was made without ``--record``
=========== =========================================================================

Commit c3b635d answers the three design misses in the partition's flow.
The tree stage gives each register more than 40 um from the driver of its
clock net a BUFx4 of its own, fed from the net above (the step the top's
ECO already had, moved into the clock procedures). The route stage repairs
with a 10% slew margin. The hold margin goes from 15 to 25 ps, since the
flow's global-route estimates had read that scan hop at 15 ps or more.

Run r26
-------

r26 builds the partition from synthesis at commit c3b635d with
``make final-chain abstract-chain NUM_CORES=8`` (probe p20 had the other
seven cores), then ``signoff run signoff/pnc_chain.toml -j 8 --record``.
The tree stage gave 13 registers a clock buffer of their own (41 to 71 um
from their clock driver, ``u_compensator.word_down_reg`` at 71.0 um).
Hold repair at the tree stage added 3,945 buffers with the 25 ps margin
(r20: 2,754 at 15 ps), and the route stage 80 more. Detailed routing ended
with 0 violations. Clock insertion behind the pin 442.1 ps at SS, 317.0 ps
at TT and 246.3 ps at FF. The final netlist passes the four-state run
(158 s). The route stage's recovery from GRT-0228 (commit 92375f3) came
after r26's route stage, which met no such error.

``signoff run signoff/pnc_chain.toml``: **SIGNOFF PASS**, 28 checks passed.

=====================================  ==================  ==================
figure                                 r22 (release)       r26
=====================================  ==================  ==================
cells from synthesis                   47,901              51,959
logic cells, buffers and ties aside    43,649              48,696
cell area                              7,308.1 um2         7,769.3 um2
utilization                            55.0%               57.0%
setup slack, SS                        +9.9 ps             +24.0 ps
hold slack, FF                         +3.1 ps             +13.8 ps
hold slack, SS                         +24.2 ps            +35.8 ps
clock slew, TT                         46.6 ps             43.6 ps
port skew, SS                          49.7 ps             45.0 ps
static drop (estimate)                 0.20%               0.26% (VSS)
power (estimate)                       59.2 mW             59.7 mW
router violations, DRC, LVS            0, clean, clean     0, clean, clean
netlist four-state run                 FAIL, cycle 3449    PASS
=====================================  ==================  ==================

The logic cells now pass the 48,000 that the limits give as planned
(twice the plan's 24,000); the sign-off's cell check allows 72,000.
``signoff run signoff/pnc_chain.toml --release`` with ``runs/signoff.csv``
holding r26's figures (commit edc5943): SIGNOFF PASS, 29 checks passed.

Probe p21: the top on r26's partition, to global routing
---------------------------------------------------------

With r26's views in the same build area, ``make route-top NUM_CORES=7`` at
commit 7fdf5c3 built the top from synthesis and was stopped in the first
pass of detailed routing, after its global-route database was saved. The
recovery from GRT-0228 was taken twice, once in each repair round. At the
end of global routing and its repairs:

==========================================  ==============  ==============
figure                                      r20             p21
==========================================  ==============  ==============
setup at global routing, before repair      -223.0 ps       -236.5 ps
hold at global routing, before repair       -10.7 ps        -10.8 ps
hold buffers, first repair                  314             21
setup after the repair rounds               -18.1 ps        +1.3 ps
hold after the repair rounds                +15.0 ps        +15.2 ps
==========================================  ==============  ==============

So on r26's views the top starts from r20's hold, where r24's views gave
-80.9 ps and 598 hold buffers. r24's and r26's partitions differ in the
clock tree (13 far-register buffers), the hold margin and the scan_in
buffers; which of them made the difference was not traced. Why p21's first
hold repair needed only 21 buffers against r20's 314 was not traced
either. p21 has no figure after detailed routing.

Not done
--------

The top has not been built on r26's partition. Its rebuild (synthesis to
sign-off, about three hours of flow and one of sign-off) did not fit in
this session after r26, so no ``make signoff`` of both levels has run at
these commits, and the release databases of r22 remain the signed-off
design. Flat timing and the top's netlist four-state run with r26's
partition netlist were not run. The next step is ``make signoff`` of both
levels from a clean checkout, which builds r26's partition again and the
top on it (p21 shows the top reaching global routing with +1.3 ps).
