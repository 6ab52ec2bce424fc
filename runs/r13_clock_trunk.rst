r13: partition rebuilt, views with wires, top on a clock trunk
===============================================================

Run r13 rebuilt both levels on a new machine from the committed files (8
threads): the partition of RTL commit 164252c from synthesis to its views,
and the top of RTL commit 59ec96a with the stages of commits a5afc8a to
c31c968. Both dies are now fixed figures of the floorplan stages.

Partition
---------

The partition repeated run r09 exactly. Its sign-off run gave the same
figures as r07 and r09:

.. code-block:: text

   $ signoff run signoff/pnc_chain.toml --out build/signoff/pnc_chain -j 4 --record
   figures: ... synth_cells=47901 die_area_um2=24551 ... cell_area_um2=7308.1 wire_length_um=3.3488e+05
            power_mw=59.221 period_ns=1 setup_slack_ns=0.009929 hold_slack_ns=0.003089
   SIGNOFF PASS pnc_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The scan flush of its final netlist passes on all four chains. Its
four-state netlist run fails, as in r11 (pending row
``four_state_simulation``).

Its timing views had been written without wire delay. ``extract_parasitics``
alone does not feed the timer, so the clock insertion and the port arcs of
every view so far left out the routed wires. The views now read the extracted
parasitics back before the timing model is written. The mean register clock
arrival behind the partition's pin, which the views now write beside them:

======  =====================  ===================
corner  without wires (r09)    with wires (r13)
======  =====================  ===================
SS      387.8 ps               466.5 ps
TT      not written            333.4 ps
FF      not written            257.8 ps
======  =====================  ===================

Top clock tree
--------------

The tree now has a trunk of its own to the partitions and a register tree
delayed to match them (specification, "Clock distribution"). The plan was
reviewed before it was built (design review, CK-1 to CK-9), and two of the
findings changed it: every trunk run is buffered at least every 60 um, and
the arms to the partitions are built after the tree builder has run on the
whole clock, so that it still balances the gated registers.

Probe runs on a copy of the build, with the partition's views from its
clock-tree stage, compared the two trees on the same placement:

==============================  ====================  ==================
figure (clock-tree stage)       one tree (r12 way)    trunk (r13)
==============================  ====================  ==================
partition pins, SS              199 to 355 ps         equal by build
top register mean, late, SS     1,149 ps              979 ps
port registers after balance    1,068 to 1,273 ps     959 to 1,097 ps
hold buffers                    865, then stuck       2,730
worst hold after repair         -132.5 ps             +8.4 ps
==============================  ====================  ==================

In r13 itself, on the routed partition's views:

.. code-block:: text

   [INFO FLW-0771] Clock trunk: riser of 6 buffers from (287.2, 0.0) to (280.1, 210.1) um, 4 columns of partition pins held for the branches.
   [INFO FLW-0774] Clock trunk: 14 branch buffers to 8 partition pins.
   [INFO FLW-0772] Register tree delay at FF: 5 stages, registers 482.8, partition pins plus 257.8 gives 484.7, off by -1.9.
   [INFO FLW-0761] 537 port registers, clock arrivals 879.3 to 1017.2, mean of 4368 core_clk registers 917.6.
   [INFO RSZ-0032] Inserted 2804 hold buffers.

The port registers still spread from 38 ps before to 100 ps after the mean,
since the balance step only delays early ones. The picture of the tree
(``pnc_top_cts_cells.png``) shows why the late ones are late: the tree
builder put most of its buffers in the central channel, because its cluster
centres fall inside the partitions, and the leaf nets reach out from there to
the west and east strips.

The trunk and delay buffers were marked do-not-touch after the stage's last
global connection, so their supply pins were left logically unconnected
(ODB-0383 in the route stage). The final stage now lifts the mark around its
global connection, and the branch step connects the supplies before marking.

Scan stitch
-----------

The new stitch order at the top left 12 hops across a partition in 4,734
flops (chains 16 to 19: 3, 3, 5 and 1), longest 232 um. The path is built
on the leaf drivers' locations, and a leaf's flops can lie 20 um from its
driver, so a path that avoids the partitions between leaves can still cross
one between flops. This is open.

Global routing and repair
-------------------------

