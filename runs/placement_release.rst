Placement of the frozen-candidate RTL
=====================================

This is the ``make ci-flow`` of the landing check, run by ``.ci/run`` in a
fresh clone of commit ``f308618`` with an empty build folder, on 6 threads. The
RTL has every fix of the bench bring-up and the constant part-selects, and
``TRACKER_ENTRIES`` is 16.

.. image:: placement.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - netlist
     - 60,959 logic cells (68,935 in all, 12,088 flops, 83 clock gates)
   * - die
     - 174.80 x 262.17 um (height over width 1.4998)
   * - core
     - 172.64 x 260.01 um, from 9,743.6 um2 of cells and 14,044.8 um2 of macros
   * - utilization at the floorplan
     - 53.0%
   * - utilization as placed
     - 55.7% (24,991 um2 of cells, taps and macros)
   * - SLVT cells
     - none
   * - flow time, synthesis to early sign-off
     - 1,457 s

Timing at SS with placement parasitics and ideal clocks:

.. code-block:: text

   mode func: wns -1.2 ps, tns -1.3 ps
   mode mbist: wns -1.2 ps, tns -1.3 ps
   mode shift: wns 7237.1 ps, tns 0.0 ps

Detailed placement's ``repair_timing`` started from 20 failing endpoints at
-28.6 ps and ended at +1.0 ps; legalization then lost 2 ps on two endpoints:

.. code-block:: text

   [INFO RSZ-0094] Found 20 endpoints with setup violations.
   [INFO RSZ-0051] Resized 25 instances: 7 up, 0 up match, 0 down, 18 VT
   worst slack max 1.00
   worst slack max -1.22

The worst path is still the RD compare into a bank's ``dc_hit``, now 930 ps
of logic with two buffers on the 12-load compare output:

.. code-block:: text

   Startpoint: u_core.g_bank[2].u_bank.rd_lookup[20]$_DFF_P_
   Endpoint: u_core.g_bank[2].u_bank.dc_hit$_DFF_P_
      12   14.1   43.6   57.4  116.3 v place11767/Y (BUFx5_ASAP7_75t_R)
      12   11.1  107.6   91.8  251.7 v _088738_/Y (OR4x1_ASAP7_75t_L)
      14   22.7  121.6   84.9  518.4 ^ place9005/Y (BUFx3_ASAP7_75t_R)

The floorplan check and the early sign-off passed:

.. code-block:: text

   check: pass  utilization at the floorplan 0.530 (0.53)
   check: pass  die height over width 1.4998 (1.5)
   check: pass  pins by edge and layer (0 misplaced: )
   check_floorplan: every target met
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          30 of 30 items passed

The same landing check's first step failed on the mutants' control bar (13 of
20 caught, 65% against 70%). The counter test that followed, at commit
``07e8d8c``, raised it to 14 of 20. Hold, clock skew and routing are not
judged at this stage.
