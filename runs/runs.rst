Runs
====

Each row is one run of the flow on the full RTL, newest last. The netlist
column gives the standard cells of the synthesized netlist, buffers and ties
included and the macros left out, which is how the sign-off's size check
counts them; each figure comes from a fresh synthesis of the row's commit.
The netlists of the first six runs were never committed, and a synthesis of
the commits nearest to them gives other counts, so those rows have none. WNS and TNS are
setup at SS in ps, with ideal clocks and placement parasitics up to detailed
placement. From the clock tree on, clocks are propagated and the parasitics
are those of the stage (placement, global routes, extraction), and hold is
given at SS and FF. Area is the placed cell area with taps and buffers, and
its utilization of the core.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS func / mbist / shift
     - TNS func
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synthesis, 32 entries
     - not kept
     - synthesis
     -
     -
     -
     -
     -
     -
     - `synth_tracker_entries.rst`_
   * - synthesis, 16 entries
     - not kept
     - synthesis
     -
     -
     -
     -
     -
     -
     - `synth_tracker_entries.rst`_
   * - first global placement
     - not kept
     - global placement, stopped
     -
     -
     -
     -
     -
     -
     - `select_buffer.rst`_
   * - first detailed placement
     - not kept
     - detailed placement
     - -475 / -356 / +6962
     - -782,360
     -
     - 1.8 (placer)
     -
     - 23,631 um2, 56%
     - `constraints_bringup.rst`_, `select_fanout.rst`_
   * - floorplan check, bad input
     - not kept
     - check
     -
     -
     -
     -
     -
     -
     - `check_floorplan.rst`_
   * - CI flow
     - not kept
     - detailed placement, early sign-off
     - -7.0 / -7.0 / +7216
     - -7.0
     -
     - 5.7 (placer)
     -
     - 23,602 um2, 55%
     - `placement.rst`_

   * - CI flow, commit 242d150
     - 69,752 cells
     - detailed placement, early sign-off
     - -0.6 / -0.6 / +7235
     - -1.0
     -
     -
     -
     - 25,049 um2, 56%
     - `bench_first_pass.rst`_ (its netlist drops back-pointer writes)
   * - landing check, commit f308618
     - 68,919 cells
     - detailed placement, early sign-off
     - -1.2 / -1.2 / +7237
     - -1.3
     -
     -
     -
     - 24,991 um2, 56%
     - `placement_release.rst`_
   * - first clock tree, commit 242d150
     - 69,752 cells
     - clock tree
     - -20.8 / not run / not run
     - -37.5
     - +25.9 SS, +9.2 FF
     -
     -
     - 26,111 um2, 58%
     - `clock_tree.rst`_
   * - first global route, commit 242d150
     - 69,752 cells
     - global route
     - -1.2 / not run / not run
     - -1.5
     - +34.0 SS, +11.7 FF
     - 0
     -
     - 26,147 um2, 58%
     - `route.rst`_
   * - first detailed route, commit 242d150
     - 69,752 cells
     - detailed route, 22nd pass running
     -
     -
     -
     -
     - 4 (M4 spacing) since the sixth pass
     - 26,147 um2, 58%
     - `route.rst`_
   * - clock tree, stitched chains, commit 5a18a43
     - 68,604 cells (RTL of 4da52c4)
     - clock tree, stopped in hold repair
     - -482.3 before repair
     - -262,184 before repair
     - -78.6 SS, -65.5 FF before repair
     -
     -
     -
     - `scan_and_gates.rst`_
   * - clock tree, commit fae49f7
     - 69,971 cells
     - clock tree
     - -21.8 / not run / not run
     - -56.0
     - +12.6 SS, +5.5 FF
     -
     -
     - 26,014 um2, 58%
     - `scan_and_gates.rst`_
   * - global route, commit fae49f7
     - 69,971 cells
     - global route
     - -10.7 / not run / not run
     - -15.5
     - +19.3 SS, +4.8 FF
     - 0
     -
     - 26,051 um2, 58%
     - `signoff_first.rst`_
   * - detailed route and sign-off, commit fae49f7
     - 69,971 cells
     - GDS, full sign-off run
     - -5.0 / -5.0 / +4,860 (sign-off, SS)
     - -21.7 (extracted, flow)
     - -8.6 FF in func, -251 SS in shift (sign-off)
     - 0
     - 0 (router and deck)
     - 11,755 um2 of cells without fill and taps, 57.9% with macros
     - `signoff_first.rst`_
   * - clock tree with the hclk chain, placement of fae49f7, commit 8cb3e44
     - 69,971 cells
     - clock tree
     - -9.1 / not run / not run
     - -22.0
     - +12.6 SS, +5.5 FF; shift -65.1 SS, -28.7 FF
     -
     -
     -
     - `hclk_balance_and_eco.rst`_
   * - shift hold stage on that clock tree, commit 42b94b9
     - 69,971 cells
     - shift hold repair
     -
     -
     - shift +10.1 SS, +10.2 FF
     -
     -
     -
     - `hclk_balance_and_eco.rst`_
   * - ECO as a stage of its own, routed block of fae49f7
     - 69,971 cells
     - ECO detailed route, stopped after three passes
     - +2.7 before rerouting
     - 0.0 before rerouting
     - +14.5 SS, +3.1 FF before rerouting
     -
     - 1,158, 505, 466 router markers
     -
     - `hclk_balance_and_eco.rst`_
   * - release run, make signoff from a clean checkout
     - 69,971 cells
     - GDS, full sign-off run
     - +1.9 / +1.9 / +4,729 (sign-off, SS)
     - 0.0 (extracted, flow)
     - +1.9 FF in func, -59.0 SS in shift (sign-off)
     - 0
     - 0 (router and deck)
     - 11,752 um2 of cells without fill and taps, 58% with macros
     - `signoff_release.rst`_
   * - second release run, make signoff in one invocation
     - 69,971 cells
     - GDS, full sign-off run
     - +2.6 / +2.6 / +4,791 (sign-off, SS)
     - 0.0 (extracted, flow)
     - +3.0 FF in func, +2.8 FF in shift (sign-off)
     - 0
     - 0 (router and deck)
     - 11,753 um2 of cells without fill and taps, 58% with macros
     - `signoff_release2.rst`_

   * - closure run, first attempt, make signoff at commit 549d313
     - 69,971 cells
     - detailed route, crashed in the ECO's reroute
     - -10.7 (extracted, flow) before the ECO, +7.0 after its swaps
     - -39.4 (extracted, flow) before the ECO
     - +14.8 SS, -3.7 FF; shift -41.3 SS, -10.9 FF (extracted, flow, before the ECO)
     - 0
     - 0 (router), before the ECO
     - 26,047 um2, 58% at global route
     - `signoff_closure.rst`_

   * - rerun of the detailed route stage and later by hand, on the first attempt's global route database, commit a939bad
     - 69,971 cells
     - GDS, full sign-off run, failed on slew (72 pins)
     - +4.2 / +8.4 / +4,789 (sign-off, SS)
     - 0.0 (sign-off, SS)
     - +4.9 FF in every mode, +15.0 SS (sign-off)
     - 0
     - 0 (router and deck)
     - 11,763 um2 of cells without fill and taps
     - `signoff_closure.rst`_

   * - closure run, second start, make signoff at commit 870ed46
     - 69,971 cells
     - killed by the kernel's out-of-memory handler 13 minutes into detailed route, beside a by-hand ECO trial's router
     - -20.4 (global route, flow)
     - -20.9 (global route, flow)
     - +20.9 SS, +4.5 FF (global route, flow)
     - 0
     - not routed
     - 58% at global route
     - `signoff_closure2.rst`_

   * - closure run, make signoff at commit 6ed0695
     - 69,971 cells
     - GDS, hand-off views, full sign-off run (failed on setup at SS), own checks, scan shift and reset check pass
     - -5.9 / -5.9 / +4,792 (sign-off, SS)
     - -12.6 (sign-off, SS, func)
     - +9.1 FF in func and mbist, +9.0 FF in shift, +17.2 SS (sign-off)
     - 0
     - 0 (router and deck)
     - 11,787 um2 of cells without fill and taps
     - `signoff_closure2.rst`_

   * - ECO read-back stage of commit ed3389e by hand on the closure run's ECO database, then final stage and signoff run
     - 69,971 cells
     - GDS, full sign-off run outside the lock's folder: SIGNOFF PASS, lock not compared
     - +6.3 / +6.3 (sign-off, SS)
     - 0.0 (sign-off, SS)
     - +9.1 FF in func and mbist, +9.0 FF in shift (sign-off)
     - 0
     - 0 (router and deck)
     - as the closure run, 46 cells swapped
     - `signoff_closure2.rst`_

   * - layout of the RTL of 98a43e8: make final at 98a43e8, make signoff at 15b3ae6
     - 71,284 cells
     - GDS, full sign-off run beside the lock: SIGNOFF FAIL on electrical (one tie net, 0.393 ns slew) and record
     - +6.1 / +6.1 / +4,769 (sign-off, SS)
     - 0.0 (sign-off, SS)
     - +16.8 SS, +1.1 FF in func and shift, +8.4 FF in mbist (sign-off)
     - 0
     - 0 (router and deck)
     - 11,995 um2, 58.2%
     - `signoff_closure3.rst`_

   * - same, tie ECO stage and make signoff SIGNOFF_RECORD=1 at d372cea
     - 71,284 cells
     - GDS, full sign-off run beside the lock: SIGNOFF FAIL on hold at FF (-0.02 ps, one endpoint, func and shift), goal open
     - +6.1 / +6.1 / +4,769 (sign-off, SS)
     - 0.0 (sign-off, SS)
     - +15.3 SS, -0.02 FF in func and shift, +8.7 FF in mbist (sign-off)
     - 0
     - 0 (router and deck)
     - 11,996 um2, 58.2%
     - `signoff_closure3.rst`_

   * - layout of the RTL of 8954192: make signoff SIGNOFF_RECORD=1 at 8954192 (stopped in its sign-off), then at 85c5361 (read-back stage again, final, views, sign-off)
     - 70,405 cells
     - GDS, full sign-off run beside the lock: SIGNOFF FAIL on clocks (one register clock pin at 151.1 ps, TT), goal open
     - +6.0 / +6.0 / +4,808 (sign-off, SS)
     - 0.0 (sign-off, SS)
     - +26.2 SS, +8.2 FF in func and mbist, +6.4 FF in shift (sign-off)
     - 0
     - 0 (router and deck)
     - 12,115 um2, 58.6%
     - `signoff_closure4.rst`_

   * - layout of the RTL of 8954192 with registers moved to leaf nets: make signoff SIGNOFF_RECORD=1 at deec2c1
     - 70,405 cells
     - GDS, full sign-off run beside the lock: SIGNOFF FAIL on clocks only on three stale pending rows (clock slew 45.3 ps at worst), goal open
     - +6.2 / +6.2 / +4,802 (sign-off, SS)
     - 0.0 (sign-off, SS)
     - +15.4 SS, +7.9 FF in func and mbist, +4.6 FF and +1.9 TT in shift (sign-off)
     - 0
     - 0 (router and deck)
     - 12,094 um2, 58.6%
     - `signoff_closure5.rst`_

.. _synth_tracker_entries.rst: synth_tracker_entries.rst
.. _select_buffer.rst: select_buffer.rst
.. _constraints_bringup.rst: constraints_bringup.rst
.. _check_floorplan.rst: check_floorplan.rst
.. _placement.rst: placement.rst
.. _select_fanout.rst: select_fanout.rst
.. _bench_first_pass.rst: bench_first_pass.rst
.. _placement_release.rst: placement_release.rst
.. _clock_tree.rst: clock_tree.rst
.. _route.rst: route.rst
.. _scan_and_gates.rst: scan_and_gates.rst
.. _signoff_first.rst: signoff_first.rst
.. _hclk_balance_and_eco.rst: hclk_balance_and_eco.rst
.. _signoff_release.rst: signoff_release.rst
.. _signoff_release2.rst: signoff_release2.rst
.. _signoff_closure.rst: signoff_closure.rst
.. _signoff_closure2.rst: signoff_closure2.rst
.. _signoff_closure3.rst: signoff_closure3.rst
.. _signoff_closure4.rst: signoff_closure4.rst
.. _signoff_closure5.rst: signoff_closure5.rst
