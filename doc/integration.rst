Synonym resolver integration notes
==================================

One synonym resolver sits in each core, between the core's L1 data and
instruction caches on the west and its mesh stop and L2 data array on the
east, with its AHB-Lite slave on the fabric to the north. It is handed over as
a flat hard block with GDS, LEF, Liberty, a netlist, SPEF and constraints for
each mode. The ports, encodings, outcomes and registers are specified in
*Synonym resolver interface*. This note collects what the neighbours and the
chip must do so that the block works as specified.

L1 caches
---------

The L1s send a request only on a miss or when they need ownership, and an L1
never has two requests outstanding to one line. The block relies on this in
its tracker, which holds one waiter and one replay per entry.

Back-invalidates must be accepted without waiting for any result or data. A
probe completes only when its back-invalidate has been accepted at the west
pins, and the data that an L1 waits for may itself wait at the home node for
that probe to complete.

A back-invalidate can reach an L1 before the data it has to cancel. For
example, L1-D misses on line X under synonym 2, the fill installs X, and a
probe-invalidate of X is looked up right behind it. The probe's
back-invalidate leaves the block four cycles later, while the line's data may
still be on its way from the L2 data array. An L1 with an outstanding miss to
the named line and synonym position must therefore record an arriving
back-invalidate, discard the data that arrives for that miss, and request the
line again. The message model checks the protocol with this rule.

A back-invalidate names both L1s in one message. Each L1 acts only when its
present bit is set, on the synonym position given for it. An invalidate
removes the line and a downgrade makes it read-only.

Mesh stop
---------

The mesh stop sends probes (class 0) and evictions and fills (class 1) on the
east input, one message a cycle, and only while it holds a credit of that
message's class. These are its duties:

* Start from zero credits after ``core_rst_n``. The first eight credits of
  each class after the reset sweep are the initial grant and carry no
  completion. Each later class 0 credit is the completion of the oldest
  outstanding probe.
* Read ``ms_snp_status`` in the cycle of each probe's class 0 credit. Hit,
  way and the state before the probe tell the mesh stop which L2 way holds the
  line and whether it must supply or write back modified data.
* Send fills without waiting for probe completions. Class 1 does not wait
  behind class 0 in the block. While a BIST start waits for the tracker to
  empty, probes are held and only the outstanding fills can empty it, so a
  mesh stop that held fills back until probes completed would hang.
* Evict a valid victim before filling its way. The eviction and then the fill
  go on class 1, in that order.
* Name the tracker entry from the miss result in the fill. The entry number
  is carried in the way field (entry bits [5:3]) and the state field (entry
  bits [2:0]) of the miss or merged result. Each miss result asks for one fill
  of its entry, including a repeated miss from a replay. A merged result asks
  for none.
* Treat a miss result for a read for ownership as a request for an owned copy,
  also when the line was in the L2 as shared. The block has already
  invalidated that way and the L1 copies.
* Accept results when it can. ``ms_rsp_ready`` may stay low for a long time,
  and probes keep completing meanwhile, but requests stop once the result
  queue is full.

Resets
------

``core_rst_n`` is the reset of the whole core's cache side. It must also reset
the L1s' request and back-invalidate ports and this core's port of the mesh
stop together with the block, because the block empties its tags,
back-pointers, tracker and queues and sends nothing that was owed before the
reset. On the other side of the ports this means:

* The L1s must hold no line afterwards, since no back-pointer survives.
* The L1s and the mesh stop forget all outstanding requests, results,
  back-invalidates and credits.
* The mesh stop starts from zero credits and waits for the initial grant.

A core reset therefore discards the contents of this core's L1s and L2. It may
be asserted at power-up, or for a core that the chip has first taken out of
the coherence domain. ``core_rst_n`` may fall asynchronously. It is
synchronized inside the block, and the block takes no request or message
until its 256-cycle sweep after the release is done.

``hresetn`` resets only the AHB-Lite slave and ``CONFIG``. It should come from
the fabric reset that also resets the AHB-Lite master driving the block. The
slave takes the pin as its synchronous reset and takes a transfer in the first
cycle after the release. The core side keeps running through it. Each reset
pin must stay low for at least two rising edges of its own clock, with that
clock running, as the interface's Reset section gives.

