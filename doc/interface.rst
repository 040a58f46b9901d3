Synonym resolver interface
==========================

The block sits between the core's two L1 caches on the west and its mesh stop
and L2 data array on the east. Every port below is synchronous to
``core_clk`` except the AHB-Lite slave, which runs on ``hclk``. Bit 0 is the
least significant bit of every field.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, active low, asynchronous assertion is allowed
   * - ``hclk``
     - in
     - 1
     - fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - AHB-Lite domain reset, active low
   * - ``l1_req_valid``, ``l1_req_ready``
     - in, out
     - 1, 1
     - L1 request handshake
   * - ``l1_req_data``
     - in
     - 56
     - L1 request, see `L1 request`_
   * - ``l1_binv_valid``, ``l1_binv_ready``
     - out, in
     - 1, 1
     - back-invalidate handshake
   * - ``l1_binv_data``
     - out
     - 48
     - back-invalidate, see `Back-invalidate`_
   * - ``ms_snp_valid``
     - in
     - 1
     - east input message valid, one message a cycle at most
   * - ``ms_snp_data``
     - in
     - 52
     - probe, eviction or fill, see `East input`_
   * - ``ms_snp_credit``
     - out
     - 2
     - one credit returned for class 0 (bit 0) or class 1 (bit 1) in each
       cycle that the bit is high
   * - ``ms_snp_status``
     - out
     - 7
     - probe outcome, valid in a cycle where ``ms_snp_credit[0]`` returns the
       credit of a completed probe, zero otherwise
   * - ``ms_rsp_valid``, ``ms_rsp_ready``
     - out, in
     - 1, 1
     - result handshake
   * - ``ms_rsp_data``
     - out
     - 48
     - result, see `Result`_
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - scan test; resets come straight from their pins and each macro is
       bypassed
   * - ``scan_enable``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

A valid/ready transfer takes place at a rising edge of ``core_clk`` where both
are high. Once ``l1_binv_valid`` or ``ms_rsp_valid`` is high it stays high
with the same data until the transfer. ``l1_req_ready`` does not depend
combinationally on ``l1_req_valid``.

Addresses
---------

Physical addresses are 44 bits and a line is 64 bytes, so a line address is
PA[43:6], 38 bits. The L2 has four banks of 256 sets of eight ways.

.. list-table::
   :header-rows: 1

   * - field
     - line address bits
     - PA bits
   * - bank
     - [1:0]
     - [7:6]
   * - set in the bank
     - [9:2]
     - [15:8]
   * - tag
     - [37:10]
     - [43:16]

The L1s are 64 KB, 4-way and virtually indexed with 4 KB pages, so an L1 set
is {synonym[1:0], PA[11:6]} and the synonym bits are VA[13:12]. A line can sit
in an L1 under one synonym position at a time, and this block keeps that true.

L1 request
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - encoding
   * - [37:0]
     - line address
     -
   * - [39:38]
     - synonym
     - VA[13:12] of the access
   * - [40]
     - L1 select
     - 0 L1-D, 1 L1-I
   * - [43:41]
     - opcode
     - 0 read, 1 read for ownership, 2 instruction fetch, 3 to 7 reserved
   * - [55:44]
     - reserved
     - ignored

A reserved opcode is taken as a read. Read and instruction fetch behave alike
and are called reads below. The L1 sends a request only on a miss or when it
needs ownership, and it never has two requests outstanding to one line.

Result
------

Each request gives exactly one result, except a request parked for replay,
whose result comes from its replay.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - encoding
   * - [37:0]
     - line address
     - as requested
   * - [38]
     - L1 select
     - as requested
   * - [39]
     - ownership
     - 1 for a read for ownership
   * - [41:40]
     - outcome
     - 0 hit, 1 hit with back-invalidate, 2 miss, 3 merged
   * - [44:42]
     - way
     - on a hit; on a miss or merge, tracker entry [5:3]
   * - [47:45]
     - state
     - on a hit, the state after the lookup; on a miss or merge, tracker
       entry [2:0]

Line states are 0 invalid, 1 shared, 2 exclusive and 3 modified. Codes 4 to 7
are never written by the block.

Back-invalidate
---------------

One message names both L1s, so every lookup sends at most one.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - encoding
   * - [37:0]
     - line address
     -
   * - [38]
     - L1-D present
     - 1 if L1-D must act
   * - [40:39]
     - L1-D synonym
     - the position that L1-D holds
   * - [41]
     - L1-I present
     - 1 if L1-I must act
   * - [43:42]
     - L1-I synonym
     - the position that L1-I holds
   * - [44]
     - kind
     - 0 invalidate, 1 downgrade to read-only
   * - [47:45]
     - reserved
     - zero

