Layout run of the RTL of 8954192: one make signoff at one commit
================================================================

This is the layout of the RTL with the BIST scrub (design review LF-15 and
LF-19), with the tie cells given out in the floorplan stage (LF-18) and the
hold swaps of the ECO's read-back stage (LF-14). It ran as one ``make
signoff SIGNOFF_RECORD=1`` at commit ``8954192`` in a fresh clone of the
repository beside the locked limits, with an empty ``build/`` and an empty
``HOME``, on 6 threads up to detailed placement and 8 from the clock tree on.
Every stage ran in that one invocation: the flow to GDS, the hand-off views
and their read-back, the sign-off with ``--record``, the own checks, the scan
shift simulation of the final netlist and the four-state reset check.

Two earlier attempts stopped and are not part of the result:

* ``3a2e6f5``: the floorplan stage's tie fanout repair left its 15 new tie
  cells placed at the core's corner, and the power grid stage's connectivity
  check failed on them (PSM-0069), 5 minutes in. Commit ``1fe7188`` leaves
  them unplaced for global placement.
* ``1fe7188``: the clock tree stage read setup at SS -177.3 ps on the scrub's
  set-done path, from a bank's RD words through the write queue forward, the
  pointer parity, the way select and the reduction across the die into the
  BIST controller's state (``cts_setup_paths.txt``, 26 levels of logic), and
  global route before repair -211.8 ps. The run was stopped in global route.
  Commit ``8954192`` registers each bank's set done, takes the scrub's set
  into the macro address as a third term, judges the scrub way's tag parity
  in DC and keeps the slot count's sum at four terms.

Flow
----

Synthesis gave 70,421 cells by the flow's count. The floorplan stage gave 15
tie cells, one a load, and sized the die at 175.12 x 262.71 um. From the
start of the invocation, global placement ended at 15 minutes, the clock
tree stage at 35, global route at 62 and the detailed route stage, with the
ECO, at 147. Global route had no overflow (M2 42.0%, M3 53.2%, M6 7.1%, M7
2.5% of their resources):

.. code-block:: text

   cts before repair: setup slow wns -115.6 ps tns -48130.2 ps, hold slow -75.0 ps, hold fast -49.3 ps
   cts: setup slow wns -16.9 ps tns -40.7 ps, hold slow 11.5 ps, hold fast 2.6 ps
   shift: setup slow wns 4774.6 ps tns 0.0 ps, hold slow 11.8 ps, hold fast 10.0 ps
   global route before repair: setup slow wns -51.9 ps tns -8638.2 ps, hold slow 10.7 ps, hold fast -18.2 ps
   global route: setup slow wns -17.1 ps tns -42.5 ps, hold slow 16.4 ps, hold fast 5.3 ps

The worst setup paths at global route were the banks' RD stage (the write
queue forward into ``dc_hit``), the same class as in earlier runs; the
scrub's paths no longer show.

The detailed route took 66 minutes at a peak of 33.3 GB and ended without a
marker (30,081, 5,546, 4,106, 104, then 0). On its extraction setup at SS
read -21.0 ps and hold at FF -4.8 ps. The ECO's setup swaps brought setup to
+6.4 ps, and it put in 1,091 hold buffers (117 for shift at 114 endpoints,
974 in the functional constraints under 11 ps, against 1,441 in the layout
run of ``98a43e8``); five endpoints kept their hold slack of 8.8 to 10.4 ps
without a buffer for their setup slack. Its reroute of 2,131 nets took 41
minutes at a peak of 37.2 GB and ended with 0 markers (12,258, 581, 287,
then 0):

.. code-block:: text

   detail route: setup slow wns -21.0 ps tns -99.1 ps, hold slow 12.8 ps, hold fast -4.8 ps
   eco after the setup swaps: setup slow wns 6.4 ps tns 0.0 ps, hold slow 12.8 ps, hold fast -4.9 ps
   eco: 1091 hold buffers
   eco: 0 router markers

Why so many endpoints fall under the margin: in a session of its own on the
detailed route database and its extraction, 993 endpoints were under 11 ps
of hold at FF, and 669 of them are SRAM input pins (477 write data pins of
the tag macros, 115 of the back-pointer macros, 68 address pins, 9 enables),
191 flop D pins and 133 flop scan inputs. An SRAM input has 50 ps of library
hold, and the macros' clock pins hang on the register tree's leaves, so the
write data paths from the write queues need that much delay. This was not
compared with the closure run at ``6ed0695``.

The read-back stage on its own extraction took setup from -14.6 ps back to
+6.0 ps with 91 threshold swaps, and the new hold swaps took hold at FF from
4.7 to 8.7 ps with four cells (two hold buffers on one tag macro address pin
from LVT to RVT, two rounds), no wire moved:

