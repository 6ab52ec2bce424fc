r33: pilot patterns under 24 observation positions refused
===========================================================

With few observation positions the image fit put an image into the output
where the input had none. At L = 1, with one tap committed and four
clusters of 3 bins (4 positions), the model and the RTL, which agree bit for
bit, left -17 to -26 dBc of image in the output over random channels and
seeds, against the specification's -30 dBc. The cause is the ridge of 128
that the conversion adds to A's diagonal. After conversion the diagonal
lies between 2^14 and 2^15 however few the observations are, so the ridge
is 0.39% to 0.78% of it. It pulls c towards zero along the directions that
the pilot codes leave poorly determined, and step 6 of the iterations takes
beta from the residual t - sum of cmul(conj(bs[i]), c[i]), which carries
that bias. Where a symbol's codes leave A nearly singular, beta reaches
sqrt(128 / 2^14), an image of -21 dBc.

Commit 2245ef3 makes the commit refuse a pattern with fewer than 24
observation positions, N_c (L_c - 2L) < 24, in the RTL (``pnc_config``),
the reference model and the specification's list of pattern limits. The
fit itself and the partition are unchanged, so only the top's netlist
changed. The limit comes from the ridge's image in exact arithmetic
(``model/ridge_bias.py``), which falls with the number of positions but
jumps where D = 4P crosses a power of two and the ridge's share doubles
(P = 16, 32, 64):

==========================================  ==================  ==========
shapes, exact arithmetic                    codes               worst
==========================================  ==================  ==========
L = 1, four clusters of 3 (P = 4)           2 x 10^4 random     -19.7 dBc
L = 1 and 2, every shape, P = 12 to 23      10^6 random each    -24.4 dBc
L = 2, eight clusters of 6 (P = 16)         10^6 random         -26.3 dBc
L = 1, every shape, P = 24 to 32            10^6 random each    -40.2 dBc
L = 2, every shape, P = 24 to 32            10^6 random each    -38.0 dBc
L = 1 and 2, every shape, P = 33 to 128     10^5 random each    -41.8 dBc
L = 1, two clusters of 14 (P = 24)          every seed, index   -38.8 dBc
L = 2, 12 clusters of 6 (P = 24)            every seed, index   -38.0 dBc
reset pattern (L_c 3, N_c 32, P = 32)       every seed, index   -39.5 dBc
==========================================  ==================  ==========

The rows for P = 12 to 23 and P = 16 come from a first version of the same
computation that drew c_init from all 2^27 values, symbol indices past 1119
included; the other rows from ``model/ridge_bias.py`` at commit 2facffc.
With the reset pattern 10^6 random codes found -42.1 dBc and every code
-39.5 dBc, and with two clusters of 14 -40.2 and -38.8 dBc, so the sampled
rows can sit a few dB under the true worst of their shapes. On the worst codes found, the bit-exact model leaves at most
-36.4 dBc at pilots of 3.15% to 30% of full scale.

Tests. The model's self-checks refuse four clusters of 3 and of 5 bins and
23 positions and accept 24 (the refusal checks fail with the old
``config_errors``), keep the image below -30 dBc for every cluster shape
of 24 positions at pilots of 3.0%, 3.6% and 10% (worst -47.0 dBc), and show
that the four-cluster patterns leave -23.7 dBc with the limit taken out.
The top bench's ``cfgmix`` run commits four clusters of 3 and 23 clusters
of 3 and expects each refused; built on the RTL of 449acd9 it fails at the
first (``STATUS`` reads 0x000c, the commit taken), and with the limit at 23
positions at the second. Cases ``top_cfgmix`` (third symbol, two clusters
of 15 instead of one) and ``top_edge`` (24 clusters of 3 instead of one)
were regenerated, since the commit now refuses their old patterns.

Run r33
-------

