Protocol models
===============

The fill tracker and the bank pipeline carry the coherence and ordering rules
of the block, so we check them in Murphi before and beside the RTL. The
message model (``model/messages.m``) treats every lookup as one atomic step
and checks what the L1s and the other core can observe. The bank pipeline
model (``model/bank_pipeline.m``) follows one bank cycle by cycle through AR,
RD and DC with its write queue, forwarding, holds and tracker, and checks
that no update is lost on the way. ``model/run.sh`` generates both checkers
with rumur, compiles them with ``cc -O2 -mcx16 -pthread``, runs each on two
threads with a limit of 300 s and fails on any error, deadlock, time-out or
missing tool. It needs the Debian package ``rumur``.

Both models needed four rules beyond the first version of the interface
specification. Two of them now stand in the specification and two concern the
tracker and the bank pipeline alone. They are listed under `Rules the models
added`_, and each counterexample under `Counterexamples`_ is meant to become a
testbench case.

Message model
-------------

The model holds one line X with its L2 tag state and both back-pointers, one
tracker entry, the request queue, the result queue, the back-invalidate queue,
the probe slot and the class 1 queue of the block. Around it are L1-D and
L1-I, the data array, the mesh stop and one more core that can take the line
shared or owned. Data carries a version number. The other core writes only
while it owns the line, and every write moves the latest version on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - size and behaviour
   * - line and synonyms
     - one line, synonym positions 0 and 1
   * - L1-D
     - reads and reads for ownership, one request outstanding, drops any copy
       silently, follows the L1 rule of the integration notes
   * - L1-I
     - fetches only, otherwise as L1-D
   * - request queue
     - 2 entries
   * - result queue
     - 2 entries, taken by the mesh stop
   * - back-invalidate queue
     - 2 entries, each names both L1s and the L1s always accept it
   * - class 0 (probes)
     - 1 credit
   * - class 1 (evictions and fills)
     - 2 credits, a credit returns once every back-invalidate up to its
       lookup has been accepted
   * - tracker
     - 1 entry with waiter and replay slot
   * - versions
     - modulo 2

The data array sends the line to an L1 when the mesh stop takes a hit or
merged result. For a miss, the mesh stop sends the fill to the block and the
line to the requester (and to a merged waiter) in one step, with the latest
version. Fill, data and back-invalidates then travel independently, so every
order of arrival is explored. The mesh stop takes no result while its own
probe is outstanding, the case of DR-5 in the design review. It serves a
miss only when no probe of its own is outstanding, and it revokes the other
core's copy at that point. Results are therefore never taken while a probe is
in flight, but the data of an earlier result can still arrive at any later
time.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what fails it
   * - at most one writable copy
     - two writable L1 copies, or one while the other core owns the line
   * - no copy beside the other core
     - an L1 copy while the other core owns the line, or a writable one
       while it shares it
   * - back-pointer for every copy
     - an L1 copy with no matching back-pointer, no tracker entry that will
       install one and no queued invalidate for it
   * - one synonym
     - an L1 holding X under both positions
   * - no stale copy
     - an L1 copy whose version is not the latest
   * - unexpected messages
     - data with no answered request, a second result for one request, a
       fill to a free entry or over a valid way, a read miss on a line the
       mesh stop has given the L2 exclusive
   * - everything drains
     - a state from which the queues, the tracker and every L1 request can
       no longer all become empty (rumur ``liveness``)

Versions are kept modulo 2. A write by the other core is optional in every
state, so a copy that is stale after two writes is also stale after one, and
the checker finds it with one write.

Bank pipeline model
-------------------

The model holds one set of one bank with two ways and two lines X and Y that
map to it. The tag macro word holds both ways, so two lookups of different
lines always share a word and every update is a read-modify-write of that
word. The back-pointer macros of L1-D and L1-I each hold one word with both
ways. A reference copy of the three words is updated by each lookup in DC, in
lookup order, and stands for the array as the interface specification
defines it.

