Bench bring-up on the full RTL
==============================

The testbench was written from the interface specification and first run on
the full RTL at commit ``0bfc27b`` with ``signoff run
signoff/synonym_resolver.toml --only lock,design,bench``. Four of ten runs
passed:

.. code-block:: text

   FAIL  bench        9 of 14 items passed, 32 s
     fail run/test=requests: request rate 0.978 lookups a cycle
     fail run/test=workload: completion of probe 1 of 0a800003ce without the back-invalidate
     fail run/test=ahb_reset: first AHB read after hresetn: 00000000, error 0
     fail run/test=random,seed=1: result ... saw hit, expected hit+binv
     fail run/test=random,seed=2: result ... saw hit, expected hit+binv

Lost back-pointer after an eviction and fill
--------------------------------------------

Random seed 2 traced to an eviction of one line from way 5 followed, one
cycle later, by the fill of another line into the same way and set. The fill
captured the way in RD before the eviction's write existed, built its new
back-pointer from the forwarded word, but then compared it with the stale way
and found no change, so it queued no write. The eviction's write, which
cleared the way, drained last. A fill now always writes its words. After the
fix both random seeds and the workload run passed.

Request rate below one a cycle
------------------------------

A debug trace of the grant conditions in the requests run showed every
refusal in the measured window came from the bank's write queue admission:

.. code-block:: text

   67 bankN req-not-granted: hazard 0 open 0 ... (write queue full or at threshold)

A lookup reserves a write queue entry from its grant to DC, so with four
entries two lookups in flight left room for one queued word. The queue now has
six entries, and the drain threshold default is five. The refusals went from
65 in 3,000 cycles to none:

.. list-table::
   :header-rows: 1

   * - write queue
     - threshold
     - refused in 3,000 cycles
     - request_lookups_per_cycle
   * - 4 entries
     - 3
     - 65
     - 0.978
   * - 6 entries
     - 3
     - 48
     - 0.984
   * - 6 entries
     - 5
     - 0
     - 1.000

The same change exposed a retire count that summed ``3'(~blocked)``, which
extends the operand before the inversion and only worked for four entries by
wrap-around. It is now a plain increment.

First access after hresetn
--------------------------

The slave leaves reset two ``hclk`` edges after the pin, through its reset
synchronizer. The interface specification now says so, and the bench takes
the first transfer in the third cycle after the pin rises, after checking
that a transfer in the first cycle is ignored with OKAY.

Mutant run: the RTL as Yosys reads it
-------------------------------------

The first mutant run failed before drawing any mutant:

.. code-block:: text

   error run: with no mutant on, run test=latency of synonym_resolver_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL: cycle 335 latency: completion of probe 1
   of 02af378445 without the back-invalidate

A flat netlist written by Yosys with the same ``read_slang`` script, simulated
with the bench, wrote back-pointer word 0 where the RTL wrote ``00030000``.
The DC stage built the word with a variable part-select on the left-hand side
(``word[BP_WAY_BITS*way_index +: BP_WAY_BITS] = ...``), which Yosys dropped.
Synthesis reads the same RTL, so the placed netlists before commit ``4969657``
lose every back-pointer write. The word is now built with a constant
part-select for each way. After that the unmutated runs passed on the Yosys
reading, and the mutant draw gave 27 of 30 caught over all modules and 13 of
20 in control logic, against bars of 85% and 70%.
