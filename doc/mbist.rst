Synonym resolver MBIST
======================

The 16 SRAM macros of the block are tested by one March C- controller
(``u_mbist``) in the ``core_clk`` domain. Each bank has two tag macros
(``fakeram_256x128``, 256 words of 128 bits) and two back-pointer macros
(``fakeram7_256x32``, 256 words of 32 bits). Because all 16 have 256 words,
the controller runs them in parallel with a single address sequence. Every macro
sits behind its own collar (``mbist_collar``), which switches the macro
between the bank pipeline and the controller, compares the read data and keeps
a sticky fail flag. The same controller also writes zeros into all words
after each core reset, and before each run it has the banks scrub their
back-pointers (see *Start and drain*). Software starts a run and reads its result through the
AHB-Lite registers given in *Synonym resolver interface*, section *AHB-Lite
registers*.

The controller sends one set of signals to all collars: select, enable, write
enable, an 8-bit address, one data bit, compare, expect and clear. Each collar
registers them next to its macro, and the macros follow the controller by one
cycle. The data bit is copied into all bits of the word, which gives the two
solid backgrounds, all zeros and all ones.

March C- sequence
-----------------

=======  =========  ============  ===========  ==========  ==========
element  addresses  operations    write data   read value  operations
=======  =========  ============  ===========  ==========  ==========
M0       up         w0            all zeros                256
M1       up         r0, w1        all ones     all zeros   512
M2       up         r1, w0        all zeros    all ones    512
M3       down       r0, w1        all ones     all zeros   512
M4       down       r1, w0        all zeros    all ones    512
M5       up         r0                         all zeros   256
total                                                      2,560
=======  =========  ============  ===========  ==========  ==========

Up runs the 8-bit address from 0 to 255 and down from 255 to 0, and each
element sweeps all 256 words once. The controller issues one operation a cycle
and never idles inside the run. In M1 to M4 the read and the write of an
address take two consecutive cycles before the address steps. The next
address, element and operation are decided in the same cycle, and each element
starts in the cycle after the last operation of the one before. The run is
therefore 10 × 256 = 2,560 operations in 2,560 cycles. It ends with all words
at zero, which is the invalid encoding of both macro kinds.

The collar registers a read at the end of the cycle in which the controller
issues it, the macro reads in the next cycle, and the compare updates the fail
flag at the end of the cycle after that. One differing bit anywhere in the
word is enough to set the flag.

Reset sweep
^^^^^^^^^^^

Out of core reset the controller owns the macros and writes zero into
addresses 0 to 255, one address a cycle in all 16 macros at once. The collars
write the last word in the cycle after the controller lets go, and
``sweep_done`` rises one cycle later. It is ``STATUS[0]``, and the slave passes
core-domain register accesses only while it is high. The ports open after it
as given in *Synonym resolver interface*, section *Reset*. During core reset
itself each collar selects the controller with the macro enable low, so the
macros stay idle.

Run length
----------

``BIST_CYCLES`` counts the core cycles during which the controller holds the
block, from the cycle after the start pulse to the cycle that latches the
result. On an idle block the count is:

=========  ======  =====================================================================
phase      cycles  why
=========  ======  =====================================================================
drain      1       the pipeline is already idle, so the scrub starts at once
scrub      768     three cycles a set for the 256 sets: the banks read the set in the
                   first, select in the second, and report the set done from a register in
                   the third, in which the controller steps
March      2,560   one operation a cycle
settle     3       the last read is compared at the end of the second cycle, and the flags
                   are latched at the end of the third
total      3,332   ``BIST_CYCLES`` = 0x0D04
=========  ======  =====================================================================

A bank sends one scrub back-invalidate a cycle. In a set where a bank holds
L1 copies in n ways, the set takes n − 1 cycles more, counted for the bank
with the most, and each cycle waits while the back-invalidate queue has fewer
than four free slots. A drain with outstanding misses takes as long as their
fills take to arrive.

