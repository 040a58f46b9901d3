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

The picture is the routed block of the layout run of commit `deec2c1`
(larger picture in `runs/route.png`): the four bank groups in the corners,
each with its stacked back-pointer pair at the die edge and its two tag
macros inside, and the lookup logic in the middle band and centre columns.

## Status

The block is **not signed off at this commit**, and release 1.0 has not
been made. The RTL of `8954192` (BIST scrub, design review LF-15, LF-19),
with the clock tree stage's move of registers from branch nets to leaf nets
(LF-20), was laid out by one `make signoff SIGNOFF_RECORD=1` at commit
`deec2c1` in a fresh clone beside the locked limits with an empty `build/`
and `HOME`; every flow stage, from synthesis to GDS and the hand-off views,
ran in that one invocation (run record *Layout run of deec2c1*,
`runs/signoff_closure5.rst`). Its sign-off:

`SIGNOFF FAIL synonym_resolver (not signed off): 26 passed; failed: clocks;
open: goals`

- clocks failed only on the three clock slew rows of `signoff/pending`,
  under which nothing failed any more: the worst register clock pin reads
  45.3 ps at TT against 60. Commit `44cb16a` takes those rows out.
- The request rate misses its goal: 0.9981 lookups a cycle against at least
  1.0 (LF-17, pending row), so SIGNOFF PASS cannot be reached without an RTL
  change to the banks' same-line hold.

Every other check passed, among them setup (+6.2 ps at SS) and hold (+7.9
ps at FF in func and mbist, +1.9 ps at TT and +4.6 ps at FF in shift) in
every mode, electrical, IR, power, DRC, LVS, routing, equivalence, the RTL
check, gate-level simulation, crossings, bench, coverage and mutants, and
the hand-off read-back (`HANDOFF CHECK PASS`). The own checks of cells,
clock gates, clock tree and scan met every target, and the reset check
passed. The scan shift simulation of that invocation stopped on a missing
model of the LVT clock gate that the timing ECO chose; commit `44cb16a` adds
it. A second `make signoff SIGNOFF_RECORD=1`, at `44cb16a` in the same build
(no flow stage ran again; views, sign-off and checks ran anew), gave
`SIGNOFF OPEN synonym_resolver (not signed off): 27 passed; open: goals`,
with the own checks, the scan shift simulation (`SCAN SHIFT PASS`, eight
chains, 0 mismatches) and the reset check passing: 5 of 5 steps.

The last signed-off database is the one of the second release run (one
`make signoff` at commit `effd0c7`, signed off at commit `1a65dce`), of older
RTL, whose supply pins are the M6 straps that the chip cannot reach (LF-4).
Figures that rest on the SRAMs' typical-only timing view or on their stated
power are estimates.

Figures of this section and of the targets table come from the invocation
at `deec2c1` unless a row says otherwise. After `deec2c1` the commits change
the scan shift simulation's cell models, the pending list, documents and
run records.

## RTL freeze

The RTL is frozen at commit `fae49f7`. Later RTL changes need a reason from a
report, a review or a failing test, and are listed here with it:

- `98a43e8`: the hclk logic takes `hresetn` as its synchronous reset, so the
  AHB-Lite slave takes a transfer in the first cycle after the release
  (LF-16, `test=ahb_reset`).
- `f7f7b64` and `8954192`: before the BIST March the banks scrub their
  back-pointers, reading every set and back-invalidating each L1 copy that
  they show, so that no copy outlives the run untracked, whatever misses,
  merged reads and parked requests are outstanding at the start and whenever
  their fills arrive (LF-15, LF-19). The hold marking of fills and replays of
  `98a43e8` is taken out, since the scrub covers every copy. `8954192`
  reports each bank's set done from a register, since the first layout
  attempt read -177 ps of setup at the clock tree on the unregistered
  reduction. The bench run `test=mbist` fills a line in the cycles between
  the start write's address phase and the hold, alone, with a merged read and
  with a parked read for ownership; its first case fails on the RTL of
  `b494622` (the back-invalidate owed for the copy never comes). The later
  cases were not run on that RTL, since the run stops at the first failure.

