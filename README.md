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

**Release 1.0, signed off.** The release is commit `477dd63`. One `make signoff` from a clean
checkout of that commit built the layout of run `route_q` and ran the whole sign-off run
`signoff_route_q`, which ended in SIGNOFF PASS (30 checks passed in both modes at every corner,
`signoff/pending` empty), and every project check passed (record `runs/signoff_route_q.rst`; release
record `runs/release_1_0.rst`). The RTL is frozen at commit `53dbcce` (Design plan, section RTL
freeze). Later commits change only records and documents.

What is closed: timing, electrical limits, clocks, power grid, DRC, LVS and the layout figures of the
specification, the outline goal of the locked limits, and the function checks of sign-off. What is
open is listed under Known limits.

## Targets and results

Figures are from the whole sign-off run `signoff_route_q` and from the project's own checks on the same
layout (run `route_q`, commit `477dd63`), unless the row names another run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner, 1.13 late derate, OCV | 128 MHz, slack at least 0 | met, setup slack +0.156 ns (typical +1.986 ns, fast +2.623 ns) | signoff_route_q |
| Hold, every corner | slack at least 0 | met, +0.324 ns slow, +0.150 ns typical, +0.065 ns fast | signoff_route_q |
| AXI4-Lite clock | 64 MHz, divided from the core clock, synchronous | timed with the core clock, met | signoff_route_q |
| Scan shift | 25 MHz, 8 chains | setup slack +15.758 ns, hold +0.065 ns; 8 chains of 1,413 to 1,414 flops shift as the scan chain definition gives, every cell in order and on its clock | signoff_route_q, scan shift check |
| Uncertainty | 0.23 ns setup, 0.05 ns hold | as specified in both modes (sdc check passed) | signoff_route_q |
| Port budgets | lanes 3.1 ns out, replies 3.5 ns in, descriptor 3.1 / 3.5 ns, AXI4-Lite 7.8 ns | as specified (sdc check passed), all met | signoff_route_q |
| Data transition and load | at most 0.8 ns; Liberty's load limits, 0.064 pF at the SRAM read data | met (electrical check passed; worst SRAM read-data pin 50.15 fF) | signoff_route_q |
| Clock transition at every clock-tree pin | at most 0.4 ns | 0.306 ns slow, 0.200 ns typical, 0.140 ns fast, both modes | clock transition check |
| Clock trunks | Metal4 and Metal5, twice minimum width and spacing | met: 1961 um on Metal4 and 2879 um on Metal5 at 0.40 um, 0.48 um from other metal | clock trunk check, `doc/clock_trunk.rst` |
| Clock skew and insertion delay | skew at most 0.4 ns | 0.291 ns, insertion delay 2.26 ns (slow) | signoff_route_q |
| Clock gating | one gate per engine | 4 gates, each with its own feed buffer; every engine's edges as the rule gives | route_q, clock gating check |
| Starting utilization | 62% | 62.05% at the floorplan, in the fixed outline | route_q |
| Outline | rectangle at 1.5:1, long edge south, under 7 mm2; goal at most 4,511,000 um2 | 2601.12 x 1734.18 um, 4,510,800 um2, fixed in the flow's settings | signoff_route_q (goals check) |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met (routing check passed; no TopMetal2 shape) | signoff_route_q, layout figures check |
| Static IR drop | at most 2% per rail | 0.072% on VDD (0.87 mV) and 0.050% on VSS (0.60 mV), fed at the expected TopMetal2 crossings | signoff_route_q |
| Decoupling | expected on a gated 77 mW block | 0.999 nF between VDD and VSS (typical), 32,762 cells, 18.4% of the placed cell area | route_q (Design plan, section Power grid) |
| Power on the workload | reported | 77.1 mW (typical corner) | signoff_route_q |
| Reply input to dependent lane output | at most 9 core cycles | 8 at most: 7 after a WAIT and 8 after a JUMP, for every flag and line code | signoff_route_q |
| Lane throughput | measured over mapped lanes at least 0.95 | 32.0 of 32 lane bits per cycle, 1.00 | signoff_route_q |
| Size | about 108,000 placed cells | 111,644 placed cells (83,734 logic cells) at 4 engines, 10 SRAMs | route_q |
| DRC and LVS | clean with the kit's decks, no waiver | 0 DRC violations, LVS passed | signoff_route_q |
| Router | no violation, no overflow, no unrouted net | 0 violations, 0 overflow, every net routed (route check) | route_q |
| Flow against sign-off | routed margins justified | flow within 0.078 ns of sign-off's setup slack near failing, 0.039 ns of hold | route_q (`runs/route_q_correlation.rst`) |
| Equivalence | final netlist equal to the RTL | equivalent, 2,946 points compared; 53 RTL register bits without a partner, each listed with its reason | equivalence check on route_q |
| Timing views | within tolerance of the flat block | every corner within 20 ps optimistic where the check binds, 40 ps elsewhere | compare-views on route_q |
| Testbench | every run passes on the RTL and both netlists | 11 runs pass on the RTL, and on the synthesized and final netlists | signoff_route_q |
| Coverage | 90% of lines and branches | 98.96% of lines, 98.23% of branches | signoff_route_q |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 28 of 30 (93%); control 20 of 20 (100%) | signoff_route_q |
| Continuous integration | about 30 minutes | 21 minutes from a clean checkout (section Continuous integration) | ci_q |