An L1 that is not present ignores its synonym field, which is then zero.

East input
----------

The mesh stop sends one message a cycle at most, on ``ms_snp_valid``, and only
while it holds a credit of the message's class. Probes are class 0, evictions
and fills class 1.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - encoding
   * - [1:0]
     - type
     - 0 probe-invalidate, 1 probe-share, 2 eviction, 3 fill
   * - [39:2]
     - line address
     -
   * - [42:40]
     - way
     - eviction and fill
   * - [45:43]
     - state
     - fill: 1 shared, 2 exclusive or 3 modified
   * - [51:46]
     - tracker entry
     - fill: from the miss result

Credits
^^^^^^^

Each class has 8 credits. Both sides start from zero credits after
``core_rst_n``. When the block leaves reset and its array sweep is done, it
returns 8 credits of each class, one a cycle on each bit of
``ms_snp_credit``, with ``ms_snp_status`` at zero. After that, one credit
returns as each message of the class completes.

A message completes when its lookup has finished and every back-invalidate
that entered the back-invalidate queue up to and including its own lookup has
been accepted at the west pins. A probe that sends no back-invalidate still
waits for older ones, because an L1 may hold the line under an earlier
back-invalidate that has not left yet. Class 0 credits return in
probe arrival order, so the mesh stop reads the n-th class 0 credit after the
initial eight as the completion of its n-th probe. Class 1 credits also
return in arrival order. Class 1 never waits behind class 0. A credit returns
no earlier than the cycle after the last back-invalidate it waits for has
been accepted.

Probe status
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - bits of ``ms_snp_status``
     - field
   * - [0]
     - hit
   * - [3:1]
     - way
   * - [6:4]
     - state before the probe

The mesh stop uses hit, way and state to find the L2 copy and to tell whether
it must supply or write back modified data. A miss reports zero way and state.

Lookup outcomes
---------------

Every message does one lookup of its bank. A lookup sees the tags and
back-pointers as left by every earlier lookup of the same line, in the order
given under `Ordering`_.

Request
^^^^^^^

A request from L1 ``s`` at synonym ``q`` for line ``X`` is decided in this
order.

1. ``X`` has a tracker entry whose fill has not been installed. A read from
   the other L1, onto an entry whose own request was a read, with the
   entry's waiter slot empty, is merged: the result is *merged* with that
   entry, and the fill will install both L1s. Any other request is parked
   in the entry's replay slot and gives no result until it replays after the
   fill. A request that finds the replay slot taken waits at the head of the
   request queue.
2. ``X`` hits in way ``w`` in state shared, and the request is a read for
   ownership. The L2 cannot grant ownership of a shared line, so the lookup
   is a miss: way ``w`` becomes invalid, every L1 copy of ``X`` is
   back-invalidated (kind invalidate), a tracker entry is allocated and the
   result is *miss*.
3. ``X`` hits in way ``w``. The result is *hit* and carries ``w`` and the
   state. A read for ownership of an exclusive line makes it modified.

   * L1 ``s`` holds ``X`` under another synonym ``p``: ``p`` is
     back-invalidated and the back-pointer now holds ``q``.
   * L1 ``s`` does not hold ``X``: the back-pointer is set present at ``q``.
   * The request is a read for ownership and the other L1 holds ``X``: the
     other L1's copy is back-invalidated and its back-pointer cleared.

   If a back-invalidate was sent the outcome is *hit with back-invalidate*,
   kind invalidate. A read never disturbs the other L1's copy.
4. Otherwise ``X`` misses: a tracker entry is allocated and the result is
   *miss*. The tags are not written.

A way whose tag parity fails is taken as invalid and counted. A back-pointer
entry whose parity fails is taken as not present and counted.

Probe
^^^^^

A probe of ``X`` that hits way ``w``:

* probe-invalidate: way ``w`` becomes invalid, both back-pointers of ``w``
  are cleared, and each L1 that held ``X`` is back-invalidated, kind
  invalidate;
* probe-share: an exclusive or modified line becomes shared, and each L1 that
  holds ``X`` gets a back-invalidate of kind downgrade; a shared line is left
  as it is and sends nothing.

A probe that misses changes nothing. Either way it completes with the status
above. No L1 holds a line whose fill has not arrived, so a probe never waits
for a tracker entry, but it waits while a fill of its line has arrived at the
block and is not yet installed.

Eviction
^^^^^^^^

An eviction of ``X`` from way ``w`` finds way ``w`` holding ``X``, makes it
invalid, clears its back-pointers and back-invalidates each L1 that held
``X`` (kind invalidate). An eviction whose way does not hold ``X`` changes
nothing and is counted.

