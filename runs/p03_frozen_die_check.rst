p03: floorplan check on a die off its frozen outline
=====================================================

``check_floorplan`` now holds each level's die to the rectangle frozen with
the RTL (127.710 x 192.240 um for the partition, 650.214 x 420.120 um for
the top), both in the database and in the flow's settings.

The bad input was the partition's placed database of this release
(``build/pnc_chain/3_place.odb``, commit a5afc8a) with the die made 0.54 um
wider by ``setDieArea`` and written to a copy. The check ran on the copy,
with no top database:

.. code-block:: text

   check_floorplan: pass  pnc_chain: utilization 53.1%, target 54% +-2
   check_floorplan: FAIL  pnc_chain: die 128.250 x 192.240 um, frozen 127.710 x 192.240
   ...
   check_floorplan: 8 passed, 1 failed

On the database as built, the same verdict passes with 127.710 x 192.240 um.
The top's verdict is the same code with the top's figures. It was not run on
a planted top database.
