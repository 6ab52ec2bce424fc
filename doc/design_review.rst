Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later on the same terms. Each row gives a
case that failed on the plan, its severity, the fix now in the specification,
and the test or run that covers it. The run names are those of the
testbenches (see ``tb/README.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The radix-4 sequential multiplier with -X recoding is unsigned. With
       Y = -1 it returns 262,143 X after 10 cycles, and Y = +1 takes 9, so
       chains slip apart.
     - high
     - Operands sign-extended to 20 bits, always 10 digit steps, final carry
       discarded. The combiner flags estimates that are not simultaneous.
     - ``tests/unit`` multiplier test; top bench checks the eight estimates
       arrive together
   * - DR-2
     - The kit's SRAM view ORs each write into the old word, so a word written
       twice reads back the OR.
     - high
     - Own simulation model that overwrites and drives X while ``ce_in`` is
       low.
     - every run carries at least three symbols, so each half is written twice
   * - DR-3
     - A chain whose reference phase is 180 degrees got the common phase in
       the shared frame, and beta came out 0.22 against 0.04.
     - high
     - c0 is set to \|c0\| times the combined phasor times the chain's own
       reference phasor.
     - top case with reference phases 0 to 315 degrees
   * - DR-4
     - A ring write landing at the core's copy can tear the set (0111 to 1000
       read as 1111).
     - high
     - Staging set, hold set frozen while a request is outstanding, refused
       commit flagged, pending bit readable.
     - top bench commits while pending and writes staging during a copy
   * - DR-5
     - Pilot values broadcast in frequency order arrive after the estimator
       needs them.
     - medium
     - Values are stored during input and broadcast in the estimator's read
       order.
     - fixed ``symbol_cycles`` in every run
   * - DR-6
     - A reset of the ring domain alone returns the request toggle to 0 and
       loads defaults or misses a commit, by the parity of earlier updates.
     - critical
     - Hold set and request toggle cleared only when both domains are in
       reset; the core reloads through a reissued request.
     - top bench resets each domain alone after an even and an odd number of
       commits
   * - DR-7
     - Starting a symbol at its last bin overruns on legal traffic.
     - high
     - ``sym_go`` for k waits for every chain to finish k - 1, and processing
       is bounded at 8,900 cycles.
     - spread and back-to-back symbols alternating at 12 iterations
   * - DR-8
     - A configuration copied at the next first bin changes taps inside
       processing.
     - medium
     - The set is bound to a symbol at its first bin and latched at
       ``sym_go``.
     - configuration changed between and during symbols
   * - DR-9
     - After a core reset the reference phasor holds its reset value.
     - medium
     - The first processed symbol after a core reset is a reference symbol.
     - core reset in mid-traffic, then outputs compared with the model
   * - DR-10
     - A CORDIC in the 11-cycle combine loop cannot close at 1.0 GHz SS.
     - critical
     - The top returns the summed vector in 7 cycles; each partition
       normalizes it.
     - ``combine_round_trip_cycles`` at RTL and on netlists
   * - DR-11
     - At 3 mW per SRAM the top drops about 4.7% with one feed point a bump.
     - high
     - 0.5% partition and 2.5% top; bumps fed along the M9 straps.
     - sign-off ``ir`` at both levels (not run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - Nothing aligned the pilot generator's symbol index with the
       transmitter's. A core reset alone at symbol 37 restarted the index at
       0, and no wrap was given.
     - high
     - ``fft_frame`` input sets the index to 0 with the first bin; the index
       wraps from 1119 to 0; no symbol is processed after a core reset until
       the first frame start.
     - top bench frame-start and core-reset runs
   * - SR-2
     - With spread symbols, one pilot store was refilled by symbol k + 1
       before symbol k's broadcast had ended.
     - high
     - Two pilot stores, used alternately with the buffer halves.
     - top bench, last bin at 8,919 and next first bin at 8,920
   * - SR-3
     - A reference taken with an unconfigured pilot pattern persisted until
       the next core reset.
     - medium
     - The hold set has a valid bit set by the first accepted commit; symbols
       are skipped until a valid set is loaded.
     - top bench, traffic before the first commit
   * - SR-4
     - After a core reset alone the hold set was copied without a handshake
       and could tear.
     - high
     - The core asks the ring side to reissue its request and copies only on
       that request.
     - top bench, core reset after an even number of commits
   * - SR-5
     - A ring reset alone created a false request and loaded uncommitted
       settings.
     - high
     - As DR-6: hold set and request toggle survive a ring reset alone.
     - top bench, ring reset after an odd number of commits
   * - SR-6
     - One short symbol in one chain stopped all eight chains.
     - high
     - A symbol short or dropped in any chain is skipped in all eight, frees
       its half and counts as finished.
     - top bench, short symbol in one chain

Clock distribution review
-------------------------

The top's clock distribution (the partition trunk and the delayed register
tree, in the specification's "Clock distribution") changed the clock
architecture, so it was reviewed on the same terms before it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - CK-1
     - One buffer at the centre drove both 139.6 um arms. On M5 an arm is
       about 2.6 kOhm and 24 fF, which gives about 69 ps of slew at the
       branch buffer, over the 60 ps clock slew limit.
     - high
     - Every run of the trunk is buffered at least every 60 um, the same on
       both sides: three stages per arm and two per column branch.
     - sign-off clock slew of the top
   * - CK-2
     - Given an explicit list of nets, the tree builder roots every gated
       clock on its own and does not balance it against the ungated
       registers, so gated registers arrive one clock gate and one subtree
       late.
     - high
     - The riser and the register root are built before the tree, the tree
       builder runs on the whole clock and finds the gated registers itself,
       and the partition branches are built after it.
     - top clock-tree stage: skew and latency report
   * - CK-3
     - The boundary skew budget of 110 ps left out OCV on both uncommon
       paths: 58.5 ps at SS and about 29 ps at FF. Hold across the boundary
       at FF has no room for it, so port paths need hold buffers.
     - medium
     - The OCV figures are stated in the budget, and the hold buffers on port
       paths are the figure that the runs report.
     - flat timing at FF, hold buffer count
   * - CK-4
     - One count of delay stages serves two corners and compares an estimate
       of the top's wires with a routed figure for the partition, which
       leaves a residual at FF and a different one after routing.
     - medium
     - The count is chosen at SS on the top's estimate; the FF residual and
       the routed residual are read from the flat timing run.
     - flat timing at SS and FF
   * - CK-5
     - A partition scan chain that starts on a gated flop far from the mean
       would fail hold in shift from the chain before it and the port skew
       limit at ``scan_in``.
     - medium
     - No change. The partition's sign-off run holds ``scan_in`` to the port
       skew limit and passed; hold in shift is repaired with the test
       controls free.
     - partition sign-off (port skew); scan flush
   * - CK-6
     - Chain neighbours on leaves with different clock arrival need hold
       buffers in shift, which a repair in functional mode alone would not
       add.
     - medium
     - No change. Hold is repaired with the test controls free, which
       includes the shift paths.
     - sign-off hold in shift mode
   * - CK-7
     - Each SRAM's clock arrives one BUFx4 after its leaf, which costs the
       read path about 20 ps.
     - low
     - No change for this release. The partition's sign-off setup slack
       includes it.
     - partition sign-off setup
   * - CK-8
     - The top's 15 ps hold margin adds buffers on every top path although
       it is meant for paths inside the partitions.
     - low
     - No change until flat timing at FF shows what margin the boundary
       needs.
     - flat timing at FF
   * - CK-9
     - The floorplan figures (650.8 x 420.5 um, 12 um channels) did not match
       the frozen die (650.214 x 420.120 um, 11.875 and 11.88 um channels).
     - low
     - The specification gives the frozen figures and how they follow.
     - ``check_floorplan`` (die and channels)

Port tree and bus stage review
------------------------------

The port registers' own clock trees and the fixed bus stages (specification,
"Floorplan" and "Clock distribution") changed the clock and floorplan plan,
so they were reviewed on the same terms. The review came after probe p04,
which had already built both, and before any routed run of them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - PT-1
     - Only the edge stages are on the port trees. The middle stages in the
       outer channels and every stage of column 0 stay on the register tree,
       whose leaves reach the edge strips late (up to 100 ps in run r13). A
       middle stage can launch about 90 ps late on the longest hops, and at
       FF a column 0 edge stage and its middle stage a few microns apart
       need about 86 ps of hold repair on every bit.
     - medium
     - Open. At the clock-tree stage of probe p04 the middle stages arrived
       at a mean of 948 ps (FFT) and 974 ps (equalizer, latest 1,069 ps)
       against 900 ps for all registers, so the case holds. Probe p05 put
       every bus stage on the two port trees: each tree then spanned the
       die, its registers spread from 662.5 to 1,026.4 ps, and the balance
       step could only bring the early ones up to 897.7 ps, so the port
       registers came out worse. It was not taken. Probe p06 gave the
       middle stages of each outer channel a tree of their own, which put
       them within 20 ps of the mean but left the partition-side stages on
       the register tree up to 112 ps late, so it was not taken either.
       Probe p07 gave every bus stage a tree of its group (outer channel or
       vertical channel): all stages within 20 ps of the mean, but the
       register tree's own registers moved later, and the frame input's
       register, left off the trees, failed setup by 132 ps. Not yet
       taken.
     - top sign-off hold and setup; flat timing at FF
   * - PT-2
     - The root delay stops when the latest register reaches the mean, so a
       group lands up to one BUFx4 stage (about 20 ps) late, while the
       register root keeps the nearer count. The per-leaf step only adds
       delay, and the balance is judged at SS only, so the FF scaling of the
       added stages comes on top.
     - medium
     - The root already keeps the nearer of its last two counts, as the
       register root does, and each leaf keeps the nearer of its last two;
       the specification now says so. Sign-off reads port skew at SS, TT and
       FF. p04 gave 16.6 ps early to 19.1 ps late at SS at the clock-tree
       stage; FF is not yet measured.
     - top sign-off port skew at SS, TT and FF
   * - PT-3
     - The sequencer reads the FFT edge stage, now fixed at the west edge,
       from near the middle of the die (279 um or more), and clock gates sit
       high in the tree with their clock early. The bus budget covers
       neither path.
     - medium
     - p04 showed exactly this path as its worst at global routing
       (-77.2 ps, ``edge_fft_first[0]_reg`` to a clock-gate enable), and
       run r15's sign-off failed on it by 160.1 ps at SS. Commit 7afaff5
       registers the eight first flags and the frame flag beside the
       sequencer, which now follows the west stage by two cycles; the
       specification's change table and sequencing text say so, and the top
       bench's flag-against-clear sweep follows the new latency. Run r16
       carries the change.
     - top sign-off setup
   * - PT-4
     - A parent buffer midway between its children drives both branches, up
       to 120 um of wire in all, and the trunk's centre buffer now also
       drives both port-tree feeds, against the plan's own rule of 60 um a
       stage. Slew failing was not shown.
     - low
     - Open. Give each branch its own buffer at the parent and the feeds
       their own buffer at the centre.
     - top sign-off clock slew
   * - PT-5
     - The text gave r13's late port registers as "up to 100 ps" in one
       place and 86.5 ps in another, and the route of each bus was not
       stated for column 0's equalizer buses and the top row's equalizer
       buses beside the keep-out.
     - low
     - The specification states the route of each bus. The two r13 figures
       are of different stages (clock-tree stage and sign-off).
     - documents
   * - PT-6
     - 11.875 um is not a whole number of 0.054 um sites, so the partition
       origins may lie off the site grid, and the keep-out column comes out
       1 nm short of 80 um.
     - low
     - No change. The floorplan stage snaps each step to the site grid and
       ``place_macro`` moves each partition by a few nanometres onto the
       tracks; ``check_floorplan`` passes on the placed die (channels at
       most 12 um, keep-out free).
     - ``check_floorplan``

