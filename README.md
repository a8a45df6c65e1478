# bse: protocol-aware bus stimulus engine

`bse` is the bus stimulus engine of the digital pattern generator ASIC. Its channel engines each run
one protocol session from their own microcode, expand frame descriptors into serial fields with a
programmable CRC, bit stuffing and NRZ, NRZI, Manchester or 8b/10b coding, and drive them on up to eight
of 64 lanes through a lane crossbar. A reply crossbar returns each lane's window-comparator bits to a
response monitor per engine, which raises the ACK, NAK, error, time-out and match flags that the
microcode branches on. Descriptors arrive on a 64-bit valid/ready port, payload is kept in four
interleaved SRAM banks for retries and captured replies, and configuration uses AXI4-Lite. The block is
closed flat on IHP SG13G2 at 128 MHz with the long-life grade (a late derate of 1.13 on every cell).

The engine count is the design's sizing parameter. It is 4, the value whose placed cell count comes
nearest the planned 108,000 (the Design plan, section Level and size). The block therefore holds 10
SRAMs rather than the 14 of an eight-engine block.

![Layout of bse](runs/bse_layout.png)

**Status: not signed off.** Every layout, timing, logic and deck check of the last whole sign-off run
passed. Open items are listed in `signoff/pending` with their figures: the testbench's collisions run
fails (the descriptor port takes two headers beyond a full region), so coverage and mutants are not
measured with it (without it, coverage was 99.1% of lines and mutants 21 of 30 against 85%), and the
project's clock trunk check fails on one net.

## Targets and results

Figures are from the whole sign-off run `signoff_route_k` on the routed layout of run `route_k`, and
from the project's own checks on the same layout, unless the row names another run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner, 1.13 late derate, OCV | 128 MHz, slack at least 0 | met, setup slack +0.338 ns | signoff_route_k |
| Hold, slow and fast corners | slack at least 0 | met, +0.240 ns slow, +0.059 ns fast | signoff_route_k |
| AXI4-Lite clock | 64 MHz, divided from the core clock, synchronous | timed with the core clock, met | signoff_route_k |
| Scan shift | 25 MHz, 8 chains | setup slack +16.9 ns; 8 chains of 1,421 to 1,422 flops shift correctly | signoff_route_k, scan shift check |
| Uncertainty | 0.23 ns setup, 0.05 ns hold | as specified in both modes (sdc check passed) | signoff_route_k |
| Port budgets | lanes 3.1 ns out, replies 3.5 ns in, descriptor 3.1 / 3.5 ns, AXI4-Lite 7.8 ns | as specified (sdc check passed), all met | signoff_route_k |
| Data transition | at most 0.8 ns | met (electrical check passed) | signoff_route_k |
| Clock transition at every clock-tree pin | at most 0.4 ns | 0.265 ns slow, 0.210 ns typical, 0.181 ns fast, both modes | clock transition check |
| Clock trunks | Metal4 and Metal5, twice minimum width and spacing | **not met**: one net runs 34 um on Metal2 beyond the pin-access zone; the rest is on Metal4 and Metal5 at 0.40 um | clock trunk check, `doc/clock_trunk.rst` |
| Clock gating | one gate per engine | 4 gates | route_k |
| Starting utilization | 62% | 61.95% at the floorplan | route_k |
| Outline | rectangle at 1.5:1, long edge south, under 7 mm2 | 2603.52 x 1735.86 um, 4.52 mm2 | signoff_route_k |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met (routing check passed; no TopMetal2 shape) | signoff_route_k, layout figures check |
| Static IR drop | at most 2% per rail | 0.074% VDD and 0.053% VSS fed at the expected TopMetal2 crossings (0.072% fed over the whole pins) | signoff_route_k, signoff_route_k_function |
| Reply input to dependent lane output | at most 9 core cycles | 8 at most: 7 after a WAIT and 8 after a JUMP, for every flag and line code | bench_turnaround_fix |
| Lane throughput | measured over mapped lanes at least 0.95 | 32.0 of 32 lane bits per cycle, 1.00 | signoff_route_k |
| Size | about 108,000 placed cells | 110,737 placed cells at 4 engines, 10 SRAMs | signoff_route_k |
| DRC and LVS | clean with the kit's decks, no waiver | 0 DRC violations, LVS passed | signoff_route_k |
| Testbench | every run passes on the RTL and both netlists | **not met**: test=collisions fails; the other 8 runs pass on the RTL, and on the synthesized and final netlists from three random starts and from all ones | bench_turnaround_fix |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.3% of branches with the 8 passing runs | bench_turnaround_fix |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | **not met**: 21 of 30 (70%); control 15 of 20 (75%), with the 8 passing runs | bench_turnaround_fix |

## Building and testing

The project needs the machine's EDA set: the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also
gives their versions and which tool runs each step. Everything else is in this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: lock, design, bench and mutants by the sign-off command, synthesis at 4, 8 and 9 engines, the flow to a routed GDS, the route check on it, `signoff run --early` on the placed DEF, the floorplan check, each project check on its bad input, the equivalence check on the final netlist and on its bad copy, and the hand-off views with their sanity check |
| `make test` | lock, design, bench and mutants only |
| `make gds` | synthesis, floorplan, power grid, placement, clock tree, routing and the GDS, in `build/flow/results` |
| `make signoff` | the flow to GDS, the whole sign-off run, then the project's own checks |
| `make checks` | the project's own checks on the routed layout (scan shift, reset X, clock transition, clock trunk, layout figures, route) |
| `make check-route` | constraints, SRAM and cell placement, supplies, routing, router violations and slack of the routed layout, in both modes, where a negative slack passes only if `signoff/pending` lists it |
| `make equiv` | the equivalence check of the routed netlist against the RTL, in `build/equiv` (see `tools/README.rst`) |
| `make views` | the hand-off views of the routed block (GDS, LEF abstract, Liberty and SPEF at three corners, netlist, SDC for each mode) in `build/flow/handoff`, with a sanity check of them; `make views-bad` runs that check on its bad input |

`build/` may be a link to a folder elsewhere. Each stage writes a DEF that the next one reads, so a
stage can be run again from the one before it.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, registers, microcode and every rule that verification needs |
| `doc/plan.rst` | the plan: units, pipeline, memories, floorplan, clocking and the derived budgets |
| `doc/integration.rst` | pin order, clocks, resets, supply pins and hand-off views for chip integration |
| `doc/design_review.rst` | review findings of the plan, their fixes and covering tests |
| `doc/flow.rst` | the layout flow and its settings |
| `doc/checks.rst` | the project's own checks and their limits |
| `doc/clock_trunk.rst` | clock trunk layers, widths and worst clock transition (generated) |
| `runs/` | the run table and a record of each run that decided something |

Flat timing across a hierarchy does not apply, because `bse` is one level.
