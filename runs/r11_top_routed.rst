r11: top routed, GDS and first full sign-off run
================================================

The top of RTL commit 164252c was built by the stages of commit 8c81460 (8
threads) on the partition views of run r09, routed with 0 router violations
after 13 iterations (500.4 mm of wire, 2 h 14 min for the routing stage),
filled and streamed to GDS. ``signoff run signoff/pnc_top.toml`` in full gave
SIGNOFF FAIL: setup -195.1 ps at SS, hold -4.9 ps at FF, static drop 3.60%,
55,017 V6 spacing markers in the top's M6 to M7 via arrays, port skew
94.2 ps, 239 slew misses. Bench, mutants, coverage, equivalence, gate-level
simulation, LVS, routing and placement passed. The scan flush of all 20
chains of the final netlist passes, the SLVT share is 4.4% (top) and 8.9% in
all, and flat timing reads -282.5 ps setup and -64.7 ps hold. Every miss is
in ``signoff/pending``. An ECO of the routed top on the sign-off parasitics
(repair to -139 ps, 155 hold buffers) did not finish routing in this run.

.. image:: pnc_top_route.png
