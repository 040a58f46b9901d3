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

The block is **not signed off**. One `make signoff` from a clean checkout
(run record *Release run: make signoff from a clean checkout*,
`runs/signoff_release.rst`) took it from RTL to GDS at full size and ran the
full `signoff run` in all three modes (func, mbist, shift). Every check passed
but slack; clocks, which failed only because its pending row had nothing left
to cover; and record, which compared with the first run's figures, renewed
since with `--record`. The own checks (SLVT share, clock gates, clock tree
budget, scan chains), the scan shift simulation through all eight chains of
the final netlist and the four-state reset check passed in the same run. The
one miss stands in `signoff/pending` with its figure:

- in shift, hold misses by up to 59.0 ps at SS (23 endpoints), 40.9 ps at TT
  and 21.1 ps at FF, from `scan_in[4]`, `hresetn`, `ahb_haddr[5]` and the
  register crossing's response word into `hclk` flops. In the sign-off's
  timing the `hclk` registers arrive 51 ps after the `core_clk` mean at SS
  (439.7 against 388.3 ps) and 4.5 ps after it at FF, because the clock tree
  stage balanced the trees on its placement estimate, and the shift hold
  stage's 10 ps margin did not cover that.

Setup at SS is met by 1.9 ps in func and mbist, and hold at FF by 1.9 ps,
after the scripted ECO on the routed database. The shift-mode output hold and
the `hclk` to `core_clk` hold misses of the first run are gone, now that the
`hclk` tree gets the `core_clk` insertion delay, and so is the clock pin
slew.

That run resumed twice in its one clone, and the scripts changed between
stages; the record lists which commit ran each stage. The scripts that built
every stage are those of commit `a9be5fa`, with the Makefile of `f6817d5`,
whose stage keys differ only for the detailed route stage. A single
invocation of `make signoff` at one commit has not been run. Figures that
rest on the SRAMs' typical-only timing view or on their stated power are
estimates.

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
| core clock 850 MHz, setup at SS, 5% OCV | slack at least 0 | +1.9 ps in func and mbist | sign-off slack |
| fabric clock 400 MHz | slack at least 0 | met in func and mbist | sign-off slack |
| scan shift 100 MHz, setup | slack at least 0 | +4,729 ps at SS | sign-off slack |
| hold at SS and FF, func and mbist | slack at least 0 | +14.7 ps SS, +1.9 ps FF | sign-off slack |
| hold in shift | slack at least 0 | -59.0 ps SS (23 endpoints), -40.9 ps TT, -21.1 ps FF; output hold met | sign-off slack |
| starting utilization | 53% | 53.0%; 58% routed | floorplan check, flow design area after the ECO |
| outline height over width | 1.5 | 1.4995 (175.0 x 262.4 um die) | floorplan check |
| pin edges: L1 west, mesh stop east, AHB-Lite, clocks, test north | as stated | met | floorplan check |
| SLVT share | at most 25% of cells | 0 of 76,999 | `make check-slvt` |
| size | about 48,000 cells (ceiling 96,000) | 61,865 logic cells | sign-off size |
| static IR drop per rail | at most 3% | 0.52% VDD, 0.54% VSS at 93.7 mW, fed at every block pin | sign-off ir |
| signal layers | M1 to M7 | M2 to M7, no router marker, DRC and LVS clean | sign-off routing, drc, lvs |
| full scan, eight chains within 10% | as stated | 8 chains of 1,511 and 1,512 flops, one lockup latch; shift simulation passes | `make check-scan`, `make scan-shift` |
| clock gating on the tracker and queues | present | 83 ICGs, every tracker entry and queue | `make check-gates` |
| clock tree budget of the plan | skew 117.6 ps, insertion 588 ps | `core_clk` 93.1 ps and 440.2 ps, `hclk` 4.0 ps and 449.8 ps at SS | `make check-tree` |
| coverage of lines and branches | at least 90% | 99.76% and 99.69% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 14 of 20 | sign-off mutants |

The size is over the plan. Sixteen tracker entries is the smallest that the
specification allows, and the bank pipelines with their word-wide write
queues and forwarding are larger than the plan estimated. The run record
*Synthesis size and TRACKER_ENTRIES* has the counts.

## What is open

- Hold in shift (`signoff/pending`): the `hclk` chain has to be balanced on
  extracted timing, or to a shorter target at SS, and the run from the clock
  tree stage on has to be made again.
- One `make signoff` in a single invocation at one commit. The release run
  resumed twice and took script changes between stages, as its record says.
- IR drop is fed at every block pin of the grid, since the chip's bumps are
  not known here, so 0.5% is a lower bound.
- The ECO's detailed route takes every net up again, even in the session
  that routed the block (42 minutes for 109 nets), and two register clock
  pins stay over 60 ps at SS on drivers that are already `BUFx24`; they met
  the 60 ps limit at TT in the sign-off run.
- Mutants pass their bars (29 of 30, and 14 of 20 in control logic, exactly
  the bar, two proved equivalent) in the release run's sign-off. Survivors
  without a test that catches them: the collars' BIST write-enable register
  stuck at 1 (the memory models return the old word on a write of the same
  value), the BIST controller's drain condition and element logic
  (registers overwritten before use), the register crossing's quiet
  constant (the specification gives no wait count), and the collar bypass
  clock gate's enable (the test enable holds the gate open). The RD-hit
  parity survivor of the landing check is now caught by the bench run
  `test=parity`, which plants tag and back-pointer parity errors through a
  bench-only bit flip in the SRAM models, in every way of bank 3 and one way
  of each other bank.
- A request stream that sends six requests in a row to one bank fills its
  write queue to the drain threshold and can hold `l1_req_ready` low for a
  cycle, so the one-lookup-a-cycle figure holds for the bench's streams, not
  for every stream.
- After a tag parity miss and the refill, the L1 that held the line under
  its old synonym is no longer tracked, so a later access from it at another
  synonym can leave two synonym copies in one L1. This follows from the
  interface's rule that a way with bad parity is taken as invalid, and the
  specification says nothing more. The RTL counts at most one tag and one
  back-pointer parity error a lookup, and with the check clear it counts
  none and still rewrites a bad tag word on a request hit.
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
(`make final`; after the clock tree, `make shift_hold` repairs hold on the
shift constraints, and the detailed route stage ends with a scripted timing
ECO on the routed database, `flow/eco_edits.tcl`, whose result `make eco`
reads back), the hand-off views (`make handoff`: GDS, abstract LEF, Liberty
at SS and FF, netlist, SPEF, SDC under `build/flow/handoff/`), the full
`signoff run` in all three modes, the own checks (`make own-checks`: SLVT
share, clock gates, clock tree skew and insertion delay, scan chains), the
scan shift simulation of the final netlist (`make scan-shift`) and the
four-state reset check. In the release run the flow took about 3 hours 50
minutes on 6 and 8 threads (80 minutes of it detailed routing and 42 the
ECO's reroute, at a peak of 36 GB), and the sign-off run 32 minutes on 8; it
runs outside CI.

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
