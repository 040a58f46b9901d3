Synonym resolver plan
=====================

The synonym resolver is the tag and back-pointer pipeline of one core's
private 512 KB L2. It sits between the core's L1 data and instruction caches
on the west and the mesh stop and L2 data array on the east. Each L1 miss and
each probe from the mesh is looked up in the L2 tags, and for each line that
an L1 holds the block keeps a back-pointer that records which L1 has it and
under which synonym position. When a line must leave an L1, or must move to
another synonym position in the same L1, the block sends a back-invalidate
west. A tracker of fills in flight orders later requests and probes against
misses that have not been filled yet.

The block is built in ASAP7 at 850 MHz as one flat block with 16 SRAM macros.
The specification plans about 48,000 cells, and the synthesized netlist has
69,971 (see Cells). The top module, the level and the sign-off
configuration are all called ``synonym_resolver``. What is seen at the ports
and registers, with all encodings and outcomes, is specified in *Synonym
resolver interface*. This document explains how the block produces it and
derives the sizes and margins of the implementation. Those are estimates made
before the first synthesis, and the runs table keeps the measured figures.

Addresses and arrays
--------------------

A line is 64 bytes and a physical address 44 bits, so we work with 38-bit
line addresses. The L2 has four set-interleaved banks of 256 sets with eight
ways each.

========================  ===================  ===========
field                     line address bits    PA bits
========================  ===================  ===========
bank                      [1:0]                [7:6]
set in the bank           [9:2]                [15:8]
tag                       [37:10]              [43:16]
========================  ===================  ===========

The L1s are 64 KB, 4-way and virtually indexed with 4 KB pages, so an L1 set
is {synonym[1:0], PA[11:6]} with the synonym bits taken from VA[13:12]. One
physical line can therefore sit in one of four L1 sets, and the block makes
sure that each L1 holds it in one of them at most.

Each bank has four single-ported macros:

=================  =======================  ==================================================
macro              kit cell                 word
=================  =======================  ==================================================
tag A              ``fakeram_256x128``      ways 0 to 3 of 32 bits (parity, state[2:0], tag[27:0])
tag B              ``fakeram_256x128``      ways 4 to 7, same layout
back-pointer D     ``fakeram7_256x32``      8 ways of 4 bits (parity, synonym[1:0], present) for L1-D
back-pointer I     ``fakeram7_256x32``      same for L1-I
=================  =======================  ==================================================

Way ``i`` of a tag macro is bits [32i+31:32i] and way ``i`` of a back-pointer
macro bits [4i+3:4i], with parity in the top bit. Parity is even, so the
all-zero word is both correctly coded and invalid. That word is what the
reset sweep writes and what March C- leaves behind.

The macros have no bit mask, so an update is always a read-modify-write of
the whole word. The kit's behavioural model ORs a write into the old word and
drives X after an idle cycle. The testbench uses macro models of our own with
the same ports, in which a write replaces the word and an idle cycle scrambles
the read data, so a design that used read data after an idle cycle would fail.
The design does not.

Pipeline
--------

A lookup takes four cycles from pin to pin and passes five stages.

=======  ======================  ==================================================================
stage    where                   work
=======  ======================  ==================================================================
IN       west or east edge       input register and queue tail
AR       centre, then the bank   bank select, arbitration, admission and hazard checks, tracker
                                 compare, collar mux, macro address and enable
RD       at each macro           macro read, scan bypass mux, tag compare of eight ways, parity,
                                 back-pointer decode, forwarding capture, hit vector register
DC       bank exit               way select, synonym decision, tracker merge or allocation, write
                                 data into the write queue, result and back-invalidate into their
                                 queues
OUT      east or west edge       head register of the output queue drives the pins
=======  ======================  ==================================================================

For example, suppose L1-D presents a read of line X (bank 2) on the west pins
in cycle 10, and L1-D already holds X under synonym 1 while the new access
uses synonym 3. The request is registered at the end of cycle 10, wins bank 2
in AR in cycle 11, reads tag A, tag B and back-pointer D in RD in cycle 12, and
in DC in cycle 13 finds the hit and the old synonym. In cycle 14 the result
(hit with back-invalidate) is on ``ms_rsp_data`` and the back-invalidate of
synonym 1 is on ``l1_binv_data``. Back-pointer D is rewritten to synonym 3
through the write queue. A probe on the east pins reaches the west pins the
same way in four cycles. Both latency limits allow five cycles, and we keep
the fifth in reserve for a repeater register between DC and OUT, to be spent
only if placed timing calls for it.