BIST
----

From the start write to the end of the run the block looks up no new L1
request and no probe. Both are still taken into their input queues while
there is room or credit, and wait there for the end of the run. Until its
tracker, pipeline and queues are empty it keeps taking evictions and fills,
so misses, merged reads and parked requests outstanding at the start finish
in this drain. Since the run clears every back-pointer, the block then sends
a back-invalidate (kind invalidate) for each line that an L1 holds by its
back-pointers, whenever its fill or hit was looked up, and only then runs
March C- (interface, BIST). An L1 therefore loses every line at a run and
asks again afterwards. The run leaves every L2 tag invalid, and the block
sends nothing for the L2's lines. The mesh stop must keep delivering fills
while it waits for probe credits, and the L1s must take back-invalidates.
Start, status and results are reached through the AHB-Lite registers
``BIST_CTRL``, ``STATUS``, ``BIST_FAIL`` and ``BIST_CYCLES``. On an idle
block a run takes 3,332 ``core_clk`` cycles by ``BIST_CYCLES`` and 3,352 from
the start write to the ``STATUS`` read that sees done (bench run
``test=mbist``); each further L1 copy in one set of one bank adds a cycle
(MBIST, Run length).

Clocks
------

===============  ===========  ===========================================================
pin              frequency    source
===============  ===========  ===========================================================
``core_clk``     850 MHz      the core clock, common to the L1s and the mesh stop port
``hclk``         400 MHz      the fabric clock, asynchronous to ``core_clk``
both, in shift   100 MHz      one tester clock driving both pins
===============  ===========  ===========================================================

``hclk`` may run slower than 400 MHz, at any phase to ``core_clk``, and may
stop once ``hresetn`` has been low for four of its rising edges before
``core_rst_n`` rises; the interface's Reset section gives these limits.

The port budgets count from the mean arrival of each clock at the block's
registers, so the chip clock tree balances that point against the registers
of the L1s and the mesh stop. The hand-off Liberty carries the insertion
delay of its own arcs. The mean register arrivals below come from the
sign-off of the layout run of commit ``deec2c1`` (run record *Layout run of
deec2c1*); the release database has not been built. The second release
run's figures, of older RTL, are given for comparison.

.. list-table:: Mean register clock arrival (ps)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``, layout run of ``deec2c1``, sign-off
     - 410.6
     - 309.6
     - 254.4
   * - ``hclk``, layout run of ``deec2c1``, sign-off
     - 417.8
     - 307.8
     - 244.5
   * - ``core_clk``, second release run, sign-off
     - 386.4
     - 293.3
     - 242.4
   * - ``hclk``, second release run, sign-off
     - 383.1
     - 278.7
     - 217.2

The ``hclk`` registers sit behind a buffer chain at the ``hclk`` pin, whose
length the timing ECO sets on the routed block's extraction for the best
hold between the two trees in shift, when one tester clock drives both pins.
A chain of small buffers scales more with the corner than the ``core_clk``
tree, so the two means cannot meet at every corner. The AHB-Lite side of the
chip sees that delay on ``hclk``. ``test_mode`` is static and set before the
clocks start, and ``scan_enable`` is high only while shifting.

Port budgets
------------

The neighbours have these shares of the cycle at the pins, and the block's
constraints drive each input from a ``BUFx4``-class cell and load each output
with 5 fF of gate and wire. The hand-off Liberty at SS and FF is written
without those drivers and with a 20 ps input slew in their place, because a
timing model counts a driving cell into every arc of its port. The chip
timing therefore adds its own drivers. The flow's timing ECO aims hold at
SS and FF at 11 ps in every mode so that 8 ps stands after its reroute
(+9.1 ps at FF in func and mbist and +9.0 ps in shift in the closure run),
which leaves room for the few picoseconds by which flat timing of the chip
reads a block's hold worse.