.. code-block:: text

   eco: setup slow wns -14.6 ps tns -43.9 ps, hold slow 26.2 ps, hold fast 6.2 ps
   eco after the last setup swaps: setup slow wns 6.0 ps tns 0.0 ps, hold slow 26.2 ps, hold fast 4.7 ps
   eco: 4 cells swapped for hold on the extraction
   eco after the hold swaps: setup slow wns 6.0 ps tns 0.0 ps, hold slow 26.2 ps, hold fast 8.7 ps
   eco in shift: setup slow wns 4808.1 ps tns 0.0 ps, hold slow 35.7 ps, hold fast 8.7 ps

First sign-off, at 8954192
--------------------------

The invocation went on to the final stage, the stream, the hand-off views
and the sign-off. The sign-off failed electrical, and it was stopped after
24 checks, before clocks, sdc, drc, mutants and goals had run:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 514 s
           fail slew/func/SS: 6 pins over; worst _081497_/A 0.3377 ns (at most 0.32), _079335_/A 0.3373 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 518 s

The pins are compare gates on a lookup register bit behind an ``INVx1`` and
gates behind a collar bypass flop; the ECO's slew step had reported both
drivers and left them, since it upsizes only buffers. Commit ``85c5361``
adds threshold swaps for slew to the read-back stage.

Second sign-off, at 85c5361
---------------------------

``make signoff SIGNOFF_RECORD=1`` at ``85c5361`` in the same clone and build:
only the ECO read-back stage's key had changed, so it ran that stage again on
its own output of the first invocation (no setup or hold swap was needed,
two slew swaps to SLVT, hold through them 95.2 and 53.9 ps at FF), then the
final stage, the stream, the views and their read-back (``HANDOFF CHECK
PASS``) and the sign-off on 8 jobs, about 25 minutes:

.. code-block:: text

   FAIL  clocks       18 of 21 items passed, 1042 s
           fail slew/func/TT: 151.11 ps (at most 60), u_core.g_bank[2].u_bank.u_write_queue.bp[43]$_DFF_P_/CLK; 1 of 12132 pins over
           fail slew/mbist/TT: 151.11 ps (at most 60), u_core.g_bank[2].u_bank.u_write_queue.bp[43]$_DFF_P_/CLK; 1 of 12132 pins over
           fail slew/shift/TT: 151.11 ps (at most 60), u_core.g_bank[2].u_bank.u_write_queue.bp[43]$_DFF_P_/CLK; 1 of 12132 pins over
   OPEN  goals        6 of 7 items passed, 0 s
           fail bench_request_lookups_per_cycle: 0.9981 (at least 1) [open: ...]
   SIGNOFF FAIL synonym_resolver (not signed off): 26 passed; failed: clocks; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, placement, size (70,405 cells), structure,
grid, design, crossings, equiv, coverage (99.77% of lines, 99.70% of
branches), lvs, bench, parasitics, electrical (19 of 19), slack (54 of 54),
corners, macros, power (94.03 mW), constrained, exceptions, sdc, gatesim,
rtl, routing, ir (0.72% VDD, 0.68% VSS, 5.07 mV), drc and mutants (30 of 30,
17 of 20 in control with two proved equivalent; survivors 100, 104 and 107).
``--record`` renewed ``runs/signoff.csv``.

Worst slack by mode and corner, from the sign-off's timing reports
(``scripts/excerpts.py``, excerpts in ``runs/signoff_closure4/``):

======  ==========  ==========  ==========  ==========  ==========  ==========
mode    setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
======  ==========  ==========  ==========  ==========  ==========  ==========
func    +6.0 ps     +176.6 ps   +256.1 ps   +26.2 ps    +17.5 ps    +8.2 ps
mbist   +6.0 ps     +176.6 ps   +256.1 ps   +26.2 ps    +17.5 ps    +8.2 ps
shift   +4,808 ps   +4,872 ps   +4,906 ps   +11.0 ps    +5.0 ps     +6.4 ps
======  ==========  ==========  ==========  ==========  ==========  ==========

The clock pin over its limit hangs on the ``BUFx24`` behind bank 2's write
queue slot 0 clock gate, which the ECO's slew step found over 60 ps at SS
and had no larger size for. Its placement and the gate's tree were not
examined in this run, and no clock ECO was written. The three clocks rows and
the goal row stand in ``signoff/pending``.

Of the own checks, the cell, clock gate and scan checks met every target,
and the clock tree check missed one: ``core_clk`` skew 126.8 ps at SS against
118 ps (arrival 353.0 to 479.8 ps, earliest pin
``u_core.g_bank[2].u_bank.u_write_queue.bp[257]$_DFF_P_/CLK``). The scan
shift simulation and the reset check were still running when this record
was written; their results are not in it.

Not done in this run: a clean third invocation of ``make signoff`` at one
commit (the read-back stage ran twice, the second time on its own output);
the clock arrival table and the clock tree figures of this database for the
integration notes; the comparison of the hold endpoints with the closure run
at ``6ed0695``.
