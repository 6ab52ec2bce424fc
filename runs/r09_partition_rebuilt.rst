r09: partition rebuilt from the repository
==========================================

The partition was built again from synthesis to GDS and its views on a new
machine, from the committed files of commit 164252c (8 threads), and the
sign-off command was run on it:

.. code-block:: text

   $ make final-chain abstract-chain NUM_CORES=8
   $ signoff run signoff/pnc_chain.toml --out build/signoff/pnc_chain -j 4 --record
   ...
   figures: ... synth_cells=47901 ... cell_area_um2=7308.1 wire_length_um=3.3488e+05
            power_mw=59.221 period_ns=1 setup_slack_ns=0.009929 hold_slack_ns=0.003089
   SIGNOFF PASS pnc_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals run r07's, so the partition flow repeats exactly with a
pinned thread count. The stages took 7 minutes for placement, 2 for the clock
tree, 52 for routing (21 GB at its peak) and 1 for the final stage; the three
timing views took half a minute each. The scan flush of the final netlist
passes on all four chains (``tests/scan/run.py pnc_chain``, chains of 1,685
and 1,686 flops).

The routing stage of this run was built by ``flow/scripts/route.tcl`` before
its macro extension became a setting (commit of run r10); the partition keeps
the value 2 that it had, so the change does not alter the partition.