Each call of the cycle rule is one ``core_clk`` cycle. The arbiter grants one
eligible head into AR, or nothing when no head is eligible or the write queue
is at its threshold. Macros that the AR lookup does not read take the oldest
queued word meant for them. The DC lookup decides on its captured words,
updates the tracker and builds its writes. The RD lookup captures the newest
word of each macro it read, from the DC write of the same cycle first, then the
newest queued word, then the macro data. At the clock edge the drains land,
the DC write enters the queue, RD moves to DC and the granted lookup reads the
macros into RD.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - size and behaviour
   * - set
     - 2 ways, 2 lines, one synonym position, states invalid, shared and
       modified
   * - sources
     - request head, replay, probe head and the class 1 head, any eligible
       one may be granted
   * - write queue
     - 3 entries, threshold 2, one entry holds one lookup's changed words
   * - class 1 queue
     - 1 entry
   * - tracker
     - 1 entry with waiter and replay slot
   * - results and back-invalidates
     - leave in the cycle after DC, a miss makes the mesh stop owe a fill
   * - mesh stop
     - evicts a victim it believes valid, sends the owed fill into a way it
       believes free, probes either line at any time

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what fails it
   * - no lost update
     - a DC lookup whose captured words differ from the reference, or macro
       and write queue contents that differ from the reference
   * - tracker compare
     - a request whose merge, park or allocate decision from AR no longer
       holds in DC
   * - no double allocation
     - an allocation while the entry is in use, a fill that finds the entry
       free or the way valid, a line in two ways
   * - no stuck pipeline
     - after the L1s and the mesh stop stop sending, a state that cannot
       drain (rumur stuttering deadlock)

The traffic sources can stop at any time and resume once everything has
drained. A stopped state in which only an empty cycle remains is a deadlock,
and a drained state never is.

Rules the models added
----------------------

The first version of the interface specification let a message complete as
soon as its own back-invalidate was accepted and put no order between a
result and older back-invalidates. Both models pass only with these four
rules. Rules 1 and 2 are now part of the interface specification (sections
Credits, Ordering, and Latency and rate).

1. A result is presented on ``ms_rsp`` only after every back-invalidate that
   entered the queue in or before the cycle of its lookup has been accepted at
   the west pins. The data array sends the line after the result, so the line
   can then never reach an L1 ahead of an invalidate that an older lookup
   sent. A result whose own lookup sent a back-invalidate therefore reaches
   the east pins at ``t+5``, and other results keep ``t+4`` while the
   back-invalidate queue is empty.
2. A message completes, and returns its credit (with the status of a probe),
   only after every back-invalidate queued in or before the cycle of its
   lookup has been accepted. This holds also for a message that sends none
   itself. The model needs it for probes and applies it to class 1 as well.
3. A request head with no tracker match is admitted only if a free entry
   remains after counting each request in RD or DC that had no match in its
   own AR compare. A replay reuses its own entry.
4. The write queue admits a lookup only if the queued entries, the lookups in
   RD and DC and the new one fit, and a queue entry holds the words of one
   lookup with one word per macro at most. Words drain oldest first for each
   macro.

Decisions
---------

The documents leave these points open, and the models fix them as follows:

* A read or fetch reads the tag macros and its own L1's back-pointer macro. A
  read for ownership reads both back-pointer macros, because it clears the
  other L1's pointer. Probes, evictions and fills read all four macros. A
  lookup writes only words it read, and only when a word changes.
* The same-line hold applies to replays, probes, evictions and fills as well
  as to requests, and it looks at RD and DC.
* The replay is a fourth source of the bank arbiter. From the fill until the
  replay lookup the entry stays allocated and cannot be matched, so a request
  for that line in the meantime needs a free entry.
* L1-D stores are not versioned. A fetch by L1-I of a line that L1-D owns
  leaves L1-D writable, because a read never disturbs the other L1's copy.
  The model therefore checks at most one writable copy and not a single
  writer, and keeping L1-I coherent with L1-D stores is left to the core.
* An L1 records a downgrade as well as an invalidate that names its
  outstanding line and synonym. Both lead to discarding the data.
* A fill for a read is exclusive, or shared while the other core shares the
  line. A fill for a read for ownership is modified.
* A probe-invalidate does not free a way in the mesh stop's view of the
  pipeline model. The mesh stop frees a way only by sending an eviction, and
  such an eviction may then miss and be counted.
* The write queue threshold of 2 out of 3 entries stands for the default of 3
  out of 4. With every lookup reserving a slot, a queue of 2 would never let
  AR, RD and DC be busy at once.

A read for ownership that hits a shared line back-invalidates the requester's
own copy as well. Under the L1 rule the requester then discards the fill data
and asks again, and the second lookup hits modified. This is correct, but every
upgrade of a shared line costs two round trips. Leaving the requester's own
pointer at the requested synonym out of that back-invalidate would save one.
The models keep the rule as specified.

Results
-------

These are the final runs of ``model/run.sh`` on two threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - check time
     - memory
     - result
   * - messages
     - 877,104
     - 3,376,284
     - 16 s
     - 64 MB
     - pass
   * - bank_pipeline
     - 10,608,127
     - 29,358,799
     - 117 s
     - 620 MB
     - pass

Generating and compiling both checkers adds about 40 s. Every ``cover``
property of both models was reached, among them a merged read, a parked
request, a replay that misses again, a probe held by an arrived fill, an L1
discarding data, a result and a probe waiting for older back-invalidates, an
RD lookup forwarding from DC and from the write queue, and a request waiting
at the drain threshold.

