r06: partition routed and signed off for the first time
=======================================================

The partition of commit c3e8086 (RTL) was taken through the clock tree,
routing, fill and GDS by the stages of commit ec63d38 (8 threads for the
tree, 8 for routing), and the whole sign-off ran on it
(``signoff run signoff/pnc_chain.toml -j 4``).

The first routing run stopped after 36 minutes of detailed routing, at fill:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [ERROR DPL-0050] No fillers found for SLVTN.

Fill needs filler cells of every threshold flavour in use, and the routed
database had not been saved before fill. The routed database is now saved
first and fill runs in the final stage with R, L and SL fillers. A second
attempt was ended by the kernel's memory limit (detailed routing at 12
threads took 21 GB while other jobs ran); the run at 8 threads finished in
40 minutes with 0 router violations after five iterations (13,126, 1,606,
1,054, 3, 0).

Sign-off verdicts (every "fail" other than these was a pending row with
nothing left under it):

=============  =======================================================================
check          result
=============  =======================================================================
slack          pass: setup +33.9 ps (func, SS), hold +5.4 ps (func, FF)
drc            pass: 0 violations; 15,896 markers in 13 rules that stock blocks break
lvs            pass (metal traced to the cells' pins; the kit has no LVS deck)
gatesim        pass on the synthesis and final netlists
equiv, rtl     pass, compared with scan_en = 0
coverage       pass: 99.8% of lines, 99.1% of branches
mutants        pass: 28 of 30, 16 of 20 in control logic
clocks         open: port skew 81.7 ps (limit 50) on ``u_compensator.image2_rows[62]_reg``,
               which ends a scan chain behind the compensator clock gate; clock slew
               127 ps at TT (limit 60) on 36 register pins of leaves that also drive
               SRAM clock pins
ir             open: 0.68% on VDD and 0.91% on VSS (limit 0.5%), beside the west SRAM
               half, every SRAM at 3 mW
record         open: no row in runs/signoff.csv yet
=============  =======================================================================

Figures: 47,901 cells from synthesis, 49,688 placed, 54.9% utilization
(check_floorplan, fill left out), 333 mm of wire, 59.1 mW at TT of which
46.6 mW is the SRAMs' 3 mW each (an estimate, since the SRAM model is typical
only), clock arrival 506 ps mean at SS with 190 ps of skew.

Fixes taken into the next run (run r07): each SRAM clock pin gets a BUFx4 of
its own beside it, fed from the nearest register leaf, so that the leaf's
other pins keep their slew; each scan chain ends on a flop of the ungated
register tree; the M5 and M6 straps go from 5.4 to 2.7 um pitch. Setup repair
now runs with the test controls held as in functional mode, and only hold
repair with them free.
