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
one register near the mean of the tree, through a procedure that only the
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

Clocks
------

The top has two clocks, each entering on the south edge.

============  ======  =======================  =======================================
clock         pin     period                   notes
============  ======  =======================  =======================================
``core_clk``  south   1.0 ns (10 ns in shift)  feeds the top's registers and the eight
                                               partitions through the top's trunk
``ring_clk``  south   10 ns                    asynchronous to ``core_clk``; top only
============  ======  =======================  =======================================

Inside the top, ``core_clk`` runs up a buffered trunk to the centre of the
central channel and from there to the eight partition clock pins, which all
see the same number of stages and the same wire. Each partition's registers
see their clock, on average, 442.1 ps after the partition pin at SS, 317.0
ps at TT and 246.3 ps at FF (routed partition of runs r26 and r27; the
release's, runs r13 to r22, had 466.5, 333.4 and 257.8 ps; the partition's
views carry this as ``max_clock_tree_path``). Its registers at the data
pins see the clock 20.9 ps later than that mean at SS and 18.3 ps later at
FF (463.0 and 264.6 ps, run r27's partition). The top's own registers are
delayed to match the partitions' registers, so the insertion delay that you
see from the ``core_clk`` pin is that of the partitions' registers. The top's
timing views carry it as a number, and you balance the parent's clock to
that number for the registers that drive ``fft_*`` and receive ``eq_*``.

``ring_clk`` has a tree of its own and no relation to ``core_clk``. Every
signal between the two domains passes a synchronizer or the configuration
transfer handshake (specification, Configuration transfer), so you need no
timing between the two clocks.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and
synchronized inside the top. Hold each low for at least its minimum length.

==============  ===================================================
reset           minimum assertion
==============  ===================================================
``core_rst_n``  16 ``core_clk`` cycles
``ring_rst_n``  4 ``ring_clk`` cycles and 16 ``core_clk`` cycles
==============  ===================================================

Either reset can be asserted alone. Start a core reset at least four
``ring_clk`` cycles after ``ring_rst_n`` rises if the hold set must survive.
The specification (Clocks and resets) describes what each does. FFT bins and
ring frames sent while a domain is in reset are ignored, so you need not stop
the FFT or the ring around a reset.

Port budgets
------------

The budgets count from the clock at the top's port registers, which the
top's trees bring to one arrival (port skew limit of 50 ps).

=================  ==========  ===================================================
ports              clock       budget outside the top
=================  ==========  ===================================================
``fft_*``          core_clk    input delay up to 450 ps, with a BUFx2 driver
``eq_*``           core_clk    output delay up to 400 ps, into 10 fF
``ring_in_*``      ring_clk    input delay up to 5 ns
``ring_out_*``     ring_clk    output delay up to 5 ns
``scan_*``         both        10 ns shift clock; ``scan_en`` and ``test_mode``
                               held in functional mode
=================  ==========  ===================================================

Pins
----

The FFT buses enter on the west edge, chains 4 to 7 in the lower half and 0
to 3 in the upper half, each chain's ``fft_valid``, ``fft_first`` and 32
data bits together, with ``fft_frame`` at the top. The equalizer buses leave
on the east edge in the same order, below the keep-out. The clocks, resets,
scan and test pins are on the south edge under the central channel, the ring
pins at the south edge's east end. Every signal pin is on M4 (west and east)
or M5 (south). ``LEVEL.pins.csv`` in the hand-off package gives each pin's
edge, layer and centre as built, and ``build/LEVEL/pin_order.tsv`` the order
that the floorplan stage wrote.

Timing views
------------

Each partition timing view is written in an OpenROAD session of its own, one
corner per session, from the routed and extracted partition with its clock
tree propagated. The constraints are read without a driving cell on any
input, because the timing model would fold the driver's delay into its
arcs, and the parent's drivers are timed at the pins. The views carry the partition's clock insertion delay as
``max_clock_tree_path`` on ``core_clk``, and the top's clock tree balances
its own registers against it.

The views carry no on-chip variation: OpenROAD's ``write_timing_model``
leaves the timing derates of the constraints out, so a view's setup and hold
checks and its clock-to-output arcs are the partition's figures without a
derate.
The parent's own derates then apply to the arcs but not to the checks. At a
partition pin the hold check is short by the derate on the partition's
clock insertion and input path: 19.8 ps, 10.3% of the check, on r20's worst
boundary path at FF. The top's ECO repairs hold with the views' hold checks
derated by 1.15 for that reason. A parent that times the partition or the top
through these views should derate their hold checks likewise
(``set_timing_derate -early -cell_check 1.15`` on the view cells), or time
the hierarchy flat from the netlists and parasitics.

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

Estimates
---------

The SRAM has only a typical timing and power view. Every figure that rests
on it is an estimate: the SRAM paths at SS and FF (timed with a 10% derate
in place of 5%), the power at every corner and the static drop. The
partition's timing views at the top are abstracts of the routed partition,
so the top's own sign-off times the partitions through their views; flat
timing across both levels (``make flat-timing``) is the check of the
boundary.

The keep-out
------------

The 80 x 80 um northeast corner of the top holds the baseband's core PLL.
It has a placement blockage and routing blockages on M1 to M4, so it holds
no cells and no routing below M5; check_floorplan checks both.
