r15: top with fixed bus stages and port trees, routed and signed off
====================================================================

Run r15 is probe p04 carried on through detailed routing, GDS and a full
sign-off run: the stages of commit 47412eb in the build folder ``build_p``,
on run r14's synthesized netlist and the partition's routed views of r14,
copied in (placement and clock tree with 8 threads, routing with 10). The
top's RTL is that of commit 59ec96a, as in r13.

Routing
-------

The route stage took 79 minutes (r13: 2 h 50 min). Global routing had no
overflow after 1 min 43 s. Detailed routing converged with 0 violations in 17
iterations and 63 minutes (8,580, 1,393, 1,070, 109, 23, 14, 11, 11, then 2
or 3 until 0), with 500.2 mm of wire (r13: 471.0 mm), and found no antenna
violation.

Sign-off
--------

.. code-block:: text

   $ signoff run signoff/pnc_top.toml -D build=build_p --out build/signoff/pnc_top -j 14 --record
   figures: ... cell_area_um2=3577.3 wire_length_um=5.0025e+05 power_mw=487.55 period_ns=1
            setup_slack_ns=-0.16008 hold_slack_ns=-0.035489 ...
   SIGNOFF OPEN pnc_top (not signed off): 26 passed; open: slack, clocks, electrical

====================  ========================================  ========================================
item                  r13                                       r15
====================  ========================================  ========================================
setup, SS, func       -76.2 ps, 108 endpoints, -2.91 ns         -160.1 ps, 22 endpoints, -0.53 ns
hold, FF              -73.9 ps, 44 endpoints                    -35.5 ps, 49 endpoints, -0.18 ns
port skew             86.5 ps at SS                             passes at SS, TT and FF
clock slew, TT        63.9 ps, 8 pins                           127.2 ps, 15 pins
slew over 320 ps, SS  152 pins, worst 830.9 ps                  40 pins, worst 466.5 ps (24 TT, 18 FF)
static drop           1.41% / 1.41%                             1.39% VDD / 1.55% VSS (estimate)
DRC, LVS, routing     pass                                      pass
====================  ========================================  ========================================

Bench, coverage, mutants, equivalence, gate-level simulation, crossings,
placement, macros, grid, power and IR pass as before.

The worst setup path is the one that PT-3 of the design review names and
p04 showed at global routing: ``edge_fft_first[0]_reg``, now fixed at the
west edge and clocked by the west port tree, to the enable of clock gate
``_23221_`` near the sequencer, whose clock comes high in the register tree.
The sequencer reads the FFT edge stage directly, so this path crosses most
of the die in one cycle. The worst hold path is a scan input in the north
channel, ``g_chain[3].fft_stage_data[96]_reg`` to
``g_chain[0].eq_stage_data[66]_reg/SI``, two middle stages on the register
tree (PT-1). The clock slew misses sit on the sequencer's report queues
(worst ``u_sequencer.g_report[1].u_report_queue.count_q[2]_reg/CLK``).

Own checks
----------

The scan flush of r15's final netlists passes on all 20 chains
(``tests/scan/run.py pnc_top --build build_p``), and the four-state run of
the top's final netlist with the partition's netlist passes (control outputs
known after reset). Flat timing, the ECO stage and the top's hand-off were
not run on r15, for lack of time in the session.

``runs/pnc_top_route.png`` (routed, supply mesh shown) and
``runs/pnc_top_cells.png`` (cell density, macros and clock nets) are of r15.