The bench run ``+test=mbist`` (seed 1) prints ``BIST_CYCLES 3332`` and the
figure ``mbist_cycles 3352`` (bench check of the sign-off at commit ``8954192``). The
figure is taken by the testbench from the end of the ``BIST_CTRL`` write on
AHB-Lite to the end of the ``STATUS`` read that sees done, so its 20 cycles
over ``BIST_CYCLES`` are the start's crossing before the write completes, the
wait from done to the ``STATUS`` read that samples it in the core domain, and
that read's return. They depend on the phase between ``hclk`` and
``core_clk`` and on where the polling loop stands when done rises, so the
figure can differ by up to about one poll period (31 or 32 core cycles)
between runs, while ``BIST_CYCLES`` stays at 3,332.

Collar
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 20 26

   * - mode
     - address, enable, write enable
     - write data
     - read data seen by the logic
     - compare and fail flag
   * - functional (select low)
     - bank pipeline, not registered
     - bank pipeline
     - macro output
     - no compare, the flag holds
   * - BIST (select high)
     - collar registers of the controller's signals
     - the data bit on all bits
     - macro output, ignored by the banks
     - each read against the expect bit on all bits, a mismatch sets the flag
   * - scan (``test_mode`` high)
     - as the select register chooses
     - as the select register chooses
     - bypass register
     - works on the bypass register, the flag is an ordinary scan flop

The fail flag is cleared by a core reset and by the clear that each start
sends. The banks stop granting lookups and draining their write queues on
``bist_active``. It is the controller's select one cycle late and changes in
the same cycle as the collars' select registers.

In scan test the bypass register captures the macro's write data with
address, enable and write enable folded into its low ten bits. Each macro
input thus reaches one scan flop. Scan then observes the logic in front of the
macro and controls the logic behind it. The clock gate of the register takes
``test_mode`` on its enable and on its test enable, because the macro ports
carry no scan enable.

In the mbist constraint mode each collar's select buffer (``u_select_buf``)
is held high by case analysis, and the paths from the collar registers into
the macros are timed at 850 MHz. The reset sweep uses the same paths.

Start and drain
---------------

A write to ``BIST_CTRL`` with bit 0 set reaches the core domain as a
one-cycle start. An idle controller takes it, raises the hold (``STATUS``
busy), sends clear to the collars and clears done, pass, ``BIST_FAIL`` and
``BIST_CYCLES``. A start that arrives while a run is in progress is ignored.

The hold closes admission to new request and probe lookups. Evictions, fills
and replays are still admitted to let outstanding misses finish. The
controller then waits until the core reports its pipeline idle for a whole
cycle, which requires all of the following:

* no lookup in RD or DC and an empty write queue in each of the four banks
* an empty replacement queue and no lookup granted in that cycle
* no tracker entry in use
* empty result and back-invalidate queues

The wait has no time-out. The mesh stop must deliver the fill for each
outstanding miss, and results and back-invalidates must be accepted at the
pins. From then on the banks grant nothing until the run ends.

Since the run clears every back-pointer, the banks then scrub them. The
controller steps one set address through 0 to 255, and all four banks read
their four macros at it through their functional ports, with the collars
still on the bank side. In the cycle after the read, each bank finds the ways
whose back-pointers show an L1 copy (a pointer or tag way with bad parity
reads as not present) and takes the lowest one not yet sent, if the
back-invalidate queue has a free slot for each bank. The banks read the same
set again in every cycle until the step. In the cycle after it takes a way, a
bank back-invalidates that way's copies, with the line from the way's tag,
the set and the bank, and each L1 at the synonym it holds; a way whose tag
has bad parity sends nothing and gives its slot back. Each bank reports, from
a register, a cycle after it has taken its last way of the set, and the
controller steps to the next set once all four have reported. After the last
set it takes the macros for the March. Each scrub
back-invalidate takes its queue slot like a grant, so the queue never
overflows. A copy that a fill or replay delivered in the drain, or one that
was delivered before the start, is back-invalidated by the scrub, whenever
its lookup fell.

When the flags are latched at the end of the run, the hold drops in the same
cycle as done is set and admission reopens. Requests and probes waiting in
their input queues stay there until then, and are looked up against the
cleared arrays afterwards.

Registers
---------

