Andkhoy-PNC interface
=====================

This document gives every port of the two levels, the ring frame and the
register map, and what you see when requests meet on one address or
resource. The behaviour behind the ports is in the specification.

Top level, ``pnc_top``
----------------------

All inputs except the clocks and the asynchronous resets are sampled on the
rising edge of their clock. In ``func`` the FFT inputs have 450 ps of input
delay and the equalizer outputs 400 ps of output delay against ``core_clk``;
the ring ports have 5 ns each way against ``ring_clk``.

==================  =====  ======  =========  =====================================
port                dir    width   clock      meaning
==================  =====  ======  =========  =====================================
``core_clk``        in     1                  core clock, 1.0 GHz
``core_rst_n``      in     1       async      core reset, active low
``fft_data``        in     256     core_clk   chain c at bits 32c+31:32c, I in the upper half
``fft_valid``       in     8       core_clk   one bin of chain c in this cycle
``fft_first``       in     8       core_clk   the bin is bin 0 of a symbol
``fft_frame``       in     1       core_clk   with chain 0's first bin: symbol index 0
``eq_data``         out    256     core_clk   compensated bin of chain c
``eq_valid``        out    8       core_clk   ``eq_data`` of chain c holds a bin
``ring_clk``        in     1                  register ring clock, 100 MHz
``ring_rst_n``      in     1       async      ring reset, active low
``ring_in_data``    in     16      ring_clk   ring word from the previous node
``ring_in_valid``   in     1       ring_clk   ``ring_in_data`` holds a word
``ring_out_data``   out    16      ring_clk   ring word to the next node
``ring_out_valid``  out    1       ring_clk   ``ring_out_data`` holds a word
``scan_en``         in     1                  scan shift enable
``test_mode``       in     1                  test mode, clock gates open
``scan_in``         in     20      per chain  scan chain inputs
``scan_out``        out    20      per chain  scan chain outputs
==================  =====  ======  =========  =====================================

Scan chains 0 to 15 run through the partitions: chain 4c + i (c = column 0 to
3, i = 0 to 3) enters partition chain i of the column's top-row partition and
leaves through chain i of its bottom-row partition. Chains 16 to 18 are the
top's ``core_clk`` registers and chain 19 its ``ring_clk`` registers. Until
scan is stitched the outputs are tied low.

There is no backpressure anywhere. Each FFT chain delivers 1,584 bins a symbol,
at most one symbol every 8,920 cycles (first bins of a chain at least 8,920
cycles apart), with the bins spread in any way over that time. Chain c
occupies partition ``u_chain{c}``: chains 0 to 3 are the top row, columns 0
to 3 from the west, and chains 4 to 7 the bottom row.

Partition, ``pnc_chain``
------------------------

Every port of the partition is registered inside it, within 20 um of its pin.
Its only clock is ``core_clk``.

=========================  =====  =====  =======================================
port                       dir    width  meaning
=========================  =====  =====  =======================================
``core_clk``               in     1      core clock
``rst_n``                  in     1      synchronous reset from the top, active low
``fft_data``               in     32     bin, I in 31:16, Q in 15:0
``fft_valid``              in     1      a bin in this cycle
``fft_first``              in     1      bin 0 of a symbol
``eq_data``                out    32     compensated bin
``eq_valid``               out    1      ``eq_data`` holds a bin
``sym_go``                 in     1      process the oldest full half
``sym_skip``               in     1      release the oldest reported symbol
``sym_ref``                in     1      with ``sym_go``: a reference symbol
``pilot_data``             in     2      pilot code
``pilot_valid``            in     1      ``pilot_data`` holds the next value
``fill_end``               out    1      a symbol ended in this partition
``fill_ok``                out    1      with ``fill_end``: written whole
``proc_done``              out    1      the last output bin of a symbol left
``phase_est_data``         out    32     estimate, I in 31:16, Q in 15:0
``phase_est_valid``        out    1      ``phase_est_data`` holds an estimate
``phase_common_data``      in     38     combined vector, I in 37:19, Q in 18:0
``phase_common_valid``     in     1      ``phase_common_data`` holds the answer
``cfg_taps``               in     3      active taps per side, 0 to L
``cfg_iterations``         in     4      iterations per symbol, 6 to 12
``cfg_cluster_len``        in     4      pilots per cluster L_c
``cfg_cluster_count``      in     7      clusters N_c
``cfg_cluster_spacing``    in     10     cluster spacing S in bins
``cfg_cluster_offset``     in     10     first pilot bin O
``status_overrun``         out    1      pulse: a symbol was dropped
``status_short``           out    1      pulse: a symbol ended short
``status_long``            out    1      pulse: a symbol had extra bins
``scan_en``                in     1      scan shift enable
``test_mode``              in     1      test mode
``scan_in``                in     4      scan chain inputs
``scan_out``               out    4      scan chain outputs
=========================  =====  =====  =======================================

