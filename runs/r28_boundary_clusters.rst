r28: boundary clusters for the clock skew across the partition boundary
========================================================================

Run r28 tried to close the clock skew across the partition boundary (110 ps
at SS without derates; r27 read 160.0 ps) by taking the top's registers at
the partition pins off the tree builder and clocking them from clusters fed
by each column's branch of the trunk (specification, "Clock distribution",
boundary clusters). It reached sign-off and failed it. The flow at HEAD
keeps r27's clock (``boundary_trees 0`` in ``flow/pnc_top/settings.tcl``);
the clusters stay in the flow as an option, with this run as their record.

Probe p24: the clusters at the clock-tree stage
-----------------------------------------------

Probe p24 ran the top's clock-tree stage on r27's placement (the same
database byte for byte) with the partition's new data-pin latency, in
several versions. The partition's 189 registers at its data pins average
463.0 ps at SS and 264.6 ps at FF behind its clock pin, against 442.1 and
246.3 ps for all its registers, counted midway between early and late
arrivals. Probe p23 had read 63 ps between the two at SS, by setting late,
derated arrivals with the port's driving cell against the mean of early and
late arrivals, so the partition side of the skew is about 21 ps, and the
top's spread of about 160 ps is the cause.

==========================  =============  ========  =============  ============
version                     registers at   setup     hold buffers   worst column
                            SS (mid), ps                            net
==========================  =============  ========  =============  ============
r27, tree builder           --             -69.3 ps  2,177          --
one tree a column           898 to 1,133   -95.0 ps  4,914          --
clusters of 50 um, one      852.5 to       +1.5 ps   1,236          23 loads,
straight feed a cluster     924.9                                   264 um
clusters fed along the      841.4 to       -52.5 ps  2,446          3 loads
channels (17f5113)          920.2
==========================  =============  ========  =============  ============

The straight feeds crossed partitions, and twenty feeds from one point were
legalized along 264 um of the central channel on the column's branch, so the
first start of r28 at commit f29f05f was stopped early in its route stage. Commit
17f5113 lays one feed tree a column along the channels. With the first ring
of registers alone, the combiner's column registers and the FFT bus stages
kept their old leaves and lost up to 108 ps of setup, hence the second
ring. Two more versions were read and not taken: the far clusters fed from
the trunk's centre (setup -80.7 ps: 5% on 650 ps of uncommon clock path),
and no clusters at all, with only the early tree-builder leaves of the
registers at the pins delayed (their means at SS were already 5 to 28 ps
late against their targets, and the latest 85 ps late, so the balance moved
almost nothing).

The run
-------

