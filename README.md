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

The picture shows the release 1.10 layout (run `trunk_a1`). Cells of engines 0 to 3 are green, yellow, cyan and
magenta, of the payload store red, of the header queue dark green, of the host interface purple and of
the crossbars blue, a logic cell taking the unit of the registers that it drives. Each SRAM is a darker
shade of its unit, decap and fill are grey, the clock tree, the reset synchronizers and the logic that
drives only output ports are black, and the `clk_core` trunk is white. Each of the 153 spare cell groups
is an orange square.

**Release 1.10.** Release 1.10 keeps the RTL and netlist of release 1.9 and mends the one join of the
clock trunk that failed its check (`runs/release_1_10.rst`). Where a narrow jog of a trunk wire comes
back after the trunk repair took it out, the repair now also takes out the shorter wide wire that meets
the jog and the other nets' wires that hold the straight track, so the trunk runs straight: every
trunk and branch trunk piece outside the pin access is on Metal4 and Metal5 at the rule. The skew over
both clocks is 0.385 ns. The worst clock transition is 0.322 ns at the slow corner, 2 ps over the
0.32 ns target, on the root net of engine 1's gated tree. The bench now checks the `HALT` address after
each receive CRC case, which catches mutant 18, `make prove-mutant` proves mutant 16 on the SRAM
wrapper, and `make register-loads` binds the registers inside generate blocks. `make signoff` from a clean checkout of `53d0b53` (run `signoff_1_10`) rebuilt the layout of run
`trunk_a1` byte for byte and gave SIGNOFF PASS with 29 checks passed, the record check among them, DRC 0
and LVS passed, setup +0.195 ns and hold +0.065 ns and power 61.00 mW; every project check passed in the
same run, the clock trunk, clock transition and layout figures checks among them, and CI passed from a
clean checkout of the same commit (run `ci_1_10`). A stream
word shorter than `W` bits that begins and ends inside one chunk still ends the chunk (`bench_chunks`,
as in release 1.9), and the starting utilization is 68.0% against the specification's 62%, so with the
clock transition over its target the requirements' end is not reached.

## Targets and results (release 1.10)

Figures are from run `signoff_1_10`, `make signoff` from a clean checkout of commit `53d0b53` on the
layout that it rebuilt, the DEF of run `trunk_a1` byte for byte, and from the project's checks in the
same run, unless the row names another run. The later commits change documents, records and the
layout picture only.

