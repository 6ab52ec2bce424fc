r20: both levels from one make signoff
======================================

Run r20 builds both levels from a clean clone with ``make signoff``. Before
it, probes p16 to p18 took the top's clock tree off the partition
crossings that probe p13 had found, on p13's placement (the current RTL,
the partition views of r17).

Cause
-----

The tree builder clusters its sinks without regard to the partitions. In
p13 the branch net of ``clkbuf_4_9_0`` in the east strip at (564, 145) um
drove five leaf buffers at x = 421 to 428 um in the channel west of
``u_chain7``, through a buffer of the tree builder's own wire repair
(``max_length14243``) at (565, 99) um. The global route of that net ran
about 330 um for a span of 145 um, round ``u_chain7``, and the five leaf
buffers read 514 ps of slew.

Probes
------

A count of the leaf buffers whose driver reaches them only across a
partition (both L-shaped paths between the two pass through a partition
shrunk by 1 um) read 6 on p13's clock-tree database, the five above and
one repair buffer west of ``u_chain3``.

=====  ===============================================  ===================  =================================
probe  clock-tree step                                  sinks moved, left    at 5_1_grt (wire cap 150 um)
=====  ===============================================  ===================  =================================
p16    leaf buffers moved after the tree builder's      6, then 0            +1.45 / +15.0 ps; 2 pins over
       repair, then repaired again                                           320 ps: ``wire14260/A`` 432 ps,
                                                                             ``_17851_/A`` 384 ps
p17    repair buffers taken out first, leaf buffers     26, 1 (a register)   -0.22 / +15.0 ps (wire cap
       moved, then repaired                                                  120 um); 2 pins: ``wire13459/A``
                                                                             435 ps, ``wire14274/A`` 378 ps
p18    as p17, registers moved too                      27, 0                not routed; r20 took it
=====  ===============================================  ===================  =================================

In p16 the crossing had moved into the repair chain: ``wire14266`` in the
channel east of ``u_chain4`` at (148, 90) um drove ``wire14260`` on the
west edge at (10, 99) um, across ``u_chain4``, and 432 ps at its input. With
the repair buffers out, 26 leaf buffers crossed, which the repair had hidden
inside its chains. In p17 one register of the east strip
(``g_chain[0].g_stage[2].u_eq_reset.data_out_reg``) was left behind a
branch west of ``u_chain3``. p18 moves registers as well, to the nearest
net of the tree that clocks registers: 27 sinks moved (26 leaf buffers, one
register), 28 to 261 um, none left. Eight leaf buffers moved to a branch
of the level above, one stage earlier.

Of p17's two slew pins, ``wire14274/A`` is the register's clock net that
p18 then mended. ``wire13459/A`` is a signal net of the route stage's own
repair: ``wire16445`` on the west edge at (10, 171) um drives
``wire13459`` in the channel east of ``u_chain4`` at (141, 156) um, which
the router takes round ``u_chain4`` through the central channel, about
224 um. Its driver is a BUFx16f already, so the ECO's sizing cannot reach
it. The ECO now gives each load still over the sizing limit one BUFx12f at
the middle of the shortest channel path from its driver (a 4 um grid round
the partitions); tried on p17's global routes, it put that net's buffer at
(82, 206) um in the central channel, and the placement estimate then read no slew
miss.

Run r20
-------

A clean clone of commit 2dd76b5 built the partition (``make final-chain
abstract-chain NUM_CORES=14``); the clone was then brought to commit
2207921 (the clock-tree fix of f36c4c9 and the recording sign-off runs),
whose partition inputs are unchanged, and ``make signoff RUN=r20
NUM_CORES=12 SIGNOFF_CORES=10`` built the top from synthesis. Before the
ECO stage began, the clone took commit 71d5c33 (ECO slew buffers), which
changes only ``flow/scripts/eco.tcl``, so no earlier stage ran again.

Partition. The partition's sign-off (``signoff run signoff/pnc_chain.toml
-j 5 --record``) gives SIGNOFF PASS, 28 checks passed, with the figures of
r17 (setup +9.9 ps, hold +3.1 ps, cell area 7,308.1 um2, 59.2 mW); its
views and latency files equal r17's (466.5, 333.4 and 257.8 ps at SS, TT
and FF). ``signoff run signoff/pnc_chain.toml --release -j 4`` gives
SIGNOFF PASS, 29 checks passed.

Top, clock tree. Synthesis gave 14,949 cells. The clock-tree stage took
out the tree builder's 24 repair buffers, moved 27 sinks off partition
crossings and left none, as in p18; +283.4 ps of setup and +13.9 ps of hold
on estimated wires.

Top, route. The first repair at 120 um inserted 1,505 buffers in 1,128
nets, the two further rounds 32 and 18; 314 hold buffers. At
``5_1_grt.odb``: setup -18.1 ps, hold +15.0 ps, two pins over 320 ps
(``wire13459/A`` 434.7 ps, ``wire13831/A`` 330.7 ps). Detailed routing ran
47 min 34 s and ended with one violation.

Top, first ECO (commit 71d5c33). On its own extraction the routed top read
-11.9 ps of setup and -26.4 ps of hold. Sizing at 300 ps took 20 drivers
(19 sized; ``wire16800`` is a BUFx16f already), and the slew-buffer step
put one BUFx12f on that driver's net, at (374, 214) um, the middle of
248 um of channel path; 94 hold buffers; the incremental route went from
378 violations to 0. The top's sign-off passed electrical (no slew miss;
the pending row ``pnc_top:electrical`` has nothing left to cover), slack,
LVS and routing, and failed clocks: 77.0 ps of clock slew at TT at
``u_ring_reset.synchronized_n_reg/CLK`` against 60 ps, 3 of 4,743 pins.
It was stopped before DRC and IR had ended.

