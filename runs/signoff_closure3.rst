Layout run of the RTL of 98a43e8: make final, make signoff at 15b3ae6 and at d372cea
================================================================================

This is the layout of the RTL changed at commit ``98a43e8`` for the BIST
drain and the AHB-Lite reset window (design review LF-15 and LF-16). It ran
in a fresh clone of the repository beside the locked limits, with an empty
``build/`` and an empty ``HOME``, on 6 threads up to detailed placement and 8
from the clock tree on:

1. ``make final`` at commit ``98a43e8``: the flow to GDS. While it ran, the
   clone was brought to ``15b3ae6`` (bench, documents, the pending list and
   the port budget of ``hresetn`` in the sign-off configuration), which
   changes no input of a flow stage.
2. ``make signoff`` at ``15b3ae6``: every flow stage's content key was
   unchanged, so the step rebuilt only the hand-off views, then ran the
   sign-off, the own checks, the scan shift simulation and the reset check.
   The sign-off failed electrical on one tie net, and record.
3. ``make signoff`` at ``d372cea`` with ``SIGNOFF_RECORD=1``: the new stage
   ``eco_ties`` on the timing ECO's database, then the final stage, the
   views, the sign-off with ``--record``, and the rest.

The flow is not one invocation at one commit: the stages up to the timing
ECO's read-back come from step 1, and step 3 reran the stages after it.

Flow
----

From synthesis to GDS the flow took 2 hours 53 minutes (synthesis to the end
of global route 62 minutes, detailed route 59, the ECO's planning, edits and
reroute about 45, read-back, final stage and stream 5). Synthesis gave 71,284
cells by the sign-off's count (69,971 at ``6ed0695``). The clock tree stage's
estimate put the means at SS 7.8 ps apart (``core_clk`` 438.2 ps, ``hclk``
430.4 ps). Global route had no overflow, with M6 at 6.39% and M7 at 2.83% of
their resources, and its repair left setup at SS 0.8 ps short:

.. code-block:: text

   cts: setup slow wns -35.4 ps tns -92.4 ps, hold slow 10.5 ps, hold fast 5.6 ps
   shift: setup slow wns 4912.1 ps tns 0.0 ps, hold slow 14.4 ps, hold fast 10.0 ps
   global route: setup slow wns -0.8 ps tns -2.2 ps, hold slow 12.6 ps, hold fast 10.0 ps

The detailed route ended without a marker (27,797, 4,908, 3,624, 117, then
0) at a peak of 33 GB. On its extraction hold at FF read -12.4 ps, against
-1.9 ps in the closure run at ``6ed0695``, and the ECO put in 1,441 hold
buffers (86 for shift, 1,355 in the functional constraints under 11 ps),
against 491 there. This run's record does not say why so many more endpoints
fell under the margin; the hold paths were not compared with that run's.
The ECO's setup swaps brought setup at SS from -19.3 to +6.1 ps before the
buffers, and its reroute of 2,727 nets took 35 minutes at a peak of 37.7 GB
and ended with 0 markers:

.. code-block:: text

   detail route: setup slow wns -19.3 ps tns -164.0 ps, hold slow 2.4 ps, hold fast -12.4 ps
   eco_shift: chain setting -6 (-18.5 ps at SS, -5.9 ps at FF), worst hold slack between the trees 8.5 ps (-8.4 ps as routed)
   eco after the setup swaps: setup slow wns 6.1 ps tns 0.0 ps, hold slow 2.4 ps, hold fast -12.4 ps
   eco: hold round 4, 1 buffers, 15 endpoints kept without one for their setup slack
   eco: 1441 hold buffers
   eco: 0 router markers

The read-back stage of commit ``ed3389e`` (design review LF-14) then met the
setup that the reroute had taken, on its own extraction, with 30 threshold
swaps and no wire moved. Hold at FF came back at +1.1 ps:

.. code-block:: text

   eco: setup slow wns -3.4 ps tns -3.4 ps, hold slow 16.8 ps, hold fast 1.1 ps
   eco: 30 cells swapped for setup on the extraction
   eco after the last setup swaps: setup slow wns 6.1 ps tns 0.0 ps, hold slow 16.8 ps, hold fast 1.1 ps
   eco in shift: setup slow wns 4909.7 ps tns 0.0 ps, hold slow 21.4 ps, hold fast 12.3 ps

First sign-off (step 2)
-----------------------

``signoff run`` on 8 jobs took 28 minutes:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 604 s
           fail slew/func/SS: 7 pins over; worst u_core.g_bank[2].u_bank.rd_lookup[11]$_DFF_P_/D 0.3931 ns (at most 0.32), u_core.g_bank[0].u_bank.rd_lookup[11]$_DFF_P_/D 0.393 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 607 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail bench_request_lookups_per_cycle: 0.9981 (at least 1) [open: ...]
   FAIL  record       21 of 23 items passed, 0 s
           fail cell_area_um2: 11995, recorded as 11753 (within 235)
           fail excepted_endpoints: 204, recorded as 212 (within 0.02)
   SIGNOFF FAIL synonym_resolver (not signed off): 26 passed; failed: electrical, record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The slew fails the same seven pins in every mode and corner. All of them are
