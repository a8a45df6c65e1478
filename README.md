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

The picture shows the ECO 1 layout. Registers of engines 0 to 3 are green, yellow, cyan and magenta,
of the payload store red, of the header queue dark green, of the host interface purple and of the
crossbars blue, each SRAM in a darker shade of its unit, decap and fill grey, all other logic cells black
and the `clk_core` trunk white.

**Release 1.1, signed off.** Release 1.1 is release 1.0 with ECO 1, a functional change made on
release 1.0's routed database (ECO 1 document): a header picked by dispatch now reaches its head
register in five cycles instead of six, so `FRAME_READY` reads false for at most
`5 + 2*(ENGINES - 1)` cycles, the Interface specification's first figure. The release is commit
`2f2689a`. One `make signoff` from a clean checkout of that commit rebuilt release 1.0 byte
for byte, ran its whole sign-off and checks, built ECO 1 on it and ran the ECO's sign-off
configuration and checks (run `signoff_1_1`, record `runs/release_1_1.rst`). Both ended in SIGNOFF
PASS, with `signoff/pending` empty, and every project check passed on both layouts. The ECO's record
is `runs/eco1.rst`. Later commits change only documents, records, tool notes and the layout picture.

What is closed: timing in both modes at every corner, electrical limits, clocks, power grid, DRC, LVS,
the layout figures and goals of the specification, and the function checks of sign-off, on both
layouts; the ECO's own targets. What is open is listed under Known limits.

## Targets and results (release 1.1, ECO 1 layout)

Figures are from the ECO 1 part of run `signoff_1_1` (sign-off configuration `bse-eco1`) and from the
project's own checks on the same layout, unless the row names another run. Each mode and corner's
slack is the run's figure of that name.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, 1.13 late derate, OCV | 128 MHz, slack at least 0 | met; `setup_slack_func_slow_1p08V_125C_ns` +0.156, `_typ_1p20V_25C_ns` +1.928, `_fast_1p32V_m40C_ns` +2.623 | signoff_1_1 |
| Hold, every corner | slack at least 0 | met; `hold_slack_func_slow_1p08V_125C_ns` +0.337, `_typ_1p20V_25C_ns` +0.197, `_fast_1p32V_m40C_ns` +0.111 | signoff_1_1 |
| AXI4-Lite clock | 64 MHz, divided from the core clock, synchronous | timed with the core clock, met | signoff_1_1 |
| Scan shift | 25 MHz, 8 chains | `setup_slack_shift_slow_1p08V_125C_ns` +15.756, `_typ_1p20V_25C_ns` +17.791, `_fast_1p32V_m40C_ns` +18.620; `hold_slack_shift_fast_1p32V_m40C_ns` +0.111; 8 chains of 1,395 to 1,414 flops shift as the scan chain definition gives | signoff_1_1, scan shift check |
| `FRAME_READY` after a take, headers queued | at most `5 + 2*(ENGINES - 1)` = 11 cycles | 11 cycles over every engine (`bench_max_frame_ready_gap_cycles`); release 1.0: 12 | signoff_1_1 (goals) |
| Size of the ECO | stated ceilings: 1,125 cells added, removed and nets rerouted; no release cell resized or moved | 167 added, 115 removed, 0 resized, 0 moved, 479 nets rerouted | signoff_1_1 (frozen, goals) |
| ECO kept the release | ports, pin shapes, pin order, outline, placement and clock tree of release 1.0 | unchanged but for the 115 removed cells listed in the configuration | signoff_1_1 (frozen) |
| Uncertainty | 0.23 ns setup, 0.05 ns hold | as specified in both modes (sdc check passed) | signoff_1_1 |
| Port budgets | lanes 3.1 ns out, replies 3.5 ns in, descriptor 3.1 / 3.5 ns, AXI4-Lite 7.8 ns | as specified (sdc check passed), all met | signoff_1_1 |
| Data transition and load | at most 0.8 ns; Liberty's load limits, 0.064 pF at the SRAM read data | met (electrical check passed) | signoff_1_1 |
| Clock transition at every clock-tree pin | at most 0.4 ns | 0.307 ns slow, 0.200 ns typical, 0.140 ns fast, both modes | clock transition check |
| Clock trunks | Metal4 and Metal5, twice minimum width and spacing | met, 9 trunk nets (`doc/clock_trunk.rst`) | clock trunk check |
| Clock skew and insertion delay | skew at most 0.4 ns | `clock_skew_ns` 0.291, `clock_latency_ns` 2.265 (slow) | signoff_1_1 |
| Clock gating | one gate per engine | 4 gates; every engine's edges as the rule gives | clock gating check |
| Outline | rectangle at 1.5:1, long edge south, under 7 mm2; goal at most 4,511,000 um2 | 2601.12 x 1734.18 um, `die_area_um2` 4,510,810 | signoff_1_1 (goals) |
| Starting utilization | 62% | 62.05% at the floorplan of release 1.0; cells fill 58.0% of the rows left by the SRAMs | route_q, layout figures check |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met (no TopMetal2 shape) | signoff_1_1, layout figures check |
| Static IR drop | at most 2% per rail | `ir_drop_pct` 0.072% on VDD (0.87 mV), fed at the expected TopMetal2 crossings | signoff_1_1 |
| Decoupling | expected on a gated 77 mW block | about 0.997 nF between VDD and VSS (typical): release 1.0's 0.999 nF less 58 cells that ECO 1 removed | eco1 (Design plan, section Power grid) |
| Power on the workload | reported | `power_mw` 76.97 (typical corner) | signoff_1_1 |
| Reply input to dependent lane output | at most 9 core cycles | 8 at most | signoff_1_1 |
| Lane throughput | measured over mapped lanes at least 0.95 | 32.0 of 32 lane bits per cycle, 1.00 | signoff_1_1 |
| Size | about 108,000 placed cells | 111,696 placed cells (83,741 logic cells) at 4 engines, 10 SRAMs | signoff_1_1 |
| DRC and LVS | clean with the kit's decks, no waiver | 0 DRC violations, LVS passed | signoff_1_1 |
| Router | no violation, no unrouted net | 0 violations, every net routed (route check) | eco1, route check |
| Equivalence | final netlist equal to the RTL | ECO layout equal to the resynthesized patched netlist and to the patched RTL (sign-off); 2,946 points by `make eco-equiv` | signoff_1_1, eco1 |
| Timing views | within tolerance of the flat block | both modes, every corner within 20 ps optimistic where the check binds, 40 ps elsewhere | eco1 (`make eco-compare-views`) |
| Testbench | every run passes on the RTL and both netlists | 11 runs pass on the patched RTL, and on the synthesized and final netlists | signoff_1_1 |
| Coverage | 90% of lines and branches | 98.96% of lines, 98.22% of branches | signoff_1_1 |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 27 of 30 (90%); control 20 of 20 (100%) | signoff_1_1 |
| Continuous integration | about 30 minutes | 28 minutes from a clean checkout, ECO 1 included (section Continuous integration) | ci_r |

