First routed block and full sign-off run
========================================

This run takes commit ``fae49f7`` (the RTL that is frozen) from synthesis to
GDS with ``make global_route`` and then ``make final`` in one work tree, on 6
threads up to detailed placement and 8 from the clock tree on, and then runs
``signoff run signoff/synonym_resolver.toml -j 8 --record`` on the result at
commit ``3821368``. The flow scripts and constraints of that commit are the
ones that built the database: between ``fae49f7`` and ``3821368`` only the
sign-off configuration, documents, the picture target and run records
changed. It was not one ``make signoff`` from a clean checkout, which is the
next run to make.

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
   * - detailed placement, ideal clocks
     - -4.0 / -7.3
     -
     - 25,065 um2, 56%
   * - clock tree, before repair
     - -60.8 / -38,157
     - -64.6 / -53.3
     -
   * - clock tree, after repair (4,305 hold buffers)
     - -21.8 / -56.0
     - +12.6 / +5.5
     - 26,014 um2, 58%
   * - global route, before repair
     - -39.5 / -13,789
     - +4.2 / -9.5
     -
   * - global route, after repair (350 hold buffers)
     - -10.7 / -15.5
     - +19.3 / +4.8
     - 26,051 um2, 58%
   * - detailed route, extracted
     - -5.0 / -21.7
     - +14.5 / -8.6
     -

Global routing had no overflow (excerpt in ``signoff_first/congestion.txt``;
M3 is the busiest layer at 52%). The detailed router needed 75 minutes on 8
threads at a peak of 32 GB, and ended with no marker: 28,197 after the first
pass, 4,869 after the second and 3,788 after the third. The four M4 spacing
markers of the first routing did not return, now that the back-pointer
macros stand apart. The final stage adds 130,000 filler and decap cells and
streams the GDS with KLayout. The kit has no layout for the SRAM macros, so
they are empty in the GDS.

The own checks on the final database all pass: SLVT 0 of 77,060 cells; 83
clock gates, on every tracker entry and queue; ``core_clk`` insertion delay
438.3 ps at SS and 276.5 ps at FF with a skew of 88.5 and 52.3 ps at the
register clock pins, ``hclk`` 77.3 and 48.1 ps with a skew of 2.9 and 3.1 ps,
against the plan's 588 and 117.6 ps; eight chains of 1,511 and 1,512 flops
with one lockup latch. The scan shift simulation of the final netlist passes
on all eight chains (``make scan-shift``, 298 s).

Sign-off
--------

