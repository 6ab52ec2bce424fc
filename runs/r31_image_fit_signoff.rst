r31: make signoff of both levels with the image fit's shift k
=============================================================

Run r31 is ``make signoff RUN=r31 CHAIN_CORES=12 TOP_CORES=10
SIGNOFF_CORES=10`` on a clean clone of commit 91f3c52 with r30's
synthesized partition (whose inputs are unchanged since r29): the RTL of
commit 36211ec (the solve unit scales t, g and the image terms with the
pilot level), the stamps of commit 052bcc0, the partition's 10 ps setup
margin at routing (849cd87), and scan chains that start and end at the
registers behind the data ports (91f3c52).

The partition
-------------

54,419 cells from synthesis (r27: 51,959). Placement 407 s, clock tree
163 s with 4,086 hold buffers, route stage 2,240 s at 24.0 GB peak; after
repair the estimates read +11.4 ps of setup and +25.0 ps of hold, and
detailed routing ended with 0 violations. The scan chains start and end on
``cfg_cluster_len_q`` and ``cfg_cluster_count_q`` registers at the
south-west corner; the longest hop is 271.1 um (chain 3).

``signoff run signoff/pnc_chain.toml -j 5 --record``: SIGNOFF PASS, 28
checks passed.

============================  ==========  ==========  ==========
figure                        r27         r30         r31
============================  ==========  ==========  ==========
setup slack at SS             +24.0 ps    +5.8 ps     +13.4 ps
hold slack                    +13.8 ps    +18.5 ps    +13.8 ps
cell area                     7,769.3     8,035.4     8,031.7 um2
port skew at SS               45.0 ps     52.6 ps     45.6 ps
clock slew at TT              43.6 ps                 40.5 ps
static drop, VDD / VSS        0.26%                   0.20% / 0.18%
worst slew at SS              n/a                     289.1 ps
power                         59.7 mW     59.8 mW     59.8 mW
============================  ==========  ==========  ==========

The port skew now counts 190 port registers, since the scan ends are
data-port registers; the latest is ``eq_data[15]_reg`` at 543.2 ps against
a mean of 497.6 ps. The partition's mean clock arrival at its data-pin
registers is 463.7 ps at SS and 263.5 ps at FF (r27: 463.0, 264.6). The
static drop and the power are estimates on the typical SRAM model.

The top
-------

Synthesis, floorplan, placement (174 s) and the clock tree (155 s, 2,236
hold buffers) at 10 threads. The route stage took 3,208 s at 19.4 GB peak;
after its repairs the estimates read +1.2 ps of setup and +15.1 ps of hold,
and detailed routing ended with 0 violations.

On its own extraction the ECO read -5.1 ps of setup and -18.1 ps of hold.
It sized slew drivers, added two slew buffers (on 324 and 208 um of channel
path) and four clock buffers for registers 40 to 58 um from their leaf
drivers, repaired setup with its 15 ps margin to +19.3 ps and hold with 83
buffers, and routed the 211 changed nets again. The incremental route met
DRT-1231 on ``u_combiner.total_q_q[0]_reg/D`` after two iterations (779,
95 violations), and its retry routed again from 7,365 violations and
stopped with 85 left after its iterations (72 metal spacing and 12 shorts,
77 of them on M2, mostly clock nets against the VDD and VSS rails, spread
over the central channel between x = 143 and 606 um). The ECO stage took
3,857 s. r28's ECO had ended the same way (DRT-1231, then 187 violations).

``signoff run signoff/pnc_top.toml -j 10 --record``: SIGNOFF FAIL, 28
checks passed, one failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 65 s
           fail slew/func/SS: 2 pins over; worst place12226/A 0.3324 ns (at most 0.32), place12073/A 0.3299 ns (at most 0.32)

=============================  ==============  ==============
figure                         r27             r31
=============================  ==============  ==============
setup slack at SS, func        +18.0 ps        +10.3 ps
setup slack at SS, shift       +452.3 ps       +415.5 ps
hold slack at FF               +5.8 ps         +2.8 ps
worst slew at SS               290.1 ps        332.4 ps
port skew at SS                46.8 ps         33.8 ps
clock slew at TT               46.8 ps         45.2 ps
static drop VDD / VSS          1.41%           1.38% / 1.41%
power                          491.7 mW        492.1 mW
cell area                      3,790.2 um2     3,761.5 um2
=============================  ==============  ==============

The worst setup path runs from a stage reset register to
``g_chain[0].eq_stage_data[95]``, the worst hold path into the scan input of
``eq_data[223]``. LVS, routing, DRC on the sampled windows (2,884 s), IR,
clocks, crossings, the benches and gate-level runs passed. The two slew
pins are inputs of placement buffers; the ECO reads slews on its own
extraction before its incremental route, and that route met DRT-1231 and
routed again from 7,365 violations, so no flow step read the slews of the
final wires. Sign-off's routing check passed although the ECO's router
reported 85 violations; the record of that check was not read further.

Own checks
----------

The scan flush passed on both levels, the four-state runs passed on the RTL
and on the final netlists of both levels (the top's with eight partition
netlists), the withdrawn-shape check passed on the build and the hand-off
views, the hand-off wrote 35 files, and ``check_floorplan`` passed 20 of 21
items, failing the partition's utilization (58.1%). Flat timing:
setup +10.3 ps at SS and hold +2.8 ps at FF in ``func``, +415.5 ps and
+21.6 ps in shift; boundary clock skew without derates up to 163.3 ps at
SS (855 of 2,681 register paths over 110 ps) and 98.0 ps at FF (none over),
so flat timing fails and ``make signoff`` exits non-zero. The SLVT share
(``scripts/slvt_share.py`` on the final netlists) is 4.4% in the
partition, 4.2% in the top and 4.4% in all.

Open after r31: the two slew pins (pending ``pnc_top:electrical``), the
partition's utilization and cell count, and the boundary clock skew. The
next step for the slew pins is a second ECO round on r31's routed top that
sizes the two drivers, which needs the flow's slews read after the
incremental route.