Arbitration and admission
^^^^^^^^^^^^^^^^^^^^^^^^^

Each bank grants one lookup a cycle among the head of the request queue (one
queue for the block, four deep), the heads of the probe queue and the
replacement queue (eight deep each, the latter holding evictions and fills in
arrival order) and a replay of a parked request. Several heads can be granted in one cycle when
they fall in different banks.

Everything is decided before the grant, so nothing stalls inside the
pipeline. A head is granted only when the room its lookup may need is free,
and that room is reserved at the grant and released when the entry leaves its
queue.

==============  ==============================================================================
class           needs before the grant
==============  ==============================================================================
request         a result queue slot, a back-invalidate slot, a free tracker entry, write queue
                room in its bank
probe           a back-invalidate slot, write queue room in its bank
eviction        a back-invalidate slot, write queue room in its bank
fill            write queue room in its bank
==============  ==============================================================================

Only requests need result queue room. A mesh stop that holds
``ms_rsp_ready`` low therefore stops requests but not probes, and probe
credits keep returning.

Holds on one line
^^^^^^^^^^^^^^^^^

The tracker and the arrays are written in DC, two cycles after AR. A head
therefore waits while a lookup or a fill of the same line is in RD or DC of
its bank. Say L1-D reads an absent line X and L1-I fetches X one cycle later.
Without the hold the fetch would compare against the tracker in AR before the
read allocates its entry in DC, and both would allocate. With the hold the
fetch waits two cycles at its head and then merges into the read's entry.

A probe also waits while a fill of its line has arrived at the block and is
not yet installed, whether the fill sits in the replacement queue or in the
pipeline. These compares are made on the queue heads against the few
pipeline stages and replacement queue entries, not against the whole tracker.

Write queues and forwarding
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each bank has a write queue of six entries, and an entry holds the words that
one lookup writes. A word drains into its macro in any cycle in which that
cycle's lookup does not read the macro. Every lookup reads both tag macros, so
tag words drain only in a cycle without a grant. Reads and fetches read their
own L1's back-pointer macro, and reads for ownership, probes, evictions and
fills read both. A lookup reserves an entry from its grant to DC, so the
queue needs room for the two lookups in RD and DC beside the queued words.
With four entries that reservation stopped a random request stream 2.2% of
the time; six entries and a drain threshold of five let it run at one request
a cycle (bench run ``test=requests``).

A lookup must see the newest word of its set in each macro it reads. That
word can be in the macro, in the write queue or in the write that the lookup
ahead of it is building in DC. We capture it in RD, newest first (the write
being built in DC, then the write queue from newest to oldest, then the macro
data), and apply it in DC. The capture has to happen in RD because a queued
write may drain during the lookup's RD cycle and would then be in neither the
queue nor the word read in AR.

As an example, take two first-touch reads of different lines in the same set
of bank 0, in AR in cycles 20 and 21. Both rewrite the same back-pointer D
word. The second read's macro data comes from cycle 21, before the first
read's write exists. In RD in cycle 22 it captures that write from DC, so in
DC in cycle 23 it builds its write on top of it and both back-pointers
survive.

When a bank's write queue holds as many entries as the drain threshold
(``CONFIG[2:0]``, default 5), the bank grants no lookup for one cycle and the
oldest write drains.

Fill tracker
------------

The tracker holds ``TRACKER_ENTRIES`` fills in flight. An entry is allocated
when a request misses and freed when its fill is installed. It holds a valid
bit, the line address, the requesting L1 with its opcode and synonym, a waiter
slot for the other L1, one replay slot, and a flag that the fill has arrived.
The request head and the probe head are compared with every entry in AR, and
the match is registered for DC. The entry number travels to the mesh stop in
the way and state fields of the miss result and comes back in the fill.

These rules order lookups of one line against a fill in flight:

* A read or fetch from the other L1 that matches an entry whose own request
  was a read or fetch, with the waiter slot empty, is merged. Its result says
  merged, and the fill installs back-pointers for both L1s.
* Any other request that matches an entry (the same L1 under another synonym,
  or a read for ownership) is parked in the replay slot without a result. It
  replays as an ordinary lookup once the fill is installed, so it then hits
  and takes its back-invalidate. A request that finds the replay slot taken
  waits at the head of the request queue.
* A replay that misses again (a probe took the line in between) keeps the
  entry and gives a miss result with the same entry number, and the mesh stop
  fills it again.
* A probe never waits for a tracker entry, because no L1 holds a line whose
  fill has not arrived. It does wait while an arrived fill of its line is not
  yet installed.
