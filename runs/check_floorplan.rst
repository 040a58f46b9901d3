Floorplan check on a good and a bad database
============================================

``flow/check_floorplan.tcl`` holds the floorplan and the placed database to
the floorplan targets: utilization at the floorplan, die aspect, each bank
group's corner, order, orientation and channels, macros fixed, inside the
core, on the manufacturing grid and with their pins on M4 tracks, no row
within 1 um of a macro, rows in the channels, no cell over a macro, every
port on its edge, layer and span, and signal layers M2 to M7 against the
specification's top layer. ``make check`` runs it in CI.

On the first placed database of the full RTL every target was met:

.. code-block:: text

   check: pass  utilization at the floorplan 0.530 (0.53)
   check: pass  die height over width 1.4992 (1.5)
   check: pass  no row within 1 um of a macro (0)
   check: pass  rows in the channel before bank 0 tag A are 4.91 um wide (5)
   check: pass  pins by edge and layer (0 misplaced: )
   check: utilization as placed 0.558, taps and buffers included
   check_floorplan: every target met

For the bad input, a copy of that database had bank 1 tag A turned from R0 to
MY (which also moves it, since the origin stays put) and ``l1_req_valid``
moved to the north edge on M5. The check failed, as it should:

.. code-block:: text

   check: FAIL  bank 1 tag_a orientation MY (R0)
   check: FAIL  bank 1 channel 1 is 23.72 um (7)
   check: FAIL  bank 1 channel 2 is -9.72 um (7)
   check: FAIL  no row within 1 um of a macro (315)
   check: FAIL  no cell over a macro (1250)
   check: FAIL  pins by edge and layer (1 misplaced: {l1_req_valid on M5 at 86.0 260.28})
   Error: check_floorplan.tcl, 215 check_floorplan: 6 targets missed

The first version also demanded that the pins use all of M4 to M7. The placer
put every north pin on M5, since the edge had room, so the check now asks
only that every pin stays within M4 to M7 and on its edge's layers.