================================  ===================  ==============  ==============
ports                             clock                outside, max    outside, min
================================  ===================  ==============  ==============
``l1_*`` (west)                   ``core_clk``         470 ps          0 ps
``ms_*`` (east)                   ``core_clk``         590 ps          0 ps
``ahb_*`` (north)                 ``hclk``             1,250 ps        0 ps
================================  ===================  ==============  ==============

The same figures apply to the inputs and the outputs of each group.

Outline and pins
----------------

The die is 175.014 × 262.440 um with the core 1.08 um inside it on every
side. The L1s should sit against the west edge and the mesh stop against the
east edge, facing the middle band, because the block's budgets leave the
wire from the neighbours to the pins on the neighbours' side. The table is
written by ``make pin-table`` from the global route database of the first
closure attempt (commit ``549d313``), whose signal pins are placed as in
the release runs. Positions are in um from the die's south-west corner.

=================================  ===============  =====  ======  =====================
ports                              edge             pins   layer   position
=================================  ===============  =====  ======  =====================
``l1_*``                           west             108    M4      y 126.7 to 176.8
``ms_*``                           east             112    M4      y 85.6 to 136.5
``ahb_*``                          north            86     M5      x 84.1 to 118.1
``scan_in``, ``scan_out``          north            16     M5      x 84.9 to 115.3
``scan_enable``                    north            1      M5      in the same range
clocks, resets, ``test_mode``      north            5      M5      x 86.1 to 115.4
``VDD``, ``VSS``                   over the block   24     M8      y 4.9 to 256.3
=================================  ===============  =====  ======  =====================

The pin placer may use M6 on the west and east edges and M7 on the north
edge, and put every pin on M4 or M5 in these runs.

Power
-----

``VDD`` and ``VSS`` are the block's M8 straps, 1.2 um wide, running east to
west over the whole block in pairs, one strap of each net every 10.8 um
(24 of each net, ``VSS`` first from y = 4.9 um and ``VDD`` last up to
y = 256.3 um). The block uses M1 to M7 for signals and clocks, and the abstract
blocks only those layers, so the chip grid reaches the straps from M9
anywhere along their length without crossing any of the block's wiring. The
chip must land on each strap at most every 20 um, and at most 10 um from each
end of a strap. Beyond that, a strap loses more than 1.3 mV of the chip's
share at the block's densest rows.

The static drop limit of 3% per net is shared between the levels, because
their drops add. The block's grid is sized to take at most 1% from its M8
pins to the cells and macros (plan, section *Power grid*), which leaves 2%
for the chip grid down to the pins. The workload draws 93.7 mW at 850 MHz at
the typical corner (sign-off of the second release run). With the pins fed
along their length, the plan estimates the block's static drop at 0.80% at
most. The sign-off of the layout run of commit ``8954192`` (at commit
``85c5361``) measured 0.72% on ``VDD`` and 0.68% on ``VSS`` (5.07 mV at
worst) with the M8 straps as the pins, at 94.03 mW. The macros' power is taken as 3 mW for each tag macro and
1 mW for each back-pointer macro, since their views give none, so the power
and drop are estimates.

Hand-off views
--------------

The block is handed over as the views below. ``make handoff`` writes all of
them from the final database into ``build/flow/handoff/``, each tool-written
view in an OpenROAD session of its own, and then reads them back in fresh
sessions (``make handoff-check``). No view names a file or folder of the build
machine, and the check fails if one does.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - ``synonym_resolver.gds``
     - a copy of the final stage's GDS (the DEF's wiring with the kit's cell
       layouts merged in)
   * - netlist
     - ``synonym_resolver.v``
     - a copy of the final stage's Verilog, without taps, filler and decap
   * - abstract
     - ``synonym_resolver.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with any M8 obstruction
       taken out (see below)
   * - timing at SS and FF
     - ``synonym_resolver_slow.lib``, ``synonym_resolver_fast.lib``
     - ``write_timing_model`` in the ``func`` mode, one session per corner
   * - parasitics at SS and FF
     - ``synonym_resolver_slow.spef``, ``synonym_resolver_fast.spef``
     - the final stage's extraction, the same file under both names
   * - constraints
     - ``synonym_resolver_func.sdc``, ``synonym_resolver_mbist.sdc``,
       ``synonym_resolver_shift.sdc``
     - ``write_sdc`` after reading the mode's constraints with the clock tree
       built, one session per mode
   * - scan description
     - ``synonym_resolver_scan.txt``
     - the chains traced in the database (see *Scan chains*)

