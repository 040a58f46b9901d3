Scan chains and clock gate enables
==================================

These runs added the scan chains and took the flow through the clock tree on
the current RTL, with ``make global_route`` on 8 threads.

Scan stitching
--------------

``flow/scan_stitch.tcl`` runs after global placement. It shares the 12,088
scan flops into eight chains of 1,511 by strips of equal flop count from west
to east, each chain running down the west half of its strip from the north
edge and back up the east half. The 106 ``hclk`` flops open one chain, with a
``DLLx1`` lockup latch on ``hclk`` after them. The five synchronizer first
stages are each followed by their own second stage.

.. code-block:: text

   scan_stitch: 11982 core_clk flops, 106 hclk flops
   scan_stitch: 5 synchronizer first stages kept next to their second stage
   scan_stitch: 12088 flops in 8 chains of 1511 to 1511, spread 0.000

The first stitch put the ``hclk`` flops at the end of their chain. A trial of
the sign-off crossing check on that database then reported the chain's last
flop, ``u_ahb.read_data[27]`` on ``hclk``, as a crossing into ``scan_out[4]``,
whose output delay counts from ``core_clk`` in the functional modes. The
``hclk`` flops now open their chain instead, and every chain ends on a
``core_clk`` flop. The same trial, rerun on the new order, passed crossings.

Hold on the shift paths
-----------------------

The first clock tree on the stitched database found 10,630 hold endpoints at
SS before repair, most of them shift inputs, with a worst of -78 ps. The
chain order follows placement, so neighbours in a chain often sit on
different clock leaves, up to about 100 ps apart. Hold repair at that count
had not finished after 20 minutes and was stopped. ``flow/scan_reorder.tcl``
now reorders each chain's flops by clock leaf once the tree is built (11,162
shift inputs rewired in the run below), and the shift paths among the hold
endpoints fell to 746 of 5,772 at FF. Most of the rest are functional paths
between gated and free branches of the tree (see below).

Clock gate enables
------------------

The tree builder clocks each ICG about 120 ps ahead of the registers, so that
its gated flops line up with the free ones. The slot gates of each write
queue and the entry gates of the tracker took their enable from the decision
made in DC (push, allocate, replay keep), and the gating check failed by up
to 440 ps before repair:

.. code-block:: text

   Startpoint: u_core.g_bank[1].u_bank.dc_way_select[4]$_DFF_P_
   Endpoint: u_core.g_bank[1].u_bank.u_write_queue.g_slot[2].u_slot_gate.u_icg
                       1809.34   data arrival time
                       1454.83 ^ u_core.g_bank[1].u_bank.u_write_queue.g_slot[2].u_slot_gate.u_icg/CLK
                       -439.70   slack (VIOLATED)

The RTL now opens these gates from registered DC state: a slot gate whenever
DC holds a lookup and the queue has a free slot, and an entry gate for any
lookup in DC that may act on the entry. The flops hold when no update
applies, and the bench, coverage and mutant runs pass as before.

.. list-table::
   :header-rows: 1

   * - after the tree, before repair (SS)
     - write-queue slot and tracker gates from the DC decision
     - from registered DC state
   * - setup WNS
     - -482.3 ps
     - -89.3 ps
   * - setup TNS
     - -262,184 ps
     - -37,411 ps
   * - hold WNS at SS / FF
     - -78.6 / -65.5 ps
     - -85.6 / -62.6 ps

Back-pointer macro gap
----------------------

The first detailed route (run record *First routing*) ended with four M4
spacing markers that no later pass cleared. Each lay between one
back-pointer macro's obstruction and the other macro's ``rd_out[0]`` pin,
which is 48 nm from its edge, where the pair abutted. The pair now stands ten
M4 tracks (0.48 um) apart, and the floorplan check holds the gap between 0.4
and 1.0 um.

Not checked here
----------------

Hold repair at both corners and the routed stages follow in the run record of
the routed block. The skew between gated and free branches of the tree is
left as the tree builder gives it.