## Release 1.0

Release 1.0 (commit `477dd63`, layout of run `route_q`) stays buildable: `make gds` rebuilds its DEF
byte for byte, and ECO 1 starts from it. Its figures, from the whole sign-off run `signoff_route_q`
and repeated in run `signoff_1_1`:

| Figure | Release 1.0 |
|---|---|
| `setup_slack_func_slow_1p08V_125C_ns`, `_typ_1p20V_25C_ns`, `_fast_1p32V_m40C_ns` | +0.156, +1.954, +2.623 |
| `setup_slack_shift_slow_1p08V_125C_ns`, `_typ_1p20V_25C_ns`, `_fast_1p32V_m40C_ns` | +15.758, +17.818, +18.637 |
| `hold_slack_func_slow_1p08V_125C_ns`, `_typ_1p20V_25C_ns`, `_fast_1p32V_m40C_ns` | +0.324, +0.150, +0.065 |
| `FRAME_READY` after a take (4 engines) | 12 cycles |
| Placed cells (logic cells), registers | 111,644 (83,734), 11,308 |
| `die_area_um2`, `power_mw`, `ir_drop_pct` | 4,510,810, 77.10, 0.072% |
| Mutants, coverage | 28 of 30, control 20 of 20; 98.96% of lines, 98.22% of branches |

The README of release 1.0 quoted the typical setup from the register-to-register item (+1.986 ns) and
the shift mode's typical and fast setup from another item (+18.741 and +19.085 ns), and gave the die as
4,510,800 um2. The figures above are the run's figures of those names.

## Known limits

- Three mutants survive in sign-off's count for the ECO 1 RTL (`runs/eco1.rst`). The register decode
  constant changes no output, which the project's own proof shows (`make prove-mutant`). Engine 3's
  clock gate held open changes no port, and the project's clock gating check catches it on the RTL.
  The read enable of engine 0's microcode SRAM held at 1 only passes a write's data to the SRAM's
  output while the engine is stopped, and every later read is a new SRAM read; this is reasoned, not
  proved.