The figures in this section come from ``make handoff`` on the final database
of the second release run (commit ``effd0c7``, run record *Second release
run: make signoff in one invocation*), unless another source is named.

Abstract
~~~~~~~~

The abstract is 175.014 um by 262.440 um, with 328 signal pins and the
supply pins ``VDD`` and ``VSS`` (25 M6 straps each in that database). Signals
are routed on M1 to M7, so the abstract blocks those layers over the whole
block. When the supply pins move to M8 straps, the obstruction that the tool
draws on M8 would cover them. The hand-off step therefore checks in the
database that no signal or clock net has a wire or via on M8 or above, and
only then takes the M8 obstruction out, so the chip grid can land on the M8
straps anywhere along their length. In that database there was no M8
obstruction to take out.

Liberty
~~~~~~~

The Liberty files model the ``func`` mode at SS (0.63 V, 100 C) and FF
(0.77 V, 0 C), in ps and fF, and carry the block's clock insertion delay.
They are written without the port drivers of the block's constraints and
with a 20 ps input slew in their place, because a timing model counts a
driving cell into every arc of its port. ``scan_enable`` and ``test_mode``
are constant in ``func``, so they have a pin capacitance and no arcs, and
shift timing is in no Liberty file. Each corner is written in a session of
its own, since with both corners loaded the fast view took the slow
clock-to-output delays and would hide hold misses at the top.

.. list-table:: Clock insertion delay in the Liberty files (ps, rise / fall)
   :header-rows: 1

   * - clock
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``core_clk``
     - 289 / 308
     - 404 / 437
     - 199 / 212
     - 264 / 278
   * - ``hclk``
     - 372 / 415
     - 391 / 431
     - 213 / 220
     - 223 / 231

Parasitics
~~~~~~~~~~

The kit's extraction rules hold a single model (``DensityModel 0``), which
the final stage extracts with as the typical corner. Both SPEF files are
therefore that one typical extraction of 77,222 nets (the final stage's log of
that run), copied under the two corner names. No corner scaling has been
applied, so the FF file does not show the smaller wire resistance and
capacitance of a fast corner, and the SS file not the larger ones of a slow
corner.

Constraints
~~~~~~~~~~~

Each mode's SDC is written by the tool after reading the block's own
constraints with the clock tree built. It keeps their port drivers and loads
(a ``BUFx4_ASAP7_75t_R`` on every input and 5 fF on every output). The port budgets count from one register's clock pin
(``-reference_pin``), the one nearest the mean clock arrival at both corners
with the final parasitics. In ``func`` and ``mbist`` these are
``u_core.g_bank[1].u_bank.dc_tag[167]$_DFF_P_/CLK`` for ``core_clk`` and
``u_register_cdc.src_response[17]$_DFFE_PP_/CLK`` for ``hclk``, and in
``shift`` ``u_core.g_bank[2].u_bank.rd_lookup[12]$_DFF_P_/CLK``. The derates
on the two SRAMs appear twice in each file, once for each corner's copy of
their Liberty, which does no harm.

Read-back
~~~~~~~~~

``make handoff-check`` reads the views back in fresh sessions:

* The kit's technology and cell LEF, the abstract and one Liberty file are
  linked under a wrapper netlist that instantiates the block once, at each
  corner. The abstract's and the Liberty's pins must match the netlist's 328
  ports exactly, every pin must reach its wrapper port, and the link must end
  without a warning or error. The pin sets are compared explicitly, because
  ``link_design`` drops a connection to a pin that the abstract lacks without
  a word.
