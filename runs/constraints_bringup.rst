Constraint findings in the first placed runs
============================================

The three mode SDCs were first read on placed databases, with the flow's own
mode check (``make modes``) and with the early sign-off run. These points came
out of it and changed the constraints or the flow.

Reset inputs need a start point
-------------------------------

``core_rst_n`` and ``hresetn`` are bounded by ``set_max_delay -from`` with the
hold check dropped. With no input delay on the ports the bound had no start
point, and the first stage of each reset synchronizer was unconstrained:

.. code-block:: text

   Warning: There are 2 unconstrained endpoints.
     u_ahb_reset.s1$_DFF_P_/D
     u_core_reset.s1$_DFF_P_/D

Each reset port now has a zero input delay on its own clock, and the bound
still governs the path. (The instance names are from a development top that
was used before the RTL compiled.)

Case analysis hid two large nets from repair
--------------------------------------------

The flow first read ``func.sdc`` unchanged for repair, so ``test_mode`` and
``scan_enable`` were constants and ``repair_design`` left their nets alone.
In the shift mode that left ``scan_enable`` driving 10,038 pins from one
BUFx4:

.. code-block:: text

   10038 12289.3 40363.3 4995.8 6998.8 ^ scan_enable_buffer267/Y (BUFx4_ASAP7_75t_L)
   mode shift: wns -29223.6 ps, tns -1355061.7 ps

The placement stages now lift the case analysis on both ports after reading
the SDC, and ``buffer_ports`` and ``repair_design`` treat them like any other
input. The mode checks and sign-off still read the SDCs as written.

Clock gates held open in the shift mode
---------------------------------------

In the shift mode ``scan_enable`` holds every ICG's SE at 1, and OpenSTA then
passes no clock edge through the gate. About 7,500 endpoints behind gates, and
the outputs they drive, show as unconstrained in an openroad session although
the gates are open. Sign-off times them, so the flow's shift check only counts
them, and CI relies on the early sign-off run for the shift mode's endpoints.

Port drivers and loads need a sign-off entry
--------------------------------------------

The early sign-off run passed ``constrained`` and ``exceptions`` in all three
modes, and failed ``sdc`` on ports that no ``[[timing.port]]`` entry covers:

.. code-block:: text

   fail driver/func: ahb_haddr[2], ahb_haddr[5], ahb_hready and 120 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
   fail load/func: ahb_hrdata[0], ahb_hrdata[10], ahb_hrdata[11] and 138 more: no [[timing.port]] gives load_ff (the SDC has 5)
   fail input_delay/shift: ahb_haddr[2], ahb_haddr[5], ahb_hready and 118 more: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS)

The specification's limits give budgets for the at-speed modes only. A copy of
the sign-off configuration with two more entries, a driver and load for every
port and the tester's budget in the shift mode, passed all 30 ``sdc`` items,
and on the placed full RTL the whole early run then passed (``SIGNOFF
PARTIAL``, 5 checks passed, 65,624 endpoints timed):

.. code-block:: toml

   [[timing.port]]
   name = "*"
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 5

   [[timing.port]]
   name = "*"
   modes = ["shift"]
   input_ns = [0.0, 2.0]
   output_ns = [0.0, 2.0]

Until ``signoff/synonym_resolver.toml`` carries these, the early run in CI
fails on ``sdc``.