Fill
^^^^

A fill names the tracker entry of the miss, the way and the state. It writes
``X`` and the state into the way, sets the back-pointer of the requesting L1
at its synonym, and that of the waiter if a read was merged, and frees the
entry. A fill whose entry is free, or whose line address differs from the
entry's, is dropped and counted, and its credit still returns. The mesh stop
must evict a valid victim before it fills the way.

If a request was parked on the entry, it replays after the fill as an
ordinary request lookup of the same L1, opcode and synonym, and gives its
result then. A replay that misses again keeps the entry and gives a *miss*
result with the same entry number.

Ordering
--------

Lookups of one line take effect one at a time, and each lookup sees every
earlier one. Within a class, lookups of one line keep their arrival order:
requests among themselves, probes among themselves, evictions and fills
among themselves. These orders also hold:

* a fill is installed before the replay of the request parked on its entry;
* a probe that arrives after a fill of its line is looked up after that fill
  is installed;
* a request merged into an entry, or parked on it, is looked up after the
  miss that allocated it.

Between a request and a probe, eviction or arrived fill of the same line that
are all waiting in the block, and between a probe and an eviction of its line
or a fill of its line that arrives after it, the order is free, and the
outcome is that of one of the orders. Lookups of different lines never affect each other's
outcome. Results leave in the order in which their lookups finish, which for
requests of different banks need not be the arrival order. Each lookup's
result and back-invalidate enter their queues in the same cycle.

A result leaves only after every back-invalidate that entered the queue up to
and including its own lookup has been accepted at the west pins. Otherwise the
data array could send the line to an L1 that still holds an older copy under
another synonym, and for a line held with ownership the two copies would
diverge.

Latency and rate
----------------

With no other lookup contending, the queues empty and both ready inputs high:

* a request on the west pins in cycle ``t`` gives its result on the east pins
  in cycle ``t+4``;
* a probe on the east pins in cycle ``t`` gives its back-invalidate on the
  west pins in cycle ``t+4``;
* a request that sends a back-invalidate gives it in cycle ``t+4`` and its
  result in cycle ``t+5``, once the back-invalidate has been accepted.

Each bank does one lookup a cycle. The request input takes one request a
cycle and the east input one message a cycle.

Reset
-----

Each reset pin must stay low for at least two rising edges of its own clock,
with that clock running. The ports may still transfer at the first three
``core_clk`` rising edges after ``core_rst_n`` falls, and the reset discards
what they take. From the fourth edge they are quiet: until the array sweep
that follows the release ends, ``l1_req_ready``, ``l1_binv_valid``,
``ms_rsp_valid`` and ``ms_snp_credit`` are low, and ``l1_req_valid`` and
``ms_snp_valid`` are ignored. The sweep
writes the invalid word (all zeros) into every word of all 16 macros, which
takes 256 cycles after the reset is synchronized. The block then returns its
eight credits of each class over eight cycles, and raises ``l1_req_ready`` in
the cycle after the last of them. A core reset therefore empties the tags, the
back-pointers, the tracker and every queue. Results, back-invalidates and
credits owed before the reset are never sent. The core domain's copy of
``CONFIG`` returns to its default in reset, and while ``hclk`` runs and
``hresetn`` is high the slave sends the register's current value again before
the sweep ends.

``hresetn`` alone resets the AHB-Lite slave and the configuration register.
The core domain receives the default configuration once the slave leaves
reset, and its counters and BIST status are kept. The fabric releases
``hresetn`` synchronously to ``hclk``, as AHB-Lite requires, and the slave
takes the pin as its synchronous reset: it leaves reset on the first ``hclk``
edge that samples ``hresetn`` high, so a transfer whose address phase is the
first cycle after the release takes effect.

``hclk`` may run at any frequency up to 400 MHz, at any phase to
``core_clk``. It must run for at least four rising edges with ``hresetn`` low
before ``core_rst_n`` rises. After that it may stop while ``hresetn`` stays
low, and the core domain then uses the default ``CONFIG``.

AHB-Lite registers
------------------

