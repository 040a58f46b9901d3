Closure run: make signoff at 6ed0695
====================================

This run is one invocation of ``make signoff`` at commit ``6ed0695``, in a
fresh clone of the repository beside the locked limits, with an empty
``build/`` and an empty ``HOME``, on 6 threads up to detailed placement and
8 from the clock tree on. It is the closure run of the new power grid and
of the margins set on the routed block's own extraction, and the first one
with the slew repairs of commit ``c9019c2`` and the ECO's hold margin of
11 ps.

Changes since the rerun of the first closure attempt, and their causes
----------------------------------------------------------------------

*Slew.* In the rerun, 72 pins of one net read up to 381 ps of slew at SS
against 320 ps, after the global route stage's setup repair took a buffer
out and doubled that net's loads (design review LF-11). The global route
stage runs ``repair_design`` after its timing repair, and the ECO upsizes
the buffer of a data net with a pin over its slew limit on the extraction,
up to two sizes (commit ``c9019c2``).

*Hold margin.* The ECO aimed its hold buffers at 8 ps, and its reroute took
about 3 ps back: hold signed off at +4.9 ps at FF. It now aims at 11 ps,
and the shift plan at 13 ps, so that the 8 ps that the plan keeps for the
chip's flat timing stands (LF-12).

*Router stop in the ECO.* Before the run, the ECO of this commit's parent
was tried by hand on the rerun's routed database, in a session that loaded
it (not the session that routed it). With the new margins it planned 87
hold buffers for shift and 474 in func, and its router stopped 15 minutes
in with ``DRT-1231`` (a pin without access point) on the scan enable pin of
a tracker flop, which no edit had touched. That error ended the stage. The
ECO now reads the router's output, takes up the wires of the nets on the
pins named, and routes again, up to four times; any other stop drops the
ECO with its status rather than failing the stage (LF-13, commit
``6ed0695``). The second trial of this fix on the same database was stopped
by hand before it reached the point of the first stop, to leave the memory
to the closure run, so the retry has not been seen on that database.

*Pending list.* The slew row was taken out before the run, since a row with
nothing failing under it fails the sign-off.

A first start of this closure run, at commit ``870ed46`` (before the router
fix), was killed by the kernel's out-of-memory handler 13 minutes into its
detailed route, while the by-hand ECO trial's router held 35 GB of the
machine's 47 GB. Each detailed route of this block takes 30 to 35 GB, so
only one runs at a time here.

Flow
----

The flow reached GDS and the hand-off views in 3 hours 6 minutes (synthesis
to the end of global route 64 minutes, detailed route 68, the ECO's
planning, edits and reroute 45, read-back, final stage and views 8). Up to
global route it repeated the first closure attempt line for line, as it
should at the same thread counts: the clock tree stage's estimate put the
two means 7.6 ps apart at SS, and global route had no overflow, with M6 at
6.55% and M7 at 2.56% of their resources
(``signoff_closure2/congestion.txt``). The global route stage's new slew
repair found the one net that failed the rerun's sign-off and buffered it:

.. code-block:: text

   global route: setup slow wns -20.4 ps tns -20.9 ps, hold slow 20.9 ps, hold fast 4.5 ps
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.

The detailed route ended without a marker (27,540, 5,189, 3,859, 136, 3, 2,
then 0), at a peak of 37 GB. Its extraction put the ``hclk`` mean 52 ps
after the ``core_clk`` mean at SS again, and the ECO's shift plan set 16 of
the chain's 20 buffers to SLVT and planned 92 hold buffers to 13 ps:

.. code-block:: text

   detail route: setup slow wns -13.8 ps tns -21.9 ps, hold slow 14.9 ps, hold fast -1.9 ps
   detail_route in shift: setup slow wns 4729.6 ps tns 0.0 ps, hold slow -41.5 ps, hold fast -11.1 ps
   eco_shift: chain setting -16 (-49.2 ps at SS, -15.7 ps at FF), worst hold slack between the trees 4.0 ps (-41.5 ps as routed)
   after the hold buffers in shift: setup slow wns 4792.6 ps tns 0.0 ps, hold slow 32.0 ps, hold fast 13.0 ps

