p01: repair buffers without supply connections
==============================================

The placement stage gained a check that stops on an unconnected supply pin or
on a macro outside the core or overlapping another
(``flow/scripts/check_placed.tcl``). Run on the placed partition of r02 it
failed at once:

.. code-block:: text

   [ERROR FLW-0720] 4410 supply pins are not connected.

All 4,410 pins belonged to buffers inserted after the power grid:

=======================  =====
master                   pins
=======================  =====
BUFx2_ASAP7_75t_L        2,288
BUFx5_ASAP7_75t_L        800
BUFx3_ASAP7_75t_L        792
BUFx2_ASAP7_75t_R        382
BUFx6f_ASAP7_75t_L       112
others                   36
=======================  =====

Fix. The placement stage runs ``global_connect`` after repair and before the
check. On the same database the check then reads:

.. code-block:: text

   check_placed: every supply pin is connected
   check_placed: 8 macros inside the core, none overlapping

The check was also seen to fail on two planted faults in a scratch copy: one
cell's power pin disconnected (``FLW-0720 1 supply pins are not connected``)
and one SRAM moved onto another (``FLW-0722 Macros
u_buffer.u_buf_h0_s0_b0.u_macro and u_buffer.u_buf_h0_s0_b1.u_macro
overlap``).
