p04: every bus stage placed, buses along the outer channels
===========================================================

Probe p04 ran the top's floorplan, placement, clock tree and route stages of
commit 47412eb in a build folder of its own (``build_p``), on run r14's
synthesized netlist and the partition's routed views, copied in. The
floorplan stage now places and fixes every stage of every bus (specification,
Floorplan), takes the buses along the north and south channels, and puts
soft blockages in the three channels between the columns.

Placement
---------

Global routing of the placed design with two rounds (``-allow_congestion``)
compares the three placements:

==========================================  ==========  ==========  ============
placement                                   overflow    nets        wire, 2 rounds
==========================================  ==========  ==========  ============
r14: middle stages in the central channel   25,914      182         427.5 mm
all stages, buses in the central channel    29,597      136         459.9 mm
p04: all stages, outer channels, blockages  10,904      67          507.0 mm
==========================================  ==========  ==========  ============

The nets that still overflow in p04 are mostly repair buffers whose two ends
the placer left in channels on either side of a partition.

Clock tree
----------

.. code-block:: text

   [INFO FLW-0782] Port tree west: 273 registers, 61 buffers, root at (86.0, 162.7) um.
   [INFO FLW-0782] Port tree east: 264 registers, 49 buffers, root at (643.1, 141.9) um.
   [INFO FLW-0773] Register tree delay: kept 4 stages, off by -6.3.
   [INFO FLW-0762] Pass 7: 0 groups moved, 101 stages in all, arrivals 883.4 to 919.1.
   [INFO RSZ-0032] Inserted 2584 hold buffers.

The port registers lie from 16.6 ps before to 19.1 ps after the registers'
mean of 900.0 ps. Setup repair in func stopped at -121 ps on the enable of
one clock gate (``_23221_/ENA``), from ``edge_fft_first[0]_reg`` at the west
edge, whose clock comes from a port tree at 919 ps, to a gate whose clock
arrives at 571 ps, high in the register tree. The scan stitch has one hop of
930 um in chain 18, from the south-west corner to the east strip, which the
stage's functional repair buffers.

``runs/p04_top_cts_cells.png`` shows the placement after the clock tree: the
stage boxes along the west and east edges and the outer channels, the port
trees along the edges, and the register tree in the central channel.

Global routing
--------------

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 539743 um
   [INFO GRT-0303] Global routing runtime = 00:01:43
   worst slack max -198.23
   worst slack min -64.26

================================  ===============  ===============
route stage, before repair        r14              p04
================================  ===============  ===============
global routing time               30 min           1 min 43 s
overflow left                     0                0
wire                              596.5 mm         539.7 mm
setup, SS, func                   -2,968.4 ps      -198.2 ps
hold                              -1,340.9 ps      -64.3 ps
================================  ===============  ===============

Repair added 683 buffers for slew and capacitance, and setup repair stopped
at -77.2 ps on the same clock-gate enable (3 endpoints, RSZ-0062).

Bus stages on the port trees (p05)
----------------------------------

On p04's clock-tree database the middle stages arrive late on the register
tree: the FFT middle stages at a mean of 948.4 ps (885.2 to 990.0 ps), the
equalizer middle stages at 973.6 ps (884.0 to 1,069.0 ps), against 900.0 ps
for all registers, because the tree reaches the outer channels from the
central channel. Probe p05 repeated the clock-tree stage on p04's placement
with every bus stage added to the west and east port trees (841 and 816
registers). Each tree then spanned most of the die, and its registers spread
from 662.5 to 1,026.4 ps before the balance step, which can only delay early
leaves and left them at 897.7 to 1,026.4 ps. The port registers came out
worse than in p04 (16.6 ps early to 19.1 ps late), so the change was not
taken (design review PT-1).

Middle stages on trees of their own (p06)
-----------------------------------------

Probe p06 repeated the clock-tree stage on p04's placement with two more
trees, one for the middle stages of the top row (north channel) and one for
the bottom row (south channel), 276 registers each, balanced like the port
trees. The middle stages then arrived within the port registers' window
(916.1 to 955.2 ps against a mean of 935.1 ps), and setup after the stage's
repair improved to -45.0 ps on the same clock-gate enable. But the register
tree, without the middle stages, now reached the partition-side stages
later: the FFT partition stages at a mean of 999.7 ps (latest 1,046.8 ps)
and the equalizer partition stages at 978.0 ps (latest 1,031.0 ps), against
+17 and +12 ps from the mean in p04. Those registers launch into the
partitions, so the change was not taken as it stands. Trees for the
partition-side stages of each vertical channel would be the next step.

Every bus stage on a tree of its group (p07)
--------------------------------------------

Probe p07 added, to p06's two middle-stage trees, one tree for the
partition-side stages of each of the five vertical channels (68 to 138
registers each). Every bus stage then arrived within 928.3 to 968.2 ps, the
port registers within 928.2 to 966.3 ps, against a mean of 948.7 ps. With
fewer registers left on it, the register tree needed nine delay stages
instead of four to reach the partitions at FF, and the remaining registers
moved later (mean 982.9 ps at SS, latest 1,238.6 ps). Hold repair added
2,842 buffers in func and 206 more in shift, and the stage's setup repair
stopped at -132.0 ps on ``u_frame_edge.data_out_reg/D``, the frame input's
register, which is not on a port tree. The change was not taken in this
session; it needs the frame register on the west tree and a look at the
register tree's spread before a routed run.