Boundary cluster review
-----------------------

The boundary clusters (specification, "Clock distribution") change the
top's clock architecture again, so the plan was reviewed on the same terms,
by a reader who had no part in it and was given the requirements and the
"Clock distribution" section only. The review read the first version of the
plan (commit f29f05f, feeds laid on a straight line from the column's
branch to each cluster), after probe p24 had built it at the clock-tree
stage and while the first start of run r28 was running. BC-6 matched what
that start showed, and commit 17f5113 replaced the feeds before the run was
started again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - BC-1
     - The 92 registers that meet more than one column stay with the tree
       builder, whose leaves spread over about 160 ps at SS. If they carry
       the broadcasts to the partitions, a boundary path ends up to about
       105 ps from the cluster target.
     - high
     - No change. All 92 are in the second ring: no register of the first
       ring meets two columns, since every broadcast reaches the partitions
       through a register of its column. No path across the boundary ends
       on them, and their paths into the clusters are timed by the top's
       sign-off.
     - flat timing boundary skew; top sign-off setup and hold
   * - BC-2
     - The root count settles within half a BUFx4 stage (about 15 ps at SS,
       not the budget's 10 ps), and the leaf balance only delays early
       leaves, so late leaves stay late. In p24 the latest registers were
       40 to 57 ps after their target.
     - medium
     - Not built: no finer trim cell and no recount after the leaf balance.
       The 110 ps is judged on the routed figure that flat timing prints,
       which run r28 met with 56.7 ps at SS.
     - flat timing boundary skew at SS with derates at 1
   * - BC-3
     - Every cluster figure comes from estimated wires at the clock-tree
       stage, and nothing rebalances the clusters after routing.
     - high
     - Not built: no clock ECO on the routed database. Run r28 bore it
       out: routed, the clusters stayed within about 15 ps of their target
       on average, but the register tree came out 35 ps early at FF and
       55 ps early at SS against them, and sign-off failed hold by 18.6 ps
       on one path between the two. The clusters are off until this is
       answered.
     - flat timing at SS and FF; top sign-off
   * - BC-4
     - If the delay stages were counted on late, derated arrivals, the
       clusters would settle about 44 ps early against L_port, which is
       counted midway between early and late.
     - medium
     - Already so: every count reads the arrival midway between early and
       late, which equals the arrival with the derates at 1. The plan now
       says so.
     - documents; flat timing boundary skew
   * - BC-5
     - The clusters are counted at SS only, and the register tree at FF, so
       each cluster's mix of feed buffers, delay stages and leaves leaves a
       different residual at FF. Moving the register tree from L_part to
       L_port also moves the port trees about 20 ps later.
     - medium
     - No change. The FF residual is read from flat timing, and the port
       budgets from the top's sign-off (port skew, setup and hold at the
       ports).
     - flat timing at FF; top sign-off port skew
   * - BC-6
     - Each cluster had its own feed from one point of the central channel,
       laid on a straight line that can cross a partition, with no buffer
       site there, and every feed's first buffer loaded the column's branch.
     - medium
     - Built in commit 17f5113: one BUFx12f at the end of each column's
       branch drives a single feed tree to the column's clusters, laid on
       the shortest paths round the partitions and buffered at least every
       60 um, so each branch keeps three loads.
     - top sign-off clock slew; router violations
   * - BC-7
     - The clusters hold only ungated registers, which toggle their clocks
       every cycle, and the feed and delay buffers add clock power and
       static drop.
     - medium
     - No change. Of the 2,112 registers found, 8 sit behind a clock gate
       or on a port tree, all in the second ring. The feed and delay
       buffers are in the top's sign-off power and static drop.
     - top sign-off power and static drop
   * - BC-8
     - Scan chains pass between clusters, the tree builder's registers and
       the partitions' scan pins, so shift hold rests on hold buffers.
     - medium
     - No change. Hold is repaired in shift mode at 10 ns after the tree,
       as before, and the scan flush runs every chain through the final
       netlists.
     - top sign-off hold in shift mode; scan flush
   * - BC-9
     - The upper-net move and the crossing repair could hang a sink of the
       tree builder on a cluster leaf, or the reverse, and repair could
       resize the cluster buffers.
     - low
     - No change. The crossing repair runs before the clusters are built,
       and the upper-net move acts only on nets that drive both buffers and
       registers, which no cluster net does. The feed buffers are marked
       like the trunk's; the cluster trees, like the port trees, are not.
     - top sign-off clock slew and skew
