r27: make signoff of both levels from a clean clone, on the reset-gated partition
================================================================================

Run r27 is ``make signoff RUN=r27 CHAIN_CORES=8 TOP_CORES=10
SIGNOFF_CORES=10`` on a clean clone of commit f4443ff with an empty build
area: both levels from synthesis, the sign-off command on each with
``--record``, then the own checks and the hand-off. Commit f4443ff adds
``CHAIN_CORES`` and ``TOP_CORES`` to the Makefile, so that the partition
runs at the 8 threads of r26 and the top at 10; its flow inputs are those
of commit 326d624. The partition is the one of runs r24 to r26 (reset gate
cells, far-register clock buffers, 25 ps hold margin); no top had been routed
on it before (probe p21 stopped in detailed routing).

The partition
-------------

Synthesis, placement and the clock tree repeated r26 (the synthesized
netlist is the same apart from source paths, the legalized HPWL is the
same 250,792.7 um), the route stage ended with 0 router violations
(2,802 s, 22.0 GB peak), and the three timing views, the abstract and the latency
files came out byte for byte equal to r26's. So r27's partition is r26's,
rebuilt from a clean clone.

``signoff run signoff/pnc_chain.toml -j 5 --record``, run by ``make
signoff`` while the top was built: SIGNOFF PASS, 28 checks passed; its
figures equal r26's (setup +24.0 ps, hold +13.8 ps, 7,769.3 um2 of cells,
51,959 cells from synthesis, 59.7 mW), so ``runs/signoff.csv`` did not
change for the partition. ``signoff run signoff/pnc_chain.toml --release
-j 4``: SIGNOFF PASS, 29 checks passed.

The top
-------

First pass, commit f4443ff. Synthesis, floorplan, placement (186 s) and
the clock tree (128 s) at 10 threads. The route stage (3,038 s, 29.3 GB
peak) met OpenROAD's GRT-0228 in both repair rounds and recovered each
time by routing the whole design globally and repairing again (commit
92375f3); after its repairs it read +1.3 ps of setup and +15.2 ps of hold,
the figures of probe p21 at 7 threads, with 21, 25 and 2 hold buffers in
the three hold repairs. Detailed routing ended with 0 violations.

On its own extraction the ECO read -40.5 ps of setup and -26.8 ps of
hold. It sized 21 slew drivers, added one slew buffer (on a 404 um channel
path) and three clock buffers for registers 40 to 118 um from their leaf
drivers, repaired setup with a 5 ps margin to +6.1 ps (19 cells resized,
worst ``chain_fft_data[107]_reg/D``), added 201 hold buffers, found no
setup miss under the margin after them, and routed the 434 changed nets to
0 violations (1,536 s). ``signoff run signoff/pnc_top.toml -j 10
--record`` then failed one check:

.. code-block:: text

   FAIL  slack        29 of 30 items passed
   fail setup/func/SS: -0.001391 ns (at least 0), g_chain[3].fft_stage_data[81]_reg/QN to chain_fft_data[107]_reg/D; 1 of 10443 endpoints miss

The ECO's last figures time the nets that its repairs add without wires,
and the changed nets are routed afterwards; the FFT bus paths into
``chain_fft_data[107]`` lost 7.5 ps between the ECO's +6.1 ps and
sign-off's -1.4 ps (r20 had missed by 0.1 ps on the same class of path).
Hold was +5.7 ps at FF. Every other check that had run passed; the run was
stopped in its DRC check, before its figures were recorded, and so was
``make signoff``.

