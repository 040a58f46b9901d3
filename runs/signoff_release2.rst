Second release run: make signoff in one invocation
==================================================

This run is one invocation of ``make signoff`` at commit ``effd0c7``, in a
fresh clone of the repository with an empty ``build/`` and an empty ``HOME``,
on 6 threads up to detailed placement and 8 from the clock tree on. Nothing
was pulled, stopped or resumed during it. It is the first run of the flow
with the ``hclk`` chain balanced to 40 ps before the ``core_clk`` mean, the
late derate on the ``hclk`` tree in the shift hold stage, and hand-off
views without the port drivers.

An earlier invocation at ``9f2d8ea``, whose flow scripts, constraints and
RTL are the same as at ``effd0c7``, reached the hand-off stage, but its
results were lost with the machine that held them before its sign-off run
ended; nothing of it is used here. Up to the end of the flow its slack,
buffer, area and router marker figures, as read in its log, were the same
as this run's to the last digit; its run times were not.

.. image:: route.png
   :width: 400

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at SS / FF (ps)
     - cell area
   * - detailed placement
     -
     -
     - 25,062 um2, 56%
   * - clock tree, before repair
     - -57.2 / -38,633
     - -64.6 / -53.3
     -
   * - clock tree, after repair
     - -9.1 / -22.0
     - +12.6 / +5.5
     - 26,006 um2, 58%
   * - shift hold, before repair (shift constraints)
     - +4,762.5 in shift
     - -53.9 / -22.9 in shift
     -
   * - shift hold, after repair (38 hold buffers)
     - +4,762.5 in shift
     - +16.7 / +10.0 in shift
     -
   * - global route, before repair
     - -44.8 / -11,893
     - +4.7 / -9.5
     -
   * - global route, after repair (323 hold buffers)
     - -9.0 / -10.8
     - +19.1 / +5.2
     - 26,048 um2, 58%
   * - detailed route, extracted
     - -12.1 / -29.4
     - +13.7 / -2.8
     -
   * - ECO, extracted in its own session
     - +2.6 / 0.0
     - +13.7 / +3.0
     - 26,049 um2, 58%

The clock tree stage put the ``core_clk`` register mean at 424.5 ps at SS
and the ``hclk`` registers, behind their root alone, at 78.8 ps. With the
target 40 ps before the ``core_clk`` mean (384.5 ps), the chain took 17
``BUFx2`` LVT buffers for 300.7 ps, judged at one ``hclk`` register, and the
means came to 379.8 ps for ``hclk`` against 424.5 ps for ``core_clk`` at SS,
and 215.2 against 262.6 ps at FF. The first release run had put the chain
7.6 ps after the ``core_clk`` mean, and its extraction then moved the two
means 51 ps apart at SS; the lower target leaves room for that move. The
shift hold stage derated the 31 cells of the ``hclk`` tree (107 register
clock pins) late by 1.18 before its repair, so that paths into ``hclk``
registers are repaired with the tree taken later than the stage's estimate.

Global routing had no overflow (``signoff_release2/congestion.txt``, 24.09%
of the resources in all). The global route stage gave nine clock leaf
drivers a larger size, for 24 register clock pins over 55 ps at SS, and
three of them the largest.

The detailed router took 83 minutes at a peak of 32.5 GB, with 27,630,
5,099, 4,147, 115, 15, 4, 4 and 0 markers. The ECO found two register clock
pins over 60 ps at SS on drivers that already were ``BUFx24``, and left them;
it swapped 44 and then 11 RVT cells on the paths of the endpoints under
2 ps at SS for LVT, which brought setup to +2.7 ps, and put 18 hold buffers
in front of endpoints under 3 ps at SS or FF. That is 29 cells and 36 nets;
the router still took every net up again, with 1,302, 54, 36 and 0 markers
in 44 minutes at a peak of 36.1 GB.

.. code-block:: text

   detail route: setup slow wns -12.1 ps tns -29.4 ps, hold slow 13.7 ps, hold fast -2.8 ps
   eco after the setup swaps: setup slow wns 2.7 ps tns 0.0 ps, hold slow 13.7 ps, hold fast -2.8 ps
   eco: 29 cells new, moved, resized or connected anew, 0 removed, 36 nets to route again
   eco: 0 router markers
   eco: setup slow wns 2.6 ps tns 0.0 ps, hold slow 13.7 ps, hold fast 3.0 ps

Sign-off
--------

``signoff run signoff/synonym_resolver.toml -j 8`` on the GDS, the sign-off
step of ``make signoff``, took 38 minutes:

