m02: mutants at the top level
=============================

The first mutant run of the top on the fixed RTL (after runs/m01) took
1,080 s and missed the bar over all modules:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1080 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)

Of 57 mutants drawn, 38 were caught, 7 proved equivalent and 12 survived.
Ten survivors of the draw over all modules:

=====  ===================================================================
no.    place and change
=====  ===================================================================
2      partition control: ``processing`` stuck at 1 in the compensator start
4      column reset pipe stage stuck, seen in an equalizer pipe register
9      compensator clock gate: reset term of the enable stuck
11     estimator accumulator: reset term of a carry extension stuck
12     solve post-processing lane register stuck at 1
14     sequencer report queue: data of chain 5 inverted
16     status clear acknowledge synchronizer stage inverted
20     estimator product: one multiplicand register bit inverted
22     configuration hold set: reset value of ``hold_taps`` bit 0 inverted
25     status flags: one clear term stuck at 1
=====  ===================================================================

Diagnosis. The draw covers the eight partitions' modules as well as the
top's own, and the top bench checks only what the top's ports show. Several
survivors are reset values or reset terms that the top's runs never exercise
after a reset in the state that would show them (22, 11, 9), and the status
clear paths (16, 25) are covered only for the cases listed in the test plan.
Number 14 needs a short or dropped symbol in chain 5 while the others are
whole. No better tests were written yet; the item stands in
``signoff/pending`` with this figure.

The partition's own mutant run passes (2 of 2 items), with nine survivors
listed in ``tb/README.rst``; eight are equivalent and one (30, the
normalisation of a vector near 90 degrees) needs a new model case.
