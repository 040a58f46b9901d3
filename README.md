# L1 synonym resolver

The synonym resolver is the tag and back-pointer pipeline of one server core's
private 512 KB L2. It looks up the L2 tags for every L1 miss and every probe
from the mesh, keeps a back-pointer for each line that the core's L1 data or
instruction cache holds, and sends a back-invalidate west when a line must
leave an L1 or move to another synonym position. It has four banks of 256 sets
by eight ways in 16 SRAM macros, a fill tracker of 16 entries, an AHB-Lite
register port with a March C- BIST controller, full scan in eight chains, and
is built flat in ASAP7 for 850 MHz.

![Routed block](doc/route_small.png)

The picture is the routed block of the sign-off run below (larger picture in
`runs/route.png`): the four bank groups in the corners, each with its stacked
back-pointer pair at the die edge and its two tag macros inside, and the
lookup logic in the middle band and centre columns.

## Status

The block is **not signed off**. It has been taken from RTL to GDS at full
size, and one full `signoff run` in all three modes (func, mbist, shift) on
that GDS ended with 26 checks passed and two failed, slack and clocks, whose
misses stand in `signoff/pending` with their figures:

- setup at SS misses by 5.0 ps on seven endpoints in func and mbist;
- hold at FF misses by 8.6 ps on three data inputs of one back-pointer macro;
- in shift, hold misses by up to 251 ps on 12 to 16 paths from `hclk` to
  `core_clk` registers, and output hold by up to 184 ps on 34 `ahb_hrdata`
  pins, because one tester clock drives both trees and the `hclk` tree is
  about 360 ps shorter than the `core_clk` tree;
- one register clock pin has a slew of 62.2 ps at TT, over 60 ps.

Bench, coverage, mutants, gate-level simulation of the synthesized and the
final netlist, equivalence, the RTL comparison, structure, crossings,
placement, macros, grid, routing, power, IR drop, DRC, LVS, corners,
parasitics, electrical, SDC, constraints and exceptions pass. The own checks
(SLVT share, clock gates, clock tree budget, scan chains), the scan shift
simulation through all eight chains of the final netlist and the four-state
reset check pass.

All layout and sign-off figures below come from commit `fae49f7` built stage
by stage with `make` in one work tree and signed off at commit `3821368`
(run record *First routed block and full sign-off run*, `runs/signoff_first.rst`).
That build was not one `make signoff` from a clean checkout, which has not
been run yet. Figures that rest on the SRAMs' typical-only timing view or on
their stated power are estimates.

## RTL freeze

The RTL is frozen at commit `fae49f7`. Later RTL changes need a reason from a
report, a review or a failing test, and are listed here with it. The last
changes before the freeze, each with its reason, are in the run record
*Scan chains and clock gate enables* and in the design review's *Faults found
later* (LF-1 to LF-3).

## Targets

| target (specification) | limit | measured | source |
|---|---|---|---|
| request lookups a cycle, requests alone | at least 1.0 | 1.000 | bench `test=requests` |
| mixed lookups a cycle, requests and probes saturated | at least 1.5 | 1.712 (miss share 0.064, victim share 0.193, fill latency 25) | bench `test=workload` |
| request latency, west pins to east pins | at most 5 cycles | 4 (5 when the hit sends a back-invalidate) | bench `test=latency` |
| snoop latency, east pins to west pins | at most 5 cycles | 4 | bench `test=latency` |
| March C- on 16 macros through AHB-Lite | at most 6,000 cycles | 2,591 | bench `test=mbist` |
| core clock 850 MHz, setup at SS, 5% OCV | slack at least 0 | func and mbist -5.0 ps (7 endpoints) | sign-off slack |
| fabric clock 400 MHz | slack at least 0 | met in func and mbist | sign-off slack |
| scan shift 100 MHz, setup | slack at least 0 | +4,860 ps at SS | sign-off slack |
| hold at SS and FF, func and mbist | slack at least 0 | +14.5 ps SS, -8.6 ps FF (3 endpoints, func) | sign-off slack |
| hold in shift | slack at least 0 | -251 ps SS, -172 ps FF (hclk to core_clk paths), output hold -184 ps | sign-off slack |
| starting utilization | 53% | 53.0%; 57.9% routed | floorplan check, sign-off placement |
| outline height over width | 1.5 | 1.4995 (175.0 x 262.4 um die) | floorplan check |
| pin edges: L1 west, mesh stop east, AHB-Lite, clocks, test north | as stated | met | floorplan check |
| SLVT share | at most 25% of cells | 0 of 77,060 | `make check-slvt` |
| size | about 48,000 cells (ceiling 96,000) | 61,865 logic cells | sign-off size |
| static IR drop per rail | at most 3% | 0.50% VDD, 0.52% VSS at 93.7 mW, fed at every block pin | sign-off ir |
| signal layers | M1 to M7 | M2 to M7, no router marker, DRC and LVS clean | sign-off routing, drc, lvs |
| full scan, eight chains within 10% | as stated | 8 chains of 1,511 and 1,512 flops, one lockup latch; shift simulation passes | `make check-scan`, `make scan-shift` |
| clock gating on the tracker and queues | present | 83 ICGs, every tracker entry and queue | `make check-gates` |
| clock tree budget of the plan | skew 117.6 ps, insertion 588 ps | `core_clk` 88.5 ps and 438.3 ps at SS | `make check-tree` |
| coverage of lines and branches | at least 90% | 99.76% and 99.69% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 14 of 20 | sign-off mutants |

