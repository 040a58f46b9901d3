Release run: make signoff from a clean checkout
================================================

This run is ``make signoff`` in a fresh clone of the repository with an empty
``build/``, on 6 threads up to detailed placement and 8 from the clock tree
on. It was started at commit ``8cb3e44`` and ran in three invocations of
``make signoff`` in that one clone, each resuming from the stages that the
content keys kept:

.. list-table::
   :header-rows: 1

   * - invocation
     - commit
     - stages run
   * - first
     - ``8cb3e44``
     - synthesis to global placement, stopped in scan stitching
   * - second
     - ``f6817d5``, pulled to ``79b03d6`` during the clock tree stage,
       ``388686f`` during global routing, ``0341113`` and ``40efe56``
       during detailed routing
     - scan stitching to hand-off, the sign-off run stopped after 2 minutes
   * - third
     - ``a9be5fa``, with the Makefile of ``f6817d5``
     - final stage, hand-off, sign-off run, own checks, scan shift, reset
       check

The first invocation was stopped to add the shift hold stage, which needed
the Makefile of ``f6817d5``. During the second, the global route stage's
clock slew fix (``79b03d6``) and the ECO in the detailed route session
(``388686f``) were pulled before their stages began, and the bench changes
before the sign-off run. That run's netlist had a net and a cell both named
``hclk_delay_0``, which Yosys refused in six checks, so the final stage now
renames such nets (``a9be5fa``), and the third invocation ran from the final
stage on. It kept the Makefile of ``f6817d5``, because the Makefile of
``388686f`` adds two files to the detailed route stage's key and would have
routed the block again. The scripts that ran each stage are the ones at
``a9be5fa``.

.. image:: signoff_release/route.png
   :width: 400

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at SS / FF (ps)
     - cell area
   * - detailed placement, ideal clocks
     - -4.0 / -7.3
     -
     - 25,065 um2, 56%
   * - clock tree, before repair
     - -57.2 / -38,633
     - -64.6 / -53.3
     -
   * - clock tree, after repair (4,186 hold buffers)
     - -9.1 / -22.0
     - +12.6 / +5.5
     - 26,006 um2, 58%
   * - shift hold (shift constraints, 26 hold buffers)
     - +4,750.6 in shift
     - +10.1 / +10.2 in shift
     -
   * - global route, before repair
     - -74.0 / -11,958
     - +4.3 / -9.5
     -
   * - global route, after repair (297 hold buffers)
     - -11.4 / -14.7
     - +19.1 / +3.7
     - 26,044 um2, 58%
   * - detailed route, extracted
     - -5.1 / -25.8
     - +14.7 / -9.3
     -
   * - ECO, extracted in its own session
     - +1.9 / 0.0
     - +14.7 / +3.0
     - 26,048 um2, 58%

The ``hclk`` chain took 20 buffers, with the means at 432.1 ps for ``hclk``
against 424.5 ps for ``core_clk`` at SS, and 244.4 against 262.6 ps at FF.
The global route stage gave nine clock leaf drivers a larger size, for 24
register clock pins over 55 ps at SS, and three of them the largest. Global
routing had no overflow (``signoff_release/congestion.txt``). The detailed
router took 80 minutes at a peak of 32 GB and ended with no marker.

The ECO swapped 80 RVT cells on 15 setup paths for LVT and put 55 hold
buffers in front of endpoints under 3 ps of hold at SS or FF, then rerouted
109 nets in the same session. The router still took every net up again, as
in the stage of its own before: 1,880, 145, 73, 2, 2 and 0 markers in 42
minutes. Two register clock pins stayed over 60 ps at SS, on drivers that
already were ``BUFx24``.

.. code-block:: text

   detail route: setup slow wns -5.1 ps tns -25.8 ps, hold slow 14.7 ps, hold fast -9.3 ps
   eco after the setup swaps: setup slow wns 2.1 ps tns 0.0 ps, hold slow 14.7 ps, hold fast -9.3 ps
   eco: 73 cells new, moved, resized or connected anew, 0 removed, 109 nets to route again
   eco: 0 router markers
   eco: setup slow wns 1.9 ps tns 0.0 ps, hold slow 14.7 ps, hold fast 3.0 ps

Sign-off
--------

``signoff run signoff/synonym_resolver.toml -j 8`` on the GDS took 32
minutes:

.. code-block:: text

   FAIL  slack        51 of 58 items passed, 627 s
           fail hold/shift/SS: -0.05902 ns (at least 0), scan_in[4] to u_ahb.read_data[4]$_DFFE_PP_/SI; 23 of 25682 endpoints miss, by 0.2048 ns in all
           fail hold/shift/TT: -0.040862 ns (at least 0), scan_in[4] to u_ahb.read_data[4]$_DFFE_PP_/SI; 14 of 25682 endpoints miss, by 0.06422 ns in all
           fail hold/shift/FF: -0.021066 ns (at least 0), scan_in[4] to u_ahb.read_data[4]$_DFFE_PP_/SI; 1 of 25682 endpoints miss, by 0.02107 ns in all
   FAIL  clocks       21 of 22 items passed, 1432 s
           fail pending/slew/*/TT: nothing fails under the pending row synonym_resolver:clocks:slew/*/TT: remove the row
   FAIL  record       22 of 23 items passed, 0 s
           fail hold_slack_ns: -0.05902, recorded as -0.25132 (within 0.0235)
   SIGNOFF FAIL synonym_resolver (not signed off): 26 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