The last changes before the freeze, each with its reason, are in the run
record *Scan chains and clock gate enables* and in the design review's
*Faults found later* (LF-1 to LF-3).

## Targets

| target (specification) | limit | measured | source |
|---|---|---|---|
| request lookups a cycle, requests alone | at least 1.0 | **0.9981** (miss; pending), `l1_req_ready` low in 37 of 20,000 cycles | bench `test=requests` |
| mixed lookups a cycle, requests and probes saturated | at least 1.5 | 1.712 (miss share 0.064, victim share 0.193, fill latency 25) | bench `test=workload` |
| request latency, west pins to east pins | at most 5 cycles | 4 (5 when the hit sends a back-invalidate) | bench `test=latency` |
| snoop latency, east pins to west pins | at most 5 cycles | 4 | bench `test=latency` |
| March C- on 16 macros through AHB-Lite | at most 6,000 cycles | 3,352 (`BIST_CYCLES` 3,332, scrub included) | bench `test=mbist` |
| core clock 850 MHz, setup at SS, 5% OCV | slack at least 0 | +6.2 ps in func and mbist | sign-off slack |
| fabric clock 400 MHz | slack at least 0 | met in func and mbist | sign-off slack |
| scan shift 100 MHz, setup | slack at least 0 | +4,802 ps at SS | sign-off slack |
| hold at SS and FF, func and mbist | slack at least 0 | +15.4 ps SS, +14.7 ps TT, +7.9 ps FF | sign-off slack |
| hold in shift | slack at least 0 | +6.4 ps SS, +1.9 ps TT, +4.6 ps FF | sign-off slack |
| starting utilization | 53% | 53.0%; 58.6% routed | floorplan check, sign-off utilisation |
| outline | 1.5 times as tall as wide, die area 45,500 to 46,400 um2 | 1.5002, 175.1 x 262.7 um, 46,006 um2 | sign-off goals and figures |
| pin edges: L1 west, mesh stop east, AHB-Lite, clocks, test north | as stated | met | floorplan check |
| SLVT share | at most 25% of cells | 12 of 81,400 | `make check-slvt` |
| size | about 48,000 cells, bar 72,000 (1.5 times) | 62,740 cells by the sign-off's count (buffers and ties aside); 70,405 in the synthesized netlist | sign-off size |
| static IR drop per rail | at most 3% | 0.73% VDD, 0.69% VSS (5.1 mV) at 94.0 mW, fed along the M8 supply pins | sign-off ir |
| signal layers | M1 to M7 | M2 to M7, no router marker, DRC and LVS clean | sign-off routing, drc, lvs |
| full scan, eight chains within 10% | as stated | 8 chains of 1,516 and 1,517 flops, one lockup latch; shift simulation passes (invocation at `44cb16a`; at `deec2c1` it stopped on a missing clock gate model) | `make check-scan`, `make scan-shift` |
| clock gating on the tracker and queues | present | 83 ICGs, every tracker entry and queue | `make check-gates` |
| clock tree budget of the plan | skew 117.6 ps, insertion 588 ps | `core_clk` skew 106.2 ps at SS, 72.8 ps at FF, insertion 478.1 ps; clock slew 45.3 ps at TT at worst (sign-off clocks, at most 60) | `make check-tree` |
| coverage of lines and branches | at least 90% | 99.77% and 99.70% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 (two more proved equivalent) | sign-off mutants |

The size is over the plan. Sixteen tracker entries is the smallest that the
specification allows, and the bank pipelines with their word-wide write
queues and forwarding are larger than the plan estimated. The run record
*Synthesis size and TRACKER_ENTRIES* has the counts.

## What is open

