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

**Status: signed off.** The whole sign-off run `signoff_route_n` on the routed layout of run `route_n`
ended in SIGNOFF PASS, with 30 checks passed in both modes at every corner and `signoff/pending`
empty (record `runs/signoff_route_n.rst`). The RTL is frozen at commit `53dbcce` (Design plan, section
RTL freeze). Later commits change only scripts and documents, and the flow rebuilds the same final DEF.

## Targets and results

Figures are from the whole sign-off run `signoff_route_n` and from the project's own checks on the same
layout, unless the row names another run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slow corner, 1.13 late derate, OCV | 128 MHz, slack at least 0 | met, setup slack +0.429 ns | signoff_route_n |
| Hold, slow and fast corners | slack at least 0 | met, +0.351 ns slow, +0.128 ns fast | signoff_route_n |
| AXI4-Lite clock | 64 MHz, divided from the core clock, synchronous | timed with the core clock, met | signoff_route_n |
| Scan shift | 25 MHz, 8 chains | setup slack +16.0 ns, hold +0.128 ns; 8 chains of 1,413 to 1,414 flops shift correctly | signoff_route_n, scan shift check |
| Uncertainty | 0.23 ns setup, 0.05 ns hold | as specified in both modes (sdc check passed) | signoff_route_n |
| Port budgets | lanes 3.1 ns out, replies 3.5 ns in, descriptor 3.1 / 3.5 ns, AXI4-Lite 7.8 ns | as specified (sdc check passed), all met | signoff_route_n |
| Data transition | at most 0.8 ns | met (electrical check passed) | signoff_route_n |
| Clock transition at every clock-tree pin | at most 0.4 ns | 0.311 ns slow, 0.203 ns typical, 0.142 ns fast, both modes | clock transition check |
| Clock trunks | Metal4 and Metal5, twice minimum width and spacing | met: 1961 um on Metal4 and 2879 um on Metal5 at 0.40 um, 0.48 um from other metal | clock trunk check, `doc/clock_trunk.rst` |
| Clock skew and insertion delay | skew at most 0.4 ns | 0.293 ns, insertion delay 2.26 ns (slow) | signoff_route_n |
| Clock gating | one gate per engine | 4 gates, each with its own feed buffer | route_n |
| Starting utilization | 62% | 62.05% at the floorplan | route_n |
| Outline | rectangle at 1.5:1, long edge south, under 7 mm2 | 2601.12 x 1734.18 um, 4.51 mm2 | signoff_route_n |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met (routing check passed; no TopMetal2 shape) | signoff_route_n, layout figures check |
| Static IR drop | at most 2% per rail | 0.067% on VDD (0.80 mV) and 0.049% on VSS (0.59 mV), fed at the expected TopMetal2 crossings | signoff_route_n |
| Power on the workload | reported | 77.3 mW (typical corner) | signoff_route_n |
| Reply input to dependent lane output | at most 9 core cycles | 8 at most: 7 after a WAIT and 8 after a JUMP, for every flag and line code | signoff_route_n |
| Lane throughput | measured over mapped lanes at least 0.95 | 32.0 of 32 lane bits per cycle, 1.00 | signoff_route_n |
| Size | about 108,000 placed cells | 113,397 placed cells (83,734 logic cells) at 4 engines, 10 SRAMs | signoff_route_n |
| DRC and LVS | clean with the kit's decks, no waiver | 0 DRC violations, LVS passed | signoff_route_n |
| Router | no violation, no overflow, no unrouted net | 0 violations, 0 overflow, every net routed (route check) | route_n |
| Equivalence | final netlist equal to the RTL | equivalent, 2,946 points compared | equivalence check on route_n |
| Testbench | every run passes on the RTL and both netlists | 11 runs pass on the RTL, and on the synthesized and final netlists from three random starts and from all ones | signoff_route_n |
| Coverage | 90% of lines and branches | 98.96% of lines, 98.22% of branches | signoff_route_n |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 28 of 30 (93%); control 19 of 20 (95%) | signoff_route_n |

## Known limits

- Three mutants survive, and none was proved harmless: a register decode constant, engine 3's clock
  gate held open and the dispatch's round-robin pointer inverted. Their reasons are in
  `runs/signoff_route_n.rst`.
- The interface specification's bound on `FRAME_READY` after a `FRAME` was corrected to the RTL's
  `6 + 2*(ENGINES - 1)` cycles, one more than the plan gave, rather than the RTL changed.
- In test mode the reset pins reach the registers directly, but the port handshakes still follow the
  synchronized resets, so the ports' reset rules hold in functional operation only.
- The equivalence check holds `scan_en` and `test_mode` at 0 and leaves glitches and clock crossings to
  sign-off. Sign-off's DRC treats the SRAMs as black boxes and does not check density.
- The block has 4 engines and 10 SRAMs, not the 8 engines and 14 SRAMs of the first estimate, whose
  192,000 placed cells would not fit one sign-off run (Design plan, section Level and size).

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