## Known limits

- Two mutants survive in sign-off's count. The register decode constant changes no output, which the
  project's own proof shows (`make prove-mutant`) and sign-off's proof does not finish. Engine 3's
  clock gate held open changes no port, and the sign-off bench may not look inside the block; the
  project's clock gating check catches it on the RTL (`runs/mutants_q.rst`).
- The interface specification's bound on `FRAME_READY` after a `FRAME` was corrected to the RTL's
  `6 + 2*(ENGINES - 1)` cycles rather than the RTL changed.
- In test mode the reset pins reach the registers directly, but the port handshakes still follow the
  synchronized resets, so the ports' reset rules hold in functional operation only. No test covers
  the handshakes in test mode.
- The equivalence check holds `scan_en` and `test_mode` at 0 and leaves glitches and clock crossings to
  sign-off. The shift path is covered by the scan shift simulation of the final netlist, which shifts
  all 8 chains and checks every cell; `test_mode` at 1 and the capture cycle are covered by neither.
- The timing views cover the functional mode only, and hold at the descriptor inputs reads up to
  26 ps early in the slow view (18 ps at the fast corner, where hold binds), for a cause not fully
  found (Integration notes, section Boundary timing).
- Sign-off's DRC treats the SRAMs as black boxes and does not check density, which is left to the chip.
  Dynamic supply drop is not analysed.
- The block has 4 engines and 10 SRAMs, not the 8 engines and 14 SRAMs of the first estimate, whose
  192,000 placed cells would not fit one sign-off run (Design plan, section Level and size).
- `duplicates` still lists the layout-reading preambles of the checking scripts, the shell preamble
  and the AXI4-Lite tasks that the reset X and clock gating checks share, and the small netlists of
  the checks' bad inputs. They were left as they are so that the release commit is the one that its
  sign-off run built.

## Building and testing

The project needs the machine's EDA set: the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
Yosys with ABC, ngspice, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and which tool runs each step. Only SIGNOFF PASS
from `signoff` counts as signed off. Everything else is in this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration, stage by stage with each stage's time in `build/ci_times.txt`: lock, design, bench and mutants by the sign-off command, synthesis at 4, 8 and 9 engines, the flow to a routed GDS, the route check, `signoff run --early` on the placed DEF, the floorplan check and its bad input, the reset X check, every project check on its bad input, the equivalence check with its two bad inputs, the hand-off views with their sanity check and its bad input, the comparison of the timing views and its bad input, and the mutant proof with its bad input |
| `make test` | lock, design, bench, coverage and mutants only |
| `make gds` | synthesis, floorplan, power grid, placement, clock tree, decap, routing and the GDS, in `build/flow/results` |
| `make signoff` | the flow to GDS, the whole sign-off run, then the project's own checks |
| `make checks` | the project's own checks on the routed layout (scan shift against the scan chain definition, reset X, clock gating, clock transition, clock trunk, layout figures, route) |
| `make checks-bad` | each project check on its bad input, which it must fail |
| `make check-route` | constraints, SRAM and cell placement, supplies, routing, router violations and slack of the routed layout, in both modes, where a negative slack passes only if `signoff/pending` lists it |
| `make equiv` | the equivalence check of the routed netlist against the RTL, with the list of registers that have no partner, in `build/equiv` (see `tools/README.rst`) |
| `make views` | the hand-off views in `build/flow/handoff`, with a sanity check of them (see below) |
| `make compare-views` | each timing view against the flat routed block at the ports, per corner |
| `make correlation` | endpoint slack of the flow against sign-off, from the parasitics of the last `make signoff` |
| `make prove-mutant` | the proof that the surviving register decode mutant changes no output |
| `make image` | the layout picture `runs/bse_layout.png` |

