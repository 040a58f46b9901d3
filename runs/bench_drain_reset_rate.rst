Bench: BIST drain, AHB-Lite reset window and request rate
=========================================================

These runs decided the RTL change of commit ``98a43e8`` and the bench of
commit ``355a866`` (design review LF-15 to LF-17). Each is ``signoff run
signoff/synonym_resolver.toml --only ...`` with its own ``--out`` folder,
from the project's root, on this machine.

Faults and their tests
----------------------

*BIST drain (LF-15).* A miss outstanding at a BIST start finishes in the
drain. Its fill was looked up under the hold, set the requester's
back-pointer, and the March cleared it while the L1 held the line. The same
held for a merged waiter and for a replay parked on the entry. ``test=mbist``
now runs that sequence: L1-D reads line ``0x15_8340_0086`` (bank 2, set 33)
at synonym 1 and misses, a second line is missed by L1-I at synonym 3 and
merged by L1-D at synonym 0, BIST starts and ``STATUS`` reads busy, both
fills arrive, the run ends with done and pass (``BIST_CYCLES`` at least
2,564), and L1-D then misses on the first line at synonym 2. The bench
counts the back-invalidates that name the first line at L1-D synonym 1, and
the reference model owes one back-invalidate for each L1 copy that a fill
or replay under the hold delivers.

*AHB-Lite reset window (LF-16).* The slave left reset two ``hclk`` edges
after ``hresetn`` rose and completed a transfer in the first cycle after the
release with OKAY, dropping it. ``test=ahb_reset`` now releases ``hresetn``
0.1 ns after an ``hclk`` edge three times and then reads ``ID``, reads
``REQUESTS`` through the crossing, and writes ``CONFIG``, each with its
address phase in the first cycle; it expects ``0x5352_0100``, the count from
before the reset, and ``CONFIG`` reading ``0x0000_0002``.

Before and after
----------------

The bench of ``355a866`` on the RTL of ``7230f1e`` (the three RTL files
``bank_pipeline.sv``, ``resolver_core.sv`` and ``synonym_resolver.sv`` taken
from that commit, in a copy outside the repository), ``--only bench``:

.. code-block:: text

   fail run/test=ahb_reset: BENCH FAIL: cycle 2930 ahb_reset: ID read in the first cycle after hresetn: 00000000, error 0, expected 53520100 with OKAY
   fail run/test=mbist: BENCH FAIL: cycle 5687 mbist: L1-D holds X at synonym 1 from the fill looked up in the drain, and no back-invalidate named that copy by the end of the run

Before the sequence moved into ``test=mbist``, where the design check's
limit of 12 bench runs put it, it ran as a run of its own and failed the
same way on the old RTL. ``test=ahb_reset`` stops at its first failure, so
the ``REQUESTS`` read and the ``CONFIG`` write were not reached on the old
RTL.

The same bench on the RTL of ``98a43e8``, ``--only
lock,design,bench,coverage,mutants -j 4``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 82 s
   PASS  mutants      2 of 2 items passed, 358 s

Coverage read 99.77% of lines and 99.70% of branches, and the mutants 30 of
30 and 16 of 20 in control, with the same four survivors as at ``2982843``.

First core-domain access after hresetn
--------------------------------------

The slave now leaves reset two edges earlier, and the crossing's quiet count
starts there, so the first core-domain read after ``hresetn`` (address phase
in the third cycle, after an ``ID`` read) waits for 12 of the 14 quiet cycles
and the ``CONFIG`` handshake. The ``ahb_reset`` run's binary, run by hand at
twelve ``core_clk`` periods from 1.143 to 1.210 ns, measured 24 or 25 data
cycles against 7 on an idle crossing, where the RTL before took 26 or 27. The
bench's bar is therefore 17 data cycles more than an idle read (it was 19).

Request rate on a stream with both L1s on one line (LF-17)
----------------------------------------------------------

The request run's stream never sent a request for a line with a request
outstanding from either L1. It now leaves out only a second request from one
L1 to a line it has outstanding, and runs 20,000 cycles at one request a
cycle over the preloaded working set of 1,024 lines. The ``requests`` run's
binary, by hand with ``+seed=1`` to ``4``:

.. code-block:: text

   seed 1: requests offered in 20000 of 20000 cycles, refused in 37 FIGURE request_lookups_per_cycle 0.9981
   seed 2: requests offered in 20000 of 20000 cycles, refused in 31 FIGURE request_lookups_per_cycle 0.9984
   seed 3: requests offered in 20000 of 20000 cycles, refused in 48 FIGURE request_lookups_per_cycle 0.9976
   seed 4: requests offered in 20000 of 20000 cycles, refused in 50 FIGURE request_lookups_per_cycle 0.9975

Seed 1 is the one that the sign-off's bench runs. When both L1s ask for one
line a cycle or two apart, the bank's same-line hold keeps the second request
at the head of the request queue while the first is in RD or DC, and at one
request a cycle the queue never wins those cycles back. No RTL change was
made for it. The run's own bar on the rate was left to the sign-off's locked
goal, because a failing run leaves its figures out of the sign-off's report;
``--only bench,goals`` then read:

.. code-block:: text

   FAIL  goals        4 of 6 items passed, 0 s
           fail bench_request_lookups_per_cycle: 0.9981 (at least 1)

(the other failing goal, the die area, has no figure without a layout in
that partial run). The miss stands in ``signoff/pending``.