* Each mode's SDC is read in ``sta`` against the hand-off netlist and the
  kit's SS Liberty, and must not raise any warning (such as "not found"). In
  ``func``, the SS SPEF is read as well. It leaves 1,288 drivers without
  parasitics, none of which has a load (1,247 dummy loads of the clock tree
  and 41 unused inputs), and the worst slack at SS is +2.6 ps for setup and
  +13.7 ps for hold.
* The GDS must hold one top cell, ``synonym_resolver``, of the abstract's
  size, and the scan description must list every scan flop of the netlist
  under the netlist's names.

A damaged copy of the views fails the check (``make handoff-bad``): a pin
dropped from the abstract or from the slow Liberty, a build path written into
a view, and a constraint on a pin that does not exist.

Scan chains
-----------

Every flop of the block is a scan flop on one of eight chains, and the SRAM
macros are on none. The scan description (``synonym_resolver_scan.txt``)
gives test generation the control ports, the shift clocking and every chain
from ``scan_in`` to ``scan_out``. Its record format is given in *Synonym
resolver scan*, section *Scan description*. ``make handoff`` traces the chains
in the final database through buffers and inverters to the ``SI`` pins, the
lockup latch and the ``scan_out`` ports. It fails if a chain cannot be
followed end to end, if a scan flop is left off the chains, or if the order
differs from the flow's chain report.

The figures in this section come from the scan description that
``make handoff`` wrote from the final database of the second release run
(commit ``effd0c7``), whose chain order matched the flow's chain report.

Shift
~~~~~

A pattern is shifted with one tester clock on both clock pins. The values
below are those of the ``shift`` mode's constraints as the tool reads them.
With their constants propagated through the final database, all 12,089
``SE`` pins are high.

.. list-table::
   :header-rows: 1

   * - port
     - in shift
     - note
   * - ``scan_enable``
     - 1
     - every flop takes its ``SI`` input
   * - ``test_mode``
     - 1
     - held for the whole shift
   * - ``core_clk``, ``hclk``
     - pulsed together
     - one tester clock (``test_clk``) on both pins, 10,000 ps period
   * - ``scan_in[7:0]``
     - data in
     - one bit per chain and clock
   * - ``scan_out[7:0]``
     - data out
     - one bit per chain and clock

Both clock pins must be driven by the same tester clock, because the
``hclk`` and ``core_clk`` flops shift as one domain. Every flop takes its bit
on the rising edge at its clock pin, since no clock path in the block
inverts.

Chains
~~~~~~

ASAP7's scan flop has only an inverted output, so each flop passes on the
complement of the bit it took, and the lockup latch passes it unchanged. A
bit that enters ``scan_in[i]`` leaves ``scan_out[i]`` after as many clocks as
the chain has flops, inverted when that number is odd. The description marks
this on every cell with an ``inverted`` field, which alternates along the
chain, and on every chain as a whole.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
     - hclk flops
     - lockup latch
     - at scan_out
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,511
     - 0
     - none
     - inverted
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,511
     - 0
     - none
     - inverted
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 1,511
     - 0
     - none
     - inverted
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 1,511
     - 0
     - none
     - inverted
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 1,511
     - 106 (positions 0 to 105)
     - ``scan_lockup_latch_4`` (``DLLx1``, on ``hclk``, open while it is low),
       between positions 105 and 106
     - inverted
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 1,511
     - 0
     - none
     - inverted
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 1,511
     - 0
     - none
     - inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,512
     - 0
     - none
     - true

The chains hold 12,089 flops and one latch. The ``hclk`` flops open chain 4.
The latch is closed while ``hclk`` is high, so a bit that the last ``hclk``
flop launches on a rising edge reaches the first ``core_clk`` flop only after
the falling edge, and a ``core_clk`` edge that arrives late still takes the
previous bit. Every chain ends on a ``core_clk`` flop. The latch adds no clock to its chain, so the length
of chain 4 is its flop count.

Estimates
---------

The SRAM macros have only a typical timing view, which both corners read
with a derate of 10% in their place, and no power view. Every figure that
rests on them is an estimate: setup and hold on the paths into and out of
the macros, the clock insertion at the macro pins, the block's power and its
static drop.