- ECO 1 left the scan chains as joined round the removed flops, so they hold 1,395 to 1,414 flops
  against a spread of one flop in release 1.0. The shift takes as long as the longest chain, which did
  not grow.
- The ECO stage's script repeats two procedures of the release's route script (`duplicates` lists
  them), because the release's scripts stay as they are.
- In test mode the reset pins reach the registers directly, but the port handshakes still follow the
  synchronized resets, so the ports' reset rules hold in functional operation only. No test covers
  the handshakes in test mode.
- The equivalence checks hold `scan_en` and `test_mode` at 0 and leave glitches and clock crossings to
  sign-off. The shift path is covered by the scan shift simulation of the final netlist, which shifts
  all 8 chains and checks every cell; `test_mode` at 1 and the capture cycle are covered by neither.
- The timing views ask up to 48 ps more hold than the routed block needs at four descriptor inputs,
  because their early side lumps each input's wire at its pin (Integration notes, section Hand-off
  views).
- Sign-off's DRC treats the SRAMs as black boxes and does not check density, which is left to the chip.
  Dynamic supply drop is not analysed.
- The block has 4 engines and 10 SRAMs, not the 8 engines and 14 SRAMs of the first estimate, whose
  192,000 placed cells would not fit one sign-off run (Design plan, section Level and size).
- `duplicates` still lists the layout-reading preambles of the checking scripts, the shell preamble
  and the AXI4-Lite tasks that the reset X and clock gating checks share, and the small netlists of
  the checks' bad inputs.

## Building and testing

The project needs the machine's EDA set: the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
Yosys with ABC, ngspice, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and which tool runs each step. Only SIGNOFF PASS
from `signoff` counts as signed off. Everything else is in this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration, stage by stage with each stage's time in `build/ci_times.txt`: lock, design, bench and mutants by the sign-off command, synthesis at 4, 8 and 9 engines, the flow to a routed GDS, the route check, `signoff run --early` on the placed DEF, the floorplan check and its bad input, the reset X check, every project check on its bad input, the equivalence check with its two bad inputs, ECO 1 through the detailed route with the cone comparison's bad input and the ECO layout's equivalence check, the hand-off views with their sanity check and its bad input, the comparison of the timing views and its bad input, and the mutant proof with its bad input |
| `make test` | lock, design, bench, coverage and mutants only |
| `make gds` | synthesis, floorplan, power grid, placement, clock tree, decap, routing and the GDS, in `build/flow/results` |
| `make signoff` | the flow to GDS, the whole sign-off run of release 1.0 and the project's own checks, then ECO 1 on that layout, the ECO's whole sign-off run and the project's checks on the ECO layout, one after the other |
| `make eco` | ECO 1: the patched copy of the tree in `build/eco1/tree`, its synthesis, the cone comparison and the ECO stage on the release's routed DEF, to GDS, in `build/eco1/flow` |
| `make eco-checks`, `make eco-views`, `make eco-compare-views`, `make eco-equiv`, `make eco-image` | the project's checks, the hand-off views, their comparison, the equivalence check and the layout picture, on the ECO layout |
| `make eco-frozen` | the `[frozen]` table of the ECO's sign-off configuration, from the cells that the ECO stage removed |
| `make checks` | the project's own checks on the routed layout (scan shift against the scan chain definition, reset X, clock gating, clock transition, clock trunk, layout figures, route) |
| `make checks-bad` | each project check on its bad input, which it must fail |
| `make check-route` | constraints, SRAM and cell placement, supplies, routing, router violations and slack of the routed layout, in both modes, where a negative slack passes only if `signoff/pending` lists it |
| `make equiv` | the equivalence check of the routed netlist against the RTL, with the list of registers that have no partner, in `build/equiv` (see `tools/README.rst`) |
| `make views` | the hand-off views of release 1.0 in `build/flow/handoff`, with a sanity check of them (see below) |
| `make compare-views` | each timing view against the flat routed block at the ports, per mode and corner |
| `make correlation` | endpoint slack of the flow against sign-off, from the parasitics of the last `make signoff` |
| `make prove-mutant` | the proof that the surviving register decode mutant changes no output |
| `make image` | the layout picture `runs/bse_layout.png` |

`build/` may be a link to a folder elsewhere. Each stage writes a DEF that the next one reads, so a
stage can be run again from the one before it.

