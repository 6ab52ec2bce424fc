r10: why the top's channel nets went round the partitions
==========================================================

Run r08 left the top with -2,080 ps of setup on global-route parasitics. This
run looked for the cause on the top placed by the stages of commit 164252c,
on partition views written from the partition's clock-tree database (a
second build folder), with ideal clocks and 3 threads per probe. Each probe
routed the placed top globally, read the worst paths, and compared every
net's routed length with its bounding box.

Macro extension of two gcells
-----------------------------

With the router's blocked margin of two gcells around each partition
(``set_macro_extension 2``, the partition's setting), 50 rounds ended with
111 overflows and these figures:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 554796 um
   worst slack max -2602.23
   tns max -83120.08

   Startpoint: sym_skip_reg
   Endpoint: chain_sym_skip[3]_reg
        2  147.8  169.6   90.5  176.9 ^ place6074/Y (BUFx3_ASAP7_75t_L)
               5661.5 1891.4 2068.3 ^ _18009_/B (NOR2x1_ASAP7_75t_R)

341 nets were routed more than 200 um longer than their bounding box. A
two-pin net in the central channel with a bounding box of 101.6 um was routed
881 um: west along the channel, down the gap between columns 1 and 2 to the
south channel, east, and back up. The gcells are 0.57 um, so the margin takes
four of the 21 gcell rows of a 12 um channel, and with the cells and rail vias
of the channel the rest could not carry the channel's traffic (163 mm of
horizontal wire in the central channel alone). Every overflow left was a
gcell with no capacity at a partition pin on the channel's edge.

Without the margin (``set_macro_extension 0``), 15 rounds gave:

=====================  =================  =================
figure                 margin 2, 50 rnds  margin 0, 15 rnds
=====================  =================  =================
wire length            554.8 mm           473.9 mm
setup WNS, ideal       -2,602 ps          -210 ps
setup TNS              -83,120 ps         -11,566 ps
overflows              111                899 (896 on 4 nets)
=====================  =================  =================

The 896 overflows there belong to four nets still laid straight across a
partition after 15 rounds; in the full run of the stages (run r11), 50 rounds
removed them. The top now routes with no margin (``macro_extension`` in the
top's settings; the partition keeps 2).

Merged column repeaters
-----------------------

The synthesized top had one register set for the four broadcast and phase
repeaters and for the column reset stages, since synthesis merges equal
registers; the plan has one per column. ``pnc_pipe`` now keeps every
register (commit 164252c), which brings the top from 13,506 to 14,109 cells.
On the merged netlist the same probe read -1,443 ps, so the merge was not the
main cause of the detours.

Placement regions, not used
---------------------------

Regions were tried to hold each row's FFT and equalizer repeaters in its outer
channel and the ring interface in the east strip (``dbRegion`` with a
``dbGroup`` each). Global placement stopped at its first iteration with every
set of regions tried, including the gaps alone:

.. code-block:: text

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The same happened without timing and routability modes and with a smaller
initial density penalty. The regions were taken out again; the bus pipelines
are placed by the timing-driven placer alone.