- One core lookup a cycle: 0.9981 lookups a cycle in `test=requests`
  (0.9975 to 0.9984 over seeds 1 to 4 of that run's stream), against at
  least 1.0; `l1_req_ready` is low in 31 to 50 of the 20,000 cycles. The
  stream sends one request a cycle from either L1 to random lines of a
  preloaded working set, and leaves out only a second request from one L1 to
  a line it has outstanding. When both L1s ask for one line a cycle or two
  apart, the bank's same-line hold keeps the second at the head of the
  request queue while the first is in RD or DC, up to two cycles, and at one
  request a cycle the queue never wins them back. The miss stands in
  `signoff/pending` under the goal on `bench_request_lookups_per_cycle`.
- The timing ECO put in 1,156 hold buffers in the layout run of `deec2c1`
  (1,091 in that of `8954192`, 1,441 in that of `98a43e8`, 491 in the
  closure run at `6ed0695`). In the run of `8954192`, of the 993 endpoints
  under 11 ps at FF after detailed route, 669 are SRAM input pins, 592 of
  them write data, whose 50 ps library hold the write queue paths must
  cover; the comparison with the closure run at `6ed0695` was not made.
  Hold at FF misses the plan's 8 ps for the chip's flat timing in func and
  mbist (+7.9 ps) and in shift (+4.6 ps, +1.9 ps at TT), though it meets the
  specification's 0.
- Release 1.0 (`signoff run --release`, hand-off views from that database,
  integration notes from its figures, tag `v1.0`) needs nothing open, so it
  waits for the request rate above.
- The retry of the ECO's router after a stop on a pin without access point
  (`DRT-1231`, LF-13) has not been called on a real stop: every ECO route
  since has routed without it. Each detailed route of the block takes 30 to
  38 GB, so on this machine's 47 GB only one runs at a time.
- The landing check takes 19 to 23 minutes in rehearsal from a fresh clone
  (run record *Landing check time*; 1,151 s and 10 passed at commit `deec2c1` beside the layout run's detailed route; 1,385 s at commit `89039cf` beside the
  layout run's placement), 11 of them in global placement, whose time
  varies most with the load of the machine.
- The hand-off SPEF of both corners is the one typical extraction that the
  kit's rules allow, and the hand-off Liberty models the functional mode
  only. The scan description is in a format of the project's own, which no
  test generation tool has read here.
- IR drop is fed along the block's supply pins, since the chip's bumps are
  not known here, so the block's figure is a lower bound and the chip's grid
  down to the pins takes the rest of the 3%.
- The ECO's detailed route takes every net up again, even in the session
  that routed the block (41 minutes for 2,131 nets in this run, at a peak
  of 37.2 GB).
- Mutants pass their bars: 30 of 30, and 17 of 20 in control logic with two
  more proved equivalent, in the sign-off at `deec2c1`. Three survivors have
  no test that catches them, and none can have one at the block's pins, as
  read from the RTL; the tool's equivalence proofs of them ended without a
  verdict at their 20 s CPU limit, so they are not proved. The controller's
  `element` held outside the March (100): `element` is set to 0 on entry to
  the March, and nothing outside the March uses it. The collar bypass clock
  gate's enable (104, 107): the bypass register is read only in
  `test_mode`, which holds the gate open, so a wrong enable shows in power
  alone. The collars' BIST write-enable survivors of earlier runs are caught
  by the bench run `test=mbist`, which checks every macro's pins against the
  March C- table and plants a stuck bit in one tag and one back-pointer
  macro, and the register crossing's quiet constant by `test=ahb_reset`.
- A request stream that sends six requests in a row to one bank fills its
  write queue to the drain threshold and can hold `l1_req_ready` low for a
  cycle as well, a second cause of lost request cycles besides the
  same-line hold above.
- After a tag parity miss and the refill, the L1 that held the line under
  its old synonym is no longer tracked, so a later access from it at another
  synonym can leave two synonym copies in one L1. This follows from the
  interface's rule that a way with bad parity is taken as invalid, and the
  specification says nothing more. The RTL counts at most one tag and one
  back-pointer parity error a lookup, and with the check clear it counts
  none and still rewrites a bad tag word on a request hit. At the BIST scrub a way
  whose tag has bad parity sends no back-invalidate, so an L1 copy under it
  stays untracked after the run as well.

- The specification's planned size of 48,000 cells is exceeded: 70,405 cells
  by the sign-off's count, within its bar of 1.5 times the locked `cells =
  48000`, 72,000 cells, by 1,595.
- `flow/eco_ties.tcl` (`make eco_ties`), the tie ECO on a routed database,
  is no longer in the chain, since the floorplan stage gives each tie load
  its own cell (LF-18). It stays in the tree, outside the build and CI, and
  runs on the layout of commit `d372cea`, whose `eco.odb` it takes.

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
lock,design,bench,coverage,mutants` beside the rest, `make xcheck` (a
four-state simulation of the top in Icarus that fails if a control output is
unknown after either reset), then `make ci-flow`: synthesis and the flow
through scan stitching and detailed placement on 3 threads. The checks of the
placed database then run side by side: the timing check of each mode (it
fails on an unconstrained endpoint or a constraint that matches nothing), the
floorplan check, the scan, clock gate and SLVT checks, `make check-grid`
(every supply pin on its net and both grids connected; the CI flow leaves the
grid out of its stages and follows it once here) and `signoff run --early`.
CI uses at most 7 threads at a time. Its rehearsal took 18 minutes, 11 of them
in global placement, whose time varies most with the load of the machine.

`make signoff` rebuilds everything from a clean checkout: the flow to GDS
(`make final`; after the clock tree, `make shift_hold` repairs hold on the
shift constraints, and the detailed route stage ends with a scripted timing
ECO on the routed database, `flow/eco_edits.tcl`, whose result `make eco`
reads back on its own extraction, with threshold swaps for setup and for
hold that move no wire),
the hand-off views (`make handoff`: GDS, abstract LEF, Liberty
and SPEF at SS and FF, netlist, SDC of each mode and the scan description under
`build/flow/handoff/`, then read back by `make handoff-check`), the full
`signoff run` in all three modes, the own checks (`make own-checks`: SLVT
share, clock gates, clock tree skew and insertion delay, scan chains), the
scan shift simulation of the final netlist (`make scan-shift`) and the
four-state reset check. `make signoff SIGNOFF_RECORD=1` renews
`runs/signoff.csv` from its run. In the layout run of commit `deec2c1` the
flow took 186 minutes to GDS and the hand-off views on 6 and 8 threads (62
minutes of it detailed routing at a peak of 33.5 GB, then the timing ECO
and its reroute) and the sign-off run about 23 minutes on 8 jobs; it runs
outside CI.

Each own check has been seen to fail on a planted fault: `make check-bad`
(a database with 30% SLVT cells, a queue off its clock gate, twelve buffers in
front of one register's clock, a broken chain, a misplaced lockup latch, a
chain ending on a synchronizer, a cell's VDD pin off its net with the top VSS
straps cut from the grid below), `make scan-shift-bad` (a skipped and a
swapped flop) and `make handoff-bad` (a pin dropped from the abstract and from
the Liberty, a machine path and a constraint on a missing pin in the views, a
signal wire on M8, a broken chain and a reordered chain report).

Other targets: `make synth`, `make floorplan` and each later stage save a
database under `build/flow/` and run again only when the content of their
inputs changes; `make modes`, `make check`, `make early`, `make image`,
`make route_image`; `make model` runs the Murphi models (outside CI, needs the
Debian package `rumur`).

The project needs these tools as installed on the machine: the `signoff`
command (the project's sign-off; only its SIGNOFF PASS counts), OpenROAD and
OpenROAD-flow-scripts with the asap7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, and rumur for the models.
