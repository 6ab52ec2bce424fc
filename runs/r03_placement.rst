r03: placement with the registered combiner stage
=================================================

Changes since r02: the combiner registers each estimate, gated by its valid
and the combine mask, before the column sums (one more cycle in the round
trip, now 7 of 11); the partition control no longer uses integer-indexed
loops (runs/m01); explicit clock gates in the packer, the symbol buffer, the
partition control and the pilot stores became enables; the placement stage
connects the repair buffers' supplies and checks them (runs/p01).

=========================  =============  =============
figure                     pnc_chain      pnc_top
=========================  =============  =============
cells after synthesis      48,616         13,469
flip-flops, all scan       6,915          4,329
die, um                    105.6 x 235.2  562.5 x 506.3
utilization                53.0%          71.6%
setup WNS, ps              +131.9         +36.1
setup TNS, ps              0              0
=========================  =============  =============

.. code-block:: text

   design pnc_top, SS corner, func mode, placed with ideal clocks
   instances 36318, flops 4329, scan flops 4329, clock gates 17
   cell area 3208.7 um2, macro area 198716.8 um2, core 281869.2 um2, utilization 71.6%
   setup WNS 36.1 ps, TNS 0.0 ps

``make early`` gave SIGNOFF PARTIAL at both levels with lock, placement,
constrained, exceptions and sdc passing; ``make check`` passed all 15
floorplan and scan items and found no reference to the withdrawn SRAM.

The partition's worst path stays in the solve unit's register file
(``u_solve.u_post.pair[0]_reg`` to ``u_solve.g_cell[10].part_i[15]_reg``).
At the top, 12 slew violations remain after the second ``repair_design``, on
the nets between the partitions and the central channel. Not run: timing
repair after placement, clock trees, hold, routing.

The project's own checks were each seen to fail on a planted fault:
``scripts/check_withdrawn.sh`` on a folder holding a copy of the withdrawn
SRAM's Liberty and a netlist naming it ("FAIL 2 of 2 files", exit 1), and
``scripts/check_floorplan.tcl`` on a copy of the placed partition with one
SRAM turned to R0 ("FAIL ... u_buf_h0_s0_b0.u_ram (R0)", exit 1). The
placement checks' planted faults are in runs/p01.