## Continuous integration

`.ci/run` installs what the checks need beyond the machine's EDA set and runs `make ci` from an empty
build folder. ECO 1 runs in it through the detailed route, with the cone comparison's bad input and the
equivalence check of the ECO layout, since that costs 94 s. A run from a clean checkout (run `ci_r`,
commit `dc6a4f7`, with the whole sign-off run `signoff_1_1` running beside it) took 1,681 s, 28
minutes, within the aim of 30 minutes. Each stage's time:

| Stage | Time | Stage | Time |
|---|---|---|---|
| `test` | 237 s | `equiv-unpaired-bad` | 23 s |
| `sizes` | 34 s | `eco` | 67 s |
| `gds` | 112 s | `eco-cones-bad` | 6 s |
| `check-route` | 311 s | `eco-equiv` | 21 s |
| `check-floorplan` | 15 s | `views` | 173 s |
| `check-floorplan-bad` | 1 s | `views-bad` | 1 s |
| `early` | 67 s | `compare-views` | 405 s |
| `check-reset-x` | 0 s | `compare-views-bad` | 2 s |
| `checks-bad` | 12 s | `prove-mutant` | 29 s |
| `equiv` | 22 s | `prove-mutant-bad` | 54 s |
| `equiv-bad` | 89 s | | |

The comparison of the timing views (a flat timing session for each mode and corner) and the route check
(extraction at three corners and a timing session for each mode) take the most.

## Hand-off views

The views of release 1.1 are those of the ECO 1 layout: `make eco-views` writes them, from one copy of
that layout, into `build/eco1/flow/handoff` (`make views` writes release 1.0's into
`build/flow/handoff`):

| File | Contents |
|---|---|
| `bse.gds` | the routed block with the cell and SRAM layouts merged |
| `bse.lef` | the abstract: die, pins and obstructions |
| `bse.v` | the scan-inserted netlist of the final layout |
| `bse_slow_1p08V_125C.lib`, `bse_typ_1p20V_25C.lib`, `bse_fast_1p32V_m40C.lib` | timing views of the functional mode, one corner a session |
| `bse_shift_slow_1p08V_125C.lib`, `bse_shift_typ_1p20V_25C.lib`, `bse_shift_fast_1p32V_m40C.lib` | timing views of scan shift |
| `bse_slow_1p08V_125C.spef`, `bse_typ_1p20V_25C.spef`, `bse_fast_1p32V_m40C.spef` | parasitics at each corner |
| `bse_func.sdc`, `bse_shift.sdc` | the constraints of each mode, with the long-life derate |
| `bse_pin_order.csv` | pin order and edges |
| `bse_scan_chains.txt` | the scan chain definition, traced from the final layout |

The clock trunk record is `doc/clock_trunk.rst`, generated by the trunk check on the ECO 1 layout. The Integration notes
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
| ECO | `eco/eco1.patch` (RTL, testbench and specification change), `flow/eco.tcl` (the stage on the routed DEF), `scripts/eco_cones.py`, `Makefile.eco`, `signoff/bse_eco1.toml`; the routed repair of `flow/route.tcl` |
| Sign-off configuration | `signoff/` |
| Documents | `doc/` |
| Runs and records | `runs/` |
| Makefiles, hand-off views included | `Makefile`, `Makefile.flow`, `Makefile.checks`, `Makefile.eco` |

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, registers, microcode and every rule that verification needs, as frozen with release 1.0; release 1.1's specification is this file with `eco/eco1.patch` applied (`make eco-tree` writes it to `build/eco1/tree/doc/interface.rst`), which changes the header fetch rule and the `FRAME_READY` bound |
| `doc/plan.rst` | the plan: units, pipeline, memories, floorplan, clocking, power grid and the derived budgets |
| `doc/integration.rst` | pin order, clocks, resets, boundary timing, supply, scan and hand-off views for chip integration |
| `doc/design_review.rst` | review findings, their fixes and covering tests |
| `doc/eco.rst` | ECO 1: the cause of the extra cycle, the change, its timing, the ECO stage and its sign-off |
| `doc/flow.rst` | the layout flow and its settings |
| `doc/checks.rst` | the project's own checks and their limits |
| `doc/clock_trunk.rst` | clock trunk layers, widths and worst clock transition (generated) |
| `runs/` | the run table and a record of each run that decided something |

Flat timing across a hierarchy does not apply, because `bse` is one level.
