Integration notes
=================

These notes tell you what the project hands to chip integration, where the
flow leaves each view, and what the top expects of its surroundings.

Hand-off views
--------------

``make final-chain abstract-chain final-top`` builds every view from a clean
checkout. All of them land in ``build/``, which is not committed.

=====================================  ===================================================
view                                   file
=====================================  ===================================================
partition layout                       ``build/pnc_chain/6_final.gds``, ``6_final.odb``, ``6_final.def``
partition netlist                      ``build/pnc_chain/6_final.v`` (``6_final_pg.v`` with supplies)
partition parasitics                   ``build/pnc_chain/6_final.spef``
partition abstract                     ``build/pnc_chain/pnc_chain.lef``
partition timing views                 ``build/pnc_chain/pnc_chain_SS.lib``, ``_TT.lib``, ``_FF.lib``
partition pin order                    ``build/pnc_chain/pin_order.tsv``
partition scan chains                  ``build/pnc_chain/scan_chains.tsv``
top layout, netlist, parasitics        ``build/pnc_top/6_final.gds``, ``6_final.v``, ``6_final.spef``
top pin order and scan chains          ``build/pnc_top/pin_order.tsv``, ``scan_chains.tsv``
constraints                            ``constraints/pnc_{chain,top}.{func,shift}.sdc``
bump feed points                       ``signoff/pnc_top.bumps.toml``
=====================================  ===================================================

The sideband memory map is in the specification (section Symbol buffer and
memory map), and every port, register and ring frame is in the interface
document.

The hand-off package
--------------------

``make handoff RUN=r13`` gathers the views of both levels into
``build/handoff/``, one folder for each level, and names the package after
the run you give. ``make handoff-chain`` and ``make handoff-top`` do one
level each. The target builds nothing itself. It takes each level as it
stands in ``build/`` and fails if a level has no final database, so you run
the flow first. It also fails without a run name.

In the table, LEVEL is ``pnc_chain`` or ``pnc_top``, CORNER is SS, TT or FF,
and MODE is ``func`` or ``shift``.

=====================================  ==============================================================
file                                   use
=====================================  ==============================================================
``LEVEL/LEVEL.odb``                    final database, to open the level in OpenROAD
``LEVEL/LEVEL.gds``                    layout stream for chip assembly and physical verification
``LEVEL/LEVEL.lef``                    abstract, to place and route around the level as a block
``LEVEL/LEVEL_CORNER.lib``             timing view, to time the level as a block at one corner
``LEVEL/LEVEL.v``                      final netlist, for gate-level simulation and flat timing
``LEVEL/LEVEL_CORNER.spef``            parasitics of the netlist at one corner
``LEVEL/LEVEL.MODE.CORNER.sdc``        constraints of one mode, to time the level on its own
``LEVEL/LEVEL.pins.csv``               every signal pin with direction, edge, layer and centre in um
``memory_map.csv``                     sideband memory map of the partition's symbol buffer
``manifest.tsv``                       size and SHA-256 of every file above
=====================================  ==============================================================

The top's views hold the partitions as blocks. Its netlist instantiates
``pnc_chain`` as a module, its parasitics cover only the top's own nets, and
its timing views and abstract describe the top with the partitions inside,
timed by the partition views that the top was built with.

Each timing view is written in a session of its own, from the routed level
with the parasitics of its corner and the functional constraints, and with
the clock ports undriven. The parasitics come from the sign-off run when it
ran on the same final database. Otherwise the hand-off extracts them with
the platform's rules. The platform has a single rule set, so the three files
then hold the same values. The manifest says which source each file has.

The project's constraints count the port budgets from the clock arrival at
one register near the mean of the tree, through a helper that only the
sign-off installation provides. The hand-off constraints stand alone. They
add that register's late arrival to each ``-max`` budget and its early
arrival to each ``-min`` budget as plain numbers, so there is one file for
each corner, and they end by propagating the clocks. The numbers hold only
for the final database with its clock tree. Before the package is written,
each file is read alone in a fresh OpenROAD session. It must read without a
warning and give the port slacks of the project's constraints within 0.5 ps.

The memory map lists all 1,584 bins with the columns of the table in the
specification (section Sideband memory map). It is derived from the RTL
each time, and the target stops if it differs from the specification's
rows.

The target also searches every view and the platform's libraries for the
withdrawn ``fakeram_256x128``, in the binary database and stream as well as
in the cell names of each layout, and stops on any finding.

The manifest
------------

``manifest.tsv`` has one row for each file of the package, with these
columns.

==========  ==============================================================
column      contents
==========  ==============================================================
file        path below ``build/handoff/``
bytes       size
sha256      SHA-256 of the contents
run         the run name given to ``make handoff``
commit      ``git rev-parse HEAD`` of the checkout that wrote the package
dirty       ``yes`` if the checkout had changed or new files, else ``no``
note        where the file comes from
==========  ==============================================================

A package from a checkout marked dirty can't be rebuilt from its commit
alone. To check a copy of the package against its manifest, run this in the
copy's folder::

    awk -F'\t' 'NR > 1 { print $3 "  " $1 }' manifest.tsv | sha256sum -c

Timing views
------------

Each partition timing view is written in an OpenROAD session of its own, one
corner per session, from the routed and extracted partition with its clock
tree propagated. The constraints are read without a driving cell on
``core_clk``, because the timing model would fold the driver's delay into
every arc. The views carry the partition's clock insertion delay as
``max_clock_tree_path`` on ``core_clk``, and the top's clock tree balances
its own registers against it.

Power
-----

The top's supply enters through bumps on a 50 um pitch for each rail, the two
rails offset by half a pitch, each bump feeding the M9 straps of its net that
run under its 16 um pad. ``scripts/bump_sources.tcl`` writes those feed points
from the top's floorplan. M8 and M9 carry only the supply mesh: 1.6 um straps,
VDD and VSS on a 6.4 um pitch, so each rail fills a quarter of both layers.
The straps stay under the 2 um maximum width of these layers. With the
straps on a 25 um pitch, run r11 dropped 3.6% between the bumps and the
partitions. The static drop limit of 3% is shared as 0.5% inside a partition
and 2.5% in the top, with every SRAM taken as active at 3 mW. The SRAM's
power and timing come from its typical view only, so the power and drop
figures are estimates.

The keep-out
------------

The 80 x 80 um northeast corner of the top holds the baseband's core PLL.
It has a placement blockage and routing blockages on M1 to M4, so it holds
no cells and no routing below M5; check_floorplan checks both.