Each core-domain access crosses to ``core_clk`` by handshake and takes
several ``hclk`` wait states. The start write completes only after the core
has taken the start, and a ``STATUS`` read issued after it cannot see the done
bit of an earlier run.

====  ======  =========  ===============  ================================================
step  access  offset     register         bits and values
====  ======  =========  ===============  ================================================
1     read    0x008      ``STATUS``       optional, OKAY with [0] ready at 1 and [1] busy at 0
2     write   0x020      ``BIST_CTRL``    0x0000_0001, [0] starts the run
3     read    0x008      ``STATUS``       repeated until [2] done is 1, reads 0x0000_0003
                                          (ready, busy) during a run on an idle block
4     read    0x008      ``STATUS``       the read that sees done, 0x0000_000D (ready,
                                          done, pass) or 0x0000_0005 (ready, done)
5     read    0x024      ``BIST_FAIL``    [15:0] one fail flag per macro, zero on a pass
6     read    0x028      ``BIST_CYCLES``  [15:0] run length in core cycles, saturating
                                          at 0xFFFF
====  ======  =========  ===============  ================================================

The bench run ``+test=mbist`` made this sequence on an idle block:

.. code-block:: text

   write  0x020  0x0000_0001   start
   read   0x008  0x0000_0003   ready, busy (repeated while the run lasts)
   read   0x008  0x0000_000D   ready, done, pass
   read   0x024  0x0000_0000   no macro failed
   read   0x028  0x0000_0D04   3,332 cycles

The results stay until the next start or core reset.

Resets during a run
-------------------

A core reset stops the run at once. The controller returns to the reset sweep,
and the arrays end up all zeros rather than holding March patterns. Done, pass,
``BIST_FAIL``, ``BIST_CYCLES`` and the collar flags are cleared, and after the
sweep ``STATUS`` reads 0x0000_0001. Core-domain accesses during the reset and
the sweep end with an ERROR response, and so does a start write that is still
crossing when the reset arrives. The run must then be started again.

``hresetn`` does not stop a run, because the start reached the core domain as
a pulse. The slave and ``CONFIG`` are reset, a transfer in progress is lost,
and the core's copy of ``CONFIG`` receives the default. Busy, done, pass and
the results are kept in the core domain, and polling can resume. A start
write cut short by ``hresetn`` may or may not have reached the core. In that
case it is simplest to wait until busy is low and start again.

A failing macro
---------------

A failing macro gives done with pass low (``STATUS`` 0x0000_0005) and its bit
set in ``BIST_FAIL``. The bit index is ``4*bank + k`` with ``k`` = 0 tag A,
1 tag B, 2 back-pointer D and 3 back-pointer I, the instances
``u_bank<bank>_tag_a``, ``_tag_b``, ``_bp_d`` and ``_bp_i``. A fault in the
back-pointer I macro of bank 2, for example, reads 0x0000_0800. The flag
records only that some read of that macro differed in at least one bit, with
no address or bit position. The run always goes to the end, which keeps
``BIST_CYCLES`` the same as for a pass with the same L1 copies, and the
failing macro's words need not be zero afterwards.

The bench run ``test=mbist`` checks both sides of this. During the first run
on an idle block, every macro model compares its pins, cycle by cycle from
the first write on (the scrub before it only reads), with the March C- table
above (enable, write enable, address, and the data of each write), and the
run fails at the first operation that differs. Two more runs
at the end of the case each hold one bit of one word at a fixed value in one
macro model: bit 77 of word 0x5A stuck at 0 in ``u_bank1_tag_b`` must give
``BIST_FAIL`` 0x0000_0020, and bit 30 of word 0xC3 stuck at 1 in
``u_bank2_bp_i`` must give 0x0000_0800, each with ``STATUS`` reading done
without pass and ``BIST_CYCLES`` as for a passing run on an idle block plus
one cycle for each further L1 copy in one set of one bank, which the
reference model counts (the first of the two runs starts with two copies in
one set of bank 2, and takes 3,333 cycles).

A gate-level simulation of MBIST needs the project's own macro models, which
the sign-off configuration names. The kit's behavioural model ORs a write
into the old word, and with it all macros are expected to fail.
