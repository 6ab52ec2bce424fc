r22: flat hold closed, both levels SIGNOFF PASS, release 1.0
============================================================

Run r22 takes r20's ``make signoff`` build to commit 54c07ca, whose only
flow change is the ECO's hold repair. Before it, probe p19 found why the
top's sign-off and flat timing disagreed on hold at the partition pins.

Probe p19: the partition views carry no on-chip variation
----------------------------------------------------------

r20's flat timing missed hold by 5.6 ps at FF on six FFT bus paths into
``u_chain5``, which the top's sign-off read as met. p19 wrote the FF view of
r20's routed partition three times in the flow's own view step
(``flow/scripts/abstract.tcl``), each in a session of its own:

=======  =============================================  ======================================
variant  constraints                                    view against r20's
=======  =============================================  ======================================
A        as committed                                   identical file
B        no driving cell on any port                    hold checks 2.5 to 2.9 ps larger
                                                        (``fft_first``: 177.7 to 180.3 ps)
C        no timing derate                               identical to A
=======  =============================================  ======================================

So ``write_timing_model`` leaves the constraints' derates out, and the
driving cell on the data inputs adds its delay to the input path, which
shortens the hold check. On r20's final database at FF, read through the
view, ``u_chain5/fft_data[26]`` had +16.3 ps of hold; flat timing had
-3.5 ps at the register behind it. The flat path, split at the pin:

.. code-block:: text

   capture clock inside the partition   241.0 -> 535.6 ps   294.6 ps (late, 1.05)
   input path inside the partition      447.6 -> 531.9 ps    84.3 ps (early, 0.95)
   hold time of the register                                  6.0 ps
   flat check                                               216.3 ps
   the view's hold check at the pin                         191.5 ps

Of the 24.8 ps between the checks, 18.4 ps is the missing 5% on both
sides; the rest comes from the clock pin's slew, which the view takes as
zero, and from the driving cell above. The slack differs by 19.8 ps,
10.3% of the view's check. r20's record put the difference at about
10 ps; p19's figure replaces it.

p19 then derated the views' hold checks at the top (``set_timing_derate
-early -cell_check`` on the view cells) on r20's final database at FF and
counted the endpoints under the ECO's 5 ps hold margin:

======  =========  ==================  ==========
derate  endpoints  at partition pins   worst ps
======  =========  ==================  ==========
1.00    1          0                   +4.5
1.05    2          1                   +4.3
1.10    9          8                   -5.3
1.15    25         24                  -14.8
1.20    46         45                  -24.3
======  =========  ==================  ==========

Commit 54c07ca makes the ECO's hold repair derate the views' hold checks
by 1.15, which covers the 10.3% with about 9 ps to spare, and resets the
derate after it. Sign-off still times the views as written; flat timing
is the check of the boundary. Writing views that carry the variation is
not built (listed in the README).

Run r22
-------

A clean clone of 54c07ca took a copy of r20's build area (platform,
partition and top, with their content stamps) and ran ``make signoff
RUN=r22 NUM_CORES=9 SIGNOFF_CORES=10``. Only the ECO stage's stamp had
changed, so the ECO, the final stage and everything after them ran again;
every earlier stage is r20's, made from a clean clone (see
``r20_clean_signoff.rst``). During the run the clone took commits 85abc55
(documents) and ca6d47f (``runs/signoff.csv``), which change no stage's
inputs; the hand-off manifest names ca6d47f.

ECO: on its own extraction the routed top read -11.9 ps of setup and
-26.4 ps of hold, as in r20. Sizing at 300 ps sized 20 drivers in two rounds, one slew
buffer at (374, 214) um, 8 clock buffers (41.7 to 120.3 um), 3 cells swapped
to a faster threshold voltage for setup, and 137 hold buffers (r20: 99);
none under the setup margin afterwards. The incremental route went from
764 violations to 0; the stage took 2,100 s.

Partition: ``signoff run signoff/pnc_chain.toml -j 5 --record`` gives
SIGNOFF PASS, 28 checks passed, with r20's figures (setup +9.9 ps, hold
+3.1 ps, 7,308.1 um2, 59.2 mW).

Top: ``signoff run signoff/pnc_top.toml -j 10 --record``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 57 s
   PASS  slack        30 of 30 items passed, 59 s
   PASS  clocks       16 of 16 items passed, 261 s
   PASS  power        4 of 4 items passed, 404 s
   PASS  routing      6 of 6 items passed, 715 s
   PASS  lvs          7 of 7 items passed, 759 s
   PASS  ir           2 of 2 items passed, 792 s
   PASS  mutants      2 of 2 items passed, 1445 s
   PASS  drc          3 of 3 items passed, 2742 s
           note: the deck ran on 568 of the die's 2838 windows; --seed draws others
   SIGNOFF PASS pnc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +3.0 ps at SS in ``func`` (``g_chain[3].fft_stage_data[77]_reg``
to ``chain_fft_data[103]_reg``), +395.2 ps in shift; hold +4.6 ps at FF
(``u_combiner.column_q_q[34]_reg`` to ``u_combiner.pair_q_q[19]_reg``),
+10.0 ps at TT, +13.3 ps at SS; worst slew 299.9 ps at SS against 320 ps;
clock slew 40.6 ps at TT; port skew 35.4 ps (``ring_clk`` at SS; ``core_clk``
35.0 ps); static drop 1.50% on VSS
and 1.36% on VDD (estimates on the typical SRAM model); cell area
3,776.0 um2; 501,787 um of wire; power 487.8 mW with the partitions' own
59.2 mW each.

