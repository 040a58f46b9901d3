Synonym resolver scan
=====================

Every flop of the block is a scan flop (``SDFHx*``), and the flops form eight
chains between the ports ``scan_in[7:0]`` and ``scan_out[7:0]`` on the north
edge. The RTL declares the ports and leaves them open, and the flow stitches
the chains after global placement, so each chain follows the placement and
its wires stay short. The chains carry every flop of both clock domains, the
collar bypass registers included. The SRAM macros are not on a chain. In scan
test their read data comes from each collar's bypass register.

Shift
-----

A pattern shifts with ``test_mode`` and ``scan_enable`` high and one tester
clock on both ``core_clk`` and ``hclk``, at 10 ns (the ``shift`` mode's
constraints). ``test_mode`` takes both reset pins straight to the flops, so
``core_rst_n`` and ``hresetn`` must be high while shifting. ``scan_enable``
opens every tracker and queue clock gate through its test enable, and
``test_mode`` opens the collar bypass gates.

ASAP7's scan flop has only an inverted output, so each flop inverts the bit
it passes on, and a lockup latch does not. A bit that enters ``scan_in[i]``
leaves ``scan_out[i]`` after as many clocks as the chain has flops, inverted
when that number is odd. Each chain has one port buffer at each end and no
other inverting cell.

Chains
------

The table gives the chains of the routed block of the layout run of commit
``deec2c1`` (run record *Layout run of deec2c1*); it is generated
by ``scripts/scan_table.py`` from ``doc/scan_chains.txt``. The instance order
of every chain, from ``scan_in`` to ``scan_out``, is in that file, which the
flow writes (``build/flow/reports/scan_chains.txt``) and which is copied
there unchanged below its first line.

.. list-table::
   :header-rows: 1

   * - ports
     - flops
     - hclk flops
     - lockup latches
     - first flop
     - last flop
   * - ``scan_in[0]``, ``scan_out[0]``
     - 1,516
     - 0
     - 0
     - ``u_bank3_tag_a.u_collar.bypass_word[72]$_DFF_P_``
     - ``u_core.g_bank[1].u_bank.u_write_queue.bp[55]$_DFF_P_``
   * - ``scan_in[1]``, ``scan_out[1]``
     - 1,516
     - 0
     - 0
     - ``u_bank3_tag_b.u_collar.bypass_word[1]$_DFF_P_``
     - ``u_bank1_tag_b.u_collar.expect_reg$_DFF_P_``
   * - ``scan_in[2]``, ``scan_out[2]``
     - 1,516
     - 0
     - 0
     - ``u_bank3_tag_b.u_collar.bypass_word[64]$_DFF_P_``
     - ``u_core.g_bank[3].u_bank.dc_way_select[3]$_DFF_P_``
   * - ``scan_in[3]``, ``scan_out[3]``
     - 1,516
     - 104
     - 1
     - ``u_ahb.access_index[0]$_DFFE_PP_``
     - ``u_mbist.cycles[7]$_SDFFE_PP0P_``
   * - ``scan_in[4]``, ``scan_out[4]``
     - 1,516
     - 0
     - 0
     - ``u_core.g_bank[2].u_bank.u_write_queue.g_slot[5].slot_tag[16]$_DFF_P_``
     - ``u_core.g_bank[2].u_bank.dc_tag[135]$_DFF_P_``
   * - ``scan_in[5]``, ``scan_out[5]``
     - 1,517
     - 0
     - 0
     - ``u_core.g_bank[2].u_bank.u_write_queue.g_slot[5].slot_tag[40]$_DFF_P_``
     - ``u_core.g_bank[2].u_bank.u_write_queue.g_slot[4].slot_tag[101]$_DFF_P_``
   * - ``scan_in[6]``, ``scan_out[6]``
     - 1,517
     - 0
     - 0
     - ``u_bank2_tag_b.u_collar.bypass_word[35]$_DFF_P_``
     - ``u_core.u_tracker.g_entry[3].entry_line[34]$_DFF_P_``
   * - ``scan_in[7]``, ``scan_out[7]``
     - 1,517
     - 0
     - 0
     - ``u_bank2_tag_a.u_collar.bypass_word[42]$_DFF_P_``
     - ``u_bank0_tag_a.u_collar.bypass_word[23]$_DFF_P_``

Stitching
---------

