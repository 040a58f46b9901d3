Landing check time
==================

The landing check (``make ci``) holds every landing to the sign-off of the
sources (``signoff run --only lock,design,bench,coverage,mutants``), the
four-state reset check, the flow through global placement, scan stitching and
detailed placement, the timing check of each mode, the floorplan, scan, clock
gate and SLVT checks, and ``signoff run --early`` on the placed database.
Before this change the steps ran one after another, and the last rehearsal,
cloned at ``1a65dce``, took 41 minutes (2,462 s).

Where the time went
-------------------

The stage logs of that rehearsal show four causes. Global placement took
1,065 s. The power grid, tap and detailed placement stages each end with
``check_power_grid`` on VDD and VSS, which took about 50 to 90 s a stage, and
the three stages took 398 s together. The checks after placement ran in a row
for 321 s, 225 s of it the early sign-off. The sign-off of the sources (327 s)
came before the flow, although nothing in the flow needs it.

More threads do not help global placement. Nearly all of its time goes to the
first timing-driven repair, which rebuffers the netlist on one thread. A 25 s
profile of it put a third of the samples in counting the pins of a net. On 3
threads the stage took 939 s on a busy machine, and 635 s and 660 s in the two
rehearsals below. Every database from synthesis to detailed placement came out
the same on 3 threads as on 6, bit for bit.

Detailed placement stays in CI. The checks cannot move to the scan-stitched
database, because global placement leaves the cells unlegalized and the
floorplan check fails there:

.. code-block:: text

   check: FAIL  no cell over a macro (17)

Without its grid check the stage takes about 43 s.

What changed
------------

- The sign-off of the sources runs beside the flow on 3 jobs. It is reported
  once the flow has ended.
- ``make ci-flow`` runs the stages on 3 threads, each through
  ``flow/grid_later.tcl``, which sources the stage with ``check_power_grid``
  left out. The supply pin count of ``check_supplies`` still runs in every
  stage. The stage keys carry ``grid_later``, so these databases are never
  taken for the release flow's, whose commands and keys are unchanged
  (``make -n final handoff`` prints the same recipes as before).
- ``make check-grid`` checks the supply pins and both grids once, on the placed
  database, which holds every shape and cell that the three stage checks saw.
  The planted fault ``tests/cases/bad_supply.tcl`` takes one cell's VDD pin off
  its net and removes the VSS vias to the top straps, and ``make check-bad``
  expects both failures.
- The checks of the placed database run in three lanes: the early sign-off on
  4 jobs, the modes and the scan, clock gate and SLVT checks on one thread each,
  and the floorplan and grid checks.

CI uses at most 7 threads at a time: 3 for the flow beside 3 for the sign-off
of the sources, then 4, 1 and 1 for the checks. The running threads of the
second rehearsal, sampled every 2 s, never numbered more than 7.

Results
-------

The first rehearsal was cloned at ``92c2407`` with this change, except that
the sign-off of the sources had 4 jobs and the modes and own checks 2 threads
each. The second was cloned at ``7c6427a`` with the change as it stands. Both
ran from a fresh clone with an empty home folder and ended with:

.. code-block:: text

   ci: 10 passed, 0 failed

Times are in seconds. The steps after placement run side by side, so their
row shows the longest lane.

.. list-table::
   :header-rows: 1

   * - step or stage
     - before, ``1a65dce``
     - ``92c2407`` with the change
     - ``7c6427a`` with the change
   * - sign-off of the sources
     - 327, before the flow
     - 307, beside the flow
     - 362, beside the flow
   * - reset check
     - 1
     - 1
     - 0
   * - synthesis (ABC mapping)
     - 251 (197)
     - 160 (132)
     - 140 (114)
   * - floorplan, macros, pins
     - 41
     - 22
     - 21
   * - power grid
     - 122
     - 10
     - 10
   * - taps
     - 110
     - 10
     - 8
   * - scan flops
     - 15
     - 9
     - 8
   * - global placement
     - 1,065
     - 635
     - 660
   * - scan stitching
     - 44
     - 29
     - 36
   * - detailed placement
     - 166
     - 42
     - 44
   * - timing of the three modes
     - 37
     - 55
     - 64
   * - floorplan check
     - 18
     - 9
     - 10
   * - scan, clock gate and SLVT checks
     - 41
     - 21
     - 24
   * - grid check
     -
     - 65
     - 72
   * - early sign-off
     - 225
     - 141
     - 154
   * - checks after placement
     - 321, in a row
     - 141
     - 154
   * - whole run
     - 2,462
     - 1,059
     - 1,083

The mode, floorplan, scan, clock gate, SLVT and early sign-off lines match
those of the run before. The one exception is the floorplan check's pin layer
line at ``7c6427a`` (``signal pin layers M4 M5``), since the supply pins moved
to M8 in that commit. The grid check adds:

.. code-block:: text

   check: pass  every supply pin on its net
   check: pass  VDD grid connected
   check: pass  VSS grid connected

Part of the drop is the machine. The stages that this change leaves alone ran
faster in the rehearsals (ABC 114 s and 132 s against 197 s, global placement
635 s and 660 s against 1,065 s), and global placement varied from 635 s to
1,065 s on the same input as other jobs came and went. At the speed of the run
before, the change removes about 12 minutes from the critical path (the
sign-off of the sources, most of the grid checks and the checks run in a row),
which gives about 29 minutes. On an idle 15-core machine we expect 16 to 18
minutes, because the critical path is mostly one thread and both rehearsals
ran beside another job of 8 threads. Global placement is now 60% of the run,
and only a change to its timing-driven settings would shorten it further.

The old landing check was not rehearsed again beside this one, since it needs
14 threads. The planted supply fault was run on the placed databases at
``92c2407`` and ``7c6427a`` and on the final database of the second release
run, but ``make check-bad`` was not run as a whole. A thread sample every 2 s
can miss a peak shorter than that.

At commit ``ed3389e`` the landing check was rehearsed once more from a fresh
clone with an empty ``HOME`` (``CI=true bash .ci/run``), beside a sign-off
run of 6 jobs and a route picture export: 10 passed, 0 failed, 1,364 s.

At commit ``355a866`` the rehearsal from a fresh clone with an empty ``HOME``
failed one step: the early sign-off's sdc check found no port budget for
``hresetn``, which had become a synchronous input with the AHB-Lite budget
(9 passed, 1 failed, 1,155 s). With the budget added in the sign-off
configuration, the rehearsal at ``15b3ae6`` passed: 10 passed, 0 failed,
1,156 s, beside the closure run's clock tree and global route stages on 8
threads.