Own checks inside r22's ``make signoff``: the scan chains flush at both
levels; the RTL four-state runs pass at both levels; the partition's
netlist four-state run fails at cycle 3449 with ``scan_out[0]`` unknown, as
since r13 (pending), and stopped ``make four-state-netlist`` before the
top's netlist run, which passes when run alone
(``tests/four_state/run.py pnc_top --netlist``: control outputs known 1,044
core cycles after reset). Commit 9580837 makes the target run both levels.
The withdrawn-shape check passes (1,111 files and the cells of 626 GDS, and
each hand-off level), the floorplan checks pass (21 of 21, widest channel
11.90 um), the memory map agrees with the specification's 20 rows, and
``make handoff RUN=r22`` wrote 35 files (``runs/r22_manifest.tsv``). The
SLVT share passes (partition 9.2%, top 4.1%, all 8.9%). ``make signoff``
exited with status 2, from the partition's netlist four-state run alone.

The top bench built with ``-DPNC_PARTITION_PINS`` on r22's final netlists
(top and partition; the build as ``tb/README.rst`` gives it, by hand,
outside ``make signoff``) passed all eleven runs; the workload run measured
the combine round trip at the partition pins as 7 cycles in each of its 36
iterations and printed ``FIGURE iterations_per_symbol 6``, ``FIGURE
symbol_cycles 7579`` and ``FIGURE combine_round_trip_cycles 7``.

Flat timing, all four sessions pass:

.. code-block:: text

   FLAT_TIMING PASS func/SS: setup 3.0 ps, hold 13.3 ps, core_clk insertion 660.6 to 1083.7 ps
   FLAT_TIMING PASS func/FF: hold 4.6 ps, core_clk insertion 373.3 to 613.7 ps
   FLAT_TIMING PASS shift/SS: setup 395.2 ps, hold 13.3 ps
   FLAT_TIMING PASS shift/FF: hold 4.6 ps
   func/FF worst hold paths through a partition boundary
      14.3 ps  chain_fft_data[185]_reg/QN -> u_chain5/fft_data_q[25]_reg/D
      14.6 ps  chain_fft_data[180]_reg/QN -> u_chain5/fft_data_q[20]_reg/D

The boundary's worst hold went from -5.6 ps (r20) to +14.3 ps; the worst
flat hold, +4.6 ps, is the top's own combiner path that sign-off reads too.
Flat clock skew is unchanged from r20 (setup skew 472.1 ps, hold skew
469.1 ps at SS; pending row ``clock_skew``).

Release runs
------------

Both release runs ran in r22's clone at commit ca6d47f, whose
``runs/signoff.csv`` holds r22's figures, each into a folder of its own:

.. code-block:: text

   $ signoff run signoff/pnc_chain.toml --release -j 4 --out build/signoff/pnc_chain_release
   SIGNOFF PASS pnc_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   $ signoff run signoff/pnc_top.toml --release -j 10 --out build/signoff/pnc_top_release
   PASS  slack        30 of 30 items passed, 85 s
   PASS  drc          3 of 3 items passed, 2770 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first start of the top's release run, beside the partition's, ended at
the kernel's out-of-memory stop after 20 minutes, with other runs on the
machine at the time; the run above was started again alone and took
46 minutes. The partition's release run passed in the first start.

The release is tagged ``v1.0``. Its commit differs from ca6d47f in
documents, in this record and in the order of the simulations inside
``make signoff`` (commit 9580837), which change no stage's input.

Run r23
-------

r23 is the rebuild that the README's Use section gives, from a clean clone
of commit 1241311 (the release's flow inputs), with the release's thread
counts. Its partition (``make final-chain abstract-chain NUM_CORES=14``)
gave a synthesized netlist equal to r20's apart from the source paths in
its attributes, 13,197 mirrored cells in detailed placement as in r20, and
timing views, latency files and abstract byte for byte equal to r20's. A
first start at 10 threads had mirrored 13,198 and was stopped.

Its top (``make route-top NUM_CORES=12``) was built up to detailed routing.
The clock-tree database and the database after global routing and its
repairs hold the same instances as r20's, each with the same master,
location and orientation (38,894 and 40,722 instances, compared by a dump
of name, master, origin and orientation from each database). The routing
stage was stopped at 40% of the first detailed-routing pass to free the
machine for run r24, so r23 has no sign-off figure, and the rebuild of the
release is shown up to global routing only.