The slave decodes ``ahb_haddr[11:0]`` and supports 32-bit transfers only
(``ahb_hsize`` = 2, word-aligned). Any other size, an unmapped address, a
write to a read-only register, or an access to a core-domain register while
the core domain is in reset or sweeping, completes with a two-cycle ERROR
response. Registers of the hclk domain answer with no wait state. A
core-domain register takes several wait states while the access crosses by
handshake. The crossing starts a handshake only after seven ``hclk`` cycles
with none in flight, and that count starts at zero when the slave leaves
reset, so that an acknowledge from before a reset of either side never
answers a new access. After ``hresetn`` the slave first sends the ``CONFIG``
default across, so the first core-domain access after ``hresetn`` waits for
the rest of two such counts and that handshake before its own: in the bench's
timing it takes at least 17 data cycles more than one on an idle crossing. A
core-domain access that is crossing when a core reset takes effect ends with
ERROR, or with OKAY if the core domain answered it first. A read then returns
a value from before the reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 8 54

   * - offset
     - name
     - domain
     - access
     - contents
   * - 0x000
     - ``ID``
     - hclk
     - RO
     - 0x5352_0100
   * - 0x004
     - ``CONFIG``
     - hclk
     - RW
     - [2:0] write queue drain threshold (1 to 6, default 5; 0 acts as 1
       and 7 as 6, and both read as written), [8] parity check enable
       (default 1), [16]
       event counter enable (default 1). Other bits read as zero and
       ignore writes.
   * - 0x008
     - ``STATUS``
     - core
     - RO
     - [0] ready (sweep done), [1] BIST busy, [2] BIST done, [3] BIST pass,
       [15:8] tracker entries in use
   * - 0x00C
     - ``ERRORS``
     - core
     - RO, write clears
     - [7:0] fills to a free entry, [15:8] tag parity errors, [23:16]
       back-pointer parity errors, [31:24] evictions that missed; each
       saturates at 255; a write of any value clears all four
   * - 0x010
     - ``REQUESTS``
     - core
     - RO
     - requests looked up, replays included, wrapping
   * - 0x014
     - ``PROBES``
     - core
     - RO
     - probes looked up, wrapping
   * - 0x018
     - ``MISSES``
     - core
     - RO
     - request results with outcome miss, wrapping
   * - 0x01C
     - ``BACKINVS``
     - core
     - RO
     - back-invalidates sent, wrapping
   * - 0x020
     - ``BIST_CTRL``
     - core
     - WO
     - a write with [0] set starts a BIST run; reads as zero
   * - 0x024
     - ``BIST_FAIL``
     - core
     - RO
     - [15:0] fail flag of each macro, index ``4*bank + k`` with ``k`` = 0
       tag A, 1 tag B, 2 back-pointer D, 3 back-pointer I
   * - 0x028
     - ``BIST_CYCLES``
     - core
     - RO
     - [15:0] core cycles from the start write's arrival in the core domain
       to the end of the last run

``REQUESTS``, ``PROBES``, ``MISSES`` and ``BACKINVS`` count only while
``CONFIG[16]`` is set. ``ERRORS`` counts whatever ``CONFIG`` holds. A core
reset clears the counters, as it clears ``ERRORS`` and the BIST results.

BIST
----

A write of 1 to ``BIST_CTRL`` is carried to the core domain as a pulse.
The block then starts no lookup for a new L1 request or probe, but keeps
looking up evictions, fills and replays until the banks, the write queues,
the tracker and the result and back-invalidate queues are empty. Requests and
probes that arrive meanwhile are still taken into their input queues while
there is room (``l1_req_ready``) or credit, and wait there for the end of the
run. An eviction that arrives during the run waits in its queue too.

Since the run clears every back-pointer, the block then reads every set of
the four banks once and sends one back-invalidate (kind invalidate) for each
line that an L1 holds by its back-pointers, naming each L1 at the synonym it
holds. A back-pointer or tag way with bad parity reads as not present, as in
a lookup. This covers every copy that a fill, a merged read, a replay or a hit
delivered before the run, whenever it was looked up. Under the L1 rule of the
integration notes the L1 drops the line and asks again after the run.

It then runs March C- on all 16 macros in parallel, with the words all zeros
or all ones: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
up (r0). The run ends with every word zero, which is the invalid encoding, and
admission reopens. ``STATUS`` shows busy during the run and done and pass
after it, and ``BIST_FAIL`` shows which macros failed. A start while busy is
ignored. ``BIST_CYCLES`` stops at 0xFFFF, and the waits for an empty pipeline
and for back-invalidate queue room have no time-out. ``hresetn`` does not stop
a run. A core reset does, and its sweep leaves the arrays invalid.

BIST may be started with lines in the L1s and with misses, merged reads and
parked requests outstanding: those finish in the drain, and the copies they
deliver are back-invalidated before the March. The run also leaves every L2
tag invalid, and the block sends nothing for the lines that the L2 held. While
the run waits, the mesh stop must keep delivering fills, also while it waits
for probe credits, and the L1s must take back-invalidates.
