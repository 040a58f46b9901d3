Synthesis size and TRACKER_ENTRIES
==================================

The block is planned at 48,000 logic cells, counted as the sign-off size check
counts them (buffers, ties and the 16 SRAMs left out). ``TRACKER_ENTRIES`` is
the one parameter that moves the size, and it is chosen within 16 to 48 to
come nearest that figure. We synthesized the full RTL with ORFS at the slow
corner (``make synth``), LVT flops, LVT and RVT logic, no adder map and
``DFFHQx4`` barred, and counted the netlist with ``flow/count_cells.tcl``.

.. list-table::
   :header-rows: 1

   * - TRACKER_ENTRIES
     - logic cells
     - all cells
     - buffers
     - flops
     - clock gates
   * - 32
     - 69,827
     - 78,211
     - 8,367
     - 10,852
     - 59
   * - 16
     - 65,700
     - 73,503
     - 7,786
     - 9,890
     - 43

Each tracker entry costs about 258 logic cells, well under the 375 that the
sizing estimate assumed, and the rest of the block is far above its estimate.
Even at 16 entries the block was 37% over 48,000 (the latest netlist is 15%
over), so we set ``TRACKER_ENTRIES = 16`` in the Makefile, the nearest value
the rule allows.
The specification's planned size needs correcting to the measured count. The
sign-off ceiling of twice the planned size is not at risk.

The RTL kept changing while the flow was brought up, and the count at 16
entries with it: 65,700, then 64,338, 56,536, 54,171, 55,236 and 55,249 logic
cells. The last netlist (61,602 cells in all, 10,114 flops, 75 clock gates)
is the one the placement record uses.

At 258 cells an entry, 32 entries would still come to about 59,400, so 16
stays the nearest value. The estimate of 258 cells an entry comes from the
first pair of runs and was not measured again on the later RTL.

Not checked here: which units carry the excess. The netlist is flat, so a
breakdown needs a hierarchical synthesis.