r28 is ``make signoff RUN=r28 CHAIN_CORES=8 TOP_CORES=10 SIGNOFF_CORES=10``
on a clean clone at commit 17f5113 with a copy of r27's build area
(platform, partition, top synthesis), so the partition's abstract stage ran
again (its views, abstract and latencies came out byte for byte equal to
r27's, with the new ``.port_latency`` files beside them) and the top ran from
its floorplan. During the run the clone took commits aa9203e and 39c82ba
(flat timing's skew verdict and documents), which change no stage's input.
The top's placement equals r27's byte for byte.

Clock-tree stage: 2,012 registers in 62 clusters, 102 feed buffers, cluster
means within 15.5 ps of their targets of 861.3 to 863.8 ps at SS, setup
-52.5 ps, 2,446 hold buffers (r27: -69.3 ps, 2,177).

Route stage: 3,355 s and 38.4 GB at its peak (r27: 3,038 s, 29.3 GB).
After global routing, before repair, setup read -314.9 ps and hold
-130.7 ps (r27: -236.5 and -10.8 ps); after the repairs -24.2 ps and
+15.2 ps, and detailed routing ended with 0 violations.

On the routed database with its own extraction (probe p24's reading of
r28's ``5_route``), the partition pins see the clock at 386.9 to 389.6 ps
at SS, so the clusters' target is about 851 ps; the clusters' registers lie
between 825.4 and 941.2 ps (column means 857.6 to 866.0 ps), and the tree
builder's registers between 771.6 and 996.7 ps with a mean of 802.8 ps.
The register tree had been delayed at FF to the same target on estimated
wires; routed, it came out about 35 ps early at FF and 55 ps early at SS
against the clusters, and the paths between the two kinds of register
carry that skew.

ECO: its own extraction read -72.6 ps of setup (the FFT bus into
``chain_fft_data[120]``, with 61 ps of clock skew between two clusters of
column 3) and -63.3 ps of hold (reset pipeline and scan paths from the
tree builder's registers into clusters, 150 to 233 ps of skew with the
derates). It sized 25 slew drivers, added 2 slew buffers and 3 clock
buffers, repaired setup to +15.4 ps and hold with 204 buffers, and routed
614 changed nets. The router stopped once on DRT-1231 (no access to
``cfg_cluster_offset[7]_reg/SE``), and the second attempt ended its 64
passes with 187 violations (102 metal spacing, 55 shorts, mostly on M2 and
M3), 147 of them in the central channel east of x = 400 um, where the
clusters, their feeds and their delay stages are densest (4,079 s).

Sign-off (``signoff run signoff/pnc_top.toml -j 10 --record``):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
   fail slew/func/SS: 3 pins over; worst wire14265/A 0.4056 ns (at most 0.32), max_length14266/A 0.3925 ns (at most 0.32)
   FAIL  slack        23 of 30 items passed
   fail setup/func/SS: -0.021089 ns (at least 0), g_chain[3].fft_stage_data[92]_reg/QN to chain_fft_data[118]_reg/D; 1 of 10443 endpoints miss
   fail hold/func/FF: -0.018555 ns (at least 0), g_chain[1].g_stage[1].u_eq_reset.data_out_reg/QN to g_chain[1].eq_stage_data[81]_reg/SI; 1 of 10475 endpoints miss

The other 27 checks passed, among them routing, DRC on the deck's sampled
windows (2,588 s), LVS, static drop, power (494.7 mW, r27 491.7 mW) and
clocks (clock slew and port skew). The sign-off's routing check passed
although the ECO's own router report lists 187 violations; that report was
not compared with the sign-off's reading here. ``SIGNOFF FAIL pnc_top
(not signed off): 27 passed; failed: slack, electrical``. Cell area
3,912.9 um2 (r27: 3,790.2 um2). The slew misses are the tree builder's wire
buffers on a long upper net of the register tree (``wire14265``,
``max_length14266``), which the ECO's sizing could not strengthen further.

The partition's sign-off in the same run: SIGNOFF PASS, 28 checks passed,
figures equal r27's. Own checks: the scan chains flush at both levels, the
four-state runs pass on the RTL and on both final netlists, the hand-off and
the withdrawn-shape check pass, the SLVT share is 8.1%, 3.7% and 7.9%, and
``check_floorplan`` fails the partition's utilization as in r27 (57.0%).

Flat timing
-----------

The boundary skew without derates, the figure the specification's 110 ps
is for, is met in all four sessions:

========  =========================  ===========================  ==================
session   launch later by up to      launch earlier by up to      paths over 110 ps
========  =========================  ===========================  ==================
func SS   56.7 ps (r27: 160.0)       40.6 ps (r27: 147.7)         0 of 2,712 (r27: 602)
func FF   49.4 ps (r27: 92.0)        49.0 ps (r27: 87.6)          0 of 1,536
========  =========================  ===========================  ==================

The shift sessions read the same skew. Flat timing still fails every
session, on the same two endpoints as sign-off: setup -21.1 ps at SS on
``chain_fft_data[118]`` and hold -12.7 ps at SS and -16.3 ps at FF on
``g_chain[1].eq_stage_data[81]`` (scan input).

What it decided
---------------

The clusters meet the skew budget with at least 53 ps to spare at both
corners, which r27's tree builder missed by 50 ps. They cost the top three
things that r27 did not have: clock skew between clusters of one column
whose own feeds and delay stages are uncommon clock path (about 470 ps
each, so 5% of OCV takes some 45 ps from every path between two clusters,
where the FFT bus fails), a register tree that routing left 35 to 55 ps
early against the clusters (the hold misses), and a denser central channel
east of x = 400 um, where the ECO's router left 187 violations. r27 stays
the signed-off top, and HEAD builds it: with ``boundary_trees 0`` the
top's clock-tree stage gives r27's database byte for byte (probe p24 on
r27's placement), and the later stages' scripts are r27's. The skew stays
open in ``signoff/pending`` as ``clock_skew``, with this run as its first
attempt.

For the next attempt: put the bulk of each column's delay in the common
part, ahead of its feed tree, with only a trim at each cluster, so that two
clusters of a column share most of their clock path; count the register
tree's delay at SS as the clusters' is, or on global-route parasitics; and
rerun the ECO's router on the central channel's violations or leave the
clusters more room there.

Probe p26: a second ECO round on r28's top
------------------------------------------

Probe p26 ran the ECO script a second time on r28's ECO'd database (a
copy of the script, loading ``5_2_eco`` with its own extraction, setup
margin 25 ps, hold margin 10 ps). Its extraction read -21.09 ps of setup
and -18.55 ps of hold, the sign-off's figures to the hundredth. Setup
repair brought the worst endpoint, ``chain_fft_data[118]``, to +12.0 ps by
resizing (short of its 25 ps margin, 21 cells resized in all) and then
stopped on OpenROAD's RSZ-0074 (the global routes of net
``_04683_``, from ``u_central_reset.data_out_reg/QN``, reached 1 of its 2
pins), also after a full global route ahead of the incremental one. Nothing
was saved; the probe is not in the repository.

Probe p25: the partition's utilization
--------------------------------------

Beside r28, probe p25 rebuilt the partition from its synthesized netlist
(4 and 5 threads) to see how far the flow alone brings the utilization
(57.0% in r27 against the plan's 54% with 2 points either way). Its changes
were a hold margin of 5 ps before routing (r27: 25 ps), with an ECO stage
on the routed partition for hold on the extracted wires (margin 10 ps), and
no dummy loads in the clock tree. At the clock-tree stage hold repair took
1,710 buffers (r27: 3,945). At global routing, after repair, the cells
covered 7,569.5 um2 (hold buffers 130.1 um2, against r27's final 7,769.3
and 295.5 um2), and cells and SRAMs 13,298 um2 of the 23,694 um2 core:
56.1%, still over 56% before the ECO adds its hold buffers. A trial of
``repair_timing -recover_power 100`` there resized 1,750 cells for 11 um2.
Detailed routing ran beside r28's sign-off and was killed by the kernel for
memory, so the ECO stage and the partition's sign-off were not reached. The
flow has no more than about 200 um2 to give; 54% needs the logic itself
smaller by about 500 um2. The probe's changes are not in the repository.

Picture: ``pnc_top_r28_cells.png`` (final database, supply grid hidden):
the feed trees run along the central channel and up the vertical channels
to the edge strips.
