r08: first routing attempts of the top
======================================

The top was taken from synthesis through the clock tree on the partition's
views of run r06, and into global routing, by the stages of commits 8d52a0e
and before (6 threads). It is not routed yet.

Views from the placed partition. An early run on the partition's views
written from placement (``ABSTRACT_STAGE=3_place``, the continuous-integration
setting) showed that those views carry a clock insertion delay of 4.2 ns
(``max_clock_tree_path``), because the placed partition has no tree: the top's
tree builder then added 1,978 delay buffers to balance against it. The views
from the routed partition give 457 ps, and the tree took 100 delay buffers.
Views from placement now serve only the top's synthesis in CI.

Clock tree. After the tree and repair, setup read -154 ps and hold +10.3 ps
on estimated wires, with 5,612 hold buffers and the register clocks spread
over about 175 ps. The worst setup paths were shift paths timed at 1 GHz:

.. code-block:: text

   u_sequencer.u_pilot_gen.x2_q[6]_reg/SI (SDFHx1_ASAP7_75t_R) 1669.77 1869.51 -199.74 (VIOLATED)
   u_chain0/scan_in[0] (pnc_chain)                         1469.23 1831.45 -362.22 (VIOLATED)
   eq_data[157]_reg/D (SDFHx1_ASAP7_75t_R)                 1841.86 1908.60  -66.74 (VIOLATED)

OpenSTA keeps the SI setup check of a scan flop with SE held at 0, so the
functional SDC now drops setup (not hold) from the scan ports and on the
partitions' scan pins, and ``check_floorplan`` proves that every scan enable
comes from ``scan_en`` through buffers alone. The functional misses left
(equalizer pipeline and pilot store, to -67 ps) were not repaired yet.

Global routing. Over a partition only M7, which is vertical, is free, so every
horizontal net between the die edges and the partitions, or between columns,
must stay in the 12 um channels. The first global route puts many of them
straight across the partitions and then needs many rounds to move them:

=================  ==================  ==================  ====================
congestion rounds  overflow            wire length         note
=================  ==================  ==================  ====================
3                  162,089             428 mm              stopped, too few rounds
50                 101 to 103          624 mm              congestion allowed
=================  ==================  ==================  ====================

The overflow left after 50 rounds sits in the gcells at the partitions' edges
along the central channel (``capacity:0`` on M4 and M5, where the partitions'
south pins are). On global-route parasitics the top then read -2,080 ps of
setup and -95.6 ps of hold, from the detours; repair of that state had not
finished when this record was written, and detailed routing has not run.

Open, and the next steps: find the nets behind the -2,080 ps and keep them
in the channels (repeater registers placed in the channels, as the
architecture plans, and the partitions' FFT and equalizer pins aligned with
the channels they use); then detailed routing, GDS and the top's sign-off
run. Flat timing and the scan flush of the top's final netlist wait for it.
