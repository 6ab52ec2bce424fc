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
