First clock tree
================

This run builds the clock trees on the CI flow's detailed placement of
commit ``242d150`` (61,689 logic cells, 12,088 flops, 83 clock gates, func at
-0.6 ps with ideal clocks) with ``make cts SKIP_CHAIN=1`` on 8 threads. That
netlist still drops the back-pointer writes (see the bench bring-up record),
so its figures describe the tree and the flow, and the landing check's
netlist has to be run again. It took 16 minutes, of
which hold repair was about 6.

Tree
----

Both trees use LVT buffers, BUFx24 at the root and BUFx12 everywhere else,
with clock wires estimated on M5 instead of the platform's 51 ohm/um. The 16
SRAM clock pins are taken off ``core_clk`` before the tree is built, and
afterwards each joins the leaf net whose buffer is nearest to its pin. That
buffer drives 2 to 11 registers of the SRAM's own channel, 2 to 22 um from
the pin:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 83 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2889 sinks.
   [INFO CTS-0037] Total number of delay buffers: 35
   cts: 306 leaf nets of core_clk
   cts: u_bank0_tag_a.u_macro    on clknet_leaf_5_core_clk_regs    5 registers,   4.6 um away
   cts: u_bank0_bp_d.u_macro     on clknet_leaf_305_core_clk_regs   8 registers,  22.2 um away

The builder treats the 83 clock gates as macros and gives them a tree of
their own, three levels deep, with the gated registers in subtrees below
each gate. The ungated registers get 35 delay buffers at the root to meet
the gated ones.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay (ps)
     - latency spread (ps)
   * - core_clk
     - SS
     - 328 to 497
     - 170
   * - core_clk
     - FF
     - 203 to 306
     - 103
   * - hclk
     - SS
     - 72 to 86
     - 14
   * - hclk
     - FF
     - 43 to 52
     - 9

The latest ``core_clk`` sink at SS is ``u_bank3_bp_d.u_macro/clk``, whose
register leaf is the one with 2 registers.

Timing after the tree
---------------------

With the tree built, the SDC is read again with ``::clock_tree_built`` set,
so that clocks are propagated and the port budgets count from the mean
register arrival. Setup and hold were read at SS and FF in one session
(the SRAMs' typical view serves both), with placement parasitics:

.. code-block:: text

   cts before repair: setup slow wns -240.2 ps tns -50186.1 ps, hold slow -9.5 ps, hold fast -41.3 ps
   [INFO RSZ-0094] Found 1454 endpoints with setup violations.
   [INFO RSZ-0051] Resized 688 instances: 213 up, 0 up match, 0 down, 475 VT
   [INFO RSZ-0046] Found 3112 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5624 hold buffers.
   cts: setup slow wns -20.8 ps tns -37.5 ps, hold slow 25.9 ps, hold fast 9.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS at SS (ps)
     - -240.2
     - -20.8
   * - setup TNS at SS (ps)
     - -50,186
     - -37.5
   * - hold WNS at SS / FF (ps)
     - -9.5 / -41.3
     - +25.9 / +9.2
   * - cell area
     - 25,049 um2, 56%
     - 26,111 um2, 58%

The worst setup paths before repair end at a clock gate's enable, first the
write-queue slot gates and then the tracker entry gates. A gate is clocked
about 250 ps ahead of the registers that compute its enable, because its own
subtree follows it, and ``u_slot_gate.u_icg/ENA`` then missed by up to 240 ps:

.. code-block:: text

   479.72 source latency u_core.g_bank[2].u_bank.dc_tag[223]$_DFF_P_/CLK ^
  -225.82 target latency u_core.g_bank[2].u_bank.u_write_queue.g_slot[0].u_slot_gate.u_icg/CLK ^
    35.00 clock uncertainty
   288.90 setup skew

Repair closed most of it by RVT to LVT swaps and upsizing, with no SLVT. The
worst path left is ``g_slot[2].slot_set[0]`` to ``g_bank[1].dc_hit``.

Hold repair added 5,624 buffers for a margin of 15 ps at both corners, which
is 1.6% of the area. The worst miss before repair was an SRAM data input
(``u_bank0_bp_d.u_macro/wd_in[16]``, -41.3 ps at FF), where the SRAM's view
asks for 50 ps of hold.

Open points
-----------

The slot and entry gates' enables have about 800 ps of the 1,176 ps cycle
once the gate's setup and its early clock are paid for, so their logic
should be shortened or start from a register. How many of the hold buffers
sit at SRAM inputs, and how many follow the 103 ps of latency spread at FF,
was not counted. Port-register skew against the
specification's 30 ps was not checked, and the mbist and shift modes were not
timed with the tree.
