r30: scan chains started on ungated flops, and a scan end still off the port mean
=================================================================================

Run r30 is ``make signoff RUN=r30 CHAIN_CORES=12 TOP_CORES=10
SIGNOFF_CORES=10`` on a clean clone of commit 849cd87 with r29's
synthesized partition (its inputs are unchanged): the stitch starts every
chain on a flop of the ungated register tree (commit ea8ef93), and the
partition's route stage repairs setup with a 10 ps margin (commit 849cd87).

The partition's route stage took 2,041 s at 23.8 GB peak and read +11.2 ps
of setup and +25.0 ps of hold on its estimates after repair; 0 router
violations. ``signoff run signoff/pnc_chain.toml -j 5 --record``: SIGNOFF
FAIL, 27 checks passed, one failed:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 436 s
           fail port_skew/func/SS/core_clk: 0.052602 ns (at most 0.05), u_estimator.u_imag_product.first_rows_reg[179]_reg/CLK at 0.55, mean 0.4974; 1 of 197 port registers over

Setup +5.8 ps, hold +18.5 ps, 8,035.4 um2 of cells, 59.8 mW; every other
check passed.

The heads of the chains now passed, and the register over the limit is
the last flop of chain 3, on the ungated tree, 52.6 ps after the port
registers' mean. It was chain 3's last flop in r29 as well, so it was
probably r29's second register over the limit. A flop of the ungated tree is
therefore no guarantee: the tree spreads its registers over more than
100 ps. Fix (commit 91f3c52): in the partition each chain starts and ends on
a register behind the data ports, the one nearest ``scan_in`` and
``scan_out``. Probe p27 ran the clock-tree stage with that stitch on r30's
placement: the eight ends lie 4.8 to 9.9 ps below the data-port registers'
mean on estimated wires, and the longest hop of a chain grew to 271.1 um
(from 62.7 um), since the ends now sit near the scan pins in the south-west
corner and the rest of a chain where its band lies.

The top was in its route stage when the run was stopped for run r31.
