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
the fabric reset that also resets the AHB-Lite master driving the block, so
that no transfer is presented while the slave is in reset. The core side keeps
running through it.

BIST
----

BIST clears all back-pointers, so software must start it only at boot or
after flushing both L1s. From the start write to the end of the run the block
looks up no new L1 request and no probe. Both are still taken into their input
queues while there is room or credit, and wait there for the end of the run. Until its tracker, pipeline and queues
are empty it keeps taking evictions and fills, and only then does the run
begin. The mesh stop must keep delivering fills while it waits for probe
credits.
Start, status and results are reached through the AHB-Lite registers
``BIST_CTRL``, ``STATUS``, ``BIST_FAIL`` and ``BIST_CYCLES``.

Clocks
------

===============  ===========  ===========================================================
pin              frequency    source
===============  ===========  ===========================================================
``core_clk``     850 MHz      the core clock, common to the L1s and the mesh stop port
``hclk``         400 MHz      the fabric clock, asynchronous to ``core_clk``
both, in shift   100 MHz      one tester clock driving both pins
===============  ===========  ===========================================================

The port budgets count from the mean arrival of each clock at the block's
registers, so the chip clock tree balances that point against the registers
of the L1s and the mesh stop. The hand-off Liberty carries the block's
insertion delay. The ``hclk`` registers sit behind a buffer chain that gives
them about the ``core_clk`` insertion delay, later at SS and earlier at FF,
since a chain of small buffers scales more with the corner than the
``core_clk`` tree does, so that one tester clock on both
pins shifts the block as one domain; the AHB-Lite side of the chip sees that
delay on ``hclk`` too. ``test_mode`` is static and set before the clocks start, and
``scan_enable`` is high only while shifting.

The neighbours have these shares of the cycle at the pins, and the block's
constraints drive each input from a ``BUFx4``-class cell and load each output
with a few femtofarads of gate and wire. The hand-off Liberty at SS and FF is
written without those drivers and with a 20 ps input slew in their place,
because a timing model counts a driving cell into every arc of its port. The
chip timing therefore adds its own drivers.

================================  ===================  ==============  ==============
ports                             clock                outside, max    outside, min
================================  ===================  ==============  ==============
``l1_*`` (west)                   ``core_clk``         470 ps          0 ps
``ms_*`` (east)                   ``core_clk``         590 ps          0 ps
``ahb_*`` (north)                 ``hclk``             1,250 ps        0 ps
================================  ===================  ==============  ==============

The same figures apply to the inputs and the outputs of each group.

Power
-----

``VDD`` and ``VSS`` are the block's M6 straps, promoted to pins. Each net has
one strap 0.288 um wide every 10.8 um, running east to west over the whole
block. The chip grid must land on each strap from above at least every 20 um.
Fed only at the block's west and east edges, the straps would lose about
12% of the supply across the block. The block routes signals up to M7, so the
sites where the chip's vias reach M6 must be agreed before the block is
routed.

The static drop limit of 3% per net is shared between the levels, because
their drops add. The block's grid is sized to take at most 1% from its M6 pins to
the cells and macros, which leaves 2% for the chip grid down to those pins.
We estimate the block's power at about 47 mW at 850 MHz (32 mW for the macros
and about 15 mW of logic), and its grid is sized for 62 mW. These figures
are estimates until the power analysis of the workload run replaces them.

Pins
----

=================================  =======  ============  ================================
ports                              edge     layers        position
=================================  =======  ============  ================================
``l1_*``                           west     M4 and M6     middle band, y about 84 to 154 um
``ms_*``                           east     M4 and M6     middle band, y about 84 to 154 um
``ahb_*``, clocks, resets, test    north    M5 and M7     middle of the edge
``VDD``, ``VSS``                   top      M6            straps across the block
=================================  =======  ============  ================================

The L1s should sit against the west edge and the mesh stop against the east
edge, facing the middle band, because the block's budgets leave the wire from
the neighbours to the pins on the neighbours' side. The core is about 159 um
wide and 238 um tall. The final outline comes from the first synthesis and
is given by the hand-off LEF.
