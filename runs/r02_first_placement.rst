r02: first placement of both levels
===================================

The whole RTL was synthesized with ORFS (SS corner, RVT flops, LVT and SLVT
logic, no full-adder cells, clock gates inferred from register enables) and
placed by the project's own floorplan and placement stages, with every flop
swapped for its scan twin. Timing is at SS with 5% derates and 30 ps
uncertainty, ideal clocks, after placement and ``repair_design``.

=====================  =============  =============
figure                 pnc_chain      pnc_top
=====================  =============  =============
cells after synthesis  48,414         13,666
flip-flops             6,917          4,073
inferred clock gates   115            17
die, um                105.6 x 237.1  562.5 x 510.0
utilization            53.1%          71.7%
setup WNS, ps          +164.3         -75.8
setup TNS, ps          0              -165.1
=====================  =============  =============

The partition's worst path runs inside the solve unit's register file:

.. code-block:: text

   Startpoint: u_solve.u_post.pair[0]_reg
   Endpoint: u_solve.g_cell[9].part_i[4]_reg
     25   22.2  145.7   83.4  518.1 ^ place2202/Y (BUFx2_ASAP7_75t_L)
     20   13.6  109.4  110.4  628.4 ^ _63074_/Y (AND2x2_ASAP7_75t_R)

The top's worst paths end in the combiner's column sums:

.. code-block:: text

   u_combiner.column_i_q[16]_reg/D (SDFHx1_ASAP7_75t_R)  896.71  972.52  -75.81 (VIOLATED)
   u_combiner.column_q_q[66]_reg/D (SDFHx1_ASAP7_75t_R)  882.68  944.56  -61.89 (VIOLATED)

Diagnosis. The column sum takes the estimate from the partition pin, gates
it with the combine mask and the valid, and adds two 17-bit values in one
cycle; the mask register sits far from the combiner and drives 34 gates
through a buffer tree, and the adder maps to a chain of majority cells. The
round trip has five cycles in reserve, so one more register stage (masked
estimates registered under each column) costs no target.

Not done in this run: timing repair after placement, the clock tree, and any
hold analysis. The top's 16 slew violations (worst 349 ps against 320 ps) sit
on the long nets from the partitions to the central channel.
