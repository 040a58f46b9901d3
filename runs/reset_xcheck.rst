Four-state reset check
======================

``make xcheck`` simulates the top in Icarus with every data input unknown and
every valid low, releases both resets, then resets each domain alone, and
fails if any control output (``l1_req_ready``, ``l1_binv_valid``,
``ms_snp_credit``, ``ms_rsp_valid``, ``ahb_hreadyout``, ``ahb_hresp``) is
unknown on a ``core_clk`` edge after the synchronizers have passed the reset.
The kit's cell models come from the platform by path.

On the RTL of commit ``84a387d``:

.. code-block:: text

   reset_xcheck: 800 cycles, no control output unknown
   1 passed, 0 failed

Bad inputs, each in a copy of the RTL:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - initial credit counter in ``east_ingress`` without its reset
     - fails: ``800 of 800 cycles had an unknown control output``
   * - ``presented`` in ``result_queue`` without its reset
     - passes: the flop is loaded from reset state on the first edge that
       its clock gate passes, so the unknown never reaches a pin

The second row is a limit of the check, not of the design: a flop whose
missing reset heals before it reaches a pin is not seen here.