* Evictions and fills are processed in arrival order, so an eviction of a way
  always comes before the fill into it.

A read for ownership that hits a shared line cannot be granted ownership by
the L2, so it is taken as a miss. The way becomes invalid, the L1 copies are
back-invalidated and a tracker entry is allocated.

These rules are model-checked in Murphi, and ``make model`` runs the checks.
The message model covers two L1s that may each send a second miss, one line
under two synonym positions, one tracker entry and the mesh stop, with data
delivery to the L1s. The bank pipeline model runs one bank cycle by cycle
with its write queue, forwarding, holds and tracker. What each model leaves
out and what it found are recorded with the models.

Probe credits return in probe arrival order, one as each probe completes,
together with ``ms_snp_status`` (hit, way and state before the probe). A
message completes when its lookup has finished and its back-invalidate, if it
sends one, has been accepted at the west pins. Class 1 has its own queue and
credits and never waits behind class 0.

Throughput
----------

Each bank does one lookup a cycle and the request input takes one request a
cycle, so requests at random banks sustain one lookup a cycle, except where
both L1s ask for one line within two cycles: the second waits at the head of
the request queue while the first is in RD or DC, and the request run
measures 0.9981 lookups a cycle on a stream that allows this (design review
LF-17). The
back-pointer write of a first-touch hit needs a cycle in which its macro is
not read. A stream of first-touch hits from one L1 to one bank reads that
L1's back-pointer macro in each lookup, so each write drains in a cycle that
the threshold takes from the lookups, and the stream runs at one lookup every
two cycles.

With requests and probes both saturated, the east input is the limit. It
carries probes and class 1 together, one message a cycle, and each miss
brings a fill and, when its victim is valid, an eviction. With R requests and
P probes a cycle, a miss share m and a share v of misses with a valid victim:

   P ≤ 1 − R·m·(1+v)

Bank conflicts take a further share. The request head and the east head fall
in one bank a quarter of the time and one of them then waits, so two
saturated inputs give about 1.75 lookups a cycle rather than 2.

A worked example with R = 1, m = 0.08 and v = 0.5:

* Class 1 takes R·m·(1+v) = 0.12 of the east input (0.08 fills and 0.04
  evictions), so P ≤ 0.88.
* Requests and probes together are at most 1.88 of the 2.0 messages a cycle
  that the two inputs carry.
* With bank conflicts the block does about 1.75 lookups a cycle, of which
  requests and probes are about 1.75 × 1.88 / 2.0 ≈ 1.65.

That leaves a margin over the 1.5 target. At m = 0.25 with all victims
valid, class 1 takes half of the east input, requests and probes together are
at most 1.5 before any conflict, and the target is lost. The mixed run
therefore preloads a working set that fits in the L2, sends requests at random
lines of it and probes at random lines of which a stated share is resident,
and keeps m below 0.1.

The testbench prints these figures, each on a ``FIGURE`` line.

=============================  ==========================  ==================================================
figure                         run                         bound and definition
=============================  ==========================  ==================================================
request_lookups_per_cycle      ``+test=requests``          at least 1.0, requests alone at one a cycle at
                                                           random lines of a preloaded working set
mixed_lookups_per_cycle        ``+test=workload``          at least 1.5, every message accepted at the
                                                           request input and the east input per cycle
mixed_miss_share               ``+test=workload``          m, printed beside the figure
mixed_victim_share             ``+test=workload``          v, printed beside the figure
mixed_fill_latency_cycles      ``+test=workload``          fill latency of the mesh stop model
request_latency_cycles         ``+test=latency``           at most 5, expected 4
snoop_latency_cycles           ``+test=latency``           at most 5, expected 4
mbist_cycles                   ``+test=mbist``             at most 6,000, from the start write to the status
                                                           read that sees done
=============================  ==========================  ==================================================

Clocks, resets and modes
------------------------

==============  =====================  ==================================================
clock           period                 domain
==============  =====================  ==================================================
``core_clk``    1.176 ns (850 MHz)     everything but the AHB-Lite slave
``hclk``        2.5 ns (400 MHz)       AHB-Lite slave, ``ID`` and ``CONFIG``
==============  =====================  ==================================================