``make signoff RUN=r33 CHAIN_CORES=12 TOP_CORES=10 SIGNOFF_CORES=10`` on a
clean clone of commit e9934da with a copy of run r32's build area. The
partition's stamps had not changed, so its databases are those of run r31;
its sign-off passed again with r31's figures (28 passed). The top ran from
synthesis: 15,154 cells (r32: 14,941), placement 262 s, clock tree 191 s,
route 5,333 s (0 violations; slower than r31's 3,208 s beside the model
analysis and a continuous-integration run), ECO 2,220 s and slew round
2,226 s. The ECO's incremental route did not meet DRT-1231 this time and
went from 254 violations to 0; the slew round routed 2 nets again, 52
violations to 0.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 74 s
           fail slew/func/SS: 1 pins over; worst wire14068/A 0.3698 ns (at most 0.32)
   FAIL  slack        27 of 30 items passed, 76 s
           fail setup/func/SS: -0.000262 ns (at least 0), u_central_reset.data_out_reg/QN to u_sequencer.first_bins[1]_reg/D
           fail hold/func/FF: -0.00316 ns (at least 0), u_ring_reset.synchronized_n_reg/QN to ring_reset_n_reg/D
           fail hold/shift/FF: -0.00316 ns (at least 0), u_ring_reset.synchronized_n_reg/QN to ring_reset_n_reg/D
   PASS  drc          3 of 3 items passed, 3303 s
   SIGNOFF FAIL pnc_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slew. ``wire14068`` is a clock-tree wire buffer on the west edge at (9.6,
304.8) um. Its driver ``wire14070`` (BUFx16f, the strongest buffer) sits at
(149.1, 261.6) um in the channel east of ``u_chain0``, so the net runs round
the partition. The clock-tree stage moved 26 sinks off partition crossings
and left this one (FLW-0796). The route stage read 367.5 ps there, the ECO
found no stronger cell for the driver and its slew buffers inserted none.
The same cell carries the worst static drop, 1.97% on VDD and 2.20% on VSS
(r32: 1.38% and 1.41%), inside the top's 2.5%.

Hold. The ECO gives a register over 40 um from its leaf driver a clock
buffer of its own. ``eco_clock_2`` feeds ``u_ring_reset.synchronized_n_reg``
from the level above its leaf, so its clock arrives 51 ps before that of
``ring_reset_n_reg``, which it drives through one inverter. The ECO's
repairs after the clock buffers ran under OpenROAD's warning EST-0027 (no
estimated parasitics, wire load models used), so the buffer's new nets were
timed without their wires; its hold repair inserted 18 buffers elsewhere and
then found no violation. The slew round, on the ECO's extraction, started
at -3.157 ps on this endpoint and reported +2.984 ps after ``repair_timing
-hold`` with no cell resized or added, so its figure after the repair was
not timed on the extracted wires either; sign-off reads -3.16 ps.

Setup. The reset path from ``u_central_reset.data_out_reg`` to the
sequencer crosses the die through 14 buffers. The ECO's setup repair
stopped on it with RSZ-0075 (makeBufferedNet failed for that driver), and
the slew round swapped the pins of one gate, which took it from -7.7 ps on
its extraction to -0.26 ps at sign-off.

=============================  ==============  ==============
figure                         r32             r33
=============================  ==============  ==============
top cells from synthesis       14,941          15,154
setup slack at SS, func        +10.3 ps        -0.26 ps
setup slack at SS, shift       +415.5 ps       +473.5 ps
hold slack at FF               +3.3 ps         -3.16 ps
hold slack at TT               +10.6 ps        +10.7 ps
worst slew at SS               292.7 ps        369.8 ps (1 pin)
port skew at SS                34.0 ps         22.2 ps
clock slew at TT               45.2 ps         38.0 ps
static drop VDD / VSS          1.38% / 1.41%   1.97% / 2.20%
power                          492.0 mW        491.7 mW
cell area                      3,761.6 um2     3,766.1 um2
router violations              0               0
=============================  ==============  ==============

The power and the static drop are estimates on the typical SRAM model. The
benches, coverage, mutants (27 of 30 and 18 of 20, the same five survivors
as before), equivalence, crossings, clocks, LVS, routing and DRC on the
deck's sampled windows passed. The top's bench measured 6 iterations and a
combine round trip of 7 cycles.

A dry run (``make -n signoff``) earlier in the day started the sign-off
runs for real, since the recipe calls ``$(MAKE)``: the partition's passed
on the copied build area and the top's, on r32's copied databases, was
stopped. Neither is counted.

Own checks of the make run: the scan flush passed at both levels (4 and 20
chains), the four-state runs passed on the RTL and the final netlists of
both levels, the withdrawn-shape check passed on the build (1,171 files,
628 GDS) and on the hand-off views, and the hand-off wrote 35 files.
``check_floorplan`` passed 20 of 21 and failed the partition's utilization
(58.1%, r31's partition). The manifest (``r33_manifest.tsv``) marks the
clone as changed, since the sign-off's ``--record`` had written
``runs/signoff.csv`` in it before the hand-off ran. Flat timing read the
top's two misses again (setup -0.3 ps at SS in ``func``, hold -3.2 ps at FF
in both modes) and the boundary clock skew without derates up to 165.5 ps
at SS, 443 of 2,694 register paths over 110 ps (r32: 162.5 ps, 795 over),
and 100.5 ps at FF, none over. The SLVT share is 4.4% in the partition,
4.0% in the top and 4.4% in all. ``make signoff`` exited with status 2.

Open after r33: the top's three misses (pending rows ``pnc_top:slack`` and
``pnc_top:electrical``), to be mended by an ECO on this routed database
that buffers the crossing clock net, delays the ring reset register's data
and speeds the reset path, with its repairs timed on extracted wires; the
partition's utilization and cell count, and the boundary clock skew.
