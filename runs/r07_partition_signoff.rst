r07: partition signed off
=========================

The partition of RTL commit c3e8086 was rebuilt from its floorplan by the
stages of commit 8d52a0e (8 threads) and gave ``SIGNOFF PASS``:

.. code-block:: text

   $ signoff run signoff/pnc_chain.toml -D build=build2 --out build2/signoff/pnc_chain -j 4 --record
   ...
   SIGNOFF PASS pnc_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(The second build folder held this run beside the top's work in the first;
the configuration takes the folder from the variable ``build``.)

Three changes against run r06 answered its open items:

=================================  ===============  ==============  =================
item                               limit            r06             r07
=================================  ===============  ==============  =================
clock slew at TT                   60 ps            127 ps          46.6 ps
port skew at SS                    50 ps            81.7 ps         49.7 ps
static drop, every SRAM at 3 mW    0.5%             0.91%           0.20%
setup slack, SS                    0                +33.9 ps        +9.9 ps
hold slack, FF                     0                +5.4 ps         +3.1 ps
hold buffers after the tree                         2,393           2,754
placed cells                                        49,688          50,065
=================================  ===============  ==============  =================

Each SRAM clock pin now has a BUFx4 of its own beside it, fed from the
nearest register leaf, so the leaf's flops keep their slew; each scan chain
ends on a flop of the ungated register tree, whose clock arrives near the mean;
and the M5 and M6 straps stand every 2.7 um instead of 5.4 um. The denser
straps and the SRAM clock buffers cost 24 ps of setup slack, and the port
skew passes with 0.3 ps to spare, so the scan chain ends are the first place
to look when the partition changes.

Other figures of the run: 47,901 cells from synthesis, 55.0% utilization,
335 mm of wire, 0 router violations, 0 DRC violations (28,148 markers in the
13 rules that stock blocks break), coverage 99.8% of lines and 99.1% of
branches, mutants 28 of 30 and 16 of 20, clock latency 525 ps mean at SS,
59.2 mW at TT of which 46.6 mW is the SRAMs at 3 mW each. Slack through the
SRAMs, the power and the drop rest on the SRAM's typical-only model and are
estimates. The final netlist flushes all four scan chains at 100 MHz
(``tests/scan/run.py pnc_chain``), and its SLVT share is 9.2% of 50,065 cells
(``scripts/slvt_share.py``).

.. image:: pnc_chain_route.png
