r29: the partition with the scaled image fit, and scan_in's register in the port skew
=====================================================================================

Run r29 is ``make signoff RUN=r29 CHAIN_CORES=12 TOP_CORES=10
SIGNOFF_CORES=10`` on a clean clone of commit 052bcc0 with an empty build
area, on a new machine. Commit 36211ec scales the solve unit's t, g and
image terms with the pilot level (specification, Solve), which adds a
shifter for T and G in the conversion, a variable rounding bias in the four
multipliers and a full-width pair sum in the product rounding.

The partition
-------------

Synthesis gave 54,427 cells (r27: 51,959). Placement took 379 s, the clock
tree 146 s with 4,092 hold buffers, and the route stage 2,285 s at 24.2 GB
peak. After the route stage's repairs the estimates read +0.9 ps of setup
and +25.0 ps of hold, and detailed routing ended with 0 violations.

``signoff run signoff/pnc_chain.toml -j 5 --record``: SIGNOFF FAIL, 27
checks passed, one failed:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 629 s
           fail port_skew/func/SS/core_clk: 0.057021 ns (at most 0.05), u_compensator.g_tap[2].u_first.g_digit[7].double_reg/CLK at 0.4401, mean 0.4972; 2 of 197 port registers over

Every other check passed, the netlist benches, DRC, IR and power among
them. Figures from the run (not recorded in the repository):

==========================  ==============  ==============
figure                      r27             r29
==========================  ==============  ==============
cells from synthesis        51,959          54,419
cell area                   7,769.3 um2     8,038.9 um2
setup slack at SS           +24.0 ps        +1.1 ps
hold slack                  +13.8 ps        +18.8 ps
power                       59.7 mW         59.8 mW
wire length                 338,222 um      369,070 um
port skew at SS             45.0 ps         57.0 ps
==========================  ==============  ==============

Cause of the port skew. The register that misses is the first flop of scan
chain 1, whose SI is driven by ``scan_in[1]``, so sign-off counts it among
the port registers. The stitch ended every chain on a flop of the ungated
register tree, for ``scan_out``, but started a chain on whatever flop the
tour reached first, here one behind the compensator's clock gate, which
sees the clock 57.1 ps before the port registers' mean. r27's stitch
happened to start every chain on an ungated flop. Fix (commit ea8ef93):
the stitch moves the first ungated flop that is no synchronizer stage to
the head of each chain, as it does for the tail.

Setup. The worst sign-off paths run from ``beta`` and ``tap_w`` into the
compensator's image and filter multipliers (+1.1 ps, +8.0 ps, +9.4 ps),
paths that the change does not touch; the route stage repairs setup to 0 on
its estimates, which agreed with sign-off to 0.2 ps. The partition has no
ECO stage after detailed routing, so the route stage now repairs setup with
a 10 ps margin in the partition (commit 849cd87).

The top had reached its route stage when the run was stopped, since the
partition had to be built again; run r30 continues from the partition's
synthesis.
