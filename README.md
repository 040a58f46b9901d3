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

The picture is the routed block of the layout run of the RTL of commit
`98a43e8`, after its tie ECO at `d372cea` (larger picture in `runs/route.png`): the four bank groups in the corners,
each with its stacked back-pointer pair at the die edge and its two tag
macros inside, and the lookup logic in the middle band and centre columns.

## Status

The block is **not signed off at this commit**, and release 1.0 has not
been made. Figures of this section and of the targets table come from
commit `d372cea` unless a row says otherwise.

Commit `98a43e8` changed the RTL for two faults (design review LF-15 and
LF-16, see *RTL freeze*). Its layout ran in a fresh clone beside the locked
limits with an empty `build/` and `HOME` (run record *Layout run of the RTL
of 98a43e8*, `runs/signoff_closure3.rst`): `make final` at `98a43e8` took the
flow to GDS in 2 hours 53 minutes, `make signoff` at `15b3ae6` (no flow input
changed, so no stage ran again) failed electrical on one tie net with 0.393
ns of slew, and `make signoff SIGNOFF_RECORD=1` at `d372cea` ran the new tie
ECO stage (LF-18), the final stage, the views and the sign-off:

`SIGNOFF FAIL synonym_resolver (not signed off): 26 passed; failed: slack;
open: goals`

- Hold at FF misses by 0.02 ps on one endpoint in func and shift: the write
  queue's drain address into bank 3's L1-I back-pointer macro, which the
  timing ECO left without a hold buffer for its setup slack (LF-14) and whose
  last 1.1 ps the tie ECO's full reroute took (pending rows).
- The request rate misses its goal: 0.9981 lookups a cycle against at least
  1.0 (LF-17, pending row).

Every other check passed, among them setup in every mode (+6.1 ps at SS),
electrical, clocks, IR, power, DRC, LVS, routing, equivalence, the RTL
check, gate-level simulation, crossings, bench, coverage and mutants; the
own checks, the scan shift simulation and the reset check passed in the same
invocation. The flow is not one invocation at one commit: the stages up to
the timing ECO's read-back are those of `make final` at `98a43e8`.

The last signed-off database is the one of the second release run (one
`make signoff` at commit `effd0c7`, signed off at commit `1a65dce`), of older
RTL, whose supply pins are the M6 straps that the chip cannot reach (LF-4).
Figures that rest on the SRAMs' typical-only timing view or on their stated
power are estimates.

## RTL freeze

The RTL is frozen at commit `fae49f7`. Later RTL changes need a reason from a
report, a review or a failing test, and are listed here with it. Commit `98a43e8`
changed it for two faults, each with a bench test that fails on the RTL
before the change: a fill or replay looked up in the BIST drain records no
back-pointer and back-invalidates the L1 copies it delivers (LF-15,
`test=mbist`), and the hclk logic takes `hresetn` as its synchronous reset,
so the AHB-Lite slave takes a transfer in the first cycle after the release
(LF-16, `test=ahb_reset`). The last
changes before the freeze, each with its reason, are in the run record
*Scan chains and clock gate enables* and in the design review's *Faults found
later* (LF-1 to LF-3).

## Targets