The two clocks are asynchronous. Configuration crosses into the core domain
by a request and acknowledge handshake with held data, and register reads
and the BIST start and error clear commands cross the same way. Each crossing
goes through a handshake or a two-flop synchronizer behind its wrapper. All
flops reset synchronously, because the ASAP7 scan flops have no asynchronous
reset. ``core_rst_n`` passes a two-flop synchronizer on ``core_clk``, and
``test_mode`` selects the pin directly. ``hresetn`` is released synchronously
to ``hclk``, as AHB-Lite requires, and is the hclk logic's synchronous reset
without a synchronizer, so that the slave takes a transfer in the first cycle
after the release. The clock gate wrapper ORs the
synchronized reset into its enable, so that gated flops see their reset.

Core reset alone
^^^^^^^^^^^^^^^^

``core_rst_n`` may fall at any time. Once the synchronizer passes it, the core
domain is in reset, ``l1_req_ready``, ``l1_binv_valid``, ``ms_rsp_valid`` and
``ms_snp_credit`` are low, and ``l1_req_valid`` and ``ms_snp_valid`` are
ignored. The same reset clears the L1s' ports and this core's mesh stop port,
so both sides of the credit channel start from zero.

When the reset is released, the BIST controller writes the invalid word into
all 256 words of each macro, one address a cycle in all 16 macros at once.
Only after this sweep does the block return eight credits of each class, one a
cycle with ``ms_snp_status`` at zero, and raise ``l1_req_ready``. A reset in
mid-traffic therefore empties the tags, the back-pointers, the tracker and
the queues together, and nothing owed from before the reset is sent. A fill
that still arrives for an entry that is now free is dropped and counted in
``ERRORS``, and its credit returns.

While the core domain is in reset or sweeping, an AHB-Lite access to a
core-domain register completes with an ERROR response. ``ID`` and ``CONFIG``
answer as usual. ``CONFIG`` keeps its value, and the slave sends it to the core
domain again during the sweep, so the core leaves the sweep with the value
software last wrote. The counters, ``ERRORS`` and the BIST results are cleared.

AHB-Lite reset alone
^^^^^^^^^^^^^^^^^^^^

``hresetn`` alone resets the slave and ``CONFIG``. The slave leaves reset on
the first ``hclk`` edge that samples the pin high, and then sends the default
configuration to the core domain. The core domain
keeps running, and its counters and BIST status are kept. A BIST run in
progress carries on, because its start reached the core domain as a pulse.

Modes
^^^^^

=========  ==========================================  =========================================
mode       clocks                                      set by
=========  ==========================================  =========================================
func       ``core_clk`` 1.176 ns, ``hclk`` 2.5 ns      ``test_mode`` and ``scan_enable`` low
mbist      as func                                     each collar's select held high by case
                                                       analysis on its ``u_select_buf``
shift      both clock pins at 10 ns from one tester    ``test_mode`` and ``scan_enable`` high
           clock
=========  ==========================================  =========================================

Each mode has a constraint set. In mbist every collar selects the BIST
controller by case analysis on its own named, dont-touch select buffer
(``u_select_buf``), so the BIST paths through the collars into the macros are
timed at 850 MHz. The reset sweep runs on the same paths.

Test
----

MBIST
^^^^^

A BIST controller near the north edge runs March C- on all 16 macros in
parallel, with words of all zeros or all ones: up (w0), up (r0, w1), up (r1,
w0), down (r0, w1), down (r1, w0), up (r0). The tag and back-pointer macros
have the same depth, so one address sequence serves both. The run takes
10 × 256 = 2,560 operations, the scrub before it three cycles for each of the
256 sets, and with the synchronization of the start and the status read it
comes to about 3,350 core cycles against the 6,000-cycle boot budget.

Software starts the run by writing ``BIST_CTRL``. The start reaches the core
domain as a pulse, so a later ``hresetn`` cannot cut the run short. The start
closes admission to new L1 requests and probes but keeps evictions, fills and
replays moving until the tracker, the pipeline and the queues are empty. Only
then do the banks scrub their back-pointers: they read every set once and
back-invalidate each L1 copy that the back-pointers show, since the run ends
with all words at zero, which is the invalid encoding, and so also clears the
back-pointers. Only then does the controller take the macros. Pass, busy,
done, the fail flag of each macro and the cycle count are core-domain
registers.

Collars
^^^^^^^

Each macro has a collar with 2:1 muxes on address, enable, write enable and
write data, and a comparator on the read data with a sticky fail flag. The
collar registers the controller's signals (select, enable, write enable,
address, data, compare, expect and clear) next to its macro. The controller's
wires run to 16 macros spread over the die, and the select and data bit fan
out to every mux of a collar, so without these registers the select alone
missed the period by 479 ps at the first global placement (run record
*Collar select fan-out at the first global placement*). The BIST sequence is
one cycle later for it. The collar adds no register to the functional path. In scan mode (``test_mode``
high) the read data seen by the logic comes from a register that captures the
macro's inputs, so the logic on both sides of the macro is observed and
controlled by scan.