``cfg_*`` is sampled only in the cycle of ``sym_go``. ``sym_go`` and
``sym_skip`` are never high together. The partition ignores ``phase_common``
outside an iteration's wait, and ``pilot_valid`` outside the estimator pass.

Partition port budgets
----------------------

Inside ``pnc_top`` every partition input is driven by a register and every
output drives a register, each within 30 um of the partition pin. The
partition's SDC therefore gives every data input an input delay and every
output an output delay of 150 ps against ``core_clk`` (a register's
clock-to-output and a 30 um wire at SS, with margin), which leaves the
partition 820 ps for its port register.

Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. A frame is two words on
consecutive cycles with ``ring_in_valid`` high: a header, then a data word.
A valid word that does not follow a header directly is taken as a header.

=======  ================================================================
bits     header field
=======  ================================================================
15:12    node number; this block is node 1 (parameter ``RING_NODE``)
11       1 = write, 0 = read
10       done: set by the addressed node
9:8      kept as received
7:0      register address
=======  ================================================================

Every word leaves on ``ring_out_data`` exactly one cycle after it arrived.
A frame for another node leaves unchanged. A frame for this node leaves with
the done bit set. For a read the data word is replaced by the register value;
for a write the data word leaves unchanged and the write takes effect in the
cycle of the data word. An unknown address reads 0 and ignores writes, and the
done bit is still set.

=======  ===================  ====  =====  ========================================
address  register             bits  reset  meaning
=======  ===================  ====  =====  ========================================
0x00     ``COMMIT``           0     0      write 1: commit the staging set; reads 0
0x01     ``TAPS``             2:0   1      active taps per side
0x02     ``ITERATIONS``       3:0   6      iterations per symbol
0x03     ``CLUSTER_LEN``      3:0   3      pilots per cluster
0x04     ``CLUSTER_COUNT``    6:0   32     clusters
0x05     ``CLUSTER_SPACING``  9:0   24     cluster spacing
0x06     ``CLUSTER_OFFSET``   9:0   10     first pilot bin
0x07     ``SEED``             15:0  0      Gold sequence seed
0x08     ``COMBINE_MASK``     7:0   0xFF   chains in the combined phase
0x10+c   ``CHAIN_STATUS``     4:0   0      chain c sticky flags, write 1 to clear
0x18     ``STATUS``           3:0   0      block flags
=======  ===================  ====  =====  ========================================

Registers 0x01 to 0x08 are the staging set and read back the staged value.
Bits above a register's field read 0 and are ignored on write.

``CHAIN_STATUS`` bits: 0 overrun, 1 misaligned first flag, 2 short symbol,
3 long symbol, 4 misaligned combine.

``STATUS`` bits: 0 commit refused while a request was pending (sticky,
write 1 to clear), 1 commit refused for a bad pattern (sticky, write 1 to
clear), 2 update pending (live), 3 hold set valid (live).

The sticky flags of ``CHAIN_STATUS`` are set in the ``core_clk`` domain and
read through two-stage synchronizers, so a flag appears in a read at most four
``ring_clk`` cycles after its event. An overrun, short or long event is
registered six ``core_clk`` cycles after the FFT ports sample the bin that
causes it, and a misaligned first flag three cycles after that bin.
A write of 1 to one of these bits sets a clear request that
crosses to ``core_clk``, clears the bit once, and is returned as an
acknowledge. An event in the same ``core_clk`` cycle as the clear wins, and
the bit stays set. A second write of 1 to the same bit before the first
clear's acknowledge has returned is merged with it. The acknowledge returns
six ``ring_clk`` cycles after the data word of the first write, so a second
write whose data word comes 1 to 5 cycles after the first one's is merged,
and one that comes 6 or more cycles after it starts a clear of its own.

``STATUS`` bits 0 and 1 are set by commits in the ``ring_clk`` domain, and a
write of 1 clears them in the cycle of its data word.

Requests that meet
------------------

==============================================  =================================
case                                            outcome
==============================================  =================================
commit while a request is outstanding           refused, ``STATUS`` bit 0 set, hold set unchanged
commit of a set that breaks a pattern limit     refused, ``STATUS`` bit 1 set
commit in the same frame as a staging write     not possible: one register a frame
staging write while a request is outstanding    accepted; only the next commit copies it
core first bin and a request in one cycle       the request is taken at that first bin,
                                                and that first bin's symbol gets the new set
``sym_go`` and ``sym_skip``                      never together
two events and a clear of one sticky bit        event wins over clear
partition buffer write and read                 always different halves, never meet
estimator and compensator reads                 different phases of a symbol, never meet
==============================================  =================================