.. code-block:: text

   FAIL  slack        54 of 55 items passed, 730 s
           fail pending/hold/shift/*: nothing fails under the pending row synonym_resolver:slack:hold/shift/*: remove the row
   FAIL  record       22 of 23 items passed, 0 s
           fail hold_slack_ns: 0.002766, recorded as -0.05902 (within 0.0235)
   SIGNOFF FAIL synonym_resolver (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both failures are bookkeeping of the first release run: hold in shift, the
one miss that ``signoff/pending`` listed, is met at every corner, and the
recorded hold figure was that miss. Every other check passed: size,
placement, structure, design, grid, crossings, equiv, lvs, bench, coverage
(99.76% of lines, 99.69% of branches), macros, electrical, parasitics,
corners, rtl, power (93.68 mW), ir (0.52% VDD, 0.54% VSS), exceptions,
constrained, clocks (worst register clock pin 57.5 ps at TT), sdc, gatesim,
routing, drc, mutants (30 of 30, 15 of 20 in control logic at this commit)
and goals. The lock is not beside a fresh clone, so that check was not
applicable here; ``signoff run --only lock`` in the repository's own
checkout passed against it.

With the pending row removed (commit ``387daf8``, which also carries the
bench change of ``2982843``), ``signoff run signoff/synonym_resolver.toml
-j 8 --record`` on the same database, in a clone of ``387daf8`` whose
``build/`` is this run's, took 40 minutes and wrote this run's figures to
``runs/signoff.csv``:

.. code-block:: text

   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS synonym_resolver: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its mutants check caught 30 of 30, and 16 of 20 in control logic, with the
bench of ``2982843``; every other figure but the RTL simulation's run time is
the same as in the run above.

A last ``signoff run signoff/synonym_resolver.toml -j 8`` on the same
database, in the repository's own checkout at ``1a65dce`` with the lock
beside it, compared the lock and the figures just recorded:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS synonym_resolver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - first release run
     - second release run
   * - setup at SS, func and mbist (ps)
     - +1.9
     - +2.6
   * - hold at FF, func / mbist (ps)
     - +1.9
     - +3.0 / +3.1
   * - hold in shift at SS / TT / FF (ps)
     - -59.0 / -40.9 / -21.1
     - +5.1 / +8.2 / +2.8
   * - setup in shift at SS (ps)
     - +4,729
     - +4,791.5
   * - worst register clock pin slew at TT (ps)
     - 57.2
     - 57.5
   * - power (mW), IR drop VDD / VSS
     - 93.69, 0.52% / 0.54%
     - 93.68, 0.52% / 0.54%
   * - cell area without fill and taps (um2)
     - 11,752
     - 11,753

The worst hold path in shift at SS is still ``scan_in[4]`` into the first
``hclk`` flop of its chain, ``u_ahb.read_data[4]``, now met by 5.1 ps; at FF the worst is ``scan_in[0]`` into the first flop of chain 0, by 2.8 ps. The
sign-off's mean register arrivals (its port skew items in func) show where
the chain landed:

.. list-table::
   :header-rows: 1

   * - mean register arrival (ps)
     - SS
     - TT
     - FF
   * - ``core_clk``, sign-off
     - 386.4
     - 293.3
     - 242.4
   * - ``hclk``, sign-off
     - 383.1
     - 278.7
     - 217.2
   * - ``core_clk`` / ``hclk``, clock tree stage estimate
     - 424.5 / 379.8
     -
     - 262.6 / 215.2

As in the first release run, the extraction put ``core_clk`` about 38 ps
earlier at SS than the clock tree stage's estimate and moved ``hclk`` by
only a few picoseconds, so the chain placed 45 ps before the ``core_clk``
mean by the estimate lands 3.3 ps before it at SS and 25 ps before it at
FF. Hold in shift then rests on the shift hold stage's repair with the
``hclk`` tree derated late, which left 2.8 ps at FF as the smallest slack.
The worst paths of each mode and corner are in ``signoff_release2/``, with
the congestion and IR-drop excerpts.

Own checks
----------

After the sign-off run, the invocation ended with ``signoff: 4 passed, 1
failed``, the failed step being the sign-off run above. The own checks
passed on the final database with its extraction (330 s), the scan shift
simulation of the final netlist in 406 s, and the four-state reset check:

.. code-block:: text

   check: pass  SLVT 0 of 77011 standard cells without filler, decap and taps (0.0%, at most 25%)
   check: pass  clock gates present (83 ICG cells)
   check: pass  core_clk at slow: insertion delay 442.5 ps (at most 588)
   check: pass  core_clk at slow: skew 97.0 ps (at most 118)
   check: hclk at slow: 107 register clock pins, arrival 388.4 to 391.5 ps, mean 390.4 ps
   check: hclk at fast: 107 register clock pins, arrival 218.6 to 221.7 ps, mean 220.5 ps
   check: pass  chains balanced: 1511 to 1512 flops, longest over shortest 1.001 (at most 1.10)
   check: pass  lockup latch at every crossing between core_clk and hclk: 1 of 1
   scan_shift: 3344 slots: 1544 zeros, 32 ones, 1768 pseudo-random, every entry probed in the last 32
   reset_xcheck: 800 cycles, no control output unknown

Without derates, the tree check reads the ``core_clk`` mean at 395.2 ps at
SS and 247.5 ps at FF, against 390.4 and 220.5 ps for ``hclk``. The scan
chain order is the one of the first release run, line for line, since
placement up to the clock tree had the same inputs.

Not run
-------

The shift-mode timing in the flow's own stages after the shift hold stage
(global route, detailed route and ECO time the functional mode only). A
balance of the ``hclk`` chain on extracted timing. The sign-off's lock check
inside the release clone, which has no lock beside it.