Scan
^^^^

Full scan uses eight chains, balanced within 10% of each other and stitched
in placement order. Where a chain passes from the ``hclk`` tree to the
``core_clk`` tree it goes through a lockup latch, because in shift both trees
hang off one tester clock with unbalanced insertion delays. The clock gates
are ICGs behind a wrapper with their test enable on ``scan_enable``, so gated
flops shift. There is a gate on each tracker entry and on each queue. The
gate of each collar's bypass register serves scan test alone, so both its
enable and its test enable are ``test_mode``.

Sizes and margins
-----------------

Macro area
^^^^^^^^^^

=====================  ============  ===========  =======  ==========
macro                  size (um)     area (um2)   count    total (um2)
=====================  ============  ===========  =======  ==========
``fakeram_256x128``    16.72 × 84    1,404.5      8        11,235.8
``fakeram7_256x32``    8.36 × 42     351.1        8        2,809.0
total                                                      14,044.8
=====================  ============  ===========  =======  ==========

Cells
^^^^^

The size target of 48,000 cells was first taken as synthesized logic cells,
buffers and ties aside. The sign-off's size check counts every standard cell
of the synthesized netlist, buffers and ties included and the macros left
out, and that is the count used from here on. Repair buffers of the later
stages come on top. Before the first synthesis we estimated the logic by
unit, with 32 tracker entries.

=========================================================  ======  =====  ===========
unit                                                       cells   flops  area (um2)
=========================================================  ======  =====  ===========
fill tracker, 32 entries at about 375 cells each           12,000  1,760  1,500
four bank pipelines, write queues and hazard compares      13,000  3,840  2,200
16 collars with comparators and scan bypass                5,800   1,300  850
queues, credits and admission                              5,000   1,800  950
BIST controller, AHB-Lite slave, counters, crossings       4,000   700    550
total                                                      39,800  9,400  6,000
=========================================================  ======  =====  ===========

A tracker entry is about 55 flops, two 38-bit address compares of about 50
cells each, and the load, read-out and control logic. The area counts each
flop as a scan flop (``SDFHx1``, 0.36 um2) and the other cells at an average
of 0.085 um2, between a ``NAND2xp5`` (0.058 um2) and an ``AO22x1``
(0.131 um2). That gives 3,400 um2 of flops and 2,600 um2 of other cells.

``TRACKER_ENTRIES`` is the sizing parameter, within 16 to 48 (entry numbers
fit in six bits). At the first synthesis we count the logic cells and set it
to bring the block nearest 48,000. By the table, 48 entries give about 45,800,
so the rule may well end at 48. If 48 entries still fall short, the planned
size is corrected to the measured count. Nothing is padded and no function is
cut. ``TRACKER_ENTRIES`` is set at the first synthesis and recorded, with the
measured cell count, in the runs table.

The estimate was low. The first synthesis had about 258 logic cells an
entry, and 4,100 fewer logic cells at 16 entries than at 32, so the rule sets
``TRACKER_ENTRIES`` to 16, its lower end, and the block stays above 48,000
(run record *Synthesis size and TRACKER_ENTRIES*). The bank pipelines carry
most of the excess: each holds the RD and DC copies of two tag words and two
back-pointer words, and a six-entry write queue of whole words with its
forwarding. The synthesized netlist of the frozen RTL has 69,971 cells by the
sign-off's count (8,105 of them buffers and one a tie cell), 46% over the
planned 48,000 and under the 96,000 of the specification's limits, whose size
check allows 1.5 times that figure.

Timing budgets
^^^^^^^^^^^^^^

Setup is signed off at SS (0.63 V, 100 C) with 35 ps of setup uncertainty and
5% OCV on cells and nets. The macros have a typical view only (0.7 V, 25 C),
so their delays carry a 10% derate instead, and any figure that rests on
them is an estimate. Their clock-to-output is 218 ps in the view and 240 ps
with the derate, and their input setup 50 ps and 55 ps.

