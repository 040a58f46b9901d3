First placement of the full RTL
===============================

This run takes the full RTL at ``TRACKER_ENTRIES = 16`` from synthesis
through detailed placement with ``make ci-flow`` on 6 threads. The netlist has
55,249 logic cells (61,602 in all, 10,114 flops, 75 clock gates). Every flop
is swapped for SDFH before global placement, so the figures below include the
scan flops, with their scan inputs still unstitched.

.. image:: placement.png
   :width: 400

The picture shows the four bank groups in the corners, the back-pointer pairs
at the die edges, the 7 um channels with their collar logic, and the logic
filling the middle band and the centre columns.

Floorplan and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 170.37 x 255.69 um (height over width 1.5008)
   * - core
     - 168.21 x 253.53 um
   * - utilization at the floorplan (cells and macros)
     - 53.0%
   * - utilization as placed (taps, port and repair buffers included)
     - 55.3%
   * - routing overflow estimate (placer, RUDY)
     - 5.70 in all, 55 tiles over (0.04%), top 0.5% of tiles at 0.90
   * - threshold voltage mix
     - 18,960 LVT, 41,571 RVT, no SLVT
   * - flow time, synthesis to early sign-off
     - 21 min 18 s

Timing at SS, ideal clocks
--------------------------

Setup was read at the slow corner with placement parasitics. Before the tree
is built, clocks are ideal and hold is not judged.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - note
   * - func
     - -7.0
     - -7.0
     - one endpoint fails
   * - mbist
     - -7.0
     - -7.0
     - the same endpoint
   * - shift
     - +7216
     - 0
     - 7,544 endpoints behind held clock gates untimed by OpenSTA

``repair_timing`` in the detailed placement stage took func from -95.5 ps
(TNS -9,190 ps, 167 endpoints) to +0.9 ps by 6 buffers, 18 upsizes and 43
RVT to LVT swaps, and legalization then lost 8 ps:

.. code-block:: text

   [INFO RSZ-0094] Found 167 endpoints with setup violations.
   [INFO RSZ-0051] Resized 61 instances: 18 up, 0 up match, 0 down, 43 VT
   worst slack max 0.93
   worst slack max -6.98

Worst paths for the RTL owners
------------------------------

The worst paths in func and mbist are the same, from the RD stage's lookup
register to the DC decision of a bank. This is bank 2:

.. code-block:: text

   Startpoint: u_core.g_bank[2].u_bank.rd_lookup[18]$_DFF_P_
   Endpoint: u_core.g_bank[2].u_bank.dc_hit$_DFF_P_
      10   11.4  146.2  118.5  118.5 ^ u_core.g_bank[2].u_bank.rd_lookup[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       9    8.2  106.9   77.6  264.8 ^ _079477_/Y (AND4x1_ASAP7_75t_L)
      20   29.2   87.0   48.9  521.0 ^ place6855/Y (BUFx6f_ASAP7_75t_R)
      20   22.3  119.4  141.9  662.9 ^ place6852/Y (BUFx3_ASAP7_75t_R)
                             1123.8   data arrival time
                              -7.0   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
   * - ``u_core.g_bank[2].u_bank.dc_hit``
     - -7.0
   * - ``u_core.g_bank[3].u_bank.dc_hit``
     - +1.8
   * - ``u_core.u_binv_queue.slots[111..117]``
     - +2.8 to +6.5
   * - ``u_bank0_bp_d.u_macro/addr_in[4]``
     - +4.0 (func only)
   * - ``u_core.u_result_queue.out_valid``
     - +6.1
   * - ``u_core.u_east_ingress.u_replacement_done.ahead[6]``, ``[26]``
     - +6.1

The compare on ``rd_lookup`` fans out through four buffers in series, the
last two with 20 loads each, which takes 314 ps (349 to 663 ps) before the
decision logic starts. The endpoints within
10 ps are the back-invalidate queue, the result queue's valid and the
replacement completion FIFO. The full lists are in
``build/flow/reports/MODE_setup_ends.txt`` and ``MODE_setup_paths.txt``.
In the shift mode the worst paths end in the upper bits of the event counters
(``u_registers.requests[28]`` and its neighbours), with 7.2 ns to spare.

An earlier netlist, with the BIST select fanned out from the controller
instead of registered in each collar, placed at -475 ps in func, before the
flow had a timing repair step. Its worst
paths ran from the controller through the select tree into every macro's
write data, 800 ps of buffers on 2,000 loads.

Not checked
-----------

Hold, clock latency and skew wait for the clock tree. The overflow figure is
the placer's estimate and no global route was run. The early sign-off run
passed ``lock``, ``placement`` (taps), ``constrained`` and ``exceptions`` in
all three modes and failed ``sdc`` on the port entries described in the
constraint record. The SRAM timing rests on the macros' typical-only view
with the 10% derate, so every figure on a macro path is an estimate.