The size is over the plan. Sixteen tracker entries is the smallest that the
specification allows, and the bank pipelines with their word-wide write
queues and forwarding are larger than the plan estimated. The run record
*Synthesis size and TRACKER_ENTRIES* has the counts.

## What is open

- The timing misses above (`signoff/pending`). The func and mbist misses of
  5.0 ps setup and 8.6 ps hold are for a timing ECO on the routed database,
  as a scripted stage of the flow, which has not been written and run yet.
  The shift misses need the `hclk` tree to get the insertion delay of the
  `core_clk` tree in the clock tree stage. The clock pin slew needs a look at
  that leaf.
- One `make signoff` from a clean checkout has not been run: the figures come
  from the stage-by-stage build described above.
- IR drop is fed at every block pin of the grid, since the chip's bumps are
  not known here, so 0.5% is a lower bound.
- Mutants pass their bars (28 of 30, and 14 of 20 in control logic, two
  proved equivalent, in `signoff run --only bench,coverage,mutants` at the
  landing commit). Survivors without a test that catches them: the
  collars' BIST write-enable register stuck at 1 (the memory models return
  the old word on a write of the same value), the parity check of the RD hit
  (no input can plant bad parity), the BIST controller's drain condition and
  element logic (registers overwritten before use), the register crossing's
  quiet constant (the specification gives no wait count), and the collar
  bypass clock gate's enable (the test enable holds the gate open). A
  write-queue age-matrix survivor of the full run now has a case in
  `test=ordering`, which the mutant run catches; that case depends on the
  queue's drain threshold of 5.
- A request stream that sends six requests in a row to one bank fills its
  write queue to the drain threshold and can hold `l1_req_ready` low for a
  cycle, so the one-lookup-a-cycle figure holds for the bench's streams, not
  for every stream.
- The specification's planned size of 48,000 cells is exceeded (see above).

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `synonym_resolver` |
| `tb/` | self-checking testbench, reference model, own SRAM models |
| `model/` | Murphi models of the message protocol and of one bank pipeline |
| `constraints/` | SDC for the modes func, mbist and shift |
| `flow/` | ORFS synthesis settings, the Tcl stages of the flow and the own checks |
| `scripts/` | landing check, full sign-off, four-state reset check, scan shift simulation |
| `tests/` | inputs of the own checks, planted faults that each must fail, the clock gate model |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface, integration notes, design review, models, MBIST, scan |
| `runs/` | runs table, one record for each run that decided something, report excerpts |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs `signoff run signoff/synonym_resolver.toml --only
lock,design,bench,coverage,mutants`, then `make xcheck` (a four-state
simulation of the top in Icarus that fails if a control output is unknown
after either reset), then `make ci-flow`: synthesis and the flow through scan
stitching and detailed placement, the timing check of each mode (it fails on
an unconstrained endpoint or a constraint that matches nothing), the
floorplan check, the scan, clock gate and SLVT checks on the placed database,
and `signoff run --early` on it.

`make signoff` rebuilds everything from a clean checkout: the flow to GDS
(`make final`; the detailed route stage ends with a scripted timing ECO on
the routed database, `flow/eco_edits.tcl`, and `make eco` reads its result
back), the hand-off views (`make handoff`: GDS, abstract LEF, Liberty
at SS and FF, netlist, SPEF, SDC under `build/flow/handoff/`), the full
`signoff run` in all three modes, the own checks (`make own-checks`: SLVT
share, clock gates, clock tree skew and insertion delay, scan chains), the
scan shift simulation of the final netlist (`make scan-shift`) and the
four-state reset check. From the stage times of the run above it should take
three to four hours on 8 threads; it runs outside CI.

Each own check has been seen to fail on a planted fault: `make check-bad`
(a database with 30% SLVT cells, a queue off its clock gate, twelve buffers in
front of one register's clock, a broken chain, a misplaced lockup latch, a
chain ending on a synchronizer) and `make scan-shift-bad` (a skipped and a
swapped flop).

Other targets: `make synth`, `make floorplan` and each later stage save a
database under `build/flow/` and run again only when the content of their
inputs changes; `make modes`, `make check`, `make early`, `make image`,
`make route_image`; `make model` runs the Murphi models (outside CI, needs the
Debian package `rumur`).

The project needs these tools as installed on the machine: the `signoff`
command (the project's sign-off; only its SIGNOFF PASS counts), OpenROAD and
OpenROAD-flow-scripts with the asap7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, and rumur for the models.