One core cycle leaves 1176 − 35 = 1141 ps. The 5% late derate on the data
path leaves about 1141 / 1.05 ≈ 1,087 ps of underated delay per stage.

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - stage and path
     - estimate (underated unless marked)
     - derated
     - margin
   * - AR: head register to the far macro address
     - logic 300 ps, wire up to 120 ps, macro setup 50 ps (55 ps derated),
       an estimate
     - 496 ps
     - 645 ps
   * - RD: macro clock to the compare register
     - macro 218 ps (240 ps derated), bypass mux, compare and parity 300 ps,
       an estimate
     - 555 ps
     - 586 ps
   * - DC: decision to the output queue at the far edge
     - logic 350 ps, wire up to 135 ps
     - 509 ps
     - 632 ps

The logic figures include the flops' clock-to-output and setup. The margins
look wide, but the macro view is typical-only, the wire lengths come from the
floorplan and not from placement, and the collar muxes and the read-data
comparator land on the AR and RD paths. The tracker compare in AR
fans the request and probe heads out to every entry. If placed timing shows
otherwise, the fifth cycle of the latency budget is spent on a repeater
register between DC and OUT.

The ports leave this much of the cycle inside the block:

===============  ================  =================  ==========================================
ports            outside budget    inside (1141 ps)   stage
===============  ================  =================  ==========================================
west (``l1_*``)  470 ps            671 ps             pin to IN register, OUT register to pin
east (``ms_*``)  590 ps            551 ps             pin to IN register, OUT register to pin
AHB-Lite         1,250 ps          1,215 ps on hclk   slave registers
===============  ================  =================  ==========================================

Each input meets a register first and each output is driven from the head
register of its queue, so these paths are short wires near the edge. Flops
and clock buffers use LVT, logic LVT and RVT, and SLVT only where repair needs
it, with a project script holding SLVT to at most 25% of cells.

Floorplan
---------

The core area comes from 53% starting utilization of macros and cells. With
the cell estimate, (14,045 + 6,000) / 0.53 ≈ 37,820 um2 gave a core about
159 um wide and 238 um tall. The first synthesis replaced the estimate, and
the floorplan stage sizes the core from the synthesized cell area with the
same rule: (14,045 + 9,808) / 0.53 ≈ 45,000 um2, a core of 172.9 × 260.3 um
in a die of 175.0 × 262.4 um, which is the outline in the specification's
limits.

============================  ===========================================================
region                        contents
============================  ===========================================================
four corners                  bank 0 south-west, bank 1 south-east, bank 2 north-west,
                              bank 3 north-east
middle band (y 86 to 177)     request input and back-invalidate queue at the west, tracker
                              and arbiters in the centre, probe input and result queue at
                              the east
south centre column           DC logic and write queues of banks 0 and 1
north centre column           DC logic and write queues of banks 2 and 3, AHB-Lite slave,
                              BIST controller, counters and crossings
============================  ===========================================================

Each bank group places, from the die edge inward, the stacked pair of
back-pointer macros (2 × 42 um tall, as tall as a tag macro), then tag A, then
tag B. The two back-pointer macros stand 0.48 um (ten M4 tracks) apart,
because each has an M4 pin 48 nm from its edge, which breaks M4 spacing to an
abutting macro. After each macro a channel of 7 um holds its collar, compare logic and
RD registers, with a row halo of 1 um inside the group. That leaves 5 um of
rows. A tag collar with its compare logic is about 150 um2 of cells, which at
70% density over the 84 um height needs 150 / 0.7 / 84 ≈ 2.6 um of rows. A
group is then 8.36 + 7 + 16.72 + 7 + 16.72 + 7 = 62.8 um wide and 84 um tall.
In the final core of 172.9 × 260.3 um the centre column between the inner
tag macros is 61.3 um wide and the middle band between the groups is 91.3 um
tall (y 85.6 to 176.9 um), as the pin stage measures them.

The macro pins all lie on one edge, on M4, with the read data at the bottom,
the write data in the middle and address, enables and clock near the top.
Each macro faces the centre line with its address pins toward the middle
band:

======  ===========  =============
bank    corner       orientation
======  ===========  =============
0       south-west   MY
1       south-east   R0
2       north-west   R180
3       north-east   MX
======  ===========  =============

=========================================  =======  ============  ==================
ports                                      edge     layers        position
=========================================  =======  ============  ==================
``l1_*`` (108 pins)                        west     M4 and M6     middle band
``ms_*`` (112 pins)                        east     M4 and M6     middle band
AHB-Lite, clocks, resets, test (108 pins)  north    M5 and M7     centre column
``VDD``, ``VSS``                           top      M8            straps over the block
=========================================  =======  ============  ==================