| target (specification) | limit | measured | source |
|---|---|---|---|
| request lookups a cycle, requests alone | at least 1.0 | **0.9981** (miss; pending), `l1_req_ready` low in 37 of 20,000 cycles | bench `test=requests` |
| mixed lookups a cycle, requests and probes saturated | at least 1.5 | 1.712 (miss share 0.064, victim share 0.193, fill latency 25) | bench `test=workload` |
| request latency, west pins to east pins | at most 5 cycles | 4 (5 when the hit sends a back-invalidate) | bench `test=latency` |
| snoop latency, east pins to west pins | at most 5 cycles | 4 | bench `test=latency` |
| March C- on 16 macros through AHB-Lite | at most 6,000 cycles | 2,593 | bench `test=mbist` |
| core clock 850 MHz, setup at SS, 5% OCV | slack at least 0 | +6.1 ps in func and mbist | sign-off slack |
| fabric clock 400 MHz | slack at least 0 | met in func and mbist | sign-off slack |
| scan shift 100 MHz, setup | slack at least 0 | +4,769 ps at SS | sign-off slack |
| hold at SS and FF, func and mbist | slack at least 0 | +15.3 ps SS, +14.8 ps TT; FF **-0.02 ps** in func (1 endpoint; pending), +8.7 ps in mbist | sign-off slack |
| hold in shift | slack at least 0 | +15.3 ps SS, +14.7 ps TT, **-0.02 ps** FF (same endpoint; pending) | sign-off slack |
| starting utilization | 53% | 53.0%; 58.2% routed | floorplan check, sign-off utilisation |
| outline | 1.5 times as tall as wide, die area 45,500 to 46,400 um2 | 1.4998, 175.3 x 263.0 um, 46,110 um2 | sign-off goals and figures |
| pin edges: L1 west, mesh stop east, AHB-Lite, clocks, test north | as stated | met | floorplan check |
| SLVT share | at most 25% of cells | 6 of 80,206 | `make check-slvt` |
| size | about 48,000 cells (ceiling 96,000) | 71,284 cells in the synthesized netlist | sign-off size |
| static IR drop per rail | at most 3% | 0.65% VDD, 0.62% VSS (4.52 mV) at 94.2 mW, fed along the M8 supply pins | sign-off ir |
| signal layers | M1 to M7 | M2 to M7, no router marker, DRC and LVS clean | sign-off routing, drc, lvs |
| full scan, eight chains within 10% | as stated | 8 chains of 1,511 and 1,512 flops, one lockup latch; shift simulation passes | `make check-scan`, `make scan-shift` |
| clock gating on the tracker and queues | present | 83 ICGs, every tracker entry and queue | `make check-gates` |
| clock tree budget of the plan | skew 117.6 ps, insertion 588 ps | `core_clk` 94.3 ps and 455.3 ps, `hclk` 3.7 ps and 429.9 ps at SS | `make check-tree` |
| coverage of lines and branches | at least 90% | 99.77% and 99.70% (`355a866`) | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 16 of 20 (`355a866`) | sign-off mutants |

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
- Hold at FF: -0.02 ps in func and shift on one endpoint, the drain address
  of bank 3's write queue into its L1-I back-pointer macro (`addr_in[7]`).
  The timing ECO kept it without a hold buffer at 4.2 ps on its estimate,
  since it had 34 ps of setup slack and a buffer needs 45 (LF-14); the
  ECO's reroute left +1.1 ps and the tie ECO's full reroute the rest. A
  threshold swap on that path, which keeps every wire, would take it back;
  it has not been written or run. Hold at FF in mbist is +8.7 ps, and no
  mode keeps the 8 ps that the plan leaves for the chip's flat timing
  (LF-12).
- The timing ECO put in 1,441 hold buffers in this run against 491 in the
  closure run at `6ed0695` (hold at FF -12.4 ps after detailed route against
  -1.9 ps); why so many more endpoints fell under the margin was not
  examined.
- Release 1.0 (`signoff run --release`, hand-off views from that database,
  integration notes from its figures, tag `v1.0`) needs nothing open, so it
  waits for the two items above. The hand-off views of the d372cea database
  were written and read back (`HANDOFF CHECK PASS`).
- The retry of the ECO's router after a stop on a pin without access point
  (`DRT-1231`, LF-13) has not been called on a real stop: every ECO route
  since has routed without it. Each detailed route of the block takes 30 to
  38 GB, so on this machine's 47 GB only one runs at a time.
