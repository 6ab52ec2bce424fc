r14: partition signed off again, top port trees, global routing detours
=======================================================================

Run r14 rebuilt both levels on a new machine: the partition with 8 threads,
the top with 10 (``make final-top NUM_CORES=10``), on the stages of commit
a60338c. The top was stopped in its route stage, during hold repair.

Partition
---------

The partition repeated runs r09 and r13 exactly, and its sign-off run passes
again:

.. code-block:: text

   $ signoff run signoff/pnc_chain.toml --out build/signoff/pnc_chain -j 4 --record
   figures: ... synth_cells=47901 die_area_um2=24551 ... cell_area_um2=7308.1 wire_length_um=3.3488e+05
            power_mw=59.221 period_ns=1 setup_slack_ns=0.009929 hold_slack_ns=0.003089
   SIGNOFF PASS pnc_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its views give the same mean register clock latency as in r13 (466.5 ps at
SS, 333.4 ps at TT, 257.8 ps at FF). The scan flush of its final netlist
passes on all four chains, and its four-state netlist run fails at cycle
3449 on ``scan_out[0]``, as in r13 (pending row ``four_state_simulation``).
``make handoff-chain RUN=r14`` wrote the partition's package and manifest
(18 files).

Top clock tree
--------------

The port registers now hang on trees of their own (specification, Clock
distribution). At the clock-tree stage:

.. code-block:: text

   [INFO FLW-0782] Port tree west: 273 registers, 63 buffers, root at (20.7, 187.7) um.
   [INFO FLW-0782] Port tree east: 264 registers, 63 buffers, root at (616.6, 166.2) um.
   [INFO FLW-0773] Register tree delay: kept 5 stages, off by -3.8.
   [INFO FLW-0761] 537 port registers, clock arrivals 649.6 to 847.3, mean of 4368 core_clk registers 922.5.
   [INFO FLW-0766] Port tree west: kept 2 delay stages, off by -5.0.
   [INFO FLW-0766] Port tree east: kept 2 delay stages, off by -13.0.
   [INFO FLW-0762] Pass 7: 0 groups moved, 162 stages in all, arrivals 902.6 to 940.7.
   [INFO RSZ-0032] Inserted 2559 hold buffers.

===============================  ===========================  ===========================
clock-tree stage                 r13                          r14
===============================  ===========================  ===========================
port registers against the mean  879.3 to 1,017.2, mean 917.6  902.6 to 940.7, mean 922.5
hold buffers                     2,804                        2,559
setup after repair, func         -1.1 ps                      +36.1 ps
===============================  ===========================  ===========================

The middle stage of each bus was placed in a box halfway along its path, in
the central channel, by the floorplan stage.

Global routing
--------------

Global routing needed all 50 of its extra rounds and 30 minutes to remove
its overflow, and left timing far worse than at the clock-tree stage:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:29:59
   [INFO GRT-0018] Total wirelength: 596528 um
   worst slack max -2968.40
   worst slack min -1340.85

Repair then found 2,363 setup endpoints and 1,833 hold endpoints, and hold
repair stood at -1,289 ps on ``u_sequencer.u_pilot_gen.store1_q[506]_reg/D``
after 480 rounds. The run was stopped there.

A global route of the same placement with two rounds and the congestion
report showed the cause. Its 25,914 overflows lay on 182 nets, each of them
a straight wire over a partition, such as a repair buffer in the channel
west of column 1 driving a gate in the channel east of it at the same height.
A partition uses M1 to M6 itself, so the top has no horizontal layer over
it, and every such wire had to be detoured round the partition through the
central channel. The central channel also carried every bus's middle stage,
so the detours crowded it until clock nets there were detoured too, which is
what the hold figure shows. Probe p04 took the fix.

Not run
-------

Detailed routing, sign-off, flat timing, the top's scan flush and four-state
run, and the top's hand-off were not run on r14.