The longest wires are the request from the middle of the west edge to the
back-pointer macro in the corner of bank 1 or 3 (about 150 um across and 80 um
up or down, so about 230 um), and the result from bank 0 or 2 to the east
edge, also about 230 um. They sit in separate stages, AR and DC
respectively. The macros block M1 to M4 only, so wires cross them on M5 to M7.
Signals use M1 to M7.

Power grid
----------

The grid has M1 and M2 rails on the rows, M5 straps running north to south,
M6 straps running east to west, M7 straps north to south and M8 straps east
to west. The M8 straps are the block's supply pins. Signals and clocks use
M1 to M7, so the chip grid reaches the pins from M9 without crossing any of
the block's wiring, and the hand-off abstract carries no obstruction on M8.
Over each macro, further M5 straps reach down to its M4 supply rails.

=====  ===========  ================  ================================================
layer  direction    width             pitch of one net
=====  ===========  ================  ================================================
M5     north-south  0.12 um           5.4 um (2.7 um over the macros)
M6     east-west    0.288 um          10.8 um
M7     north-south  0.544 um          5.4 um, VDD and VSS in pairs 0.6 um apart
M8     east-west    1.2 um            10.8 um, in pairs 0.6 um apart, the supply pins
=====  ===========  ================  ================================================

The grid is sized for the power of the workload run at sign-off of the
second release run (commit ``effd0c7``), 93.7 mW, which is 134 mA on each
net at the typical 0.7 V. The macros take 32 mW (3 mW per tag macro and
1 mW per back-pointer macro). The other 61.7 mW, 88 mA, is spread over the
30,900 um2 of core outside the macros, an average of 2.85 uA/um2. We take
three times that, 8.5 uA/um2, for rows packed with flops.

The limit is 3% per net, 21 mV, and the drops of the chip grid and of the
block add up. We keep the block's part under 1% (7 mV) and leave 2%
(14 mV) for the chip grid down to the M8 pins. The sign-off analysis feeds
the pins along their length, so the block's drop is that of the layers
below them. Up to M6 the grid is the one of the release runs, in which the
M6 straps were the pins, and there the sign-off of the second release run
measured at most 3.6 mV on VDD and 3.8 mV on VSS (0.52% and 0.54%) at this
power. The new layers add the following, where J is the current density,
p6 = 10.8 um, p7 = 5.4 um and p8 = 10.8 um are the pitches of one net, L
is the length of a strap end beyond the last strap of its net above it, and
r is a strap's resistance per length (0.38 ohm per square on M6, 0.40 on
M7 and 0.34 on M8, from the platform's extraction rules):

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - part
     - drop
     - average, 2.85 uA/um2
     - hot spot, 8.5 uA/um2
   * - M6 strap between M7 straps (1.32 ohm/um)
     - J · p6 · p7² · r / 8
     - 0.15 mV
     - 0.44 mV
   * - via from M6 to M7 (28 cuts, 0.29 ohm)
     - J · p6 · p7 · R
     - 0.05 mV
     - 0.15 mV
   * - M7 strap between M8 straps (0.74 ohm/um)
     - J · p7 · p8² · r / 8
     - 0.17 mV
     - 0.50 mV
   * - via from M7 to M8 (105 cuts, 0.08 ohm)
     - J · p7 · p8 · R
     - 0.01 mV
     - 0.04 mV
   * - total of the new layers
     -
     - 0.38 mV
     - 1.1 mV
   * - M7 strap end at the south and north core edges (L = 6.8 um)
     - J · p7 · L² · r / 2
     - 0.26 mV
     - 0.79 mV
   * - M6 strap end at the west and east core edges (L = 3.6 um)
     - J · p6 · L² · r / 2
     - 0.26 mV
     - 0.79 mV