`build/` may be a link to a folder elsewhere. Each stage writes a DEF that the next one reads, so a
stage can be run again from the one before it.

## Continuous integration

`.ci/run` installs what the checks need beyond the machine's EDA set and runs `make ci` from an empty
build folder. A run from a clean checkout (run `ci_q`, commit `c9ea3f1`, with one DRC job of sign-off running
beside it) took 1,272 s, 21 minutes, within the aim of 30 minutes. Each stage's time:

| Stage | Time | Stage | Time |
|---|---|---|---|
| `test` | 175 s | `equiv` | 24 s |
| `sizes` | 26 s | `equiv-bad` | 85 s |
| `gds` | 90 s | `equiv-unpaired-bad` | 23 s |
| `check-route` | 312 s | `views` | 151 s |
| `check-floorplan` | 15 s | `views-bad` | 0 s |
| `check-floorplan-bad` | 0 s | `compare-views` | 217 s |
| `early` | 64 s | `compare-views-bad` | 1 s |
| `check-reset-x` | 0 s | `prove-mutant` | 30 s |
| `checks-bad` | 12 s | `prove-mutant-bad` | 47 s |

The route check (extraction at three corners and a timing session for each mode) and the comparison of
the timing views (a flat timing session for each corner) take the most.

## Hand-off views

`make views` writes, from one copy of the final layout, into `build/flow/handoff`:

| File | Contents |
|---|---|
| `bse.gds` | the routed block with the cell and SRAM layouts merged |
| `bse.lef` | the abstract: die, pins and obstructions |
| `bse.v` | the scan-inserted netlist of the final layout |
| `bse_slow_1p08V_125C.lib`, `bse_typ_1p20V_25C.lib`, `bse_fast_1p32V_m40C.lib` | timing views, one corner a session |
| `bse_slow_1p08V_125C.spef`, `bse_typ_1p20V_25C.spef`, `bse_fast_1p32V_m40C.spef` | parasitics at each corner |
| `bse_func.sdc`, `bse_shift.sdc` | the constraints of each mode, with the long-life derate |
| `bse_pin_order.csv` | pin order and edges |
| `bse_scan_chains.txt` | the scan chain definition, traced from the final layout |

The clock trunk record is `doc/clock_trunk.rst`, generated by the trunk check. The Integration notes
give what the chip team needs beyond the views.

## Deliverables

| Deliverable | Where |
|---|---|
| RTL, one module per file | `rtl/`, listed in `design.json` |
| Testbench and project checks' benches | `tb/`, `tests/cases/` (bad inputs) |
| Constraints by mode | `constraints/bse_func.sdc`, `constraints/bse_shift.sdc`, `constraints/long_life.tcl` |
| Synthesis | `tools/synth.tcl`, `tools/tools.mk` |
| Scan | `flow/scan_swap.tcl`, `flow/scan_stitch.tcl`, `scripts/scan_chains.tcl` |
| Floorplan and pins | `flow/floorplan.tcl`, `flow/macros.tcl`, `flow/pins.tcl`, `flow/pin_order.csv` |
| Power grid and decap | `flow/pdn.tcl`, `flow/grid.tcl`, `flow/supply.tcl`, `flow/decap.tcl` |
| Placement, clock tree, routing | `flow/place.tcl`, `flow/cts.tcl`, `flow/route.tcl`, `flow/settings.tcl` |
| ECO | the routed repair of `flow/route.tcl`, which repairs on the extracted wires and routes the changed nets again |
| Sign-off configuration | `signoff/` |
| Documents | `doc/` |
| Runs and records | `runs/` |
| Makefiles, hand-off views included | `Makefile`, `Makefile.flow`, `Makefile.checks` |

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, registers, microcode and every rule that verification needs |
| `doc/plan.rst` | the plan: units, pipeline, memories, floorplan, clocking, power grid and the derived budgets |
| `doc/integration.rst` | pin order, clocks, resets, boundary timing, supply, scan and hand-off views for chip integration |
| `doc/design_review.rst` | review findings, their fixes and covering tests |
| `doc/flow.rst` | the layout flow and its settings |
| `doc/checks.rst` | the project's own checks and their limits |
| `doc/clock_trunk.rst` | clock trunk layers, widths and worst clock transition (generated) |
| `runs/` | the run table and a record of each run that decided something |

Flat timing across a hierarchy does not apply, because `bse` is one level.