The run took 31 minutes on 8 threads. Its verdict and the line of each
check:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  crossings    9 of 9 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  coverage     3 of 3 items passed, 285 s
   PASS  lvs          7 of 7 items passed, 363 s
   PASS  macros       11 of 11 items passed, 444 s
   PASS  bench        15 of 15 items passed, 444 s
   PASS  parasitics   3 of 3 items passed, 593 s
   PASS  electrical   19 of 19 items passed, 593 s
   FAIL  slack        45 of 54 items passed, 595 s
   PASS  corners      14 of 14 items passed, 595 s
   PASS  power        4 of 4 items passed, 729 s
   PASS  ir           2 of 2 items passed, 1084 s
   PASS  exceptions   3 of 3 items passed, 1330 s
   PASS  constrained  26 of 26 items passed, 1331 s
   FAIL  clocks       18 of 21 items passed, 1331 s
   PASS  sdc          30 of 30 items passed, 1331 s
   PASS  gatesim      22 of 22 items passed, 1380 s
   PASS  routing      5 of 5 items passed, 1467 s
   PASS  drc          3 of 3 items passed, 1638 s
   PASS  mutants      2 of 2 items passed, 1775 s
   PASS  rtl          7 of 7 items passed, 1828 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL synonym_resolver (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the misses below listed in ``signoff/pending``, the two failing checks
give OPEN (run with ``--only slack,clocks`` on the same database, after the
list was written):

.. code-block:: text

   OPEN  slack        45 of 54 items passed, 415 s
   OPEN  clocks       18 of 21 items passed, 1069 s

 Figures of the run:
setup slack -5.0 ps (func and mbist at SS), hold slack -8.6 ps in func at FF
and -251 ps in shift at SS, ``core_clk`` mean register arrival 387 ps at SS,
power 93.7 mW on the workload (71.4 mW of it the macros' stated and Liberty
power), IR drop 0.52%, 61,865 logic cells, 77,060 placed cells, 745,997 um of
signal wire and 978,414 vias, no router marker, no DRC marker outside the 13
rules that stock blocks break (32,775 such markers on 98 of the die's 486
windows), coverage 99.76% of lines and 99.69% of branches, mutants 27 of 30
and 14 of 20. They are in ``runs/signoff.csv``, which the run wrote
(``--record``).

Misses
------

Setup at SS misses by 5.0 ps on seven endpoints in ``func`` and ``mbist``,
from a bank's RD lookup register to ``dc_hit`` and to the request queue:

.. code-block:: text

   fail setup/func/SS: -0.005014 ns (at least 0), u_core.g_bank[1].u_bank.rd_lookup[13]$_DFF_P_/QN to u_core.g_bank[1].u_bank.dc_hit$_DFF_P_/D; 7 of 25701 endpoints miss, by 0.02173 ns in all

Hold at FF misses by 8.6 ps on three data inputs of one back-pointer macro,
whose pins need about 50 ps of hold. Repair at global route left them at
+4.8 ps, and extraction took the rest.

.. code-block:: text

   fail hold/func/FF: -0.008647 ns (at least 0), u_core.g_bank[3].u_bank.u_write_queue.bp[324]$_DFF_P_/QN to u_bank3_bp_d.u_macro/wd_in[4]; 3 of 25693 endpoints miss, by 0.0106 ns in all

Both are for a timing ECO on the routed database, which this run did not
reach.

In ``shift`` the hold check fails on 12 to 16 functional paths from ``hclk``
registers to ``core_clk`` registers (worst -251 ps at SS), and the output
hold on 34 ``ahb_hrdata`` pins (worst -184 ps at SS). In shift one tester
clock drives both clock pins, and the ``hclk`` tree (77 ps at SS) is about
360 ps shorter than the ``core_clk`` tree, so ``hclk`` registers launch that
much before the ``core_clk`` registers and the mean arrival that the port
budgets count from. The data inputs are not sampled while ``scan_enable`` is
high, but the scan flop's Liberty ties no condition to their hold check. The
fix is to give the ``hclk`` tree the insertion delay of the ``core_clk``
tree, which the clock tree stage does not do yet.

.. code-block:: text

   fail hold/shift/SS: -0.25132 ns (at least 0), u_register_cdc.request_word[3]$_SDFFCE_PN0P_/QN to u_register_cdc.dst_request[3]$_DFFE_PP_/D; 12 of 25682 endpoints miss, by 2.805 ns in all
   fail output_hold/shift/SS: -0.18422 ns (at least 0), u_ahb.read_data[12]$_DFFE_PP_/QN to ahb_hrdata[12]; 34 of 147 endpoints miss, by 5.868 ns in all

One register clock pin has a slew of 62.2 ps at TT, over the 60 ps that
sign-off allows on ASAP7:

.. code-block:: text

   fail slew/func/TT: 62.181 ps (at most 60), u_core.g_bank[2].u_bank.u_write_queue.bp[268]$_DFF_P_/CLK; 1 of 12090 pins over

The worst setup and hold path of each mode and corner is in
``signoff_first/``, written from the run's reports by ``scripts/excerpts.py``,
with the congestion and IR-drop excerpts.

Not checked
-----------

The static IR drop is fed over every block pin of the grid, which is the
check's default for a block; the chip's real feed points are not known here,
so the 0.5% is a lower bound. Power and IR drop rest on the SRAMs' stated
3 mW and 1 mW, and every path through a macro on its typical-only view, so
those figures are estimates. No ECO was run.
