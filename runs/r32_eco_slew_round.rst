r32: the ECO's slew round, and the top signed off
=================================================

Run r31's top failed sign-off on two slew pins at SS, 332.4 ps at
``place12226/A`` and 329.9 ps at ``place12073/A``. Both are placement
buffers about 80 um south of the central channel, each driven by an
SDFHx1 bus stage register (``g_chain[4].eq_stage_data[44]_reg`` and
``g_chain[5].eq_stage_data[45]_reg``) through a channel between two
columns. The ECO had sized its slew drivers on the route stage's
extraction, where these nets read 280.5 and 227.8 ps under its 300 ps
sizing limit, and its incremental route then met DRT-1231, routed again
from 7,365 violations and left the nets longer:

=============================  ==================  ==================
net                            route stage         after the ECO
=============================  ==================  ==================
``_00983_`` (to place12226)    15.6 fF, 280.5 ps   17.6 fF, 332.4 ps
``_02573_`` (to place12073)    11.9 fF, 227.8 ps   17.7 fF, 329.9 ps
=============================  ==================  ==================

No step of the flow timed the ECO's own wires before sign-off. Commit
31de004 adds a stage after the ECO, ``5_3_eco`` (``flow/scripts/eco_slew.tcl``),
that extracts the ECO's database in a session of its own, sizes the
drivers of pins over 300 ps as the ECO does, repairs hold and setup
without margin on the extracted wires, and routes the changed nets again.
The ECO's steps moved into ``flow/scripts/eco_steps.tcl`` so that both
stages call the same procedures.

Probe p28
---------

The new stage on r31's ECO database, at 4 threads beside r32's ECO. Its
extraction read the same figures as r31's sign-off (setup +10.32 ps, hold
+2.83 ps, the two pins at 332.43 and 329.95 ps). It sized three drivers
(the two registers to SDFHx2 and ``_13911_`` from INVx1 to INVx2), found no
hold or setup violation, and routed 12 nets again. The router started at
277 violations, since its passes also took in the 85 that r31's ECO had
left, and ended with 0 after six passes (277, 80, 88, 2, 2, 0; 4,515 s). On its own extraction
afterwards: no slew, capacitance or fanout violation, the two buffers'
inputs at 206.3 and 202.8 ps, setup +10.32 ps, hold +3.31 ps.

Run r32
-------

``make signoff RUN=r32 CHAIN_CORES=12 TOP_CORES=10 SIGNOFF_CORES=10`` on a
clean clone of commit 31de004 with a copy of r31's build area. Only the
top's ECO stamp had changed, so the partition and the top up to routing are
r31's. The ECO ran again (4,347 s) and wrote a database equal byte for byte
to r31's, with the same DRT-1231 and the same 85 router violations. The
slew round at 10 threads repeated p28's steps (3 drivers, 12 nets,
277 violations at the first pass, 0 at the end, 2,071 s).

The partition signed off again, SIGNOFF PASS with 28 checks passed and
r31's figures. The top's sign-off in the make run read electrical as
passed but for the pending row itself::

   FAIL  electrical   13 of 14 items passed, 69 s
           fail pending/*: nothing fails under the pending row pnc_top:electrical: remove the row

That run was stopped, the row was removed (commit 79e8c02), and the top's
sign-off ran again on the same build area from a clean clone of 79e8c02:
``signoff run signoff/pnc_top.toml -j 10 --record``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 82 s
   PASS  slack        30 of 30 items passed, 82 s
   PASS  routing      6 of 6 items passed, 964 s
   PASS  lvs          7 of 7 items passed, 997 s
   PASS  ir           2 of 2 items passed, 1103 s
   PASS  drc          3 of 3 items passed, 3485 s
   SIGNOFF PASS pnc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==============  ==============
figure                         r31             r32
=============================  ==============  ==============
worst slew at SS               332.4 ps        292.7 ps
slew pins over 320 ps          2               0
setup slack at SS, func        +10.3 ps        +10.3 ps
setup slack at SS, shift       +415.5 ps       +415.5 ps
hold slack at FF               +2.8 ps         +3.3 ps
hold slack at TT               +10.1 ps        +10.6 ps
port skew at SS                33.8 ps         34.0 ps
clock slew at TT               45.2 ps         45.2 ps
static drop VDD / VSS          1.38% / 1.41%   1.38% / 1.41%
power                          492.1 mW        492.0 mW
cell area                      3,761.5 um2     3,761.6 um2
router violations              85              0
=============================  ==============  ==============

The worst slew left is ``place11199/A`` at 292.7 ps; the worst setup path
is unchanged (a stage reset register to ``g_chain[0].eq_stage_data[95]``),
and the worst hold path still ends at the scan input of ``eq_data[223]``.
The static drop and the power are estimates on the typical SRAM model.

Own checks of the make run: the scan flush and the four-state runs (RTL
and final netlists) passed on both levels, the withdrawn-shape check passed
on the build (1,169 files, 628 GDS) and on the hand-off views, and the
hand-off wrote 35 files. ``check_floorplan`` failed the partition's
utilization (58.1%, unchanged). Flat timing read setup +10.3 ps at SS and
hold +3.3 ps at FF in ``func`` (shift +415.5 ps at SS), and failed on the
boundary clock skew without derates: up to 162.5 ps at SS
(``u_chain4/eq_data[12]_reg`` to ``g_chain[4].eq_stage_data[46]_reg``),
795 of 2,681 register paths over 110 ps, 97.0 ps at FF. The SLVT share is
4.4% in the partition, 4.2% in the top and 4.4% in all; it read the netlist
that the stopped sign-off run had written from the same final database.

Open after r32: the partition's utilization and cell count, and the
boundary clock skew (pending rows). The ECO's incremental route still meets
DRT-1231 on ``u_combiner.total_q_q[0]_reg/D`` in its third pass and leaves
85 router violations, which the slew round's route clears; why the pin
loses its access point was not investigated.