- The landing check takes 18 to 23 minutes in rehearsal from a fresh clone
  (run record *Landing check time*; 1,156 s at commit `15b3ae6` beside the
  closure run's global route), 11 of them in global placement, whose time
  varies most with the load of the machine.
- The hand-off SPEF of both corners is the one typical extraction that the
  kit's rules allow, and the hand-off Liberty models the functional mode
  only. The scan description is in a format of the project's own, which no
  test generation tool has read here.
- IR drop is fed along the block's supply pins, since the chip's bumps are
  not known here, so the block's figure is a lower bound and the chip's grid
  down to the pins takes the rest of the 3%.
- The ECO's detailed route takes every net up again, even in the session
  that routed the block (35 minutes for 2,727 nets in the timing ECO and 34
  minutes for the tie ECO's 7 nets in this run). The worst register clock
  pin is 41.0 ps at TT in the sign-off, within the 60 ps limit that the
  sign-off judges at TT; clock slew at SS was not read in this run.
- Mutants pass their bars: 30 of 30, and 16 of 20 in control logic with two
  proved equivalent, in `signoff run --only lock,design,bench,coverage,mutants`
  of commit `355a866` (run record *Bench: BIST drain, AHB-Lite reset window
  and request rate*), with the same survivors as at commit `2982843`. Four
  survivors have no test that catches them, and none can have one at the
  block's pins, as read from the RTL; the tool's equivalence proofs of them
  ended without a verdict at their 20 s CPU limit, so they are not proved. The BIST controller's drain condition
  in the logic of `bist_data` (96): `bist_data` is already 0 on every entry
  to the March, since reset and the end of every March leave it 0. The
  controller's `element` held outside the March (101): `element` is set to 0
  on entry to the March, and nothing outside the March uses it. The collar bypass clock
  gate's enable (105, 108): the bypass register is read only in
  `test_mode`, which holds the gate open, so a wrong enable shows in power
  alone. The collars' BIST write-enable survivors of earlier runs are caught
  by the bench run `test=mbist`, which checks every macro's pins against the
  March C- table and plants a stuck bit in one tag and one back-pointer
  macro, and the register crossing's quiet constant by `test=ahb_reset`,
  which times the first core-domain read after `hresetn` against reads on
  an idle crossing.
- A request stream that sends six requests in a row to one bank fills its
  write queue to the drain threshold and can hold `l1_req_ready` low for a
  cycle as well, a second cause of lost request cycles besides the
  same-line hold above.
- BIST may be started only while the L1s hold no line and wait for no
  result, and the L1s send no request until the start write completes
  (interface, BIST): a hit looked up before the hold rises records a
  back-pointer that the March clears while the L1 receives the line. The
  block does not check this.
- After a tag parity miss and the refill, the L1 that held the line under
  its old synonym is no longer tracked, so a later access from it at another
  synonym can leave two synonym copies in one L1. This follows from the
  interface's rule that a way with bad parity is taken as invalid, and the
  specification says nothing more. The RTL counts at most one tag and one
  back-pointer parity error a lookup, and with the check clear it counts
  none and still rewrites a bad tag word on a request hit.
- The specification's planned size of 48,000 cells is exceeded (69,971 by
  the sign-off's count). The locked limits give `cells = 96000`, which the
  sign-off reads as the planned size and allows 1.5 times of, so its size
  check bars 144,000 cells, where the specification plans about 48,000 and
  its limits file calls 96,000 a ceiling.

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
reads back and `make eco_ties` gives each tie load a tie cell of its own),
the hand-off views (`make handoff`: GDS, abstract LEF, Liberty
and SPEF at SS and FF, netlist, SDC of each mode and the scan description under
`build/flow/handoff/`, then read back by `make handoff-check`), the full
`signoff run` in all three modes, the own checks (`make own-checks`: SLVT
share, clock gates, clock tree skew and insertion delay, scan chains), the
scan shift simulation of the final netlist (`make scan-shift`) and the
four-state reset check. `make signoff SIGNOFF_RECORD=1` renews
`runs/signoff.csv` from its run. In the layout run of the RTL of `98a43e8`
the flow took 2 hours 53 minutes to GDS on 6 and 8 threads (59 minutes of
it detailed routing and 35 the timing ECO's reroute, at a peak of 38 GB),
the tie ECO 38 minutes more, the sign-off run 26 minutes on 8 jobs and the
own checks, scan shift and reset check 7 more; it runs outside CI.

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
