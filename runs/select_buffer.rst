Keeping the BIST select buffer through repair
=============================================

The mbist mode holds the collars' select at 1 by case analysis on the output
of named buffers, first one in the BIST controller (``u_mbist.u_select_buf``)
and now one in each collar (``u_bank0_tag_a.u_collar.u_select_buf`` and so
on). Every timing stage after global
placement has to keep that instance, or the mode's case analysis names nothing
and the MBIST paths are timed as functional ones.

First attempt: free buffer
--------------------------

With no protection, the buffer was gone after global placement, and the mbist
constraints no longer matched:

.. code-block:: text

   [WARNING STA-0363] pin '*u_select_buf/Y' not found.

The resizer had merged it into the tree it built on the select net. This run
was made while the RTL was still being written, on a top with the real ports
and macros, so only its conclusion is kept.

Second attempt: dont-touch instance
-----------------------------------

The floorplan stage then marked the instance dont-touch. The first full run
of the real RTL stopped in global placement, because the resizer would not
buffer the high-fanout ``bist_active`` net with a dont-touch load on it:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_mbist.u_select_buf/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net bist_active

Fix
---

Global placement now starts by giving each select buffer's input a one-load
net of its own (``insert_buffer`` with a BUFx2 on ``u_select_buf/A``), and
marks both that net and the buffer dont-touch. The driving net keeps only free
loads and is buffered normally, and the buffer's output net is still free to
be buffered towards the collar's muxes. The floorplan stage fails when the
netlist holds no ``u_select_buf``.

.. list-table::
   :header-rows: 1

   * - protection
     - global placement
     - mbist case analysis
   * - none
     - completes
     - names nothing
   * - dont-touch instance
     - stops on RSZ-3006
     - not reached
   * - dont-touch instance and its own input net
     - completes
     - see the placement record