The ECO's edits found no data net over its slew limit, brought setup at SS
from -13.8 to +6.6 ps with threshold swaps, and put in 491 hold buffers (92
for shift, 399 in the functional constraints under 11 ps). Its reroute of
973 nets took 35 minutes in the session that had routed the block and
ended with 0 markers; the router did not stop with ``DRT-1231`` in this
session, so the retry of commit ``6ed0695`` was not called:

.. code-block:: text

   eco after the setup swaps: setup slow wns 6.6 ps tns 0.0 ps, hold slow 14.9 ps, hold fast -1.9 ps
   eco: 491 hold buffers
   eco: 659 cells new, moved, resized or connected anew, 0 removed, 973 nets to route again
   eco: 0 router markers

Read back with its own extraction, the block missed setup at SS:

.. code-block:: text

   eco: setup slow wns -5.9 ps tns -12.6 ps, hold slow 17.2 ps, hold fast 9.6 ps
   eco in shift: setup slow wns 4792.2 ps tns 0.0 ps, hold slow 34.8 ps, hold fast 11.7 ps

Clock arrival
-------------

Mean register clock arrival of each clock, from the clock tree stage's
estimate to the sign-off (ps; the estimate and the extractions are the
flow's, SS and FF only):

.. list-table::
   :header-rows: 1

   * - stage
     - ``core_clk`` SS
     - ``hclk`` SS
     - ``core_clk`` TT
     - ``hclk`` TT
     - ``core_clk`` FF
     - ``hclk`` FF
   * - clock tree stage, estimate
     - 424.5
     - 432.1
     -
     -
     - 262.6
     - 244.4
   * - detailed route, extraction
     - 388.9
     - 440.9
     -
     -
     - 243.7
     - 248.8
   * - after the ECO, extraction
     - 388.9
     - 392.5
     -
     -
     - 243.7
     - 233.6
   * - sign-off
     - 388.9
     - 392.5
     - 294.9
     - 291.2
     - 243.7
     - 233.6

Sign-off
--------

``make signoff`` then ran ``signoff run`` on 8 jobs in 25 minutes, beside
the locked limits:

.. code-block:: text

   FAIL  slack        52 of 54 items passed, 442 s
           fail setup/func/SS: -0.005924 ns (at least 0), u_core.g_bank[3].u_bank.dc_source[2]$_SDFF_PP0_/QN to u_core.u_east_ingress.u_replacement_queue.entries[239]$_DFFE_PP_/D; 4 of 25701 endpoints miss, by 0.01263 ns in all
           fail setup/mbist/SS: -0.005924 ns (at least 0), u_core.g_bank[3].u_bank.dc_source[2]$_SDFF_PP0_/QN to u_core.u_east_ingress.u_replacement_queue.entries[239]$_DFFE_PP_/D; 3 of 25701 endpoints miss, by 0.00794 ns in all
   SIGNOFF FAIL synonym_resolver (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: the lock, the goals (the die area among them),
electrical (the slew miss of the rerun is gone), hold in all three modes at
SS, TT and FF, IR, power, DRC, LVS, routing, equivalence, the gate-level
simulations, crossings, bench, coverage, mutants and the record. The four
setup misses are the endpoints named by a query of the ECO's database: each
worst path ends in one of the ECO's hold buffers, which cost 29 to 43 ps at
SS with its wire, and each endpoint had more than the 20 ps of setup slack
that the ECO asked of it before the buffer went in:

.. code-block:: text

   buffer        endpoint                                          setup SS   hold FF   hold SS
   eco_hold_431  u_replacement_queue.entries[239] D                  -5.9      22.4      54.2
   eco_hold_29   u_bank3_bp_d.u_macro addr_in[1]                     -4.7      25.0     135.9
   eco_hold_416  u_replacement_queue.entries[339] D                  -1.9      21.8      53.2
   eco_hold_429  u_replacement_queue.entries[289] D                  -0.1      21.5      52.7

Their hold slack after the buffer, 21 to 25 ps at FF, is twice the margin,
since the smallest buffer that the flow may use adds about 20 ps at FF.
Commit ``ed3389e`` gives the ECO two changes (design review LF-14): an
endpoint that meets hold takes a hold buffer only with 45 ps of setup slack
at SS (the margin of 6 ps and the buffer), and the ECO's read-back stage,
on its own extraction, swaps thresholds on the paths under 6 ps at SS,
which moves no wire.

The figures against the sign-off of the second release run, whose
database was the last signed off:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - second release run (``1a65dce``)
     - closure run (``6ed0695``)
   * - setup at SS, func / mbist / shift (ps)
     - +2.6 / +2.6 / +4,791
     - -5.9 / -5.9 / +4,792
   * - hold at SS / TT / FF, func (ps)
     - +13.7 / +11.4 / +3.0
     - +17.2 / +16.6 / +9.1
   * - hold in shift at SS / TT / FF (ps)
     - +5.1 / +8.2 / +2.8
     - +17.2 / +10.7 / +9.0
   * - mean clock arrival ``core_clk`` / ``hclk`` at SS (ps)
     - 386.4 / 383.1
     - 388.9 / 392.5
   * - same at TT
     - 293.3 / 278.7
     - 294.9 / 291.2
   * - same at FF
     - 242.4 / 217.2
     - 243.7 / 233.6
   * - worst register clock pin slew at TT (ps)
     - 57.5
     - 57.1
   * - power (mW)
     - 93.68
     - 93.72
   * - IR drop VDD / VSS, fed along the supply pins
     - 0.52% / 0.54% (M6 pins, which the chip cannot reach)
     - 0.65% / 0.67% (M8 pins), worst 4.66 mV
   * - signal wire length (um), on M6 / M7 / M8
     - 745,622
     - 746,915, on 36,918 / 14,566 / 0
   * - global route usage of M6 / M7
     - 6.44% / 1.53% (M7 resources 973,539)
     - 6.55% / 2.56% (M7 resources 748,978)
   * - router and deck markers, LVS
     - 0, clean
     - 0, clean
   * - cell area without fill and taps (um2), placed cells
     - 11,753
     - 11,787, 77,472
   * - electrical (slew, capacitance, fanout)
     - passes
     - passes

The worst paths of each mode and corner, the IR drop and the congestion
excerpts are in ``signoff_closure2/``.

The fix on this run's database
------------------------------

The read-back stage of commit ``ed3389e`` was run by hand on this run's
ECO database, followed by the final stage, the stream-out and ``signoff
run`` (6 jobs), in a clone of that commit outside the lock's folder (so the
lock check there had nothing to compare). The swaps took setup at SS from
-5.9 to +6.3 ps and left hold where it was:

.. code-block:: text

   eco: setup round 1, 8 endpoints under 6.0 ps at SS, 46 cells on their paths
   eco: setup round 2, 0 endpoints under 6.0 ps at SS, 0 cells on their paths
   eco: 46 cells swapped for setup on the extraction
   eco after the last setup swaps: setup slow wns 6.3 ps tns 0.0 ps, hold slow 17.2 ps, hold fast 9.6 ps

``signoff run`` on that database ended in ``SIGNOFF PASS synonym_resolver: 28
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``,
with setup at SS +6.3 ps in func and +6.3 ps in mbist, hold at
FF +9.1 ps in func and mbist and +9.0 ps in shift, hold at SS
+17.2 ps, IR 0.67% (4.66 mV), power 93.72 mW, DRC, LVS and routing
clean. The lock was not compared there (not applicable), and the own
checks, the scan shift simulation and the reset check were not run on it.

This is not a closure run: it began from the closure run's ECO database
and ran one stage by hand at a later commit. The other change of commit
``ed3389e``, the 45 ps of setup slack asked of an endpoint that meets hold,
has not been through a route, and it leaves some endpoints under the 11 ps
that the ECO aims at (they meet hold, with less margin for the chip).

Not run
-------

A ``make signoff`` at commit ``ed3389e`` from a clean checkout, and with it
the release: the flow takes about 3 hours here and its sign-off half an
hour more. The retry of the ECO's router after ``DRT-1231`` has not been
called on a real stop.