The slack check also failed the pending rows of the first run that nothing
fails under any more: setup in func and mbist at SS, hold in func at FF and
output hold in shift. Those rows and the clock slew row are gone from
``signoff/pending``; the shift hold row has the new figures. ``signoff run
--only slack --record`` on the same database then wrote this run's slack
figures to ``runs/signoff.csv``; its other figures are still those of the
first run, each within 2% of this one (cell area 11,755 against 11,752 um2,
power 93.67 against 93.69 mW). Every other check passed: lock, size, placement,
structure, design, grid, bench, crossings, coverage (99.76% of lines, 99.69%
of branches), equiv, lvs, electrical, parasitics, corners, power (93.69 mW),
macros, ir (0.52% VDD, 0.54% VSS), rtl, exceptions, constrained, sdc,
routing, gatesim, drc and mutants (29 of 30, 14 of 20 in control logic).

.. list-table::
   :header-rows: 1

   * - figure
     - first run (``fae49f7``)
     - release run
   * - setup at SS, func and mbist (ps)
     - -5.0, 7 endpoints
     - +1.9
   * - hold at FF, func (ps)
     - -8.6, 3 endpoints
     - +1.9
   * - hold in shift at SS / TT / FF (ps)
     - -251 / -198 / -172
     - -59.0 / -40.9 / -21.1
   * - output hold in shift at SS (ps)
     - -184, 34 pins
     - met
   * - worst register clock pin slew at TT (ps)
     - 62.2
     - 57.2
   * - power (mW), IR drop VDD / VSS
     - 93.67, 0.50% / 0.52%
     - 93.69, 0.52% / 0.54%

The shift hold misses are the inputs from the tester into the ``hclk`` flops
and the register crossing's response word into its ``hclk`` side. The
sign-off's mean register arrivals show the cause:

.. list-table::
   :header-rows: 1

   * - mean register arrival (ps)
     - SS
     - TT
     - FF
   * - ``core_clk``, sign-off
     - 388.3
     - 294.9
     - 244.0
   * - ``hclk``, sign-off
     - 439.7
     - 319.4
     - 248.5
   * - ``core_clk`` / ``hclk``, clock tree stage estimate
     - 424.5 / 432.1
     -
     - 262.6 / 244.4

The clock tree stage balanced the two trees on placement parasitics with
clock wires on M5, which put ``core_clk`` 36 ps later at SS than the
extraction does, so the ``hclk`` registers arrive 51 ps after the
``core_clk`` mean at SS. In shift the budgets count from the mean of all
registers (the reference register ``u_registers.probes[20]`` at 362 ps at
SS, early and late derates in), and the worst path's capture flop sits
behind the chain at 470 ps. The shift hold stage repaired the same paths to
+10 ps in OpenROAD's timer, whose reference lay near 400 ps at SS, and that
margin did not cover the gap. The chain needs balancing on extracted timing,
or a shorter target at SS. The worst paths of each mode and corner are in
``signoff_release/``, with the congestion and IR-drop excerpts.

Own checks
----------

The third invocation of ``make signoff`` took 50 minutes and ended with
``signoff: 4 passed, 1 failed``, the failed step being the sign-off run
above. The own checks passed on the final database with its extraction:

.. code-block:: text

   check: pass  SLVT 0 of 76999 standard cells without filler, decap and taps (0.0%, at most 25%)
   check: pass  clock gates present (83 ICG cells)
   check: pass  core_clk at slow: insertion delay 440.2 ps (at most 588)
   check: pass  core_clk at slow: skew 93.1 ps (at most 118)
   check: hclk at slow: 107 register clock pins, arrival 445.8 to 449.8 ps, mean 447.7 ps
   check: hclk at fast: 107 register clock pins, arrival 250.2 to 254.1 ps, mean 252.2 ps
   check: pass  chains balanced: 1511 to 1512 flops, longest over shortest 1.001 (at most 1.10)
   check: pass  lockup latch at every crossing between core_clk and hclk: 1 of 1
   scan_shift: 3344 slots: 1544 zeros, 32 ones, 1768 pseudo-random, every entry probed in the last 32
   reset_xcheck: 800 cycles, no control output unknown

Without derates, the tree check reads the ``core_clk`` mean at 397.1 ps at SS
and 249.1 ps at FF, against 447.7 and 252.2 ps for ``hclk``: the same 50 ps
gap at SS as the sign-off's means. The scan chain order is the one of the
first run, since placement up to the clock tree had the same inputs.

Not run
-------

A single invocation of ``make signoff`` at one commit; the shift-mode timing
in the flow's own stages after the shift hold stage (global route, detailed
route and ECO time the functional mode only).
