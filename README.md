# L1 synonym resolver

The synonym resolver is the tag and back-pointer pipeline of one server core's
private 512 KB L2. It looks up the L2 tags for every L1 miss and every probe
from the mesh, keeps a back-pointer for each line that the core's L1 data or
instruction cache holds, and sends a back-invalidate west when a line must
leave an L1 or move to another synonym position. It has four banks of 256 sets
by eight ways in 16 SRAM macros, a fill tracker of 16 entries, an AHB-Lite
register port with a March C- BIST controller, and is built flat in ASAP7 for
850 MHz.

![Placed block](doc/placement_small.png)

The picture is the detailed placement of the landing check at commit
`f308618` (run record *Placement of the frozen-candidate RTL*, larger picture
in `runs/placement.png`): the four bank groups in the corners, each with its
stacked back-pointer pair at the die edge and its two tag macros inside, and
the lookup logic in the middle band and centre columns.

## Status

The block is **not signed off**. The RTL is complete at full size and passes
its testbench. The flow reaches detailed placement with setup timing met at
the slow corner with ideal clocks. A first clock tree and global route were
run on the placed netlist of commit `242d150`, which still dropped
back-pointer writes: no overflow, setup -1.2 ps at SS, hold +34.0 ps at SS and
+11.7 ps at FF after repair (run records *First clock tree* and *First
routing*). Its detailed route came down from 25,858 markers to 4 spacing
markers on M4, which stayed through the later passes, and it had not finished
when this was written. The routed stages, GDS and the full `signoff run` are
the next work, on the current netlist.

Bench figures are from `signoff run signoff/synonym_resolver.toml --only
lock,design,bench,mutants` at commit `07e8d8c`, and placement figures from
`make ci-flow` in a fresh clone of commit `f308618`, which has the same RTL.

| target (specification) | limit | measured | source |
|---|---|---|---|
| request lookups a cycle, requests alone | at least 1.0 | 1.000 | bench `test=requests` |
| mixed lookups a cycle, requests and probes saturated | at least 1.5 | 1.712 (m 0.064, v 0.193, fill latency 25) | bench `test=workload` |
| request latency, west pins to east pins | at most 5 cycles | 4 (5 when the hit sends a back-invalidate) | bench `test=latency` |
| snoop latency, east pins to west pins | at most 5 cycles | 4 | bench `test=latency` |
| March C- on 16 macros through AHB-Lite | at most 6,000 cycles | 2,591 | bench `test=mbist` |
| core clock 850 MHz, setup at SS, 5% OCV | WNS at least 0 | func -1.2 ps, mbist -1.2 ps (TNS -1.3 ps) at detailed placement, ideal clocks | `make ci-flow` |
| scan shift 100 MHz | WNS at least 0 | +7,237 ps at detailed placement | `make ci-flow` |
| hold at SS and FF | WNS at least 0 | +34.0 ps SS, +11.7 ps FF at global route, netlist of `242d150` | run record *First routing* |
| starting utilization | 53% | 53.0% | floorplan check |
| outline height over width | 1.5 | 1.4998 | floorplan check |
| pin edges: L1 west, mesh stop east, AHB-Lite, clocks, test north | as stated | met | floorplan check |
| SLVT share | at most 25% of cells | 0% at placement (SLVT barred so far) | `flow/count_cells.tcl` |
| size | about 48,000 cells | 60,959 logic cells at 16 tracker entries | runs table, first synthesis record |
| static IR drop per rail | at most 3% | not run | open |
| signal layers | M1 to M7 | M2 to M7; global route without overflow, detailed route not finished | run record *First routing* |
| full scan, eight chains within 10% | as stated | flops swapped to scan flops, not stitched | open |
| clock gating on the tracker and queues | present | 83 clock gates in the netlist | `flow/count_cells.tcl` |

The size is over the plan. Sixteen tracker entries is the smallest that the
specification allows, and the bank pipelines with their word-wide write
queues and forwarding are larger than the plan estimated. The run record
*Synthesis size and TRACKER_ENTRIES* has the counts.

Placed netlists before commit `4969657` drop every back-pointer write: Yosys
read a variable part-select in the bank pipeline differently from the
simulators (run record *Bench bring-up on the full RTL*).

## What is open

- Clock trees, routing, GDS, the final netlist and the full sign-off run in
  all three modes. No hold, IR-drop, DRC or LVS figure exists yet.
- Scan stitching into eight chains with lockup latches, and the scan shift
  simulation.
- Coverage is not run. Mutants run in CI and pass their bars (27 of 30, and
  14 of 20 in control logic), but nine survivors have no better test yet:
  the collars' BIST write-enable register stuck at 1 (twice), the parity
  check of the RD hit, a tracker entry's parked synonym bit, two in the BIST
  controller's element and idle logic, the register crossing's quiet
  constant, and the collar bypass clock gate's enable (twice). The bench never
  runs `test_mode` and cannot plant a parity or memory fault.
- The specification's planned size of 48,000 cells is exceeded (see above).

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `synonym_resolver` |
| `tb/` | self-checking testbench, reference model, own SRAM models |
| `model/` | Murphi models of the message protocol and of one bank pipeline |
| `constraints/` | SDC for the modes func, mbist and shift |
| `flow/` | ORFS synthesis settings and the Tcl stages of the flow |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | runs table and one record for each run that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs `signoff run signoff/synonym_resolver.toml --only
lock,design,bench,mutants`, then `make xcheck` (a four-state simulation of the
top in Icarus that fails if a control output is unknown after either reset),
then `make ci-flow`: synthesis and the flow through
detailed placement, the timing check of each mode (it fails on an
unconstrained endpoint or a constraint that matches nothing), the floorplan
check, and `signoff run --early` on the placed database. It took 30
minutes on this machine.

Other targets: `make synth`, `make floorplan` and the later stages each save a
database under `build/flow/`; `make modes`, `make check`, `make early`, `make
image`; `make model` runs the Murphi models (outside CI, needs the Debian
package `rumur`).

The project needs these tools as installed on the machine: the `signoff`
command (the project's sign-off; only its SIGNOFF PASS counts), OpenROAD and
OpenROAD-flow-scripts with the asap7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, and rumur for the models.