Cause of the clock slew: the clock-tree stage moves a register that hangs
on an upper tree net to the nearest leaf buffer that the net drives. On
the ring clock's small tree that buffer was 120.3, 50.4 and 41.7 um away
for the three registers, and their leaf nets, routed on the signal layers,
carried that wire.

Top, second ECO (commit 9682389). Each register over 40 um from its leaf
driver gets a BUFx4 beside it, fed from the net that feeds its leaf
buffer: 8 registers, 41.7 to 120.3 um. 99 hold buffers; the incremental
route went from 717 violations to 0. The top's sign-off then passed clocks
and electrical and failed slack by one endpoint: setup -0.1 ps at SS in
``func``, ``g_chain[3].fft_stage_data[80]_reg`` to
``chain_fft_data[106]_reg``. The launch clock of that path comes through
``clkbuf_leaf_73``, one of the leaf buffers moved off a crossing (226 um to
``clknet_4_6_0``), 218 ps after the capture clock.

r20's top sign-off, with the second ECO (``make signoff`` at 9682389):

.. code-block:: text

   $ signoff run signoff/pnc_top.toml -j 10 --record
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row pnc_top:electrical: remove the row
   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.000116 ns (at least 0), g_chain[3].fft_stage_data[80]_reg/QN
                to chain_fft_data[106]_reg/D; 1 of 10443 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4509 s
           note: the deck ran on 568 of the die's 2838 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL pnc_top (not signed off): 27 passed; failed: slack, electrical;
     not applicable: frozen, antenna, rebuilt, faults, record

Its figures: hold +4.5 ps at FF and +10.1 ps at TT, setup +395.8 ps in
shift, clock slew 40.6 ps, port skew 35.4 ps, static drop 1.50% (10.5 mV;
an estimate on the typical SRAM model), cell area 3,773.2 um2, 23,090
placed cells, 501,799 um of wire, power 487.8 mW with the partitions' own
59.2 mW each. No pin is over its slew limit, so the pending row
``pnc_top:electrical`` is removed.

Own checks inside r20's ``make signoff``: the scan chains flush at both
levels (the top's 20 chains, lengths 366 to 3,372); the RTL four-state
runs pass at both levels; the partition's netlist four-state run fails at
cycle 3449 with ``scan_out[0]`` unknown, as in r13 to r18 (pending), which
stopped the target before the top's netlist run; that run, made by hand
afterwards (``tests/four_state/run.py pnc_top --netlist``), passes. The
floorplan checks pass (21 of 21, widest channel 11.90 um), the
withdrawn-shape check passes (1,900 files and the cells of 1,177 GDS), the
memory map agrees with the specification's 20 rows, and ``make handoff
RUN=r20`` wrote 35 files; its manifest is ``runs/r20_manifest.tsv``. Its
``dirty`` column reads ``yes`` because the sign-off runs' ``--record`` had
rewritten ``runs/signoff.csv`` in the clone.

Flat timing (``scripts/flat_timing.sh -j 3``, the top's port budgets from
r20's hand-off SDC) fails in three of its four sessions:

.. code-block:: text

   FLAT_TIMING FAIL func/FF: hold slack -5.6 ps at 6 endpoints
         -5.6 ps  chain_fft_data[188]_reg/QN -> u_chain5/fft_data_q[28]_reg/D
         -5.5 ps  chain_fft_data[190]_reg/QN -> u_chain5/fft_data_q[30]_reg/D
   FLAT_TIMING PASS shift/SS: setup 395.8 ps, hold 13.4 ps, core_clk insertion 660.6 to 1083.7 ps
   FLAT_TIMING FAIL func/SS: setup slack -0.1 ps at 1 endpoints
   FLAT_TIMING FAIL shift/FF: hold slack -5.6 ps at 6 endpoints

The hold misses are FFT bus paths from the top's last bus stage into
``u_chain5``, which the top's sign-off, through the partition's timing
view, reads as met (+4.5 ps at FF is the top's worst). The view reads
these paths kinder than the flat netlist, by more than the ECO's 5 ps hold
margin: about 10 ps by the first reading, 19.8 ps as probe p19 measured it
(``r22_release.rst``). The SLVT share passes (partition 9.2%, top 4.1%, all
8.9%). ``make signoff`` exited with status 2.

Run r21
-------

r21 takes r20's routed top (its ``5_route.odb`` and extraction, copied
into a clean clone) through the ECO of commit dd5ddac, which repairs setup
with a 5 ps margin before and after the hold repair: 3 endpoints under
the margin before the hold repair (3 cells swapped to a faster threshold
voltage), 99 hold buffers, none under the margin after it; the incremental
route went from 717 violations to 0. A first sign-off run of r21 at
dd5ddac passed slack (30 of 30) and failed electrical only on the pending
row ``pnc_top:electrical``; it was stopped after 15 checks, the row was
removed (commit e85c91e), and the full run started again
(``signoff run signoff/pnc_top.toml -j 12 --record``). It passed all 19
checks that it reached (lock, size, structure, design, placement,
crossings, parasitics, electrical 13 of 13, slack 30 of 30, corners,
equiv, coverage, grid, bench, constrained, clocks 16 of 16, exceptions,
sdc, macros) and was stopped before power, gatesim, rtl, routing, lvs, ir,
mutants, drc, levels and goals, to land within the session. r21 therefore
has no verdict, and its own checks and flat timing have not run; the
ECO's hold margin is unchanged, so the flat hold misses of r20 are
expected there too. r21's databases are in its build area
(``5_2_eco.odb``, ``6_final.*``) for a sign-off run of their own.