In the middle of the block, with the measured 3.8 mV below M6, the drop
should stay under 4.9 mV, or 0.70%. At the core edges a strap end fed from
one side replaces the middle span of its row, so the worst case there is
3.8 + 0.79 + 0.15 + 0.79 + 0.04, about 5.6 mV or 0.80%. Both are inside the
block's 1%. At twice the M7 pitch the new layers would add 3.1 mV at the hot
spot and leave too little, so M7 stands at 5.4 um. The M7 and M8 straps go
in pairs, with the pairs placed so that the gaps to the two core edges are
about equal (1.9 um on M7, 3.8 and 5.0 um on M8 in the first closure
attempt's database), which keeps each net's strap ends to the lengths in
the table.

The via arrays between M6, M7 and M8 keep their cuts 78 nm apart. The
technology LEF asks for 46 nm between V7 cuts. It allows 34 nm between V6
cuts, but the DRC deck wants 45 nm, and the tool's own arrays use the
LEF's figure. Counting the spacing that a signal wire must keep from them,
the M7 straps block about a quarter of the M7 tracks, where the global route
of the release runs used 1.5% of M7 for signals. The M8 straps take 22% of
M8, which no block signal uses, and the M6 and M5 straps take about 8% and
9% of their tracks, as before. The straps end at the core's edge, 1.08 um
inside the die. The north pins reach 0.084 um into the die on M5 (the pin
placer put all 108 there in the release runs), so no strap comes near
them, and a pin above an M7 strap could step over it on M6 in that gap.

The chip grid lands on each M8 strap from M9. Between two landing points
X um apart, a strap (0.28 ohm/um at 1.2 um) loses J · p8 · X² · r / 8, and
beyond the last landing point a strap end of length L loses
J · p8 · L² · r / 2. At the hot spot of 8.5 uA/um2, landing points at most
20 um apart and at most 10 um from each end of a strap keep this under
1.3 mV of the chip's 14 mV. The block's sign-off feeds the pins along their
whole length, so this part shows in no block figure. Current density on the
straps is not judged by sign-off and is not checked here.

Clock tree
----------

Each clock has one register tree. ``core_clk`` enters at the middle of the
north edge and fans out over the whole block. Each macro's clock pin joins the
register tree of its bank's channel, not a separate macro tree, so the macro
and the RD registers that capture its data share their last branches. This
keeps the skew small on the RD path, which carries the macro's typical-only
clock-to-output. The macro clock pin is 25 fF, as much as about fifty flop
clock pins, so each macro is driven by a clock buffer next to it. The ICGs of
the tracker entries and queues sit inside the tree, near the flops they gate.

Every register hangs on a leaf net, below as many tree buffers as its peers
behind the same clock gate. The tree builder can leave a register on a branch
net between the buffers of a gated tree, one level above its peers and on a
long wire; the clock tree stage moves each such register to the leaf net below
that branch whose driver is nearest to it, before the macros join the tree.

``hclk`` has a small tree in the north centre column, for the AHB-Lite slave
and the hclk side of the crossings, behind a chain of LVT buffers at the
``hclk`` pin. In shift the tester drives both clock pins from one clock, so
the functional paths and the AHB-Lite outputs between the two trees are
timed as one domain, and a short ``hclk`` tree missed hold there by the
difference of the trees. The clock tree stage balances the mean of the
``hclk`` registers to that of the ``core_clk`` registers at SS on its own
estimate. The routed block's extraction then moves the two trees apart (in
the closure run it put ``hclk`` 51 ps after ``core_clk`` at SS), so the
timing ECO sets the chain length again on that extraction. It measures one
chain buffer's delay at SS and FF (about 19 and 10 ps) and takes the length
that gives the best hold slack over both corners on the paths between the
trees. A chain of small buffers scales more with the corner than the
``core_clk`` tree does, so the means cannot meet at both corners. The
lockup latch covers what is left of that difference inside a chain. In func
and mbist the clocks are asynchronous, the crossings are bounded without
clock latency and the AHB-Lite budgets count from the ``hclk`` mean, so the
chain moves no check there.

The ECO also sets the last margins, on the same extraction, since the
estimates of the earlier stages differ from it by tens of picoseconds. Setup
at SS is repaired to 6 ps by swapping cells on the failing paths for LVT and
then SLVT twins of the same outline, so no wire moves. Hold is repaired to
11 ps at SS and FF in every mode, by a buffer in front of each failing
endpoint (13 ps in the shift plan, whose buffers are timed without their
wires). The chip's flat timing reads hold inside a block a few picoseconds
worse than the block alone, because it sees both trees' derates and
parasitics at once, so the block keeps 8 ps at FF for it. The ECO's reroute
of its own buffers moves hold by a few picoseconds more (the rerun of the
first closure attempt aimed at 8 ps and signed off at 4.9 ps at FF), so the
ECO aims 3 ps above the 8 ps that is to stand.

The port budgets count from the mean clock arrival at the registers, so the
input and output registers on the three edges are kept near the mean
insertion delay of their tree.

The tree budget is the same for both clocks at both corners. The skew between
register clock pins of one tree is at most a tenth of the ``core_clk`` period
(117.6 ps), and the insertion delay at most half of it (588 ps). The 5% early
and late derates on the branches of a launch and a capture register that part
at the root then cost at most 60 ps. The own tree check holds the routed
block to this budget.
