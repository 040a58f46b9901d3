Synonym resolver design review
==============================

The plan was reviewed against the statement of work before design work
started, by working concrete cases through it. Rows DR-1 to DR-15 are the
faults found then. Rows IR-1 to IR-5 come from a second review of the changes
that the interface specification made to the architecture. A serious fault
needed a change to the architecture or to a port, and a minor one was fixed
locally in one unit, figure or floorplan rule. A row stays open until the test
or run that covers it passes. The status of rows DR and IR is from commit
``fae49f7``, where all eleven bench runs passed in the sign-off bench check,
and the bench has passed at every sign-off run since; rows LF give theirs
from the runs they name. Both models
passed with ``make model`` at commit ``07e8d8c``, and the model files have not
changed since.
Placement figures are from the placed database of the runs table, with ideal
clocks; nothing is routed yet.

Bench runs are named by their plusargs. ``make model`` runs the message model
and the bank pipeline model.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - L1-D sends first-touch reads to one bank every cycle, each reads and
       writes back-pointer D, no write can drain and the write queue
       overflows.
     - serious
     - Admission reserves write queue room for each class. A bank at its
       drain threshold skips a grant so the oldest write drains. The
       single-bank first-touch rate is stated as one lookup every two cycles.
     - ``+test=requests``, ``+test=ordering``, bank pipeline model
     - passes
   * - DR-2
     - A read from L1-D and a fetch from L1-I of one absent line in
       successive cycles both allocate a tracker entry, and a fetch one cycle
       after its line's fill merges into an entry being freed.
     - serious
     - A head waits while a lookup or fill of the same line is in RD or DC
       of its bank.
     - ``+test=ordering``, bank pipeline model
     - passes
   * - DR-3
     - A probe-invalidate wins its bank while the fill of its line waits
       behind an eviction, completes as a miss, and L1-D keeps a stale copy.
     - serious
     - The probe head is compared with arrived, uninstalled fills before the
       grant and waits.
     - ``+test=ordering``, bank pipeline model
     - passes
   * - DR-4
     - A second miss of L1-D under another synonym is merged and L1-D ends
       with two copies, and a read for ownership from L1-D with a merged
       fetch from L1-I leaves both L1s holding the line.
     - serious
     - Only a read from the other L1 onto an entry whose own request was a
       read is merged. Any other match parks in the replay slot and replays
       after the fill.
     - ``+test=requests``, message model
     - passes
   * - DR-5
     - The mesh stop holds ``ms_rsp_ready`` low while its home node waits for
       a probe, probes need result queue room, and no probe credit returns.
     - serious
     - Admission by class, with result queue room needed by requests only.
     - ``+test=backpressure``
     - passes
   * - DR-6
     - A core reset in mid-traffic lets a probe in during reset, returns a
       full credit count on top of the mesh stop's remaining credits, and an
       old fill lands in a reused tracker entry.
     - serious
     - ``core_rst_n`` also resets the L1 ports and the mesh stop port, both
       sides start from zero credits, valids are ignored in reset, credits
       and ready follow the 256-cycle sweep, and a fill to a free entry is
       dropped and counted.
     - ``+test=core_reset``, ``+test=requests`` (fill to a free entry)
     - passes
   * - DR-7
     - A BIST start under traffic writes March data over live tags, and a
       reset in mid-run leaves March patterns in the arrays.
     - serious
     - The start is a pulse that closes admission and waits for the pipeline,
       write queues and tracker to drain. Status stays in the core domain,
       and the all-zero word is the invalid encoding.
     - ``+test=mbist``
     - passes
   * - DR-8
     - A read for ownership that misses gives the same result as a read, so
       the mesh stop cannot fetch with ownership.
     - serious
     - The result carries an ownership flag and a 2-bit outcome.
     - ``+test=latency``, ``+test=random +seed=1``, ``+test=random +seed=2``
     - passes
   * - DR-9
     - Fills and evictions share the east input with probes, so with a
       quarter of requests missing onto valid victims, requests and probes
       fall short of 1.5 lookups a cycle.
     - serious
     - The bound P ≤ 1 − R·m·(1+v) is stated, and the mixed run is defined
       over a preloaded working set with stated m, v and fill latency.
     - ``+test=workload``
     - passes
   * - DR-10
     - The cell table counted repair buffers that do not exist at synthesis,
       which would push the tracker to 48 entries and the routed block over
       size.
     - serious
     - The size was counted as synthesized logic cells, buffers and ties
       aside, and is now counted as the sign-off's size check counts it,
       every standard cell of the synthesized netlist. The collar estimate is
       raised to 5,800 cells, and the tracker set to its smallest size.
     - sign-off size check
     - passes, 69,971 cells against the planned 48,000
   * - DR-11
     - Tracker and queue flops behind clock gates never see their synchronous
       reset, because the gate is closed during reset.
     - minor
     - The clock gate wrapper ORs the synchronized reset into its enable.
     - four-state reset simulation, ``+test=core_reset``
     - passes
   * - DR-12
     - A probe-invalidate that finds copies in both L1s queues two
       back-invalidates, and the second reaches the pins at t+5.
     - minor
     - One back-invalidate names both L1s.
     - ``+test=latency``
     - passes
   * - DR-13
     - With the kit's 2 um row halo, a 5 um channel leaves 1 um of rows
       against the 2.6 um that a tag collar needs.
     - minor
     - 7 um channels with a 1 um halo inside each bank group.
     - floorplan check in CI, first placement
     - passes
   * - DR-14
     - The wires from the west edge to the far back-pointer macro of bank 1,
       and from bank 0 to the east edge, are about 230 um, longer than first
       quoted.
     - minor
     - Lengths and wire budgets corrected. Both stages still close at about
       550 to 600 ps.
     - placed timing of the AR and DC paths
     - passes at placement
   * - DR-15
     - The macro's 218 ps clock-to-output was given as the derated figure,
       though it is the typical one.
     - minor
     - Wording corrected to 218 ps typical and 240 ps with the 10% derate.
     - placed timing, with the macro derate in each mode's constraints
     - done
   * - IR-1
     - A probe that hits a modified line returns only a credit, so the mesh
       stop learns neither hit, way nor state and cannot supply the data.
     - serious
     - ``ms_snp_status`` gives hit, way and the state before the probe with
       each probe credit.
     - ``+test=latency``, ``+test=random +seed=1``, ``+test=random +seed=2``
     - passes
   * - IR-2
     - Two lookups to different lines of one set in successive cycles, and
       the second one's read-modify-write drops the first one's back-pointer
       update.
     - serious
     - The newest word of the set is forwarded, captured in RD and applied in
       DC.
     - ``+test=requests``, bank pipeline model
     - passes
   * - IR-3
     - A back-invalidate reaches the L1 before the data it must cancel, and
       the L1 installs stale data.
     - serious
     - An L1 with an outstanding miss to the named line and synonym records
       the back-invalidate, discards the arriving data and requests again
       (*Synonym resolver integration notes*, section L1 caches).
     - message model
     - passes (model)
   * - IR-4
     - A read for ownership that hits a shared line cannot gain ownership.
     - serious
     - It is taken as a miss, with the way invalidated, the L1 copies
       back-invalidated and a tracker entry allocated.
     - ``+test=latency``, ``+test=requests``, message model
     - passes
   * - IR-5
     - A BIST start with a miss outstanding hangs, because the hold also stops
       the fill and the replay that would empty the tracker.
     - serious
     - The hold stops only new requests and probes, and evictions, fills and
       replays stay admitted.
     - ``+test=mbist``
     - passes