Flops are shared out evenly over the eight chains, in strips of equal flop
count from west to east, and each strip goes to the scan ports in the same
order along the north edge. A chain runs down the west half of its strip from
the north edge and back up the east half, so both of its ends lie near its
ports. The ``hclk`` flops (the AHB-Lite slave and the ``hclk`` side of the
register crossing) open the chain of the strip that holds most of them, which
takes that many fewer ``core_clk`` flops. A lockup latch (``DLLx1``, open
while ``hclk`` is low) sits where that chain passes from the ``hclk`` flops to
the ``core_clk`` flops, because in shift the two trees hang off one tester
clock. The ``hclk`` tree is balanced to the ``core_clk`` tree at SS only, so
their insertion delays differ at the other corners. Every chain ends on a ``core_clk``
flop, so that ``scan_out`` is timed against the clock of its own register in
the functional modes as well.

Once the clock trees are built, the flops of each chain's ``hclk`` and
``core_clk`` parts are reordered by clock leaf: the flops on one leaf net
follow each other, and leaves follow each other by distance from the
``scan_in`` end. Most shift paths then see no skew, and hold repair has few of
them to mend. The reorder keeps each chain's flops, ports and lockup latch,
but not the loop back to the north edge, so a chain's last flop can lie
anywhere in its strip.

A synchronizer's first stage is always followed in its chain by its own
second stage. Its output then feeds that flop alone, and no chain ends on it.

Scan description
----------------

``make handoff`` traces the chains once more in the final database and writes
them for test generation to ``synonym_resolver_scan.txt`` among the hand-off
views. The trace starts at each ``scan_in`` port and follows the nets through
buffers and inverters to the ``SI`` pins, the lockup latch and the
``scan_out`` port. The step fails if a chain cannot be followed to its own
``scan_out``, if a scan flop or latch is left off the chains, or if the order
differs from the flow's chain report. The clocking and the control values are
taken from the ``shift`` mode's constraints as the tool reads them.

The file is plain text with one record a line and fields separated by blanks.
Lines that start with ``#`` are comments. Instance names are spelt as in the
Verilog netlist, without the database's escapes. The header comes first:

.. list-table::
   :header-rows: 1

   * - record
     - fields
     - meaning
   * - ``design``
     - module
     - the top module of the netlist
   * - ``scan_enable``
     - port, value
     - the port and the value at which every flop takes ``SI``
   * - ``test_mode``
     - port, value
     - the port and the value it holds for the whole shift
   * - ``shift_clock``
     - clock, period, unit, ports
     - the one tester clock of the shift and the clock ports it pulses together
   * - ``chains``
     - count
     - the number of chain blocks that follow

Each chain is a block that opens with a ``chain`` record, lists its cells from
``scan_in`` to ``scan_out`` and ends with ``end chain``:

.. list-table::
   :header-rows: 1

   * - record
     - fields
     - meaning
   * - ``chain``
     - index, scan_in port, scan_out port, ``length`` N, ``latches`` M, ``inverted`` P
     - N flops, so a bit leaves ``scan_out`` N clocks after it entered; P is 1
       when it leaves as its complement
   * - ``flop``
     - position, instance, cell, clock port, edge, inverted
     - positions count from 0 at ``scan_in``; the edge is the active edge at the
       clock port
   * - ``latch``
     - position, instance, cell, clock port, level, inverted
     - a lockup latch in front of the flop at that position, open while its
       clock port is at the given level; it adds no clock to the chain
   * - ``end chain``
     - index
     - closes the block

``inverted`` on a cell is 1 when the bit that the cell drives on (``QN`` of a
flop, ``Q`` of the latch) is the complement of the bit that entered at
``scan_in``. Since every flop inverts, the column alternates along a chain,
and the latch repeats the value of the flop before it. For example, chains 0
to 4 have 1,516 flops, so their ``scan_out`` returns each bit true, while
chains 5 to 7, of 1,517 flops, return it inverted.

Checks
------

``make check-scan`` traces the chains in a database from each ``scan_in``
port and checks their count, their balance (within 10%), the lockup latch at
each step between the trees and the chain ends. ``make scan-shift`` shifts a
pseudo-random pattern through all eight chains of the final netlist at once,
in Icarus with cell models made from the kit's Liberty, and checks each
``scan_out`` and the value in every flop against the chain description. Both
have been seen to fail on a broken chain (``make check-bad`` and
``make scan-shift-bad``), and the scan description step on a broken chain and
on a chain report with two flops swapped (``make handoff-bad``). Capture, the
tester's timing and fault coverage are not simulated. Shift timing is judged by sign-off in the ``shift`` mode.
