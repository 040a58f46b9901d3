Balanced hclk tree, shift hold and the routed ECO
==================================================

The first full sign-off run (*First routed block and full sign-off run*)
missed hold in the shift mode by up to 251 ps on paths from ``hclk`` to
``core_clk`` registers, and output hold by 184 ps on the AHB-Lite read data.
In shift one tester clock drives both clock pins, and the ``hclk`` tree had
77 ps of insertion delay against 438 ps for ``core_clk``. It also left 5.0 ps
of setup at SS, 8.6 ps of hold at FF and one clock pin at 62.2 ps of slew at
TT for an ECO. The trials below ran on the databases of that build
(commit ``fae49f7``), each stage on 8 threads unless noted.

hclk tree
---------

The clock tree stage now puts a chain of ``BUFx2`` LVT buffers between the
``hclk`` pin and its tree, until the mean arrival of the ``hclk`` registers
at SS is within half a buffer of the ``core_clk`` mean. The gap is measured
once over all registers, and each step at one ``hclk`` register, since a full
timing update after each buffer took minutes.

The first version judged each step at the root of the ``hclk`` tree. It
stopped at 16 buffers with the mean still 62 ps short, because the chain
sharpens the edge at the root (105 ps at SS from the port's driving cell)
and the root's own delay shrinks. Judged at a register, it takes 20:

.. code-block:: text

   cts: mean arrival at SS: core_clk 424.5 ps, hclk 78.8 ps, gap 345.7 ps
   cts: 20 buffers at the hclk port add 352.9 ps at SS
   cts: mean arrival at SS: core_clk 424.5 ps, hclk 432.1 ps
   cts: mean arrival at FF: core_clk 262.6 ps, hclk 244.4 ps
   cts: setup slow wns -9.1 ps tns -22.0 ps, hold slow 12.6 ps, hold fast 5.5 ps

.. list-table::
   :header-rows: 1

   * - mean register arrival (placement parasitics)
     - before
     - after
   * - ``core_clk`` at SS / FF (ps)
     - 424.5 / 262.6
     - 424.5 / 262.6
   * - ``hclk`` at SS / FF (ps)
     - 78.8 / not read
     - 432.1 / 244.4

Shift hold
----------

With the trees balanced, the inputs into the ``hclk`` flops lost the hold
slack that the short tree gave them. A shift-mode timing read of the clock
tree database (placement parasitics, OpenROAD's timer) showed:

.. code-block:: text

   shift slow: hold wns -65.1 ps
   u_ahb.read_data[4]$_DFFE_PP_/SI          -65.15 (VIOLATED)
   u_ahb_reset.first_stage$_DFF_P_/D        -56.84 (VIOLATED)
   shift fast: hold wns -28.7 ps
   u_core_reset.first_stage$_DFF_P_/D        -2.75 (VIOLATED)

The functional constraints give these paths no hold check (crossings,
resets, and ``scan_in`` into ``hclk`` flops), so the flow's repair never saw
them. A new stage after the clock tree, ``make shift_hold``, repairs hold on
the shift constraints with a 10 ps margin: 26 buffers, then +10.1 ps at SS
and +10.2 ps at FF in that timer. OpenROAD's timer passes no clock through a
clock gate whose test enable is held, so in shift it leaves the gated
registers untimed and takes its mean arrival from the others; sign-off
times them, and its figures decide.

ECO on the routed database
--------------------------

The ECO edits are chosen from the extracted paths, not by the resizer, whose
estimates on a routed database stopped with RSZ-0074 (global routes that
reach one pin of ten) and then EST-0104 (inconsistent parasitics after the
extraction was read over them). On the routed block of ``fae49f7``:

.. code-block:: text

   eco before repair: setup slow wns -5.0 ps tns -21.7 ps, hold slow 14.5 ps, hold fast -8.6 ps
   eco: slew round 1, 5 register clock pins over 60 ps at SS, on 4 drivers
   eco: setup round 1, 13 endpoints under 2.0 ps at SS, 71 RVT cells on their paths
   eco: setup round 2, 1 endpoints under 2.0 ps at SS, 5 RVT cells on their paths
   eco after the setup swaps: setup slow wns 2.7 ps tns 0.0 ps, hold slow 14.5 ps, hold fast -8.7 ps
   eco: hold round 1, 34 endpoints under 3.0 ps at SS or FF
   eco: 52 cells new, moved, resized or connected anew, 0 removed, 77 nets to route again

As a stage of its own, which loads the routed database, the detailed router
rerouted the whole block from the guides: three passes of 22, 21 and about
20 minutes at 33 GB left 1,158, 505 and 466 markers, and the run was stopped.
A first count of the nets to reroute was 1,364, because a buffer put in front
of an SRAM pin counted every net of that SRAM; now only the pin's own nets
count. The ECO now runs at the end of the detailed route stage, in the session
whose router keeps its state, and ``make eco`` reads its database back. That
version had not been routed before the release run, whose record gives its
figures.

Clock pin slew
--------------

The pin over the limit, ``u_core.g_bank[2].u_bank.u_write_queue.bp[268]``,
sits on a leaf behind a write-queue slot gate, where one ``BUFx12`` drives 11
pins and 29.7 fF. Read at three corners on the routed block, its slew is
69.3 ps at SS, 60.4 ps at FF and 62.2 ps at TT (sign-off); the buffer's own
output has 43.5 ps at SS, so most of it comes from the leaf wire. The global
route stage now gives a leaf driver one size more (``BUFx16f``, then
``BUFx24``) where a pin reads over 55 ps at SS on the global-route estimate,
and the ECO does the same over 60 ps on the extraction.

Not run
-------

The shift-mode read of the routed block, the global route stage's slew fix
and the ECO in the detailed route session were first run in the release run.
