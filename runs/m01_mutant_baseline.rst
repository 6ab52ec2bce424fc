m01: mutant baseline on the RTL as Yosys reads it
=================================================

The first mutant run of the partition stopped before drawing any mutant,
because the unmutated design failed the ``basic`` run once Yosys had read and
flattened it, while the same run passed on the source RTL:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 28 s
           error run: with no mutant on, run test=basic of pnc_chain_tb does not
           pass on the RTL as Yosys reads it: BENCH FAIL cycle 19510: chain_basic
           symbol 1 not done 8985 cycles after sym_go

The top failed the same way, since it holds eight partitions.

Diagnosis. Each partition module was replaced in turn by its Yosys-read
netlist (``read_slang``, ``proc``, ``flatten``, the tool's own optimisation
passes) and the bench run again. Only ``pnc_chain_control`` failed. Its half
states were written in a ``for`` loop over an ``integer`` whose bit 0 selected
the half, and its queue entries with an indexed part-select on the left-hand
side. The two readings of that code differed: in the Yosys reading the second
symbol never left its half.

Fix. The half states became two explicit registers and the queue three bit
vectors indexed by the pointers. The explicit clock gates of the packer, the
symbol buffer and the control were also replaced by enables, which synthesis
gates again, so that no ungated register feeds a gated one in the same cycle of
a zero-delay simulation.

=========================  ==================  ==================
item                       before              after
=========================  ==================  ==================
partition mutant baseline  fails (symbol 1)    passes
partition mutants          not drawn           2 of 2 items pass, 9 survivors
=========================  ==================  ==================

The top's mutant run on the fixed RTL is recorded in the run table once it
completes.
