r05: first clock tree of the partition
======================================

The partition's first clock tree was built on trial placements (the RTL of
commit d2ad214) before the run on the current RTL. Three findings changed the
stage script before the real run.

The tree builder takes the 113 clock gates as macro sinks and builds the
register tree apart, then balances the two by a chain of ten BUFx12f delay
buffers ahead of the register tree, about 240 ps at SS:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 113 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2272 sinks.
   [INFO CTS-0036]  inserted 79 delay buffers
        1    3.7   16.4   50.9  106.4 ^ delaybuf_69_core_clk/Y (BUFx12f_ASAP7_75t_R)
        ...
        1    2.6   10.0   23.2  346.6 ^ clkbuf_regs_0_core_clk/Y (BUFx12f_ASAP7_75t_R)

So every register sees 450 to 600 ps of insertion delay, and the
``-balance_levels`` option changed none of the figures. The tree was kept as
the builder makes it, and the spread is absorbed by hold repair.

The SRAM clock pins, held off the builder and connected afterwards, came out
late. Hung on the nearest register leaf (by the macro's origin) they saw 580
to 680 ps, and hung one level higher, to avoid the leaf's load, 830 ps,
because the parent nets' drivers stand farther away. The script now hangs
each SRAM on the leaf nearest its clock pin.

With the chains stitched by location after placement, neighbours in a chain
sat on different leaves up to 165 ps apart, and hold repair of the shift paths
needed thousands of buffers or stopped (RSZ-0064 at -162.9 ps). The chains
are now stitched after the tree, leaf net by leaf net in a serpentine order.

Run on the current RTL (commit 7602c60, 8 threads), after the clock tree,
setup and hold repair, estimated wires:

=============================  ==================
figure                         value
=============================  ==================
register clock arrival, SS     440 to 623 ps
SRAM clock arrival, SS         610 to 692 ps
hold buffers                   2,393
setup WNS, SS                  +17.95 ps
hold WNS, SS and FF            +14.49 ps (15 ps margin asked)
utilization                    55%
=============================  ==================

The hold margin of 15 ps allows for the flat top, where hold inside a block
reads a few picoseconds worse than alone. Most hold buffers sit on the SRAM
inputs, which the late SRAM clock moves against the register launch, and on
shift paths between leaves.
