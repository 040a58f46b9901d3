Layout run of deec2c1
=====================

This is the layout of the RTL of ``8954192`` with the clock tree stage's move
of registers from branch nets to leaf nets (design review LF-20). It ran as
one ``make signoff SIGNOFF_RECORD=1`` at commit ``deec2c1`` in a fresh clone
beside the locked limits, with an empty ``build/`` and an empty ``HOME``, on
6 threads up to detailed placement and 8 from the clock tree on. Every flow
stage, from synthesis to GDS, the hand-off views and their read-back
(``HANDOFF CHECK PASS``), the sign-off, the own checks, the scan shift
simulation and the reset check ran in that one invocation, which took 186
minutes to GDS and views.

Flow
----

Synthesis and placement gave the same database as the run of ``8954192``
(``detail_place.odb`` byte for byte). The clock tree stage moved five
registers (four write queue tag registers and ``bp[257]`` and ``bp[43]`` of
bank 2, 4.8 to 9.5 um from their new leaf drivers). From the logs:

.. code-block:: text

   cts: 5 registers moved from branch nets to leaf nets
   cts before repair: setup slow wns -259.1 ps tns -112463.0 ps, hold slow -75.0 ps, hold fast -49.3 ps
   cts: setup slow wns -16.9 ps tns -55.7 ps, hold slow 13.3 ps, hold fast 4.9 ps
   global route: setup slow wns -20.1 ps tns -29.0 ps, hold slow 24.0 ps, hold fast 7.6 ps
   detail route: setup slow wns -14.0 ps tns -87.1 ps, hold slow 11.4 ps, hold fast -7.3 ps
   eco after the setup swaps: setup slow wns 6.6 ps tns 0.0 ps, hold slow 11.4 ps, hold fast -7.3 ps
   eco: 1156 hold buffers
   eco: 0 router markers
   eco: setup slow wns -10.7 ps tns -27.2 ps, hold slow 15.4 ps, hold fast 8.5 ps
   eco after the last setup swaps: setup slow wns 6.2 ps tns 0.0 ps, hold slow 15.4 ps, hold fast 8.5 ps
   eco after the slew swaps: setup slow wns 6.2 ps tns 0.0 ps, hold slow 15.4 ps, hold fast 8.5 ps
   eco in shift: setup slow wns 4802.3 ps tns 0.0 ps, hold slow 25.2 ps, hold fast 11.9 ps

Global route had no overflow (M2 41.95%, M3 53.23% of their resources). The
detailed route ended with 0 markers (30,273, 5,734, 4,230, 104, then 0) at a
peak of 33.5 GB in 62 minutes; the ECO's reroute of 2,243 nets also ended
with 0. The read-back stage made 71 setup swaps, no hold swap and one slew
swap (an ``OA21x2`` to LVT). Why cts before repair read -259.1 ps against
-115.6 ps in the run of ``8954192`` was not examined; after repair both read
-16.9 ps.

Sign-off at deec2c1
-------------------

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 954 s
           fail pending/slew/func/TT: nothing fails under the pending row synonym_resolver:clocks:slew/func/TT: remove the row
           fail pending/slew/mbist/TT: nothing fails under the pending row synonym_resolver:clocks:slew/mbist/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row synonym_resolver:clocks:slew/shift/TT: remove the row
   OPEN  goals        6 of 7 items passed, 0 s
           fail bench_request_lookups_per_cycle: 0.9981 (at least 1) [open: ...]
   SIGNOFF FAIL synonym_resolver (not signed off): 26 passed; failed: clocks; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clock slew is 45.3 ps at TT at worst (``u_bank3_tag_b.u_collar.addr_reg[6]``,
0 of 12,132 pins over 60); the clocks check failed only on the three pending
rows that had no failure left under them. Every other check passed: lock,
placement, size (62,740 cells, buffers and ties aside, against 72,000;
70,405 in the synthesized netlist), structure, grid, design, crossings,
equiv, lvs, coverage (99.77% of lines, 99.70% of branches), electrical (19
of 19), parasitics, slack (54 of 54), corners, bench, macros, power (94.03
mW), ir (0.73% VDD, 0.69% VSS, 5.1 mV), rtl, exceptions, constrained, sdc,
routing, gatesim, drc and mutants (30 of 30; 17 of 20 in control, two more
proved equivalent). ``--record`` renewed ``runs/signoff.csv``.

Worst slack from the sign-off's figures:

======  ==========  ==========  ==========  ==========  ==========  ==========
mode    setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
======  ==========  ==========  ==========  ==========  ==========  ==========
func    +6.2 ps     +178.1 ps   +251.9 ps   +15.4 ps    +14.7 ps    +7.9 ps
mbist   +6.2 ps     +178.1 ps   +251.9 ps   +15.4 ps    +14.7 ps    +7.9 ps
shift   +4,802 ps   +4,868 ps   +4,904 ps   +6.4 ps     +1.9 ps     +4.6 ps
======  ==========  ==========  ==========  ==========  ==========  ==========

Hold at FF in func and mbist is 7.9 ps, under the plan's 8 ps for the chip's
flat timing, and in shift 4.6 ps; both meet the specification's 0.

Own checks: cells (SLVT 12 of 81,400), clock gates (83), clock tree
(``core_clk`` skew 106.2 ps at SS and 72.8 ps at FF against 117.6, insertion
478.1 ps; earliest pin
``u_core.g_bank[0].u_bank.u_write_queue.g_slot[2].slot_tag[49]``) and scan
(eight chains of 1,516 and 1,517 flops, one lockup latch) met every target.
The reset check passed (800 cycles, no control output unknown). The scan
shift simulation stopped before it ran: the read-back stage's setup swaps had
put an ``ICGx1_ASAP7_75t_L`` on the result queue's clock gate, and the
simulation had a model of the RVT gate only (``scan_shift: no model for
ICGx1_ASAP7_75t_L``). Commit ``44cb16a`` adds models of the LVT and SLVT
twins and takes the three clock slew rows out of ``signoff/pending``.

Second invocation, at 44cb16a
-----------------------------

``make signoff SIGNOFF_RECORD=1`` at ``44cb16a`` in the same clone and build:
no flow stage's key changed, so no stage ran again; the hand-off views were
written and read back again, then the sign-off, the own checks, the scan
shift simulation and the reset check, all five steps passing:

.. code-block:: text

   SIGNOFF OPEN synonym_resolver (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS
   signoff: 5 passed, 0 failed

The sign-off's figures equal those of the first (same database); only the
request-rate goal stays open, under its pending row. The own checks met
every target again, the scan shift simulation flushed all eight chains with
0 mismatches and 0 unknown bits, and the reset check passed. ``--record``
renewed ``runs/signoff.csv`` again. The worst-path excerpts in
``runs/signoff_closure5/`` come from this sign-off's timing reports
(``scripts/excerpts.py``).