| Target | Specification | Result | Run |
|---|---|---|---|
| Power on the workload | at most 61.5 mW (the project's goal, 20% below release 1.1) | `power_mw` 61.00 (typical corner); release 1.9: 60.98 | signoff_1_10 (goals) |
| Core clock, 1.13 late derate, OCV | 128 MHz, slack at least 0 | met; `setup_slack_func_slow_1p08V_125C_ns` +0.195, `_typ_1p20V_25C_ns` +1.827, `_fast_1p32V_m40C_ns` +2.612 | signoff_1_10 |
| Hold, every corner | slack at least 0 | met; `hold_slack_func_slow_1p08V_125C_ns` +0.188, `_typ_1p20V_25C_ns` +0.140, `_fast_1p32V_m40C_ns` +0.065 | signoff_1_10 |
| AXI4-Lite clock | 64 MHz, divided from the core clock, synchronous | timed with the core clock, met | signoff_1_10 |
| Scan shift | 25 MHz, 8 chains | `setup_slack_shift_slow_1p08V_125C_ns` +15.891; `hold_slack_shift_fast_1p32V_m40C_ns` +0.065; every chain shifts as the scan chain definition gives | signoff_1_10, scan shift check |
| Capture cycle | final netlist equal to the RTL with `test_mode` 1 and `scan_en` 0 | proved equal, 2,991 points | signoff_1_10 (`make equiv-capture`) |
| `FRAME_READY` after a take, headers queued | at most `5 + 2*(ENGINES-1)` = 11 cycles | 11 cycles over every engine (`bench_max_frame_ready_gap_cycles`) | signoff_1_10 (goals) |
| Reply input to dependent lane output | at most 9 core cycles | 9 (`bench_max_reply_to_lane_cycles`) | signoff_1_10 (goals) |
| Lane throughput | measured over mapped lanes at least 0.95 | 32.0 of 32 lane bits per cycle, 1.00 | signoff_1_10 (goals) |
| Lane bit stream | one bit per cycle on each lane | **missed** where a stream word shorter than `W` begins and ends inside one chunk (`short_words`, `short_crc`, `crc_span`, `word_entry`, `chunk_packing`, `chunk_short` and three cases of `drive_chunk` fail in `make bench-chunks`); met at 9 engines with eight engines at full load, also with payload window reads (`payload_nine`), for a held frame sent by `PAYLOAD` words in a row while other engines read the same banks (`payload_held_busy`), at four engines at full load with payload window reads (`payload_window`), and by the runs of earlier releases; a `DRIVE` takes a cycle of its own | `make bench-chunks`, `make bench-nine`, signoff_1_10 (bench) |
| Configuration writes | in use within three cycles of the write | `CRC_POLY` and `CRC_WIDTH` from the first engine edge after the write (`crc_write`, `crc_width_change`) | signoff_1_10 (bench) |
| Uncertainty, port budgets | 0.23 ns setup, 0.05 ns hold; lanes 3.1 ns out, replies 3.5 ns in, descriptor 3.1 / 3.5 ns, AXI4-Lite 7.8 ns | as specified (sdc check passed), all met | signoff_1_10 |
| Data transition and load | at most 0.8 ns; Liberty's load limits, 0.064 pF at the SRAM read data | met (electrical check passed) | signoff_1_10 |
| Clock transition at every clock-tree pin | at most 0.4 ns; at most 0.32 ns at the slow corner, as in releases 1.3 to 1.7 | 0.322 ns slow at `clkbuf_2_1_0__000580_/A`, within 0.4 ns but **over 0.32 ns** by 2 ps (release 1.9: 0.327 ns; Known limits) | clock transition check |
| Clock trunks | Metal4 and Metal5, twice minimum width and spacing, from the root to every gate | met: every trunk and branch trunk piece outside the pin access on Metal4 and Metal5 at 0.40 um, other metal at least 0.45 um away (21 trunk nets, 15 branch trunk nets, `doc/clock_trunk.rst`); release 1.9 missed on one join of `clock_gate_trunk_0` | clock trunk check |
| Clock skew and insertion delay | skew at most 0.4 ns | 0.385 ns over both clocks by the layout figures check (`clk_core` insertion 1.942 to 2.328 ns, `clk_axi` 2.017 to 2.038 ns); sign-off's `clock_skew_ns` 0.378; release 1.9: 0.390 ns | layout figures check, signoff_1_10 |
| Clock gating | one gate per engine | 4 engine gates and 15 more, every gate's edges as its rule gives | clock gating check |
| Spare cells | groups for metal-only changes, inputs tied, outputs open, in no scan chain, within reach of every register | 153 groups of 9 cells (1,377 cells), 2,448 inputs tied, 1,224 outputs open, largest distance 239 um against 300 um | spare cell check |
| Outline, pins | rectangle at 1.5:1, long edge south, under 7 mm2; goal at most 4,511,000 um2; release 1.2's abstract | 2601.12 x 1734.18 um, `die_area_um2` 4,510,810; size, pin shapes and pin order as in release 1.1 | signoff_1_10 (goals) |
| Starting utilization | 62% | **missed**: 68.0% at the floorplan (listed as `floorplan_utilization`); standard cells over the area left by the macros 60.7% synthesized and 70.1% after the tree and repairs, within the placement density of 72% | floorplan and layout figures checks |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met (no TopMetal2 shape) | signoff_1_10, layout figures check |
| Static IR drop | at most 2% per rail | `ir_drop_pct` 0.167% (2.01 mV) | signoff_1_10 |
| Size | about 108,000 placed cells | 138,575 placed cells, of them 1,377 spare cells, 103,577 logic cells in sign-off's count, 10 SRAMs (Known limits) | signoff_1_10 |
| DRC and LVS | clean with the kit's decks, no waiver | 0 DRC violations, LVS passed | signoff_1_10 |
| Router | no violation, no unrouted net | 0 violations, every net routed (routing check passed) | signoff_1_10, route check |
| Equivalence | final netlist equal to the RTL | equal (sign-off's equivalence check, 6 of 6 items) | signoff_1_10 |
| Testbench | every run passes on the RTL and both netlists | 12 runs pass on the RTL and on the synthesized and final netlists, `payload_held_busy` and `payload_window` among them; every run passes with the RTL assertions on, and ten runs at 9 engines (`make bench-nine`), `payload_nine` and `payload_held_busy` among them; the seven runs of the chunk over every queued word (`make bench-chunks`) fail, listed | signoff_1_10, assertion check |
| Coverage | 90% of lines and branches | 99.34% of lines, 98.77% of branches | signoff_1_10 |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 27 of 30 (90%), control 20 of 20 (100%); the three survivors are listed in Known limits, 16 and 21 proved by `make prove-mutant` | signoff_1_10 |
| Continuous integration | about 30 minutes, at most the machine's 15 threads at once | passed from a clean checkout of `53d0b53` with an empty home folder in 1,450 s beside the sign-off run (run `ci_1_10`), `make register-loads` among the stages | ci_1_10 |

## Earlier releases

### Release 1.9

Release 1.9 mends two faults of the payload reads, on a layout built anew by the
whole flow in the same outline, pins and pin order, with the routed clock balanced anew
(`runs/release_1_9.rst`). At 9 engines with eight engines sending at full load no payload word comes
late inside a payload any more: above four engines the read queue holds four words, the payload store
keeps one read of each engine at each bank, reads beyond two ahead are paced to one in four cycles,
and a descriptor port word that has waited three cycles is written ahead of the reads
(`payload_nine`, now in `make bench-nine`). A held frame of up to `D` words sent by `PAYLOAD` words in
a row puts its words back into the read queue as they are sent, so the next `PAYLOAD` needs no read
and follows with no idle cycle while other engines read the same banks, at four and nine engines
(`payload_held_busy`). Four engines keep the store of release 1.8. The clock balance on the routed
wires now also delays the early branches of the ungated tree into a window of 0.30 ns, spends launch
slack down to 0.03 ns, and puts a chain at the root of the `clk_axi` tree, so the skew over both
clocks is 0.390 ns (release 1.8: 0.430 ns on `clk_core` alone). A stream word shorter than `W` bits
that begins and ends inside one chunk still ends the chunk: the third design of the chunk over every
queued word, laid out again (run `lanes_m1`), holds 78.3% standard-cell utilization after the
repairs against the placement density of 72%, misses setup by 0.185 ns and draws 63.79 mW, so it does
not fit the fixed outline and stays in the history (`runs/chunk_every_word.rst`), listed as
`bench_chunks`. `make signoff` from a clean checkout of `3572810` (run `signoff_1_9`) rebuilt the layout of run `tree_w3` byte for byte and gave SIGNOFF PASS with 30 checks passed, the record check among them, DRC 0 and LVS passed, setup +0.207 ns and hold +0.064 ns, power 60.98 mW and a skew of 0.382 ns by sign-off's own count. The clock trunk check fails on one join of `clock_gate_trunk_0`,
and the worst clock transition is 0.327 ns against 0.32 ns (Known limits), so with the lane bit
stream missed where a short word lies inside a chunk and the starting utilization of 68.0% against
the specification's 62%, the requirements' end is not reached.

#### Release 1.9: targets and results

Figures are from run `signoff_1_9`, `make signoff` from a clean checkout of commit `3572810` on the
layout that it rebuilt, the DEF of run `tree_w3` byte for byte, and from the project's checks in the
same run, unless the row names another run. The later commits change documents, records and the
layout picture only.

| Target | Specification | Result | Run |
|---|---|---|---|
| Power on the workload | at most 61.5 mW (the project's goal, 20% below release 1.1) | `power_mw` 60.98 (typical corner); release 1.8: 61.29 | signoff_1_9 (goals) |
| Core clock, 1.13 late derate, OCV | 128 MHz, slack at least 0 | met; `setup_slack_func_slow_1p08V_125C_ns` +0.207, `_typ_1p20V_25C_ns` +1.797, `_fast_1p32V_m40C_ns` +2.575 | signoff_1_9 |
| Hold, every corner | slack at least 0 | met; `hold_slack_func_slow_1p08V_125C_ns` +0.182, `_typ_1p20V_25C_ns` +0.137, `_fast_1p32V_m40C_ns` +0.064 | signoff_1_9 |
| AXI4-Lite clock | 64 MHz, divided from the core clock, synchronous | timed with the core clock, met | signoff_1_9 |
| Scan shift | 25 MHz, 8 chains | `setup_slack_shift_slow_1p08V_125C_ns` +15.865; `hold_slack_shift_fast_1p32V_m40C_ns` +0.064; every chain shifts as the scan chain definition gives | signoff_1_9, scan shift check |
| Capture cycle | final netlist equal to the RTL with `test_mode` 1 and `scan_en` 0 | proved equal, 2,991 points | signoff_1_9 (`make equiv-capture`) |
| `FRAME_READY` after a take, headers queued | at most `5 + 2*(ENGINES-1)` = 11 cycles | 11 cycles over every engine (`bench_max_frame_ready_gap_cycles`) | signoff_1_9 (goals) |
| Reply input to dependent lane output | at most 9 core cycles | 9 (`bench_max_reply_to_lane_cycles`) | signoff_1_9 (goals) |
| Lane throughput | measured over mapped lanes at least 0.95 | 32.0 of 32 lane bits per cycle, 1.00 | signoff_1_9 (goals) |
| Lane bit stream | one bit per cycle on each lane | **missed** where a stream word shorter than `W` begins and ends inside one chunk (`short_words`, `short_crc`, `crc_span`, `word_entry`, `chunk_packing`, `chunk_short` and three cases of `drive_chunk` fail in `make bench-chunks`); met at 9 engines with eight engines at full load, also with payload window reads (`payload_nine`), for a held frame sent by `PAYLOAD` words in a row while other engines read the same banks (`payload_held_busy`), at four engines at full load with payload window reads (`payload_window`), and by the runs of earlier releases; a `DRIVE` takes a cycle of its own | `make bench-chunks`, `make bench-nine`, signoff_1_9 (bench) |
| Configuration writes | in use within three cycles of the write | `CRC_POLY` and `CRC_WIDTH` from the first engine edge after the write (`crc_write`, `crc_width_change`) | signoff_1_9 (bench) |
| Uncertainty, port budgets | 0.23 ns setup, 0.05 ns hold; lanes 3.1 ns out, replies 3.5 ns in, descriptor 3.1 / 3.5 ns, AXI4-Lite 7.8 ns | as specified (sdc check passed), all met | signoff_1_9 |
| Data transition and load | at most 0.8 ns; Liberty's load limits, 0.064 pF at the SRAM read data | met (electrical check passed) | signoff_1_9 |
| Clock transition at every clock-tree pin | at most 0.4 ns; at most 0.32 ns at the slow corner, as in releases 1.3 to 1.7 | 0.327 ns slow, within 0.4 ns but **over 0.32 ns** (release 1.8: 0.379 ns) | clock transition check |
| Clock trunks | Metal4 and Metal5, twice minimum width and spacing, from the root to every gate | **missed** on one join of `clock_gate_trunk_0`: two Metal5 pieces 0.20 um wide and one 0.26 um from `VDD` beside a grid via pad (Known limits) | clock trunk check |
| Clock skew and insertion delay | skew at most 0.4 ns | 0.390 ns over both clocks by the layout figures check (`clk_core` insertion 1.939 to 2.329 ns, `clk_axi` 2.017 to 2.039 ns); sign-off's `clock_skew_ns` 0.382; release 1.8: 0.430 ns on `clk_core` | layout figures check, signoff_1_9 |
| Clock gating | one gate per engine | 4 engine gates and 15 more, every gate's edges as its rule gives | clock gating check |
| Spare cells | groups for metal-only changes, inputs tied, outputs open, in no scan chain, within reach of every register | 153 groups of 9 cells (1,377 cells), 2,448 inputs tied, 1,224 outputs open, largest distance 239 um against 300 um | spare cell check |
| Outline, pins | rectangle at 1.5:1, long edge south, under 7 mm2; goal at most 4,511,000 um2; release 1.2's abstract | 2601.12 x 1734.18 um, `die_area_um2` 4,510,810; size, pin shapes and pin order as in release 1.1 | signoff_1_9 (goals) |
| Starting utilization | 62% | **missed**: 68.0% at the floorplan (listed as `floorplan_utilization`); standard cells over the area left by the macros 60.7% synthesized and 70.0% after the tree and repairs, within the placement density of 72% | floorplan and layout figures checks |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met (no TopMetal2 shape) | signoff_1_9, layout figures check |
| Static IR drop | at most 2% per rail | `ir_drop_pct` 0.174% (2.08 mV) | signoff_1_9 |
| Size | about 108,000 placed cells | 138,460 placed cells, of them 1,377 spare cells, 103,577 logic cells in sign-off's count, 10 SRAMs (Known limits) | signoff_1_9 |
| DRC and LVS | clean with the kit's decks, no waiver | 0 DRC violations, LVS passed | signoff_1_9 |
| Router | no violation, no unrouted net | 0 violations, every net routed (routing check passed) | signoff_1_9, route check |
| Equivalence | final netlist equal to the RTL | equal (sign-off's equivalence check, 6 of 6 items) | signoff_1_9 |
| Testbench | every run passes on the RTL and both netlists | 12 runs pass on the RTL and on the synthesized and final netlists, `payload_held_busy` and `payload_window` among them; every run passes with the RTL assertions on, and ten runs at 9 engines (`make bench-nine`), `payload_nine` and `payload_held_busy` among them; the seven runs of the chunk over every queued word (`make bench-chunks`) fail, listed | signoff_1_9, assertion check |
| Coverage | 90% of lines and branches | 99.34% of lines, 98.77% of branches | signoff_1_9 |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 26 of 30 (87%), control 20 of 20 (100%); the four survivors are listed in Known limits | signoff_1_9 |
| Continuous integration | about 30 minutes, at most the machine's 15 threads at once | not run from a clean checkout of this release; CI of release 1.8 (`2280a05`, run `ci_1_8`) passed in 1,310 s | ci_1_8 |

### Release 1.8

Release 1.8 mends three faults of the RTL, on a layout built anew by the whole flow in
the same outline, pins and pin order (`runs/release_1_8.rst`). Lowering `LINE.width` while bits are
queued no longer loses bits, since a chunk formed at the old width is dealt over as many cycles as the
new width needs (`width_lower`). A `CRC_WIDTH` change keeps the low bits of the CRC at the new width, for
the transmit and the receive CRC, so a `CRC` word after a width change follows the specification's
formula (`crc_width_change`). A held frame of one or two payload words is read again in the cycle of its
`PAYLOAD`, so a frame of one word sent by two `PAYLOAD` words in a row follows with no idle cycle
when the banks are free (`payload_single`). Two faults stay open. A stream word shorter than `W` bits that begins and ends
inside one chunk still ends the chunk: a third design of the chunk over every queued word passes every
chunk run and meets the clock in synthesis, but grows each engine by about 40,000 um2, and its layout at
71.5% misses setup by 0.185 ns and the power goal by 2.29 mW at sign-off (`runs/chunk_every_word.rst`). At 9 engines, with eight
engines sending payloads at full load, a payload word can come late inside a payload (`payload_nine`),
because the payload store takes one read of an engine at a time; both are listed in `signoff/pending`.
The flow now places the clock gate sources against the fixed cells where they stand, leaves a fixed clock
pair that the repair made overlap to the legalizer, and repairs hold again after the final stage's second
repair round. `make signoff` from a clean checkout of `55d904f` (run `signoff_1_8b`) rebuilt the layout
byte for byte and gave SIGNOFF FAIL with 28 checks passed and the record check failed alone, on the
synthesized cell count that its renewal had not written (108,762 against release 1.7's 104,790); DRC 0
and LVS passed, setup +0.211 ns and hold +0.044 ns, power 61.29 mW, and the record was renewed with
that figure afterwards (run `record_1_8b`). Of the project's checks in the same run the layout figures check fails on a clock skew of 0.430 ns against 0.40 ns, and the
worst clock transition is 0.379 ns, so the requirements' end is not reached, with the lane bit stream
missed where a short word lies inside a chunk and at 9 engines, and the starting utilization of 67.7%
missing the specification's 62%.


Figures are from run `signoff_1_8b`, `make signoff` from a clean checkout of commit `55d904f` on the
layout that it rebuilt, the DEF of run `lanes_k5` byte for byte, and from the project's checks in the
same run, unless the row names another run. Its verdict was SIGNOFF FAIL on the record check alone,
whose synthesized cell count was still release 1.7's; the later commits renew that figure, mend two
bad-input cases of CI, add a case on engine 1 to `crc_width_change` and change documents and records,
none of them the build.

| Target | Specification | Result | Run |
|---|---|---|---|
| Power on the workload | at most 61.5 mW (the project's goal, 20% below release 1.1) | `power_mw` 61.29 (typical corner); release 1.7: 59.84 | signoff_1_8b (goals) |
| Core clock, 1.13 late derate, OCV | 128 MHz, slack at least 0 | met; `setup_slack_func_slow_1p08V_125C_ns` +0.211, `_typ_1p20V_25C_ns` +1.822, `_fast_1p32V_m40C_ns` +2.608 | signoff_1_8b |
| Hold, every corner | slack at least 0 | met; `hold_slack_func_slow_1p08V_125C_ns` +0.231, `_typ_1p20V_25C_ns` +0.108, `_fast_1p32V_m40C_ns` +0.044 | signoff_1_8b |
| AXI4-Lite clock | 64 MHz, divided from the core clock, synchronous | timed with the core clock, met | signoff_1_8b |
| Scan shift | 25 MHz, 8 chains | `setup_slack_shift_slow_1p08V_125C_ns` +15.828; `hold_slack_shift_fast_1p32V_m40C_ns` +0.044; 8 chains of 12,588 flops and a lockup latch shift as the scan chain definition gives | signoff_1_8b, scan shift check |
| Capture cycle | final netlist equal to the RTL with `test_mode` 1 and `scan_en` 0 | proved equal, 2,991 points | signoff_1_8b (`make equiv-capture`) |
| `FRAME_READY` after a take, headers queued | at most `5 + 2*(ENGINES-1)` = 11 cycles | 11 cycles over every engine (`bench_max_frame_ready_gap_cycles`) | signoff_1_8b (goals) |
| Reply input to dependent lane output | at most 9 core cycles | 9 (`bench_max_reply_to_lane_cycles`), for a `WAIT` on `RESPONSE` followed by a `JUMP` on the flag, for every flag | signoff_1_8b (goals) |
| Lane throughput | measured over mapped lanes at least 0.95 | 32.0 of 32 lane bits per cycle, 1.00 | signoff_1_8b (goals) |
| Lane bit stream | one bit per cycle on each lane | **missed** where a stream word shorter than `W` begins and ends inside one chunk (`short_words`, `short_crc`, `crc_span`, `word_entry`, `chunk_packing`, `chunk_short` and three cases of `drive_chunk` fail in `make bench-chunks`), and at 9 engines where eight engines send payloads at full load (`payload_nine` fails in `make bench-reads-nine`); met when `LINE.width` is lowered (`width_lower`), for a held frame of one word sent by two `PAYLOAD` words in a row (`payload_single`), after a field before a payload, for a held frame sent again (`payload_resend`), after a `RELEASE` (`payload_release`), with K codes around a payload (`code_payload`), and by the runs of release 1.5; a `DRIVE` takes a cycle of its own | `make bench-chunks`, `make bench-reads-nine`, signoff_1_8b (bench) |
| Configuration writes | in use within three cycles of the write | `CRC_POLY` and `CRC_WIDTH` from the first engine edge after the write (`crc_write`); a `CRC_WIDTH` change keeps the low bits of both CRCs (`crc_width_change`) | signoff_1_8b (bench) |
| Uncertainty, port budgets | 0.23 ns setup, 0.05 ns hold; lanes 3.1 ns out, replies 3.5 ns in, descriptor 3.1 / 3.5 ns, AXI4-Lite 7.8 ns | as specified (sdc check passed), all met | signoff_1_8b |
| Data transition and load | at most 0.8 ns; Liberty's load limits, 0.064 pF at the SRAM read data | met (electrical check passed) | signoff_1_8b |
| Clock transition at every clock-tree pin | at most 0.4 ns; at most 0.32 ns at the slow corner, as in releases 1.3 and 1.4 | 0.379 ns slow, within 0.4 ns but **over 0.32 ns** (release 1.7: 0.307 ns) | clock transition check |
| Clock trunks | Metal4 and Metal5, twice minimum width and spacing, from the root to every gate | met: every trunk and branch trunk piece outside the pin access on Metal4 and Metal5 at the rule (28 trunk nets, 17 branch trunk nets) | clock trunk check |
| Clock skew and insertion delay | skew at most 0.4 ns; release 1.4: 0.316 ns | **missed**: 0.430 ns over every `clk_core` pin by the layout figures check (insertion 2.050 to 2.479 ns); release 1.7: 0.268 ns. Sign-off's `clock_skew_ns` 0.446 | layout figures check, signoff_1_8b |
| Clock gating | one gate per engine | 4 engine gates and 15 more; every gate's edges as its rule gives, the window gate's with an edge for the receive CRC's refit | clock gating check |
| Spare cells | groups for metal-only changes, inputs tied, outputs open, in no scan chain, within reach of every register | 151 groups of 9 cells (1,359 cells), 2,416 inputs tied, 1,208 outputs open, largest distance 239 um against 300 um | spare cell check |
| Outline, pins | rectangle at 1.5:1, long edge south, under 7 mm2; goal at most 4,511,000 um2; release 1.2's abstract | 2601.12 x 1734.18 um, `die_area_um2` 4,510,810; size, pin shapes and pin order as in release 1.1 | signoff_1_8b (goals), ci_1_8 (`make compare-abstract`) |
| Starting utilization | 62% | **missed**: 67.7% at the floorplan (listed as `floorplan_utilization`); standard cells over the area left by the macros 60.2% synthesized and 69.5% after the tree and repairs, within the placement density of 72% | floorplan and layout figures checks |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met (no TopMetal2 shape) | signoff_1_8b, layout figures check |
| Static IR drop | at most 2% per rail | `ir_drop_pct` 0.130% | signoff_1_8b |
| Size | about 108,000 placed cells | 136,627 placed cells, of them 1,359 spare cells, 12,588 registers at 4 engines, 10 SRAMs (Known limits) | signoff_1_8b |
| DRC and LVS | clean with the kit's decks, no waiver | 0 DRC violations, LVS passed | signoff_1_8b |
| Router | no violation, no unrouted net | 0 violations, every net routed (route check, all 17 items) | signoff_1_8b, route check |
| Equivalence | final netlist equal to the RTL | equal (sign-off); 2,991 points by `make equiv` in both the functional mode and the capture cycle | signoff_1_8b, equiv_1_8 |
| Testbench | every run passes on the RTL and both netlists | 12 runs pass on the RTL and on the synthesized and final netlists, `width_lower`, `crc_width_change` and `payload_single` among them; every run passes with the RTL assertions on, and eight runs at 9 engines (`make bench-nine`); the seven runs of the chunk over every queued word (`make bench-chunks`) and `payload_nine` (`make bench-reads-nine`) fail, listed | signoff_1_8b, assertion check |
| Coverage | 90% of lines and branches | 99.34% of lines, 98.63% of branches | signoff_1_8b |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 27 of 30 (90%), control 20 of 20 (100%); the survivors are answered or listed (Known limits) | signoff_1_8b |
| Continuous integration | about 30 minutes, at most the machine's 15 threads at once | 1,310 s, 22 minutes, from a clean checkout of `2280a05` with an empty home folder, beside the sign-off run; the DEF of `lanes_k5` (MD5 `831b0f6d`) rebuilt byte for byte | ci_1_8 |

### Release 1.7

Release 1.7 has release 1.6's RTL and function on a layout built anew in the same
outline, pins and pin order (`runs/release_1_7.rst`). After each detailed route the flow now takes the
clock trunk pieces that are off the trunk rule beyond a pin's reach out of the routed wires and routes
only the missing joins again on Metal4 and Metal5, and the clock balance may spend launch slack down to
the setup margin of 0.10 ns of the final repair, which gives engine 0's gated tree its chain. The clock
trunk check passes, the skew falls from 0.368 to 0.268 ns and the worst clock transition is 0.307 ns
(clock trunk repair record, `runs/clock_trunk_fix.rst`). A stream word shorter than `W` bits that
begins and ends inside one chunk still ends the chunk. A second design of the chunk over every queued
word, with short words packed into one buffer entry as they arrive and the CRC filled in after the
field register, passes every bench run but grows each engine by 45,186 um2 synthesized, and in the
fixed outline, at 71.2%, its placement does not legalize (`runs/chunk_packing.rst`). The die is at the
specification's die area goal, so the release keeps the chunk logic of release 1.6, and the six runs
of `make bench-chunks` stay in as a listed miss. The mutant that sign-off's draw had left to reasoning
(survivor 91) is now proved to change no output that is read (`make prove-mutant`). `make signoff` from a clean checkout of `fb5fcc4` (run
`signoff_1_7`) rebuilt the layout byte for byte and gave SIGNOFF PASS with 29 checks passed, the record
check among them, DRC 0 and LVS passed, setup +0.085 ns and hold +0.090 ns, and every project check
passed in the same run, the clock trunk, clock transition and layout figures checks among them. The
requirements' end is still not reached, because one bit per cycle on each lane is missed where a short
word lies inside a chunk, and the starting utilization of 66.72% misses the specification's 62%.


Figures are from run `signoff_1_7`, `make signoff` from a clean checkout of commit `fb5fcc4` on the
layout that it rebuilt, the DEF of run `lanes_h3` byte for byte, and from the project's checks in the
same run, unless the row names another run. The later commits change documents, records and the
layout picture, share two pieces of script (`1f1048b`, `e777e95`), after which the flow gives the
same netlist and DEF (run `lanes_h6`), and extend the project's mutant proof (`e6850db`), which
`make signoff` does not run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Power on the workload | at most 61.5 mW (the project's goal, 20% below release 1.1) | `power_mw` 59.84 (typical corner); release 1.6: 59.85 | signoff_1_7 (goals) |
| Core clock, 1.13 late derate, OCV | 128 MHz, slack at least 0 | met; `setup_slack_func_slow_1p08V_125C_ns` +0.085, `_typ_1p20V_25C_ns` +1.926, `_fast_1p32V_m40C_ns` +2.636 | signoff_1_7 |
| Hold, every corner | slack at least 0 | met; `hold_slack_func_slow_1p08V_125C_ns` +0.260, `_typ_1p20V_25C_ns` +0.187, `_fast_1p32V_m40C_ns` +0.090 | signoff_1_7 |
| AXI4-Lite clock | 64 MHz, divided from the core clock, synchronous | timed with the core clock, met | signoff_1_7 |
| Scan shift | 25 MHz, 8 chains | `setup_slack_shift_slow_1p08V_125C_ns` +15.915; `hold_slack_shift_fast_1p32V_m40C_ns` +0.090; 8 chains of 12,536 flops and a lockup latch shift as the scan chain definition gives | signoff_1_7, scan shift check |
| Capture cycle | final netlist equal to the RTL with `test_mode` 1 and `scan_en` 0 | proved equal, 2,991 points | signoff_1_7 (`make equiv-capture`) |
| `FRAME_READY` after a take, headers queued | at most `5 + 2*(ENGINES-1)` = 11 cycles | 11 cycles over every engine (`bench_max_frame_ready_gap_cycles`) | signoff_1_7 (goals) |
| Reply input to dependent lane output | at most 9 core cycles | 9 (`bench_max_reply_to_lane_cycles`), for a `WAIT` on `RESPONSE` followed by a `JUMP` on the flag, for every flag | signoff_1_7 (goals) |
| Lane throughput | measured over mapped lanes at least 0.95 | 32.0 of 32 lane bits per cycle, 1.00 | signoff_1_7 (goals) |
| Lane bit stream | one bit per cycle on each lane | **missed** where a stream word shorter than `W` begins and ends inside one chunk (`short_words`, `short_crc`, `crc_span`, `word_entry`, `chunk_packing` and three cases of `drive_chunk` fail in `make bench-chunks`); met after a field before a payload, for a held frame sent again (`payload_resend`), after a `RELEASE` (`payload_release`), with K codes around a payload (`code_payload`), and by the runs of release 1.5; a `DRIVE` takes a cycle of its own | `make bench-chunks`, signoff_1_7 (bench) |
| Configuration writes | in use within three cycles of the write | `CRC_POLY` and `CRC_WIDTH` from the first engine edge after the write (`crc_write`) | signoff_1_7 (bench) |
| Uncertainty, port budgets | 0.23 ns setup, 0.05 ns hold; lanes 3.1 ns out, replies 3.5 ns in, descriptor 3.1 / 3.5 ns, AXI4-Lite 7.8 ns | as specified (sdc check passed), all met | signoff_1_7 |
| Data transition and load | at most 0.8 ns; Liberty's load limits, 0.064 pF at the SRAM read data | met (electrical check passed) | signoff_1_7 |
| Clock transition at every clock-tree pin | at most 0.4 ns; at most 0.32 ns at the slow corner, as in releases 1.3 and 1.4 | 0.307 ns slow, 0.214 ns typical, 0.160 ns fast, both modes (release 1.6: 0.310 ns) | clock transition check |
| Clock trunks | Metal4 and Metal5, twice minimum width and spacing, from the root to every gate | met: every trunk and branch trunk piece outside the pin access on Metal4 and Metal5 at 0.40 um, other metal at least 0.42 um away; one 0.13 um piece at 0.20 um lies inside its via's landing (`doc/clock_trunk.rst`); release 1.6 failed on two Metal3 pieces | clock trunk check |
| Clock skew and insertion delay | skew at most 0.4 ns; release 1.4: 0.316 ns | 0.268 ns over every `clk_core` pin by the layout figures check (insertion 2.105 to 2.373 ns), below release 1.4's 0.316 ns; release 1.6: 0.368 ns. Sign-off's `clock_skew_ns` 0.313 | layout figures check, signoff_1_7 |
| Clock gating | one gate per engine | 4 engine gates and 15 more; every gate's edges as its rule gives, the CRC table's one edge a polynomial | clock gating check |
| Spare cells | groups for metal-only changes, inputs tied, outputs open, in no scan chain, within reach of every register | 148 groups of 9 cells (1,332 cells), 2,368 inputs tied, 1,184 outputs open, largest distance 241 um against 300 um, chains 8 x 1,567 | spare cell check |
| Outline, pins | rectangle at 1.5:1, long edge south, under 7 mm2; goal at most 4,511,000 um2; release 1.2's abstract | 2601.12 x 1734.18 um, `die_area_um2` 4,510,810; size, pin shapes and pin order as in release 1.1 | signoff_1_7 (goals), ci_1_7 (`make compare-abstract`) |
| Starting utilization | 62% | **missed**: 66.72% at the floorplan (listed as `floorplan_utilization`); standard cells over the area left by the macros 58.8% synthesized and 68.2% after the tree and repairs, within the placement density of 72% | floorplan and layout figures checks |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met (no TopMetal2 shape) | signoff_1_7, layout figures check |
| Static IR drop | at most 2% per rail | `ir_drop_pct` 0.120% | signoff_1_7 |
| Size | about 108,000 placed cells | 133,882 placed cells, of them 1,332 spare cells (98,472 logic cells in sign-off's count), 12,536 registers at 4 engines, 10 SRAMs (Known limits) | signoff_1_7 |
| DRC and LVS | clean with the kit's decks, no waiver | 0 DRC violations, LVS passed | signoff_1_7 |
| Router | no violation, no unrouted net | 0 violations, every net routed (route check, all 17 items) | signoff_1_7, route check |
| Equivalence | final netlist equal to the RTL | equal (sign-off); 2,991 points by `make equiv` in both the functional mode and the capture cycle | signoff_1_7 |
| Testbench | every run passes on the RTL and both netlists | 12 runs pass on the RTL and on the synthesized and final netlists; every run passes with the RTL assertions on, and eight runs at 9 engines (`make bench-nine`); the six runs of the chunk over every queued word fail (`make bench-chunks`, listed) | signoff_1_7, assertion check |
| Coverage | 90% of lines and branches | 99.32% of lines, 98.59% of branches | signoff_1_7 |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 90%, control 95%; each survivor answered (Known limits) | signoff_1_7 |
| Continuous integration | about 30 minutes, at most the machine's 15 threads at once | 1,672 s and 1,240 s, 28 and 21 minutes, from clean checkouts of `fb5fcc4` and `e777e95` with an empty home folder, beside the sign-off run; the DEF of `lanes_h3` (MD5 `32aa513b`) rebuilt byte for byte in both | ci_1_7, ci_1_7b |

### Release 1.6

Release 1.6 has release 1.5's function with two faults mended in the RTL, on a new
layout in the same outline, pins and pin order (`runs/release_1_6.rst`). Every `PAYLOAD` of a held frame
now follows the bits before it with no idle cycle once its first two words have been read again, which
they are after each `PAYLOAD` has requested its reads (Interface specification, section Payload reads),
and a `CRC_POLY` or `CRC_WIDTH` write is in the CRC table at the first engine edge after it, so it is in
use within three cycles. A third fault is not mended: a stream word shorter than `W` bits that begins
and ends inside one chunk still ends the chunk. A chunk over every queued word, with the transmit CRC at
any point inside it, was written and passed its tests, but it grew the field expander by 56%, and at four
engines the layout did not route in the fixed outline, whose die is at the specification's die area
goal; its bench runs stay in as a listed miss (`make bench-chunks`). The clock tree was reworked: no
useful skew in the tree builder, sink clusters at most 60 um across, a repeater for each far branch
feed, the nets into the gates' clock pins at the default rule, and the trunk's wires kept FIXED after
the detailed route. The starting utilization is held to the specification's 62% again, and the 66.72%
of this netlist is listed as a miss. `make signoff` from a clean checkout of the release commit `a123c5c` (run `signoff_1_6`) rebuilt the
layout byte for byte and gave SIGNOFF FAIL with 28 checks passed and its record check failed alone, on
power (59.85 against release 1.5's 58.16 mW) and one more excepted endpoint. With the record renewed,
`make signoff` from a clean checkout of `3628ba5` (run `signoff_1_6c`) gave SIGNOFF PASS with 29 checks
passed, DRC 0 and LVS passed among them. Of the project's checks the clock transition (0.310 ns) and
the layout figures (skew 0.368 ns) passed, and the clock trunk check failed on two trunk pieces on
Metal3 beyond a pin's reach, so the trunk requirement was not met.

Figures are from run `signoff_1_6`, `make signoff` from a clean checkout of the release commit
`a123c5c` on the layout of run `lanes_f3`, and from the project's checks on that layout (run
`checks_f3`), unless the row names another run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Power on the workload | at most 61.5 mW (the project's goal, 20% below release 1.1) | `power_mw` 59.85 (typical corner); release 1.5: 58.16 | signoff_1_6 (goals) |
| Core clock, 1.13 late derate, OCV | 128 MHz, slack at least 0 | met; `setup_slack_func_slow_1p08V_125C_ns` +0.108, `_typ_1p20V_25C_ns` +1.880, `_fast_1p32V_m40C_ns` +2.636 | signoff_1_6 |
| Hold, every corner | slack at least 0 | met; `hold_slack_func_slow_1p08V_125C_ns` +0.260, `_typ_1p20V_25C_ns` +0.188, `_fast_1p32V_m40C_ns` +0.088 | signoff_1_6 |
| AXI4-Lite clock | 64 MHz, divided from the core clock, synchronous | timed with the core clock, met | signoff_1_6 |
| Scan shift | 25 MHz, 8 chains | `setup_slack_shift_slow_1p08V_125C_ns` +15.934; `hold_slack_shift_fast_1p32V_m40C_ns` +0.088; 8 chains of 12,536 flops and a lockup latch shift as the scan chain definition gives | signoff_1_6, scan shift check |
| Capture cycle | final netlist equal to the RTL with `test_mode` 1 and `scan_en` 0 | proved equal, 2,991 points | signoff_1_6 (`make equiv-capture`) |
| `FRAME_READY` after a take, headers queued | at most `5 + 2*(ENGINES-1)` = 11 cycles | 11 cycles over every engine (`bench_max_frame_ready_gap_cycles`) | signoff_1_6 (goals) |
| Reply input to dependent lane output | at most 9 core cycles | 9 (`bench_max_reply_to_lane_cycles`), for a `WAIT` on `RESPONSE` followed by a `JUMP` on the flag, for every flag | signoff_1_6 (goals) |
| Lane throughput | measured over mapped lanes at least 0.95 | 32.0 of 32 lane bits per cycle, 1.00 | signoff_1_6 (goals) |
| Lane bit stream | one bit per cycle on each lane | **missed** where a stream word shorter than `W` begins and ends inside one chunk (`short_words`, `short_crc`, `crc_span`, `word_entry` and three cases of `drive_chunk` fail in `make bench-chunks`); met after a field before a payload, for a held frame sent again (`payload_resend`), after a `RELEASE` (`payload_release`), with K codes around a payload (`code_payload`), and by the runs of release 1.5; a `DRIVE` takes a cycle of its own | `make bench-chunks`, signoff_1_6 (bench) |
| Configuration writes | in use within three cycles of the write | `CRC_POLY` and `CRC_WIDTH` from the first engine edge after the write (`crc_write`) | signoff_1_6 (bench) |
| Uncertainty, port budgets | 0.23 ns setup, 0.05 ns hold; lanes 3.1 ns out, replies 3.5 ns in, descriptor 3.1 / 3.5 ns, AXI4-Lite 7.8 ns | as specified (sdc check passed), all met | signoff_1_6 |
| Data transition and load | at most 0.8 ns; Liberty's load limits, 0.064 pF at the SRAM read data | met (electrical check passed) | signoff_1_6 |
| Clock transition at every clock-tree pin | at most 0.4 ns; at most 0.32 ns at the slow corner, as in releases 1.3 and 1.4 | 0.310 ns slow, 0.216 ns typical, 0.162 ns fast, both modes (release 1.5: 0.371 ns) | clock transition check |
| Clock trunks | Metal4 and Metal5, twice minimum width and spacing, from the root to every gate | **failed**: every trunk and branch trunk piece on Metal4 and Metal5 at 0.40 um but a piece of `clknet_0_clk_core`, 12.75 um on Metal3 at (1847.7, 1317.4) um, and one of the branch trunk net `clknet_0__000581_`, 5.91 um on Metal3 at (839.5, 1298.1) um, beyond the reach of a pin's via stack; one 0.13 um piece at 0.20 um lies inside its via's landing (`doc/clock_trunk.rst`) | clock trunk check |
| Clock skew and insertion delay | skew at most 0.4 ns; release 1.4: 0.316 ns | 0.368 ns over every `clk_core` pin by the layout figures check (insertion 2.009 to 2.377 ns), within 0.4 ns but over release 1.4's 0.316 ns; release 1.5: 0.497 ns | layout figures check |
| Clock gating | one gate per engine | 4 engine gates and 15 more; every gate's edges as its rule gives, the CRC table's one edge a polynomial | clock gating check |
| Spare cells | groups for metal-only changes, inputs tied, outputs open, in no scan chain, within reach of every register | 148 groups of 9 cells (1,332 cells, 19,603 um2, 1.09% of the logic area), 2,368 inputs tied, 1,184 outputs open, largest distance 241 um against 300 um, chains 8 x 1,567 | spare cell check |
| Outline, pins | rectangle at 1.5:1, long edge south, under 7 mm2; goal at most 4,511,000 um2; release 1.2's abstract | 2601.12 x 1734.18 um, `die_area_um2` 4,510,810; size, pin shapes and pin order as in release 1.1 | signoff_1_6 (goals) |
| Starting utilization | 62% | **missed**: 66.72% at the floorplan (listed as `floorplan_utilization`); standard cells over the area left by the macros 58.8% synthesized and 68.3% after the tree and repairs, within the placement density of 72% | lanes_f3, floorplan and layout figures checks |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met (no TopMetal2 shape) | signoff_1_6, layout figures check |
| Static IR drop | at most 2% per rail | `ir_drop_pct` 0.120% on VDD and 0.103% on VSS | signoff_1_6 |
| Size | about 108,000 placed cells | 133,869 placed cells, of them 1,332 spare cells (98,472 logic cells in sign-off's count), 12,536 registers at 4 engines, 10 SRAMs (Known limits) | signoff_1_6 |
| DRC and LVS | clean with the kit's decks, no waiver | 0 DRC violations, LVS passed | signoff_1_6 |
| Router | no violation, no unrouted net | 0 violations, every net routed (route check, all 17 items) | signoff_1_6, route check |
| Equivalence | final netlist equal to the RTL | equal (sign-off); 2,991 points by `make equiv` in both the functional mode and the capture cycle | signoff_1_6 |
| Testbench | every run passes on the RTL and both netlists | 12 runs pass on the RTL and on the synthesized and final netlists, `payload_resend`, `payload_release`, `code_payload`, `crc_write` and `crc_start` among them; every run passes with the RTL assertions on, and eight runs at 9 engines (`make bench-nine`); the five runs of the chunk over every queued word fail (`make bench-chunks`, listed) | signoff_1_6, assertion check |
| Coverage | 90% of lines and branches | 99.32% of lines, 98.59% of branches | signoff_1_6 |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 27 of 30 (90%), control 19 of 20 (95%); each survivor answered (Known limits) | signoff_1_6 |
| Continuous integration | about 30 minutes, at most the machine's 15 threads at once | 1,590 s, 27 minutes, from a clean checkout of `86643d1` with an empty home folder, beside the sign-off run; the DEF of `lanes_f3` (MD5 `75eca626`) rebuilt byte for byte. It failed on the unpaired list's bad input, whose expected count was release 1.5's, mended in `633a2d5`; that stage and the eight after it in its lane passed when run again | ci_1_6 |

### Release 1.5

Release 1.5 has release 1.4's function with five faults of the bit stream, the
sequencer and the nine-engine store mended in the RTL, on a new layout in the same outline, pins and pin
order (`runs/release_1_5.rst`). A chunk of the bit stream takes the rest of one stream word and the first
bits of the next, so a lane no longer idles between queued words (Interface specification, section Bit
stream and line codes). The first two payload words of a frame are read when the frame is taken, so a
`PAYLOAD` follows the bits before it with no idle cycle, and a `PAYLOAD` after a `PAYLOAD` no longer
stalls the sequencer (Operations table). Each lane queues 32 bits, so a lane that is ahead no longer
waits for a stuffed lane until that lane holds more than 30. At 9 engines each engine owns 192 payload
words, with a transmit ring of 128 (section Payload store). A review of the payload read-ahead after a
first sign-off showed two more faults of it, which are mended too: a take drops the prefetched words
that no `PAYLOAD` claimed from the tail of the read queue, and a `PAYLOAD` in the cycle after its
`FRAME` no longer starts on them. ECO 2's change is part of the RTL, and `ID`
still reads revision 0x02. The ECO stages and patches stay in `eco/` and `flow/` and run at the commit
of release 1.4 (`fae2a12`), since they apply to release 1.3's tree; `make signoff` and CI no longer call
them. Sign-off gives SIGNOFF PASS, 29 passed (run `signoff_1_5`), with `signoff/pending` empty and
its record renewed, and CI passes from a clean checkout (run `ci_1_5`). Two of the project's own checks
fail on the layout: the clock trunk check, on two trunk pieces off Metal4 and Metal5 and two at the least width, and the
layout figures check, on a clock skew of 0.497 ns against its 0.40 ns. The trunk requirement was
therefore not met.

Figures of release 1.5 are from run `signoff_1_5`, the sign-off of the layout of run `lanes_r7` (commit `e0e9c54`) with its record
renewed, and from the project's checks on that layout (run `checks_r7`), unless the row names another run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Power on the workload | at most 61.5 mW (the project's goal, 20% below release 1.1) | `power_mw` 58.16 (typical corner); release 1.4: 51.04. The lane queues' clock pins draw most of the difference (Known limits) | signoff_1_5 (goals) |
| Core clock, 1.13 late derate, OCV | 128 MHz, slack at least 0 | met; `setup_slack_func_slow_1p08V_125C_ns` +0.035, `_typ_1p20V_25C_ns` +1.987, `_fast_1p32V_m40C_ns` +2.603 | signoff_1_5 |
| Hold, every corner | slack at least 0 | met; `hold_slack_func_slow_1p08V_125C_ns` +0.272, `_typ_1p20V_25C_ns` +0.151, `_fast_1p32V_m40C_ns` +0.066 | signoff_1_5 |
| AXI4-Lite clock | 64 MHz, divided from the core clock, synchronous | timed with the core clock, met | signoff_1_5 |
| Scan shift | 25 MHz, 8 chains | `setup_slack_shift_slow_1p08V_125C_ns` +15.586; `hold_slack_shift_fast_1p32V_m40C_ns` +0.066; 8 chains of 1,568 flops shift as the scan chain definition gives | signoff_1_5, scan shift check |
| Capture cycle | final netlist equal to the RTL with `test_mode` 1 and `scan_en` 0 | proved equal, 2,991 points | signoff_1_5 (`make equiv-capture`) |
| `FRAME_READY` after a take, headers queued | at most `5 + 2*(ENGINES-1)` = 11 cycles | 11 cycles over every engine (`bench_max_frame_ready_gap_cycles`) | signoff_1_5 (goals) |
| Reply input to dependent lane output | at most 9 core cycles | 9 (`bench_max_reply_to_lane_cycles`), for a `WAIT` on `RESPONSE` followed by a `JUMP` on the flag, for every flag; 7 after a `WAIT` on a flag, 8 after a `JUMP` | signoff_1_5 (goals) |
| Lane throughput | measured over mapped lanes at least 0.95 | 32.0 of 32 lane bits per cycle, 1.00 | signoff_1_5 (goals) |
| Lane bit stream | one bit per cycle on each lane | no idle cycle between queued words (`lane_chunks`), after a field before a payload (`payload_follow`), on a lane ahead of a stuffed lane (`stuff_lanes`); a second `PAYLOAD` queued at once (`payload_queue`); a `PAYLOAD` right after its `FRAME` and a skipped frame of one word (`payload_take0`, `payload_take1`); all frames at 9 engines (`room_nine`) | signoff_1_5 (bench), `make bench-nine` |
| Uncertainty, port budgets | 0.23 ns setup, 0.05 ns hold; lanes 3.1 ns out, replies 3.5 ns in, descriptor 3.1 / 3.5 ns, AXI4-Lite 7.8 ns | as specified (sdc check passed), all met | signoff_1_5 |
| Data transition and load | at most 0.8 ns; Liberty's load limits, 0.064 pF at the SRAM read data | met (electrical check passed) | signoff_1_5 |
| Clock transition at every clock-tree pin | at most 0.4 ns; at most 0.32 ns at the slow corner | 0.371 ns slow, 0.305 ns typical, 0.257 ns fast, both modes, within 0.4 ns; over the 0.32 ns of releases 1.3 and 1.4 (0.290 ns there) | clock transition check |
| Clock trunks | Metal4 and Metal5, twice minimum width and spacing, from the root to every gate | **failed**: every trunk and branch trunk net on Metal4 and Metal5 at 0.40 um but a trunk piece of 5.87 um and a branch trunk piece of 6.79 um on Metal3, 0.75 and 1.74 um beyond the reach of a pin's via stack, and two trunk pieces 0.06 and 0.13 um long at 0.20 um on Metal5 (`doc/clock_trunk.rst`) | clock trunk check |
| Clock skew and insertion delay | skew at most 0.4 ns | **missed**: 0.497 ns over every `clk_core` pin by the layout figures check (insertion 1.993 to 2.490 ns); sign-off's `clocks` check passes | layout figures check, signoff_1_5 |
| Clock gating | one gate per engine | 4 engine gates and 15 more; every gate's edges as its rule gives | clock gating check |
| Spare cells | groups for metal-only changes, inputs tied, outputs open, in no scan chain, within reach of every register | 150 groups of 9 cells (1,350 cells, 19,868 um2, 1.10% of the logic area), 2,400 inputs tied, 1,200 outputs open, largest distance 241 um against 300 um, chains 8 x 1,568 | spare cell check |
| Outline, pins | rectangle at 1.5:1, long edge south, under 7 mm2; goal at most 4,511,000 um2; release 1.2's abstract | 2601.12 x 1734.18 um, `die_area_um2` 4,510,810; size, pin shapes and pin order as in release 1.1 | signoff_1_5 (goals), ci_1_5 (`make compare-abstract`) |
| Starting utilization | 62% | missed: 66.92% at the floorplan; standard cells over the area left by the macros 59.1% synthesized and 67.6% after the tree and repairs, at most the placement density of 72% | lanes_r7, layout figures check |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met (no TopMetal2 shape) | signoff_1_5, layout figures check |
| Static IR drop | at most 2% per rail | 0.08% on VDD and 0.07% on VSS (sign-off's `ir` check) | signoff_1_5 |
| Size | about 108,000 placed cells | 131,576 placed cells, of them 1,350 spare cells (97,270 logic cells in sign-off's count), 12,544 registers at 4 engines, 10 SRAMs (Known limits) | signoff_1_5 |
| DRC and LVS | clean with the kit's decks, no waiver | 0 DRC violations, LVS passed | signoff_1_5 |
| Router | no violation, no unrouted net | 0 violations, every net routed (route check) | signoff_1_5, route check |
| Equivalence | final netlist equal to the RTL | equal (sign-off); 2,991 points by `make equiv` in both the functional mode and the capture cycle | signoff_1_5 |
| Timing views | within tolerance of the flat block | every timing view of both modes at the three corners within tolerance of the flat block (optimistic 20 ps where the check binds, 40 ps elsewhere, pessimistic 100 ps); the abstract's outline, 659 pin shapes and pin order as in release 1.1 | ci_1_5 (`make compare-views`, `compare-abstract`) |
| Testbench | every run passes on the RTL and both netlists | 12 runs pass on the RTL and on the synthesized and final netlists, with the runs of the five mends in them; every run passes with the RTL assertions on, and eight runs at 9 engines (`make bench-nine`) | signoff_1_5, assertion check |
| Coverage | 90% of lines and branches | passed; the check lists 9 lines and branches not covered | signoff_1_5 |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 27 of 30 (90%), the control draw passed (19 caught, 2 proved equivalent, 1 that hung); each survivor answered (Known limits) | signoff_1_5 |
| Continuous integration | about 30 minutes, at most the machine's 15 threads at once | 984 s, 16 minutes, from a clean checkout of `e791fec` with an empty home folder; the second group asks for 14 threads; the DEF of `lanes_r7` (MD5 `b07655b4`) rebuilt byte for byte | ci_1_5 |


### Release 1.4: ECO 2 on the metal masks

Release 1.4 is release 1.3 with ECO 2, the first change made on the metal masks alone (ECO 2 document,
`runs/release_1_4.rst`). A write to an engine's `STATUS` with bit 10 and byte strobe 1 clears
`CAPTURE_LOST` while the engine runs, and is answered SLVERR while it is stopped, and `ID[7:0]` reads
0x02. The change is made on release 1.3's routed database with 113 of the 1,242 spare cells, 4 of them
registers, and only Metal1 to Metal5 and their vias change. The release is commit `fae2a12`, whose
`make signoff` rebuilds release 1.3, runs its sign-off and then every step of ECO 2 (`make eco2-release`),
and whose `make eco2` builds ECO 2 on release 1.3's layout. ECO 2's sign-off gave SIGNOFF PASS (run
`signoff_1_4_eco2`) on the build of a clean checkout of `6fc3832` (run `signoff_1_4`), whose own ECO 2
sign-off had failed on its `record` check alone, on a stale figure. One whole `make signoff` of
`fae2a12` from a clean checkout was not run. Release 1.5 takes its function into the tree and does not
rebuild it.

Figures of release 1.4, from run `signoff_1_4` and the project's checks on the ECO 2 layout (run
`eco2_a11`), unless the row names another run:

| Target | Specification | Result | Run |
|---|---|---|---|
| Metal-only change | base layers equal to release 1.3's; no cell added, removed, resized or moved | 10 base layers equal; `cells_added`, `cells_removed`, `cells_resized`, `cells_moved` 0; placement, clock tree (4 spare registers excepted), pins, pin order, outline and TopVia1 to TopMetal2 unchanged (`frozen`) | signoff_1_4 (`make eco2-base-layers`) |
| Nets rerouted | at most the mapping's 275 | `nets_rerouted` 269; no other net's wiring changed | signoff_1_4, eco2_a11 |
| Power on the workload | at most 61.5 mW | `power_mw` 51.04 (release 1.3: 50.98) | signoff_1_4 |
| Core clock, 1.13 late derate, OCV | 128 MHz, slack at least 0 | met; `setup_slack_func_slow_1p08V_125C_ns` +0.019 (`read_drop_q`, a release path through two nets the patch reads), `_typ_1p20V_25C_ns` +1.835, `_fast_1p32V_m40C_ns` +2.625 | signoff_1_4 |
| Hold, every corner | slack at least 0 | met; `hold_slack_func_slow_1p08V_125C_ns` +0.232, `_typ_1p20V_25C_ns` +0.133, `_fast_1p32V_m40C_ns` +0.074 | signoff_1_4 |
| Scan shift | 25 MHz, 8 chains | `setup_slack_shift_slow_1p08V_125C_ns` +15.740; `hold_slack_shift_fast_1p32V_m40C_ns` +0.074; 8 chains of 1,412 flops shift as defined; the 4 spare registers in use are unscanned | signoff_1_4, scan shift and scan chain checks |
| New paths, slack by corner | at least 0 | setup +0.019 / +2.986 / +4.699 ns, hold +0.404 / +0.229 / +0.111 ns (slow, typical, fast) over every path through a changed net; the SLVERR path into `write_status[1]` +0.461 ns at the slow corner | eco2_a11 (`scripts/eco_paths.tcl`) |
| Data transition and load | at most 0.8 ns; Liberty's limits | met; 0.755 ns at most on the changed nets; fanout and load met | signoff_1_4 (`electrical`), eco2_a11 |
| `FRAME_READY` after a take | at most 11 cycles | 11 cycles | signoff_1_4 (goals) |
| Reply input to dependent lane output | at most 9 core cycles | 9, the figure that the Interface specification derives for a `WAIT` on `RESPONSE` followed by a `JUMP` on the flag, for every flag (section Reply to lane) | derived |
| Lane throughput | at least 0.95 | 1.00 | signoff_1_4 |
| Clock transition | at most 0.32 ns at the slow corner | 0.290 ns (release 1.3: 0.290); at the 4 spare registers 144 to 163 ps at the slow corner | clock transition check, eco2_a11 |
| Clock trunks | the trunk check | met, 25 trunk nets and the 12 branch trunks | clock trunk check |
| Clock skew | no worse than release 1.3's 0.316 ns by the layout figures check | 0.316 ns (release 1.3: 0.316); `clock_skew_ns` 0.323 (release 1.3: 0.324), `clock_latency_ns` 2.188 | layout figures check, signoff_1_4 |
| Spare cells | used spares driven and connected by the mapping, unused ones tied; spares left per group | 113 in use in 48 groups, 853 logic and register spares left, 90 groups untouched; reach to an untouched group 437 um, reported only | spare cell check |
| Equivalence | final netlist equal to the patched RTL, functional mode and capture cycle | proved in both, in 14 s and 11 s; against release 1.3's RTL a difference found in 78 s (bad input) | `make eco2-equiv`, `eco2-equiv-capture`, `eco2-equiv-bad` |
| Static IR drop | at most 2% per rail | `ir_drop_pct` 0.110% | signoff_1_4 |
| DRC and LVS | clean, no waiver | 0 DRC violations, LVS passed | signoff_1_4 |
| Testbench | every run passes on the RTL and both netlists | 12 runs, `capture_clear` with its seven ECO 2 runs among them, pass on the patched RTL and both netlists; the new runs fail on release 1.3's RTL | signoff_1_4 |
| Coverage | 90% of lines and branches | 99.32% of lines, 98.68% of branches | signoff_1_4 |
| Mutants | 85% of 30, 70% of control | 90%, control 100%; the register decode survivor proved equal on ECO 2's RTL | signoff_1_4, mutant_eco2 (`make eco2-prove-mutant`) |
| Hand-off views | within tolerance of the flat block; abstract equal to release 1.3's | every timing view of both modes at the three corners within tolerance of the flat block; the abstract's outline, 659 pin shapes and pin order as in release 1.1 and 1.3 | `make eco2-compare-views`, `eco2-compare-abstract` |
| Continuous integration | about 30 minutes, at most the machine's 15 threads at once | 833 s, 14 minutes, from a clean checkout of the release commit `fae2a12`, ECO 2 through its routing, base layers and equivalence included; the second group asks for 15 threads; release 1.3's DEF (MD5 `56e79cd1`) and ECO 2's (`a9984d6a`) rebuilt byte for byte | ci_1_4 |

### Release 1.3

Release 1.3 has release 1.2's function, RTL and testbench on a new layout. It carries
138 groups of spare cells, 1,242 cells in all, so that a fix after tape-out can change only the metal
masks (Design plan, section Spare cells; Integration notes, section Metal-only changes), and it takes
back most of the clock margins that release 1.2 gave away (`runs/clock_margins.rst`). The outline,
ports, pin shapes and pin order are release 1.2's. The release is commit `6a3e7a5`. One `make signoff`
from a clean checkout of it ran the flow to GDS, the whole sign-off, every project check and the
capture-mode equivalence (run `signoff_1_3`, record `runs/release_1_3.rst`): SIGNOFF PASS, with
`signoff/pending` empty. Later commits change documents, records, the layout picture, the power
report's unit list, three checks that only CI runs (the floorplan check, the register load count and
the expected output of the unpaired register list's bad input), which now allow for the spare
registers, and procedures that the flow scripts now share, with which the flow rebuilt the release
layout byte for byte (run `spares_r5`), and CI's stages now run side by side. CI passes from commit
`2c3846b` (run `ci_u`), and in lanes from commit `a152d86` in 617 s (run `ci_y`). One more `make signoff`
from a clean checkout of `b39b8b8`, after these changes, rebuilt the same layout and gave SIGNOFF PASS
with every project check and the capture-mode equivalence passing (run `signoff_1_3b`, 4,414 s).

What is closed: timing in both modes at every corner, electrical limits, clocks, power grid, DRC, LVS,
the layout figures and goals of the specification, the power goal, the function checks of sign-off,
and the spare cell, clock transition and clock trunk targets of this release. What is open is listed
under Known limits, among them the skew target, missed by 6 ps.

### Release 1.3: targets and results

Figures are from run `signoff_1_3` and from the project's own checks on the same layout, unless the
row names another run. Each mode and corner's slack is the run's figure of that name.

| Target | Specification | Result | Run |
|---|---|---|---|
| Power on the workload | at most 61.5 mW (the project's goal, 20% below release 1.1) | `power_mw` 50.98 (typical corner); release 1.2: 50.40 | signoff_1_3 (goals) |
| Core clock, 1.13 late derate, OCV | 128 MHz, slack at least 0 | met; `setup_slack_func_slow_1p08V_125C_ns` +0.180, `_typ_1p20V_25C_ns` +1.837, `_fast_1p32V_m40C_ns` +2.627 | signoff_1_3 |
| Hold, every corner | slack at least 0 | met; `hold_slack_func_slow_1p08V_125C_ns` +0.234, `_typ_1p20V_25C_ns` +0.136, `_fast_1p32V_m40C_ns` +0.071 | signoff_1_3 |
| AXI4-Lite clock | 64 MHz, divided from the core clock, synchronous | timed with the core clock, met | signoff_1_3 |
| Scan shift | 25 MHz, 8 chains | `setup_slack_shift_slow_1p08V_125C_ns` +15.749, `_typ_1p20V_25C_ns` +17.680, `_fast_1p32V_m40C_ns` +18.582; `hold_slack_shift_fast_1p32V_m40C_ns` +0.071; 8 chains of 1,412 flops shift as the scan chain definition gives | signoff_1_3, scan shift check |
| Capture cycle | final netlist equal to the RTL with `test_mode` 1 and `scan_en` 0 | proved equal, 2,991 points | capture_1_3 (`make equiv-capture`) |
| `FRAME_READY` after a take, headers queued | at most `5 + 2*(ENGINES-1)` = 11 cycles | 11 cycles over every engine (`bench_max_frame_ready_gap_cycles`) | signoff_1_3 (goals) |
| Uncertainty | 0.23 ns setup, 0.05 ns hold | as specified in both modes (sdc check passed) | signoff_1_3 |
| Port budgets | lanes 3.1 ns out, replies 3.5 ns in, descriptor 3.1 / 3.5 ns, AXI4-Lite 7.8 ns | as specified (sdc check passed), all met | signoff_1_3 |
| Data transition and load | at most 0.8 ns; Liberty's load limits, 0.064 pF at the SRAM read data | met (electrical check passed) | signoff_1_3 |
| Clock transition at every clock-tree pin | at most 0.4 ns; this release at most 0.32 ns at the slow corner | 0.290 ns slow, 0.245 ns typical, 0.212 ns fast, both modes; release 1.2: 0.364 ns slow | clock transition check |
| Clock trunks | Metal4 and Metal5, twice minimum width and spacing, from the root to every gate, the gates below the engine gates included | met, 25 trunk nets to 7 root-driven gates and 12 branch trunk nets to the 12 gates below them (`doc/clock_trunk.rst`) | clock trunk check |
| Clock skew and insertion delay | skew at most 0.4 ns; this release at most 0.31 ns by the project's check | 0.316 ns over every clock pin by the layout figures check (release 1.2: 0.361), missed by 6 ps; `clock_skew_ns` 0.324, `clock_latency_ns` 2.184 (slow) | layout figures check, signoff_1_3 |
| Clock gating | one gate per engine | 4 engine gates and 15 more; every gate's edges as its rule gives, microcode SRAM accesses as their rule gives | clock gating check |
| Spare cells | groups for metal-only changes, inputs tied, outputs open, in no scan chain, within reach of every register | 138 groups of 9 cells (1,242 cells, 18,278 um2, 1.10% of the cell area), 2,208 inputs tied, 1,104 outputs open, largest distance 239 um against 300 um, chains 8 x 1,412 | spare cell check |
| Base layers | two builds of a release equal on every base layer | equal (`spares_r4` against `signoff_1_3`); release 1.2 against 1.3 differs on 7 of 10 base layers | base_1_3, base_1_2_1_3 |
| Outline, pins | rectangle at 1.5:1, long edge south, under 7 mm2; goal at most 4,511,000 um2; release 1.2's abstract | 2601.12 x 1734.18 um, `die_area_um2` 4,510,810; size, pin shapes and pin order as in release 1.2 | signoff_1_3 (goals), views_1_3 (`make compare-abstract`) |
| Starting utilization | 62% | 62.05% at the floorplan of release 1.0, the same outline; cells fill 59.4% of the rows left by the SRAMs | layout figures check |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met (no TopMetal2 shape) | signoff_1_3, layout figures check |
| Static IR drop | at most 2% per rail | `ir_drop_pct` 0.109% (1.31 mV) on VDD, fed at the expected TopMetal2 crossings | signoff_1_3 |
| Decoupling | expected on a gated block | 1,000 pF between VDD and VSS at the typical corner, 32,834 decap cells | spares_r4 (Design plan, section Power grid) |
| Reply input to dependent lane output | at most 9 core cycles | 9, the figure that the Interface specification derives for a `WAIT` on `RESPONSE` followed by a `JUMP` on the flag, for every flag (section Reply to lane) | derived |
| Lane throughput | measured over mapped lanes at least 0.95 | 32.0 of 32 lane bits per cycle, 1.00 | signoff_1_3 |
| Size | about 108,000 placed cells | 114,155 placed cells, of them 1,242 spare cells (83,448 logic cells in sign-off's count), 11,296 registers at 4 engines, 10 SRAMs | signoff_1_3 |
| DRC and LVS | clean with the kit's decks, no waiver | 0 DRC violations, LVS passed | signoff_1_3 |
| Router | no violation, no unrouted net | 0 violations, every net routed (route check) | signoff_1_3, route check |
| Equivalence | final netlist equal to the RTL | equal (sign-off); 2,991 points by `make equiv` in both the functional mode and the capture cycle | signoff_1_3, capture_1_3 |
| Timing views | within tolerance of the flat block | both modes, every corner within 20 ps optimistic where the check binds, 40 ps elsewhere | views_1_3 (`make compare-views`) |
| Testbench | every run passes on the RTL and both netlists | 11 runs pass on the RTL and on the synthesized and final netlists; every run passes with the RTL assertions on | signoff_1_3, assertion check |
| Coverage | 90% of lines and branches | 98.97% of lines, 98.24% of branches | signoff_1_3 |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 27 of 30 (90%); control 20 of 20 (100%); each survivor caught by a project check or proved (Known limits) | signoff_1_3 |
| Continuous integration | about 30 minutes | 10 minutes (617 s) from a clean checkout alone on the machine, in lanes (section Continuous integration); 34 minutes one stage after another | ci_y, ci_u |


Release 1.2 is commit `f045d03` (run `signoff_1_2`, `runs/release_1_2.rst`), release 1.1's function with
15 more clock gates. Its figures against release 1.3's:

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| `power_mw` | 50.40 | 50.98 |
| `setup_slack_func_slow_1p08V_125C_ns`, `_typ_1p20V_25C_ns`, `_fast_1p32V_m40C_ns` | +0.286, +1.899, +2.664 | +0.180, +1.837, +2.627 |
| `hold_slack_func_slow_1p08V_125C_ns`, `_typ_1p20V_25C_ns`, `_fast_1p32V_m40C_ns` | +0.285, +0.174, +0.097 | +0.234, +0.136, +0.071 |
| Worst clock transition, slow | 0.364 ns | 0.290 ns |
| Clock skew, project check and sign-off | 0.361 ns and 0.318 ns | 0.316 ns and 0.324 ns |
| Placed cells (logic cells), spare cells | 112,410 (83,448), none | 114,155 (83,448), 1,242 |
| `ir_drop_pct` | 0.094% | 0.109% |


Release 1.1 is commit `2f2689a`: release 1.0 (commit `477dd63`, layout of run `route_q`) with ECO 1 made
on its routed database (ECO 1 document, `runs/release_1_1.rst`). To rebuild it, check out `2f2689a` and
run `make signoff`, which rebuilds release 1.0 byte for byte, runs its sign-off, builds ECO 1 on it and
runs the ECO's sign-off configuration. At that commit the tree holds release 1.0's testbench, which the
sign-off's lock item now reports as changed, since the locked testbench is release 1.1's. Release 1.1's
figures, from run `signoff_1_1`:

| Figure | Release 1.1 | Release 1.0 |
|---|---|---|
| `setup_slack_func_slow_1p08V_125C_ns`, `_typ_1p20V_25C_ns`, `_fast_1p32V_m40C_ns` | +0.156, +1.928, +2.623 | +0.156, +1.954, +2.623 |
| `setup_slack_shift_slow_1p08V_125C_ns`, `_typ_1p20V_25C_ns`, `_fast_1p32V_m40C_ns` | +15.756, +17.791, +18.620 | +15.758, +17.818, +18.637 |
| `hold_slack_func_slow_1p08V_125C_ns`, `_typ_1p20V_25C_ns`, `_fast_1p32V_m40C_ns` | +0.337, +0.197, +0.111 | +0.324, +0.150, +0.065 |
| `FRAME_READY` after a take (4 engines) | 11 cycles | 12 cycles |
| `power_mw`, `ir_drop_pct` | 76.97, 0.072% | 77.10, 0.072% |
| Placed cells (logic cells), registers | 111,696 (83,741), 11,288 | 111,644 (83,734), 11,308 |
| Clock skew, gates | 0.291 ns, 4 engine gates | 0.291 ns, 4 engine gates |
| Mutants, coverage | 27 of 30, control 20 of 20; 98.96%, 98.22% | 28 of 30, control 20 of 20; 98.96%, 98.22% |

## Known limits

- A stream word shorter than `W` bits that begins and ends inside one chunk ends the chunk, so the lanes
  idle for the rest of that cycle although the next word is queued, which breaks the requirement of one
  bit per cycle on each lane. `short_words`, `short_crc`, `crc_span`, `word_entry`, `chunk_packing`,
  `chunk_short` and three cases of `drive_chunk` fail on it in `make bench-chunks`, listed as
  `bench_chunks` in `signoff/pending`. Three designs of the chunk over every queued word pass them: the
  first (commits `cd8c25f` and `48bcbec`) did not route in the fixed outline at four engines (runs
  `lanes_i1` and `lanes_b11`, `runs/release_1_6.rst`), the second, with short words packed at arrival
  (commits `11a9ce1` to `7e84654`), did not legalize in the placement at 71.2% (runs `chunk_s1` and
  `lanes_e1`, `runs/chunk_packing.rst`), and the third, which gathers the buffered words at departure
  (commits `017af3a` to `64c9040`, again as `a943697`), meets the clock in synthesis and routes with no
  violation at 71.5%, but misses setup by 0.185 ns at sign-off, draws 63.79 mW against the goal of
  61.5 mW, grows each engine by about 40,000 um2 against release 1.8, and after the repairs holds 78.3%
  standard-cell utilization against the placement density of 72% (runs `chunk_w1`, `lanes_c1`,
  `signoff_c1`, `lanes_m1`, `signoff_m1` and `queue_base`, `runs/chunk_every_word.rst`,
  `runs/release_1_9.rst`). The die is at the specification's die area goal, which fixes the outline of
  the RTL freeze.
- At four engines the read queue holds two payload words, and a read reaches it up to 15 cycles after
  its issue against the 16 that two words last on eight lanes. An AXI4-Lite payload window read can take
  a bank in the cycle before an engine read is held there, and by arithmetic a word can then come one
  cycle late where every engine's reads use the whole bound one after another from one window read to
  the next (Design plan, section Units and pipeline). `payload_window` met such window reads 69 times
  with no late word, and it fails on a store that serves window reads first, but no run has produced
  that alignment. Serving no window read at a bank while an engine asks there would close it, at 1,231
  more synthesized cells, and is not made. Capture writes come first at a bank and are outside the read
  bounds; no run combines heavy capture with full-load sending. The store of five engines and more runs
  only in the bench and in synthesis, not in a layout.
- A third `PAYLOAD` in a row of a held frame of up to `D` words, queued while the words of the first are
  still being put back, reads its words from the store (design review, row R9-1). No idle cycle was seen
  under load at 4, 8 and 9 engines, but no run lines eight readers up at its bank.
- The `payload_nine` run's descriptor source lets the port hold a payload word for up to 24 cycles, where
  the other runs allow 8, because reads come first at a bank.
- Setup at the slow corner has 195 ps to spare at sign-off and hold at the fast corner 65 ps (run `signoff_1_10`); the flow's own extraction reads +0.118 ns and +0.071 ns (run `trunk_a1`).
- The trunk repair routes its joins on Metal4 and Metal5 only through the layer hold of its layout tool
  hook; without it the router joined both pins along Metal3 again (run `trunk_p6`, clock trunk repair
  record). Its handling of a jog that comes back has met one case, `clock_gate_trunk_0` in run
  `trunk_a1`, and moves the other nets' wires beside the jog, which the router then routes again.
- The worst clock transition is 0.322 ns at the slow corner, at `clkbuf_2_1_0__000580_/A` on the root net
  of engine 1's gated tree, within 0.4 ns but 2 ps over the 0.32 ns of releases 1.3 to 1.7 (release 1.9:
  0.327 ns). The same net feeds `clock_gate_repeater_1` at 0.320 ns, ahead of engine 1's capture gate. A
  repeater on that net moved the capture group 0.25 ns later and broke the skew (runs `repeat_r1` to
  `repeat_r3`, `runs/release_1_10.rst`), so none is placed.
- The clock skew of 0.385 ns over both clocks leaves 15 ps against 0.40 ns. The routed ungated tree
  spreads about twice as wide as the tree builder's estimate, which the clock balance corrects with
  chains on the routed wires only within the launch slack of each group's paths (`runs/release_1_9.rst`).
- The starting utilization is 68.0% at the floorplan against the specification's 62% (listed as
  `floorplan_utilization`). The outline was derived at 62% from release 1.2's netlist, the engines have
  grown since release 1.5, and the die is at the specification's die area goal.
- The power goal is met by 0.52 mW (60.98 mW against 61.5); the clock network draws 15.1 mW. The
  32-bit lane queues keep flops that load on few cycles on the engine clocks. A clock gate for each
  engine's lane queues, tried on the third chunk design, where those flops drew 6.79 mW, passed every
  check on the RTL, but its layouts stopped at the global route on that design (run `queue_g1`) and
  left setup at -0.097 ns and a skew of 0.439 ns in the flow on this release's netlist (run `gate_n1`),
  so it is not made.
- A lane that is ahead waits for a stuffed lane once that lane holds more than 30 line bits. A lane of
  only ones falls one bit behind in six, so in a long stream the other lanes wait from about 150 data
  bits a lane on (Interface specification, section Bit stream and line codes). A deeper queue only moves
  that point.
- A `PAYLOAD` right after its `FRAME`, or right after the `PAYLOAD` before it of a frame of more than
  `D` words, waits for its first word to be read, about nine cycles when the banks are free.
- The bench's reference model takes a `FRAME` that executed before an engine stop as not taken when the
  lanes have not reached it, so a stop or a `FRAME` of no words that meets queued `PAYLOAD` words would
  fail correct RTL; no committed run meets that case (design review, row R9-2).
- The bench runs take 53 s in all in sign-off's simulator (run `signoff_1_10`) against the 40 s that it advises,
  which lengthens its netlist and mutant runs.
- A `DRIVE` takes a cycle of its own, in which no lane has a bit (design review, row R6-3).
- `width_lower` turns the bench's lane model off for its engine, which cannot follow a width change in
  the middle of the stream, and checks the count of bits, the full lanes before the write and the new
  lanes after it, and the order of the bits at one lane. `crc_width_change` writes `CRC_WIDTH` while the
  transmit stream is idle and during a reply body; a write that meets a chunk with CRC bits in flight has
  no bench case, and the refit with the window gate shut is covered only by the clock gating check's
  edge count.
- The lane model of the bench judges a stop while the sequencer is ahead of the lanes across a `FRAME`
  by lane 0's position and would fail correct RTL there; no committed run meets that case (design
  review, row R6-7).
- The placed design has 138,460 cells, of them 1,377 spare cells (103,577 logic cells in sign-off's count), against the planned 108,000, since the block stays at 4 engines, the fewest that the requirements accept.
- `clear_sweep` places the loss exactly in the clear's cycle only in its build with `BENCH_PROBES`,
  which reaches inside the block and which sign-off's bench does not compile. From the ports alone a
  clear that wins over a loss in its own cycle passes. Only engine 3 can be made to lose a word from the
  ports, so `clear_engines` shows that clearing engines 0 to 2 leaves engine 3's bit set, but not the
  reverse.
- Three mutants survived in sign-off's count of run `signoff_1_10`, 27 of 30 caught (`runs/mutants_16_18.rst`). The register decode constant
  (survivor 21, survivor 20 of release 1.8) changes no output, which the project's proof shows
  (`make prove-mutant`). Engine 3's clock gate held open (survivor 12) changes no port, since every
  register keeps its own load condition, and the clock gating check fails on it (`clock_gating_bad`).
  Engine 0's microcode SRAM read enable held at 1 (survivor 16) makes the macro give the written word
  after a microcode write. `make prove-mutant` proves the SRAM wrapper with the change equal to the
  original, with the kit's SRAM model and with the read data compared while the last access was a
  read. That nothing reads the output after a write rests on the sequencer and the register file,
  which the proof does not include. Survivor 18, bit 17 of the upper copy inverted in engine 1's
  receive CRC refit, escaped `crc_width_change` because the lanes let the miss field pass for a hit
  field drawn at random, with idle cycles inside it. The receive CRC cases now also check the `HALT`
  address in `STATUS`, and sign-off catches the mutant. The proof of release 1.7's control survivor 91
  (engine 3's `grant_taken` held at 0 in the select of the response monitor's second capture slot)
  compares `capture_data` only while `capture_valid` is set, a condition that rests on the payload
  store's grant logic, which the proof does not include.
- The power figure holds for the workload's activity, taken from a gate-level simulation without cell
  delays, so glitch power is left out. A configuration that writes registers in every cycle or keeps
  capture on opens the gates more often. The SRAMs' share rests on the kit's typical Liberty views,
  which are far below the SRAM data sheets.
- The clock balance stage reads latencies from the layout check's extraction and times its chains from
  estimates of each cell's delay in place, which its second pass only corrects. Engine tree chains are
  not used, and the stage's procedure for them was taken out (design review, rows S4 to S7).
- The spare cell reach of 300 um leaves out the load pin's charge and sign-off's 12% of extra
  capacitance at the slow corner, with which it would be about 256 um. Release 1.5's largest distance, 240 um, lies within both.
- The base-layer comparison leaves out the metal and via layers in every cell, the SRAMs' and the
  standard cells' own layouts included, although a metal-only change leaves those alone too (design
  review, row S9).
- In test mode the capture cycle is proved equal to the RTL, but scan shift is covered only by the scan
  shift simulation.
- In test mode the reset pins reach the registers directly, but the port handshakes still follow the
  synchronized resets, so the ports' reset rules hold in functional operation only. No test covers
  the handshakes in test mode.
- The functional equivalence check holds `scan_en` and `test_mode` at 0, the capture check holds them at
  0 and 1, and both leave glitches and clock crossings to sign-off.
- The ECO stages run at release 1.4's commit `fae2a12` and have not been run on releases 1.5 to 1.10; `make signoff` and CI do not call them. The stage
  that places new cells stops with an error on an added register. The metal-only stage (ECO 2 document,
  section Metal-only stage) maps by distance and by the release's slack, not by timing the patch in
  place, and it routes a release net that the patch reads again whole, not as a branch.
- The timing views ask more hold than the routed block needs at the inputs, because their early side
  lumps each input's wire at its pin (Integration notes, section Hand-off views).
- Sign-off's DRC treats the SRAMs as black boxes and does not check density, which is left to the chip.
  Dynamic supply drop is not analysed.
- The block has 4 engines and 10 SRAMs, not the 8 engines and 14 SRAMs of the first estimate, whose
  192,000 placed cells would not fit one sign-off run (Design plan, section Level and size). The 9-engine
  store runs only in the bench (`make bench-nine`) and in synthesis (`make sizes`), not in a layout.
- `duplicates` still lists the LEF reading of the metal-only stage's two scripts beside each other, two
  shapes inside the cone comparison and the wire converter, the input checks of the ECO path report
  beside the endpoint slack script's, the ECO stage's routed repair beside the final stage's, the verdict procedures
  of the floorplan and spare cell checks, a few repeated shapes inside the clock gating bench, the clock
  trunk check, the power scripts and the bad-input scripts, the RTL's port lists and declaration lists,
  and the SRAM wrappers' tie-offs.

## Building and testing

The project needs the machine's EDA set: the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
Yosys with ABC, ngspice, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and which tool runs each step. Only SIGNOFF PASS
from `signoff` counts as signed off. Everything else is in this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`scripts/ci.sh`), in two groups of lanes that run side by side, with each stage's time in `build/ci_times.txt`. First, lock, design, bench and mutants by the sign-off command beside synthesis at 4, 8 and 9 engines and the flow to a routed GDS. Then four lanes: the route check and the spare cell check; the equivalence check with its two bad inputs, the capture-cycle equivalence, the mutant proof with its bad input, `signoff run --early` on the placed DEF and the floorplan check, without the list of open items and on its bad input; the reset X, assertion and clock gating checks on the RTL, the bench runs at 9 engines and those of the chunk over every word, every project check on its bad input, the power report's bad inputs and the base-layer comparison's bad inputs; the hand-off views with their sanity check and its bad input, the comparison of the timing views and of the abstract with release 1.1's with their bad inputs, and the register load count with its bad inputs |
| `make test` | lock, design, bench, coverage and mutants only |
| `make gds` | synthesis, floorplan, power grid, placement, clock tree, decap, routing and the GDS, in `build/flow/results` |
| `make signoff` | the flow to GDS, the sign-off run, the project's own checks and the capture-cycle equivalence |
| `make eco2` | at commit `fae2a12` only: ECO 2 on release 1.3's routed layout, the metal-only stage, to GDS in `build/eco2/flow/results` (ECO 2 document); `make eco2-signoff`, `eco2-checks`, `eco2-base-layers`, `eco2-base-layers-bad`, `eco2-spare-cells-bad`, `eco2-equiv`, `eco2-equiv-capture`, `eco2-equiv-bad`, `eco2-views`, `eco2-compare-views`, `eco2-compare-abstract` and `eco2-image` run its steps, and `eco2-release` all of them but the image; `eco2-prove-mutant` proves the surviving register decode mutant on ECO 2's RTL |
| `make eco ECO=NAME` | an ECO, not run on releases 1.5 and 1.6: `eco/NAME.patch` on a copy of the tree in `build/NAME/tree`, its synthesis, the cone comparison and the ECO stage on the release's routed DEF, to GDS, with the stage that places cells (ECO 1 document, section After release 1.1) or, for a name in `METAL_ECOS`, the metal-only stage; `make eco-checks`, `eco-views`, `eco-compare-views`, `eco-compare-abstract`, `eco-equiv`, `eco-equiv-capture`, `eco-equiv-bad`, `eco-spare-cells-bad`, `eco-image`, `eco-frozen` and `eco-signoff` with the same `ECO` |
| `make bench-nine` | ten bench runs at 9 engines with the RTL assertions on, `room_nine`, `payload_nine` and `payload_held_busy` among them |
| `make bench-chunks` | the bench runs that need a chunk over every queued stream word, with the RTL assertions on; it passes while they fail and `signoff/pending` lists `bench_chunks`, and fails if they pass with the row still listed |
| `make check-floorplan-unlisted` | the floorplan check on the placed layout without `signoff/pending`, which must fail on every floorplan item that the list holds |
| `make checks` | the project's own checks on the routed layout and the RTL (scan shift against the scan chain definition, reset X, assertions, clock gating, clock transition, clock trunk, layout figures, route, spare cells) |
| `make check-spare-cells` | count, mix, ties, placement and reach of the spare groups on the routed layout; with `SPARE_MAPPING`, an ECO's mapping, the used spares against it and the spares left in each group |
| `make equiv-capture` | the equivalence check of the routed netlist against the RTL in the capture cycle, `test_mode` 1 and `scan_en` 0 |
| `make compare-base-layers BASE_GDS_A=...` | two GDS files compared by XOR on every layer that a metal-only change must leave alone; `BASE_GDS_B` is the flow's GDS unless given |
| `make checks-bad` | each project check on its bad input, which it must fail |
| `make check-route` | constraints, SRAM and cell placement, supplies, routing, router violations and slack of the routed layout, in both modes, where a negative slack passes only if `signoff/pending` lists it |
| `make equiv` | the equivalence check of the routed netlist against the RTL, with the list of registers that have no partner, in `build/equiv` (see `tools/README.rst`) |
| `make views` | the hand-off views in `build/flow/handoff`, with a sanity check of them (see below) |
| `make compare-views` | each timing view against the flat routed block at the ports, per mode and corner |
| `make compare-abstract` | the abstract's size, pin shapes, obstruction layers and pin order file against release 1.1's |
| `make power-report SIGNOFF_DIR=...` | a sign-off run's power by cell group, unit and register group, in `build/power/report.rst` |
| `make register-loads` | the cycles in which each register group takes a new value and its clock edges, on the workload |
| `make correlation` | endpoint slack of the flow against sign-off, from the parasitics of the last `make signoff` |
| `make prove-mutant` | the proofs that the surviving register decode, capture slot and microcode read enable mutants change no output that is read |
| `make image` | the layout picture `runs/bse_layout.png` |

`build/` may be a link to a folder elsewhere. Each stage writes a DEF that the next one reads, so a
stage can be run again from the one before it.

## Continuous integration

`.ci/run` installs what the checks need beyond the machine's EDA set (the SMT solver z3 among them) and
runs `make ci` from an empty build folder. `make ci` (`scripts/ci.sh`) runs the stages in two groups of
lanes. The lanes of a group run side by side and write disjoint files, and the stages of a lane run one
after another. The second group's lanes run their tools at four threads and the views lane runs two
single-threaded jobs, so the group asks for 14 threads at once, within the machine's 15 cores. The
ECO 2 lane of release 1.4 and, from release 1.8, the ECO cone comparison's bad inputs are left out,
since the ECO stages run only at release 1.4's commit `fae2a12`. Each stage's
output goes to `build/ci/STAGE.log` and is printed when its group ends. A failed stage also prints the
end of its output and of the newest tool log that it wrote. A run does not start with less than 6 GB
free under `build/`; a run leaves 4.6 GB there (run `ci_v`).

A CI run of commit `c0e7b65` stopped in the flow's last stage (`flow/final.tcl`) after 411 s, and its
output gives no reason. From a clean checkout of the same commit the flow passed on this machine and
rebuilt the release layout byte for byte (run `ci_v0`, stopped after the flow). A full disk is the likely
cause: after that run the disk that holds the build folders on this machine had 1.8 GB free, and a run
writes 4.6 GB. The disk guard and the failure output were added after it.

A run from a clean checkout of commit `a152d86` alone on the machine (run `ci_y`) took 617 s, 10
minutes, and runs `ci_w` and `ci_x` of two earlier commits took 633 s and 680 s. Run `ci_u`, one stage
after another, took 2,036 s, 34 minutes. In those runs each tool in the lanes ran at four threads, or
eight in the flow, so the lanes asked for up to 20 threads at once on the machine's 15 cores. Each
stage's time in run `ci_y`, before the ECO 2 lane:

| Lane | Stages and times | Lane time |
|---|---|---|
| 1a | `test` 183 s | 183 s |
| 1b | `sizes` 29 s, `gds` 248 s | 277 s |
| 2a | `check-route` 328 s, `check-spare-cells` 10 s | 338 s |
| 2b | `equiv` 25 s, `equiv-bad` 57 s, `equiv-unpaired-bad` 23 s, `equiv-capture` 22 s, `eco-cones-bad` 6 s, `prove-mutant` 29 s, `prove-mutant-bad` 48 s, `early` 64 s, `check-floorplan` 14 s, `check-floorplan-bad` 0 s | 288 s |
| 2c | `check-reset-x` 1 s, `check-assertions` 9 s, `check-clock-gating` 1 s, `checks-bad` 79 s, `power-report-bad` 1 s, `compare-base-layers-bad` 154 s | 245 s |
| 2d | `views` 121 s, `views-bad` 0 s, `compare-views` 214 s, `compare-views-bad` 2 s, `compare-abstract` 0 s, `compare-abstract-bad` 1 s, `register-loads` 2 s, `register-loads-bad` 0 s | 340 s |

A run from a clean checkout of `53d0b53` (run `ci_1_10`), on release 1.10's code with an empty home
folder and beside the sign-off run `signoff_1_10`, passed every stage in 1,450 s, 24 minutes. The first
group's lanes took 520 s (`test`) and 672 s (`sizes` and `gds`), it rebuilt the DEF of run `trunk_a1`
(MD5 `44450a50`) byte for byte, and `register-loads` took 3 s. A run of `7ed41ae` (run `ci_t1`), before
the mutant proof's new case, passed every stage in 1,151 s and rebuilt the same DEF. Release 1.9 was
not run in CI from a clean checkout, and `register-loads` failed on its RTL.

A run from a clean checkout of `2280a05` (run `ci_1_8`), on release 1.8's code with an empty home
folder and beside the sign-off run `signoff_1_8`, passed every stage in 1,310 s, 22 minutes. The first
group's lanes took 446 s (`test`) and 564 s (`sizes` and `gds`), and it rebuilt the DEF of run `lanes_k5`
(MD5 `831b0f6d`) byte for byte; `bench-chunks` and `bench-reads-nine` passed with their listed open
items. The run before it, of `55d904f` (run `ci_1_8b`), failed after 1,445 s on two bad-input cases that
named figures of release 1.7's layout: the mutant proof of survivor 91 named the select's old source
line, and the timing view comparison's setup drift at `scan_in[1]` stayed within the tolerance. Both
were mended (`e894392`, `2280a05`).

Runs from clean checkouts of `fb5fcc4` (run `ci_1_7`) and of `e777e95` (run `ci_1_7b`), on release 1.7's
code with an empty home folder and beside the sign-off run `signoff_1_7`, passed every stage in 1,672 s
and 1,240 s. The first group's lanes took 392 s and 379 s (`test`) and 565 s and 531 s (`sizes` and
`gds`), and both rebuilt the DEF of run `lanes_h3` (MD5 `32aa513b`) byte for byte. `bench-chunks`
passed with its listed open item. A run from a clean checkout of `ed23b43` (run `ci_1_7c`), with the extended mutant proof,
passed every stage in 1,197 s alone on the machine and rebuilt the same DEF.

A run from a clean checkout of `86643d1` (run `ci_1_6`), on release 1.6's code with an empty home folder,
took 1,590 s, 27 minutes, beside the sign-off run `signoff_1_6` on the same machine. The first group's
lanes took 573 s (`test`) and 785 s (`sizes` 172 s, `gds` 613 s), and it rebuilt the DEF of run
`lanes_f3` (MD5 `75eca626`) byte for byte. In the second group the unpaired list's bad input failed,
since its expected output still named the 151 netlist registers without a partner of release 1.5's
layout, where this layout has 149 (148 spare registers and the lockup latch). The expected output was
mended (`633a2d5`), and that stage and the eight that it had held back, `equiv-capture` to
`check-floorplan-bad`, passed when run again in the same checkout (244 s). Every other stage passed,
`bench-chunks` with its listed open item.

A run from a clean checkout of `e791fec` (run `ci_1_5`), on release 1.5's code with an empty home
folder, took 984 s, 16 minutes. The first group's lanes took 267 s (`test`) and 413 s (`sizes` 69 s,
`gds` 344 s), and the second group's 413 s (route and spare cell checks), 396 s (equivalence, mutant
proofs, early and floorplan), 326 s (bench and bad inputs, `bench-nine` 11 s among them) and 571 s
(views). It rebuilt the DEF of run `lanes_r7` (MD5 `b07655b4`) byte for byte.

A run from a clean checkout of the release 1.4 commit `fae2a12` (run `ci_1_4`) took 833 s, 14
minutes, with the first group's lanes at 197 s and 305 s and the second group's at 371 s (route and
spare cell checks), 349 s (equivalence, mutant proofs, early and floorplan), 258 s (bench and bad
inputs), 528 s (views) and 366 s (ECO 2: `eco2` 258 s, `eco2-base-layers` 80 s, `eco2-equiv` 28 s). It
rebuilt release 1.3's DEF (MD5 `56e79cd1`) and ECO 2's (`a9984d6a`) byte for byte. An earlier run from a
clean checkout of `910a1c8` (run `ci_z`), on the ECO 2 mapping of run `eco2_a4`, took 749 s,
12.5 minutes, with the first group's lanes at 176 s and 258 s and the second group's at 350 s (route
and spare cell checks), 321 s (equivalence, early and floorplan), 243 s (bench and bad inputs), 490 s
(views, single-threaded jobs) and 343 s (ECO 2: `eco2` 240 s, `eco2-base-layers` 77 s, `eco2-equiv`
26 s). It rebuilt release 1.3's DEF (MD5 `56e79cd1`) and ECO 2's (`4659ce3e`) byte for byte.

`views` and `compare-views` run two jobs at a time. The route check (extraction at three corners and a
timing session for each mode) and the comparison of the timing views (a flat timing session for each
mode and corner) take the most.

## Hand-off views

`make views` writes the views of the release, from one copy of the final layout, into
`build/flow/handoff`:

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

The clock trunk record is `doc/clock_trunk.rst`, generated by the trunk check on the release 1.10 layout (run `signoff_1_10`). The Integration notes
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
| Placement, spare cells, clock tree, routing | `flow/place.tcl`, `flow/spares.tcl`, `flow/cts.tcl`, `flow/route.tcl`, `flow/trunk_repair.tcl`, `flow/clock_balance.tcl`, `flow/final.tcl`, `flow/settings.tcl` |
| ECO | `flow/eco.tcl` (the stage that places cells), `scripts/eco_cones.py`, `Makefile.eco`; `eco/eco1.patch`, release 1.1's change, now part of the tree |
| Metal-only ECO | `flow/eco_metal.tcl`, `flow/eco_route.tcl`, `scripts/eco_spares.py`, `scripts/eco_hold_wires.py`, `scripts/eco_spare_access.py`, `scripts/eco_net_slack.tcl`, `scripts/eco_paths.tcl`, `tools/spare_map.tcl`; `eco/eco2.patch` and `eco/eco2.endpoints`, release 1.4's change, now part of the tree, which the stage applies to a copy of release 1.3's tree at commit `fae2a12`; `signoff/bse_eco2.toml`; `runs/eco2_spares.tsv`, its mapping (generated by the stage) |
| Power analysis | `scripts/power_report.py`, `scripts/cell_units.py`, `scripts/register_loads.py`, `Makefile.power` |
| Sign-off configuration | `signoff/` |
| Documents | `doc/` |
| Runs and records | `runs/` |
| Makefiles, hand-off views included | `Makefile`, `Makefile.flow`, `Makefile.checks`, `Makefile.eco`, `Makefile.power` |

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, registers, microcode, the clock gates' rules and every rule that verification needs |
| `doc/plan.rst` | the plan: units, pipeline, memories, floorplan, clocking, power and clock gating, power grid and the derived budgets |
| `doc/integration.rst` | pin order, clocks, resets, boundary timing, supply, scan and hand-off views for chip integration |
| `doc/design_review.rst` | review findings, their fixes and covering tests |
| `doc/eco.rst` | ECO 1 (release 1.1): the cause of the extra cycle, the change, its timing, the ECO stage and its sign-off, and the stage after release 1.1 |
| `doc/eco2.rst` | ECO 2 (release 1.4): the request, its behaviour and RTL change, the cones, the metal-only stage, the spares used, the rerouted nets, the new paths' slack, the mapping attempts, its sign-off and checks, and its open items |
| `doc/flow.rst` | the layout flow and its settings |
| `doc/checks.rst` | the project's own checks and their limits |
| `doc/clock_trunk.rst` | clock trunk layers, widths and worst clock transition (generated) |
| `runs/` | the run table and a record of each run that decided something |

Flat timing across a hierarchy does not apply, because `bse` is one level.
