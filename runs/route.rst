First routing
=============

This run routes the block from the first clock tree (see the clock tree
record) with ``make global_route detail_route SKIP_CHAIN=1`` on 8 threads.
Signals use M2 to M7 and clock nets M4 to M7. ASAP7 has no antenna rules, so
no diodes are inserted.

.. image:: route.png
   :width: 400

The picture shows the block after global routing, with its clock tree and
repair buffers placed. Global routes are not drawn.

Global route
------------

M2 and M3 keep less of their capacity for the router (adjustments of 0.45 and
0.30, against 0.20 on M4 to M7), because the cells' pins are reached on them.
The router met the capacity in its first pass, in 25 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              577162        229121           39.70%             0 /  0 /  0
   M3             1005145        488067           48.56%             0 /  0 /  0
   M4              849012        186887           22.01%             0 /  0 /  0
   M5              956523        210455           22.00%             0 /  0 /  0
   M6              905664         53902            5.95%             0 /  0 /  0
   M7              972621         18890            1.94%             0 /  0 /  0
   Total          5266127       1187322           22.55%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 845616 um

With parasitics from the global routes, setup at SS read 30 ps worse than
after the tree, and hold 2 to 4 ps worse. The stage then repairs slew and
capacitance (nothing was found), setup at SS and hold at both corners with the
same 15 ps margin, and reroutes the touched nets after each legalization:

.. code-block:: text

   global route before repair: setup slow wns -50.1 ps tns -8771.0 ps, hold slow 21.9 ps, hold fast 7.2 ps
   [INFO RSZ-0051] Resized 412 instances: 129 up, 0 up match, 0 down, 283 VT
   [INFO RSZ-0032] Inserted 355 hold buffers.
   global route: setup slow wns -1.2 ps tns -1.5 ps, hold slow 34.0 ps, hold fast 11.7 ps

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route, before repair
     - global route, after repair
   * - setup WNS / TNS at SS (ps)
     - -20.8 / -37.5
     - -50.1 / -8,771
     - -1.2 / -1.5
   * - hold WNS at SS / FF (ps)
     - +25.9 / +9.2
     - +21.9 / +7.2
     - +34.0 / +11.7
   * - core_clk insertion delay at SS / FF (ps)
     - 328 to 497 / 203 to 306
     -
     - 336 to 511 / 207 to 316
   * - cell area
     - 26,111 um2, 58%
     -
     - 26,147 um2, 58%

The two failing endpoints are again write-queue slot gates of bank 3, from
``dc_way_select``. Hold repair reached its 15 ps, and the
fast corner read 11.7 ps after the last legalization and reroute.

Repair also reported 49 input nets that reach no cell: the eight ``scan_in``
ports, whose chains are not stitched yet, ``l1_req_data[55:44]``,
``ms_snp_data[45]``, ``ahb_htrans[0]`` and 27 bits of ``ahb_hwdata``.

Detailed route
--------------

The detailed router runs on 8 threads from the global routes, with signals on
M2 to M7. Its first passes are slow at this size: 18 minutes for the first,
27 for the second, 15 for the third and 7 for the fourth, at a resident size
of about 30 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25858.
   [INFO DRT-0199]   Number of violations = 4051.
   [INFO DRT-0267] cpu time = 03:25:52, elapsed time = 00:26:57, memory = 28895.03 (MB), peak = 31784.74 (MB)
   [INFO DRT-0199]   Number of violations = 3232.
   [INFO DRT-0267] cpu time = 01:51:37, elapsed time = 00:14:43, memory = 28032.41 (MB), peak = 31784.74 (MB)
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0267] cpu time = 00:53:47, elapsed time = 00:07:12, memory = 27391.27 (MB), peak = 31784.74 (MB)

After the second pass, most markers were end-of-line keep-outs on M2 (1,437)
and metal spacing on M3 (616), with 262 spacing markers on M1 at cell pins.
The fourth pass left 93, all on M2 to M4 (39 end-of-line keep-outs on M2, 18
spacing markers on M3, 11 shorts). From the sixth pass on, 4 spacing markers
on M4 remained through the router's passes on stubborn tiles, which take
seconds each. Where they lie was not looked at.

The router had not finished when this record was written, so the final DRC
count, the extracted timing at SS and FF and the picture of the routed block
are still open. The stage
writes them to its log and to ``build/flow/detail_route.odb`` and
``detail_route.spef`` when it ends.

Not checked
-----------

The mbist and shift modes were not timed after the tree. Port-register skew,
clock-pin slew and the sign-off run on the routed block wait for the routed
database. All figures rest on the SRAMs' typical-only view and are estimates
on any path through a macro.