on one net: the block has one tie cell (``TIELOx1``), and synthesis hangs on
it the lookup registers' bank bits, which are constant in each bank (a bank
grants only lines of its own bank), in banks 0, 1 and 2. Placed near one of
them, its net ran about 200 um to the others. The closure run at ``6ed0695``
had the same single tie and passed electrical, so its placement was the
difference. Commit ``d372cea`` adds the ECO stage ``eco_ties``, which gives
each load but the nearest its own tie cell beside it. The record check failed
on figures that this RTL moves (cell area +2.1%, the reset exceptions' end
points 204 against 212), so the next sign-off renews ``runs/signoff.csv``.

Every other check passed in step 2: the lock, the die area goal (46,110
um2), setup and hold in all three modes at SS, TT and FF, clocks, IR, power,
DRC, LVS, routing (no signal above M7), equivalence, the RTL check,
gate-level simulations, crossings (with ``hresetn`` now a synchronous input
of ``hclk``), bench, coverage and mutants. The own checks, the scan shift
simulation of the final netlist and the four-state reset check passed.

Tie ECO and second sign-off (step 3)
------------------------------------

The stage ``eco_ties`` found the one tie cell with its seven loads, put six
new tie cells beside the loads 167 to 204 um from it (legalization moved
them by at most 0.3 um in a trial on the same database), and routed in 38
minutes. The router, loaded in a session of its own, took up every net again
as in every ECO of this block (508, 466, 467, then 18 and 0 markers, peak
34 GB):

.. code-block:: text

   eco_ties: _125405_ (TIELOx1_ASAP7_75t_L) on _066413_ with 7 loads
   eco_ties: 6 tie cells added
   eco_ties: 0 router markers
   eco_ties: applied

``signoff run -j 8 --record`` then took 26 minutes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 336 s
   FAIL  slack        52 of 54 items passed, 337 s
           fail hold/func/FF: -2e-05 ns (at least 0), u_core.g_bank[3].u_bank.u_write_queue.g_slot[3].slot_set[7]$_DFF_P_/QN to u_bank3_bp_i.u_macro/addr_in[7]; 1 of 25694 endpoints miss, by 2e-05 ns in all
           fail hold/shift/FF: -2e-05 ns (at least 0), u_core.g_bank[3].u_bank.u_write_queue.g_slot[3].slot_set[7]$_DFF_P_/QN to u_bank3_bp_i.u_macro/addr_in[7]; 1 of 25682 endpoints miss, by 2e-05 ns in all
   OPEN  goals        6 of 7 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL synonym_resolver (not signed off): 26 passed; failed: slack; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slew of the tie net is gone (worst data pin 0.295 ns at SS). The reroute
took the last of the hold margin of one endpoint: the write queue's drain
address into the address pin of bank 3's L1-I back-pointer macro, +1.1 ps at
FF in step 2 and -0.02 ps now, in func and in shift (the same path; worst
paths in ``signoff_closure3/``). The timing ECO had kept that endpoint
without a hold buffer at 4.2 ps on its estimate, because it had 34 ps of
setup slack at SS and a buffer there needs 45 (design review LF-14), and
neither reroute is timing driven. The pending list holds both rows with the
figure. A threshold swap on that path, which keeps every wire, would take it
back; it has not been written or run.

Every other check passed: the lock, the die area goal, setup in all three
modes, hold at SS and TT and in mbist, clocks, electrical, IR, power, DRC,
LVS, routing, equivalence, the RTL check, gate-level simulations, crossings,
bench, coverage and mutants. The own checks, the scan shift simulation and
the reset check passed in the same invocation.

Figures
-------

Sign-off of step 3 against the closure run at ``6ed0695`` (older RTL):

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - closure run (``6ed0695``)
     - this run (step 3)
   * - setup at SS, func / mbist / shift (ps)
     - -5.9 / -5.9 / +4,792
     - +6.1 / +6.1 / +4,769
   * - hold at SS / TT / FF, func (ps)
     - +17.2 / +16.6 / +9.1
     - +15.3 / +14.8 / -0.02
   * - hold at FF, mbist / shift (ps)
     - +9.1 / +9.0
     - +8.7 / -0.02
   * - mean clock arrival core_clk / hclk at SS (ps)
     - 388.9 / 392.5
     - 400.9 / 420.5
   * - same at TT
     - 294.9 / 291.2
     - 303.6 / 307.2
   * - same at FF
     - 243.7 / 233.6
     - 250.4 / 241.3
   * - static IR drop VDD / VSS
     - 0.65% / 0.67%
     - 0.65% / 0.62% (4.52 mV)
   * - power
     - 93.72 mW
     - 94.15 mW
   * - wire length (M6, M7, M8)
     - 746,915 um (36,918, 14,566, 0)
     - 753,267 um (35,172, 15,744, 0)
   * - cell area, placed cells
     - 11,787 um2, 77,472
     - 11,996 um2, 80,206
   * - synthesized cells (sign-off size)
     - 69,971
     - 71,284
   * - clock tree at SS, core_clk skew / insertion (own check)
     - 93.3 / 440.8 ps
     - 94.3 / 455.3 ps

``runs/signoff.csv`` is this run's, written by ``--record``. The routed
picture ``signoff_closure3/route.png`` is the ``eco_ties`` database.
