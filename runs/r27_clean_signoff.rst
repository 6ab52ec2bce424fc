r27: make signoff of both levels from a clean clone, on the reset-gated partition
================================================================================

Run r27 is ``make signoff RUN=r27 CHAIN_CORES=8 TOP_CORES=10
SIGNOFF_CORES=10`` on a clean clone of commit f4443ff with an empty build
area: both levels from synthesis, the sign-off command on each with
``--record``, then the own checks and the hand-off. Commit f4443ff adds
``CHAIN_CORES`` and ``TOP_CORES`` to the Makefile, so that the partition
runs at the 8 threads of r26 and the top at 10; its flow inputs are those
of commit 326d624. The partition is the one of runs r24 to r26 (reset gate
cells, far-register clock buffers, 25 ps hold margin); the top had not been
built on it before.

The partition
-------------

Synthesis, placement and the clock tree repeated r26 (the synthesized
netlist is the same apart from source paths, the legalized HPWL is the
same 250,792.7 um), detailed routing ended with 0 violations (2,802 s,
22.0 GB peak), and the three timing views, the abstract and the latency
files came out byte for byte equal to r26's. So r27's partition is r26's,
rebuilt from a clean clone.

``signoff run signoff/pnc_chain.toml -j 5 --record``, run by ``make
signoff`` while the top was built: SIGNOFF PASS, 28 checks passed; its
figures equal r26's (setup +24.0 ps, hold +13.8 ps, 7,769.3 um2 of cells,
51,959 cells from synthesis, 59.7 mW), so ``runs/signoff.csv`` did not
change for the partition. ``signoff run signoff/pnc_chain.toml --release
-j 4``: SIGNOFF PASS, 29 checks passed.

TOP

Probes beside the run
---------------------

p22 was the top's flow of f4443ff on r26's views in the r24 work tree at
10 threads, started an hour ahead of r27's top as a forecast. It was
stopped during global routing, because its detailed routing would have
run beside r27's partition routing (22 GB) and then r27's top routing,
more than the machine's 47 GB.

p23 read the clock arrivals at both ends of the paths across the partition
boundary, on r22's databases at SS, to find the cause of the pending
``clock_skew`` row:

- The figure that flat timing printed, OpenSTA's ``clk_skew`` of each
  path, holds the late derate on the launch clock and the early derate on
  the capture clock (5% each), less the common path, and the clock
  uncertainty. The specification's 110 ps is the skew alone, with the
  derates on top. Commit 91c1548 makes flat timing print the skew again
  with every derate at 1. On r22's databases: at SS the launch register is
  later by up to 185.2 ps (``u_chain4/eq_data[31]_reg`` to
  ``g_chain[4].eq_stage_data[65]_reg``) and earlier by up to 172.5 ps
  (``g_column[0].u_column_reset.data_in_reg`` to
  ``u_chain4/phase_common_data_q[19]_reg``), 948 of 2,711 register paths
  over 110 ps; at FF 99.4 and 96.7 ps, none over. With the derates the
  figures were 304.6 and -320.3 ps at SS.
- The partition's 189 port registers (those one path away from a data
  port) see the clock after the partition's mean register arrival: in a
  session of r22's routed partition at SS with its own constraints, 567.1
  to 617.3 ps, mean 598.2 ps, against a mean of 525.2 ps over all
  registers (73 ps later); r27's partition: 531.8 to 585.2 ps, mean
  561.9 ps, against 499.0 ps (63 ps later). The sign-off's port skew
  figure for r27's partition is 45.0 ps, less than that offset, so it does
  not measure the offset from the mean over all registers.
- The top balances its registers to the partition pin plus the
  partition's mean register latency from the views: 413.5 ps plus 466.5 ps
  in r22, 880.0 ps at SS. In a session of r22's routed top at SS, the top
  registers at the other end of the partitions' data ports see the clock
  at 779.7 to 937.8 ps, by group from a mean of 837.3 ps (the equalizer
  stage registers) to 894.2 ps.

So the top's registers at the boundary sit about 100 ps before the
partition's port registers on average, and their own spread of about
160 ps adds to that. Closing the row needs the partition's views to carry
the mean latency of its port registers, the top's port registers balanced
to it, and their spread narrowed; that is a rebuild of the top from its
clock tree, not made here.