Global routing used 521.6 mm of wire (r12: 572 mm) with no overflow. The
route stage's repair, with the test controls free, added 1,512 buffers (r12:
2,037) and only 20 hold buffers for 340 violating endpoints:

.. code-block:: text

   [INFO RSZ-0046] Found 340 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   worst slack max -170.15
   worst slack min -87.94

The new report with the test controls held reads the same figures, so at
this stage the flow's functional figure and its repair figure agree. The
worst hold path ends on a scan input (``chain_fft_data[240]_reg/SI`` from
``g_chain[7].fft_stage_data[70]_reg``), which is timed in ``func`` as well.
With the test controls merely free, the flow times the shift paths at the
1 ns functional clock, and their setup stops hold repair from adding delay
to them. The top now repairs hold once in functional mode and once in shift
mode at 10 ns (commit after this run).

Detailed routing
----------------

Detailed routing converged with 0 violations after 43 iterations, in 2 h 50
min for the routing stage (470.99 mm of wire). The violations by iteration
were 10,809, 2,339, 1,956, 527, 351, 201 and 65, then 62 and 38 in the guide
tiles, and the last 37 (M3 shorts and spacing, three M5 end-of-line
keep-outs) took the stubborn-tile iterations from the 11th to the 43rd. Run
r12 had 869 after ten iterations, r11 14. Global routing used less wire and
the route stage added 525 fewer repair buffers than in r12, and the scan
enable's buffers were placed with the rest; which of these made the
difference was not separated. The router's memory rose to 33 GB in the
stubborn-tile iterations.

Sign-off
--------

``signoff run signoff/pnc_top.toml --out build/signoff/pnc_top -j 10 --record``
on the final database of r13 gave SIGNOFF FAIL with slack, clocks and
electrical open; crossings, ir and drc failed only because their pending
rows no longer had a miss under them, and those rows are removed:

==========================  ======================================  ======================================
item                        r11                                     r13
==========================  ======================================  ======================================
setup, SS, func             -195.1 ps, 158 endpoints                -76.2 ps, 108 endpoints, -2.91 ns
hold, FF                    -4.9 ps, 16 endpoints                   -73.9 ps, 44 endpoints (scan inputs)
static drop VDD / VSS       3.60% / 3.17%                           1.41% / 1.41% (estimate, typical SRAM)
port skew, SS               94.2 ps                                 86.5 ps
clock slew, TT              177.3 ps, 8 pins                        63.9 ps, 8 pins
slew over 320 ps, SS        239 pins, worst 922 ps                  152 pins, worst 830.9 ps
crossings                   137 unlisted                            pass
DRC                         55,017 V6.S markers                     pass (568 windows)
routing, LVS, equivalence   pass                                    pass
==========================  ======================================  ======================================

The worst setup path starts at one of the new bus-stage reset registers
(``g_chain[4].g_stage[1].u_eq_reset``), so each stage's reset still fans
out too far within its stage. The hold misses are the shift paths that the
route stage could not repair, as described above.

Flat timing (``make flat-timing``, routed netlists and sign-off parasitics
of both levels) fails at all four sessions: setup -257.5 ps at SS in func
(276 endpoints, worst ``chain_fft_data[238]_reg`` to
``u_chain7/fft_data_q[14]_reg``, a path that the top alone reads through the
partition's view), hold -12.6 ps at SS (2 endpoints) and -73.9 ps at FF (25
endpoints, the same scan input as the top alone). r11 read -282.5 ps and
-64.7 ps on 202 endpoints. The flat clock latency on ``core_clk`` runs from
671.5 to 1,112.6 ps, most of the spread inside the partitions.

The scan flush of the top's final netlist passes on all 20 chains.

ECO
---

``make eco-top`` on r13's routed database with the sign-off run's SS and FF
parasitics first read exactly the sign-off figures (-76.18 ps setup and
-73.89 ps hold), so the flow's timing agrees with sign-off's once both use
the same parasitics. The earlier disagreement (r12: -4.1 ps in the stage,
-126 ps in a separate session) came from runs on different estimates and
was not traced further. The ECO left setup unrepaired (RSZ-0062), inserted
205 hold buffers for 171 endpoints in func with some left inside the margin,
found no hold miss in shift, and chose 594 nets to route again. It was then
killed by the kernel for memory (11 GB), run beside the sign-off run, before
its detailed routing. It was not run again in this run.