Counterexamples
---------------

M1 to M3 were found against the specification as written and led to the first
two rules. The other rows come from dropping one rule at a time, and each
shows that the checker fails on it. The broken variants are not kept.

.. list-table::
   :header-rows: 1
   :widths: 6 20 50 24

   * - id
     - rule left out
     - sequence
     - failed check
   * - M1
     - probe completion waits for older back-invalidates
     - L1-D holds X writable. An eviction of X invalidates the way and queues
       a back-invalidate for L1-D. A probe-share of X then misses and
       completes at once, and the other core shares X while L1-D can still
       write it.
     - no copy beside the other core
   * - M2
     - result waits for its own back-invalidate
     - L1-D holds X writable at synonym 1 and reads X at synonym 0. The
       lookup hits and queues a back-invalidate of synonym 1, the result
       leaves at once and the line arrives at synonym 0 before the
       back-invalidate.
     - one synonym
   * - M3
     - result waits for older back-invalidates
     - L1-D holds X writable at synonym 0 and reads X at synonym 1. An
       eviction of X queues a back-invalidate of synonym 0. The read misses,
       is served, and its line arrives before the older back-invalidate.
     - one synonym
   * - M4
     - probe hold on an arrived fill
     - L1-I misses X and the fill waits in the class 1 queue while L1-I
       already has the line. A probe-invalidate of X looks up first, misses
       and completes, and the other core owns X while L1-I holds it.
     - no copy beside the other core
   * - M5
     - L1 rule
     - L1-D asks for ownership of X and misses. After the fill, a
       probe-invalidate sends L1-D a back-invalidate that arrives before the
       line, and the probe completes with the other core owning X. L1-D then
       installs a writable copy.
     - at most one writable copy
   * - M6
     - merge only reads onto a read
     - L1-I reads X and L1-D asks for ownership of X, which merges. The fill
       is exclusive for the read and L1-D receives a read-only line.
     - unexpected messages
   * - M7
     - merge only from the other L1
     - L1-I misses X at synonym 0 and misses X again at synonym 1 before the
       fill, which merges. The entry keeps one pointer for L1-I, and L1-I
       ends with a copy at synonym 1 that no pointer covers.
     - back-pointer for every copy
   * - P1
     - same-line hold
     - L1-I's read of X allocated the entry. The fill of X is granted and one
       cycle later L1-D's read of X is granted with a merge decision. The fill
       frees the entry in DC, so the merge lands on a free entry.
     - tracker compare
   * - P2
     - forwarding from DC
     - The fill of X into way 0 is granted and a probe of Y follows in the
       next cycle. The probe decides on the tag word without the fill's way
       and writes it back.
     - no lost update
   * - P3
     - forwarding from the write queue
     - The fill of X waits in the write queue because the next lookup reads
       the tag macro in AR. That lookup decides on the old macro word.
     - no lost update
   * - P4
     - tracker entry reservation
     - L1-D reads X and is granted with the entry free. In the next cycle
       L1-D reads Y and sees the entry still free. Both miss and allocate.
     - no double allocation
   * - P5
     - oldest word drains first
     - Two tag words of different lookups are queued and the newer one
       drains first. The older one lands after it and the macro is stale
       once the queue is empty.
     - no lost update
   * - P6
     - replay needs no free entry
     - A request parks on the entry. After the fill the replay waits for a
       free entry that only the replay itself can release.
     - no stuck pipeline

Suggested testbench cases are M1, M3 and M4 under ``+test=ordering`` with a
slow ``l1_binv_ready``, M2 under ``+test=requests``, and P1 to P4 as
back-to-back lookups of two lines of one set under ``+test=ordering``.

What the models leave out
-------------------------

The message model has one line, so it says nothing about lookups of
different lines, and one tracker entry, so a second miss of another line never
competes for it. The other core stands in for every other agent. The probe
status contents (hit, way and state), the credit counts beyond one and two,
reset, BIST and parity are not modelled. L1-D stores do not change the version.

The bank pipeline model has one set of one bank, so bank selection and the
spread of lookups over banks are not covered. It has one tag macro word for
both ways, where the block has tag A and tag B, and one synonym position,
because the message model covers synonyms. It has no exclusive state, so a
read for ownership writes the tag word only when it hits a shared line.
Results and back-invalidates leave without backpressure and the class 1 queue
holds one message, so result and back-invalidate queue admission and a fill
queued behind an eviction are left to the message model and the testbench.
Data, coherence and the L1s are not modelled there.

Both models were cut to these sizes to finish well inside five minutes on two
threads. A class 1 queue of 2 and the exclusive state together took the
pipeline model to more than 25 million states, past the limit.