Faults found later
------------------

These were found after the reviews, while the block was taken to layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - LF-1
     - An eviction that reaches the east pins in the cycle of the BIST start
       pulse, or one cycle later, is looked up after the controller has seen
       the pipeline idle and before the collars take the macros. Its write
       lands after the March, and a line survives the run.
     - serious
     - The banks close in the cycle that the controller sees the pipeline
       idle and stay closed until the collars take the macros.
     - ``+test=mbist`` (evictions 0 to 3 cycles after the start pulse)
     - passes
   * - LF-2
     - The write-queue slot gates and the tracker entry gates take their
       enable from the DC decision, which arrives up to 440 ps after the
       gating check once the tree clocks the ICGs early.
     - minor
     - The gates open from registered DC state, and the flops hold when no
       update applies.
     - clock tree stage, bench
     - passes
   * - LF-3
     - The stacked back-pointer macros abut, and each has an M4 pin 48 nm from
       its edge, which breaks M4 spacing to the other macro.
     - minor
     - The pair stands 0.48 um apart.
     - floorplan check, detailed route
     - open until routed
   * - LF-4
     - The supply pins were the M6 straps, and the block routes signals up to
       M7. The hand-off abstract, written with every used layer blocked,
       covered M6 and M7 over the whole block, so the chip grid had no way
       down to the pins.
     - serious
     - M7 and M8 straps over the M6 straps, with the M8 straps as the supply
       pins. Signals stay on M1 to M7, and the abstract drops the M8
       obstruction after a check that no signal wire lies on M8. The grid is
       sized for the 93.7 mW of the workload in the plan.
     - closure run: hand-off abstract, static IR at the M8 pins, DRC, LVS
     - met in the closure run at ``6ed0695`` (IR 0.67% at the M8 pins,
       DRC and LVS clean, abstract without M8 obstruction, no signal on
       M8); open until a closure run signs off
   * - LF-5
     - The ``hclk`` chain was balanced to a 40 ps offset taken from the first
       release run's extraction, and the shift hold stage derated the
       ``hclk`` tree by a factor from the same run. A new grid moves the
       trees, and hold in shift rested on 2.8 ps at FF.
     - serious
     - The clock tree stage balances the two means on its own estimate. The
       timing ECO measures both trees on the routed block's extraction,
       sets the chain length for the best hold between the trees in shift,
       and puts hold buffers in every mode at SS and FF with an 8 ps margin
       (10 ps for the shift plan; 11 and 13 ps since LF-12), which leaves room for the chip's flat
       timing. Setup misses under 6 ps at SS take LVT and then SLVT cells.
     - closure run: clock arrival table, worst paths per mode and corner
     - layout run of commit ``8954192``, signed off at ``85c5361``: setup
       +6.0 ps at SS, hold +8.2 ps at FF in func and mbist and +6.4 ps in
       shift; met
   * - LF-6
     - The ``hclk`` delay buffers and their nets had the same names, and the
       extraction's SPEF then named nodes that the timing session could not
       match (STA-1652). The ECO timed the chain without its wires, about
       15 ps early at SS.
     - minor
     - The chain's nets are named apart from its buffers.
     - first closure attempt: its extraction and ECO logs have no STA-1652
     - passes
   * - LF-7
     - Grid review of the new grid: a chip landing rule of one landing point
       every 30 um lets a strap end run 28 um past its last landing point,
       5 to 10 mV that no block figure shows.
     - minor
     - Landing points at most 20 um apart and at most 10 um from each strap
       end, stated in the plan and the integration notes.
     - integration notes
     - fixed in the documents
   * - LF-8
     - Grid review of the new grid: the M7 and M8 straps of one net began up
       to 7.8 um inside the core edge, and the drop table left out these
       strap ends.
     - minor
     - M7 and M8 straps in VDD and VSS pairs, placed with equal gaps to both
       core edges, and rows for the strap ends in the plan's table.
     - closure run, static IR
     - met in the layout run of the RTL of ``98a43e8`` (0.65% VDD, 0.62%
       VSS)
   * - LF-9
     - Grid review of the new grid: the plan gave strap shares without the
       spacing that signal wires keep from them, and the V6 cut spacing
       against the technology LEF rather than the DRC deck.
     - minor
     - Shares in blocked tracks and the deck's V6 spacing in the plan.
     - plan
     - fixed in the documents
   * - LF-10
     - The first closure attempt's ECO took two buffers out of the ``hclk``
       chain in the session that had routed the block, and that router
       crashed in pin access (signal 11) on its next route; the make rule
       then deleted the routed database.
     - serious
     - The ECO sets the chain by swapping its buffers between threshold
       voltages, which keeps their outline and wires, and adds buffers only
       past the chain's length. The edits stop before routing if a cell was
       removed, and the routed database then goes on without the ECO.
     - rerun of the detailed route stage on the first attempt's global
       route database, then the closure run
     - passes in the layout run of the RTL of ``98a43e8`` (0 router
       markers, no cell removed)
   * - LF-11
     - The global route stage's setup repair took a buffer out and left 94
       loads on one ``BUFx6f``, whose pins read 381 ps of slew at SS once
       extracted, against 320 ps (rerun of the first closure attempt).
     - minor
     - ``repair_design`` after the timing repair of the global route stage,
       and the ECO upsizes the buffer of any data net over its slew limit on
       the extraction.
     - closure run, sign-off electrical check
     - passes in the layout run of the RTL of ``98a43e8`` after the tie ECO
       (electrical 19 of 19); its first sign-off failed slew on a tie net
       (LF-18)
   * - LF-12
     - The ECO aimed its hold buffers at 8 ps at SS and FF, and its reroute
       of them took about 3 ps back: hold at FF signed off at +4.9 ps in
       every mode (rerun of the first closure attempt), short of the 8 ps
       that the plan keeps for the chip's flat timing.
     - minor
     - The ECO aims at 11 ps (13 ps in the shift plan), so that 8 ps stands
       after its reroute.
     - closure run, hold at FF in every mode
     - layout run of commit ``8954192``: +8.2 ps at FF in func and mbist,
       +6.4 ps in shift, so the 8 ps is kept in the functional modes only
   * - LF-13
     - The ECO's router can stop with ``DRT-1231`` (a pin without access
       point) on a pin that no edit touched. On the rerun's routed database,
       loaded in a session of its own, with 561 hold buffers planned, it
       stopped 15 minutes in on the scan enable pin of a tracker flop, and
       that error ended the detailed route stage.
     - serious
     - The ECO reads the router's output, takes up the wires of the nets
       on the pins named, and routes again, up to four times. Any other
       stop drops the ECO with its status, and the routed database goes on
       without it.
     - closure run
     - open: every ECO route since, the two of the layout run of the RTL
       of ``98a43e8`` among them, routed without the stop, so the retry has
       not been called on a real stop
   * - LF-14
     - The ECO put a hold buffer in front of an endpoint with 20 ps of setup
       slack at SS, and the buffer costs 29 to 43 ps there with its wire.
       The closure run at ``6ed0695`` read setup +6.6 ps on the edits'
       estimate and -5.9 ps on the extraction after the reroute, on four
       endpoints behind hold buffers; its sign-off failed setup in func and
       mbist at SS.
     - serious
     - An endpoint that meets hold takes a hold buffer only with 45 ps of
       setup slack (the margin of 6 ps and the buffer). The ECO's read-back
       stage swaps thresholds on the paths under 6 ps at SS on its own
       extraction, which moves no wire, and swaps LVT cells on the paths of
       endpoints under 8 ps of hold at FF to RVT, from the launch flop on,
       keeping each swap only while every path through the cell keeps 6 ps
       of setup.
     - the read-back stage by hand on the closure run's ECO database, then
       the next closure run
     - passes in the layout run of commit ``8954192`` (sign-off at
       ``85c5361``): the read-back's setup swaps took -14.6 to +6.0 ps at
       SS, its hold swaps 4.7 to 8.7 ps at FF on its extraction
   * - LF-15
     - A miss outstanding at a BIST start finishes in the drain: the fill
       installs the line and sets the requester's back-pointer, and so do a
       merged waiter and a replay parked on the entry. The March then clears
       those back-pointers while the L1s hold the lines, so a later miss of
       that L1 under another synonym leaves two copies, and a
       probe-invalidate misses the first.
     - serious
     - Before the March the banks read every set and back-invalidate each L1
       copy that the back-pointers show (MBIST, Start and drain).
     - ``+test=mbist``: the drain sequence (a miss, the start, the fill in
       the drain, the run and a miss under another synonym), and fills and a
       parked replay in the drain
     - passes in the bench and in the sign-off at ``85c5361`` (bench,
       gate-level simulation, equivalence)
   * - LF-16
     - The AHB-Lite slave left reset two ``hclk`` edges after ``hresetn``
       rose, behind its synchronizer, and completed a transfer in the first
       cycle after the release with OKAY and dropped it: a CONFIG write was
       lost and an ID read returned zero.
     - serious
     - The hclk logic takes ``hresetn`` as its synchronous reset, since the
       pin is released synchronously to ``hclk``, and the pin gets the
       AHB-Lite input budget. The first core-domain access after
       ``hresetn`` takes at least 17 data cycles more than one on an idle
       crossing, against 19 before.
     - ``+test=ahb_reset`` (an ID read, a REQUESTS read and a CONFIG write
       in the first cycle after the release); it fails on the RTL before
       the fix
     - passes in the bench and in the sign-off of the layout run of the
       RTL of ``98a43e8`` (bench, crossings, sdc with the new port budget)
   * - LF-17
     - The request run's stream never sent a request for a line that the
       other L1 had outstanding, so it never met the banks' same-line hold.
       With both L1s free to ask for one line, a second request waits at the
       head of the request queue for up to two cycles while the first is in
       RD or DC, and at one request a cycle those cycles are not won back.
     - minor
     - None in the RTL. The request run's stream now leaves out only a
       second request from one L1 to a line it has outstanding, over 20,000
       cycles, and the figure is a listed miss.
     - ``+test=requests``, sign-off goal on its figure
     - open: 0.9981 lookups a cycle against at least 1.0 (pending row)
   * - LF-18
     - The block has one tie cell, and synthesis hangs on it the lookup
       registers' bank bits, which are constant in each bank. In a layout
       its net ran about 200 um between banks, and the sign-off read 0.393 ns
       of slew on a register's D pin against 0.32 ns, in every mode and
       corner.
     - minor
     - The floorplan stage gives each tie load its own tie cell
       (``repair_tie_fanout``), which placement puts beside it.
     - sign-off electrical
     - passes in the layout run of commit ``8954192`` (electrical 19 of 19
       at ``85c5361``, after the read-back's slew swaps)
   * - LF-19
     - The start reaches the core domain several core cycles after the
       ``BIST_CTRL`` write's address phase, and a fill or replay looked up
       in those cycles records its back-pointers before the hold rises. The
       March clears them while the L1 holds the line, so the L1 can hold it
       under two synonyms after the run. A software rule could not close the
       window, since the mesh stop sends a fill whenever it arrives.
     - serious
     - The scrub of LF-15 back-invalidates every copy that the back-pointers
       show, whenever its lookup fell.
     - ``+test=mbist``: the fill 0 and 1 core cycles after the address
       phase, alone, with a merged read and with a parked read for
       ownership, each followed by a read at another synonym after the run;
       it fails on the RTL of ``b494622``
     - passes in the bench and in the sign-off at ``85c5361``
   * - LF-20
     - Under a clock gate the tree builder left a register on a branch net
       between the gated tree's buffers, one buffer level above its peers.
       In the layout run of ``8954192`` five write queue registers hung so:
       four were the earliest ``core_clk`` pins (353 to 369 ps at SS, skew
       126.8 ps against the plan's 118), and one, 40 um from its ``BUFx24``
       driver, read 151.1 ps of clock slew at TT against 60, in every mode.
     - serious
     - The clock tree stage moves each register on a net that also drives
       tree buffers to the leaf net below it whose driver is nearest
       (Synonym resolver plan, Clock tree).
     - sign-off clocks (slew), ``make check-tree``
     - passes in the layout run of ``deec2c1``: the clock tree stage moved
       the five registers, the sign-off read 45.3 ps of clock slew at TT
       at worst (no pin over 60) and ``make check-tree`` 106.2 ps of skew
       at SS