Second pass, commit 43049af, which sets the ECO's setup margin to 15 ps,
twice the loss. ``make signoff`` in the same clone reran only the top's
ECO (its script's content had changed) and everything after it. The ECO
read the same -40.5 and -26.8 ps, resized 32 cells for setup (22 of them
to a faster threshold voltage) to +15.7 ps, added the same 201 hold
buffers and routed 434 nets to 0 violations (1,574 s).

``signoff run signoff/pnc_top.toml -j 10 --record``: SIGNOFF PASS, 29
checks passed (the levels check among them; frozen, antenna, rebuilt and
faults not applicable):

====================  ==========================================================
figure                r27 (release r22)
====================  ==========================================================
setup, SS, func       +18.0 ps, ``g_chain[3].fft_stage_data[89]_reg`` to
                      ``chain_fft_data[115]_reg`` (+3.0 ps)
setup, SS, shift      +452.3 ps (+395.2 ps)
hold, FF              +5.8 ps, ``chain_phase_common_data[94]_reg`` to a scan
                      input (+4.6 ps)
hold, TT              +12.4 ps (+10.0 ps)
worst slew            290.1 ps at SS against 320 ps, no pin over (299.9 ps)
clock slew, TT        46.8 ps against 60 ps (40.6 ps)
port skew, SS         46.8 ps against 50 ps, ``core_clk`` in ``func`` (35.4 ps)
static drop           1.41% (1.50%), an estimate on the typical SRAM model
power                 491.7 mW (487.8 mW), an estimate
cell area             3,790.2 um2 (3,776.0 um2)
DRC                   568 of 2,838 windows, none judged failing (2,525 s)
====================  ==========================================================

The mutant check passed; the surviving mutants are listed in its notes.

Own checks
----------

``make signoff`` then ran the own checks on r27's final databases:

- Scan flush (``make scan-shift``): SCAN PASS at both levels, 4 partition
  chains of 1,685 or 1,686 flops and 20 top chains.
- Four-state runs: RTL of both levels PASS; final netlists PASS, the
  partition's with control outputs known for 7,668 cycles after reset, the
  top's (with eight partition netlists) known in 1,044 core cycles. The
  release's pending row ``four_state_simulation`` is closed.
- Withdrawn-shape check: PASS on the build and on each hand-off view.
- ``check_floorplan``: 20 passed, 1 failed, the partition's utilization,
  57.0% against the plan's 54% +-2 (r26 had the same 57.0%, and the check
  was not run on it). The die is frozen, so the rise from the release's
  55.0% comes from the cell area (7,308.1 to 7,769.3 um2: reset gate cells
  and the hold buffers of the 25 ps margin). New pending row
  ``partition_utilization``.
- Hand-off: 35 files, the memory map agrees with the RTL (20 rows);
  manifest in ``r27_manifest.tsv``.
- Flat timing, all four sessions PASS:

  ============  ========  ========  ===============================  ============================
  session       setup ps  hold ps   boundary skew with derates (ps)  without derates (ps)
  ============  ========  ========  ===============================  ============================
  func, SS      +18.0     +17.2     277.3, -293.2                    +160.0, -147.7 (602 of 2,683
                                                                     over 110)
  shift, SS     +452.3    +17.2     277.3, -293.2                    +160.0, -147.7
  func, FF      n/a       +5.8      -172.5                           +92.0, -87.6 (none over)
  shift, FF     n/a       +5.8      -172.5                           +92.0, -87.6
  ============  ========  ========  ===============================  ============================

  The worst skew without derates at SS is on ``u_chain4/eq_data[17]_reg``
  to ``g_chain[4].eq_stage_data[51]_reg`` (launch later) and
  ``chain_phase_common_data[21]_reg`` to
  ``u_chain4/phase_common_data_q[21]_reg`` (launch earlier), the path
  classes of p23.
- SLVT share: 8.1% in the partition, 3.9% in the top, 7.9% in all
  (at most 32%).

``make signoff`` exited with status 2, from ``check_floorplan`` alone.
The second pass ran the partition's sign-off again as ``make signoff``
does (SIGNOFF PASS, 28 passed, the same figures). The hand-off manifest
marks the clone as changed, because the two ``--record`` runs had
rewritten ``runs/signoff.csv`` in it; that file was committed afterwards
with r27's figures. The partition's ``--release`` run was made at
f4443ff, after the first pass's partition sign-off. The top's, ``signoff
run signoff/pnc_top.toml --release -j 8`` in the clone at commit dd12e29
(documents and ``runs/signoff.csv`` only since 43049af): SIGNOFF PASS,
30 checks passed (DRC 3,212 s).
The picture ``pnc_top_r27_cells.png`` (``make pictures``) shows r27's
final top: cell density, the partitions and the clock nets.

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
