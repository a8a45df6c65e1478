run,date,stage,timing_from,wns_ns,tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,cells,record
r4_two_tier_rows,2026-12-25,placement,placement estimate,0.461,0.000,,global route 15% of die short (21700 gcell edges),,1560602,105854,floorplan_single_tier.rst
fp1_single_tier,2026-12-25,global route (stopped),placement estimate,0.608,0.000,,1609 after repair (4783 gcell edges short),,1547170,104601,floorplan_single_tier.rst
fp2_open_channels,2026-12-25,global route,placement estimate,0.834,0.000,,0 (51 tracks over adjusted capacity),,1537748,103588,floorplan_single_tier.rst
route_a,2026-12-25,detailed route,global route estimate,0.651,0.000,0.100,0,0,1569955,106239,clock_slew.rst
route_b,2026-12-25,detailed route,sign-off,0.483,0.000,0.0004,0,0,,,electrical_repair.rst
route_c,2026-12-25,detailed route,sign-off (setup met),,0.000,-0.0048,0,0,,,electrical_repair.rst
route_d,2026-12-25,detailed route (failed),global route estimate,-0.229,-0.521,0.114,10% of die short (8377 gcell edges),57187,,,electrical_repair.rst
route_e,2026-12-25,global route (stopped),placement estimate,0.661,0.000,0.150,9% of die short (6006 gcell edges),,,,electrical_repair.rst
route_f,2026-12-25,global route (stopped),placement estimate,0.604,0.000,0.150,18% of die short (11456 gcell edges),,,,electrical_repair.rst
route_g,2026-12-25,detailed route,flow extraction (sign-off slack met),0.734,0.000,0.063,0,0,1591575,108497,electrical_repair.rst
route_h,2026-12-25,detailed route,sign-off,-1.074,-4.982,0.0007,0,0,1596177,109288,reset_bypass_path.rst
route_i,2026-12-25,gds,sign-off,-1.064,-5.012,0.018,0,0,1600613,109565,electrical_repair.rst
route_j,2026-12-25,gds,sign-off,-0.979,-4.786,0.032,0,0,1604516,109707,final_layout.rst
size_e4,2026-12-25,placement,placement estimate,0.461,0.000,,,,,105854,sizing.rst
size_e5,2026-12-25,placement,placement estimate,0.492,0.000,,,,,127848,sizing.rst
size_e8,2026-12-25,placement,placement estimate,0.577,0.000,,,,,192177,sizing.rst
route_k,2026-12-25,gds,sign-off,0.338,0.000,0.059,0,0,1610113,110737,routed_repair.rst
signoff_route_k,2026-12-25,sign-off (whole),sign-off,0.338,0.000,0.059,0,0,1610113,110737,signoff_route_k.rst
signoff_route_k_function,2026-12-25,sign-off (function and timing groups),sign-off,0.338,0.000,0.059,,,1610113,110737,signoff_route_k.rst
bench_turnaround_fix,2026-12-25,sign-off (bench coverage mutants goals gatesim),sign-off,,,,,,,,signoff_route_k.rst
route_l,2026-12-25,gds,sign-off (timing groups),0.208,0.000,0.022,0,0,,,route_n.rst
route_m,2026-12-25,gds,sign-off (timing groups),-0.115,-0.115,-0.047,0,0,,,route_n.rst
route_n,2026-12-25,gds,sign-off (timing groups),0.429,0.000,0.128,0,0,,,route_n.rst
signoff_route_n_a,2026-12-25,sign-off (whole),sign-off,0.429,0.000,0.128,0,0,1632967,113397,signoff_route_n.rst
record_n,2026-12-25,sign-off (figure groups with --record),sign-off,0.429,0.000,0.128,,0,1632967,113397,signoff_route_n.rst
mut2,2026-12-25,sign-off (coverage mutants),,,,,,,,,signoff_route_n.rst
gates_s4,2026-12-25,sign-off (gatesim),,,,,,,,,signoff_route_n.rst
bench_s4,2026-12-25,sign-off (design bench),,,,,,,,,signoff_route_n.rst
signoff_route_n,2026-12-25,sign-off (whole),sign-off,0.429,0.000,0.128,0,0,1632967,113397,signoff_route_n.rst
route_o,2026-12-25,route,flow (corner parasitics),0.117,0.000,0.053,0,0,1617532,111644,route_q.rst
signoff_route_o,2026-12-25,sign-off (whole; record check failed on route_n's figures),sign-off,0.156,0.000,0.065,0,0,1617532,111644,route_q.rst
route_p,2026-12-25,route (not kept: clock skew 0.444 ns),sign-off (slack and electrical only),0.323,0.000,0.101,0,,1616774,111409,route_q.rst
route_q,2026-12-25,route,flow (corner parasitics),0.117,0.000,0.053,0,0,1617534,111644,route_q.rst
record_q,2026-12-25,sign-off (figure groups with --record),sign-off,0.156,0.000,0.065,,,1617534,111644,route_q.rst
mutants_q,2026-12-25,sign-off (lock design bench coverage mutants),,,,,,,,,mutants_q.rst
ci_q,2026-12-25,continuous integration (.ci/run from a clean checkout; 1272 s),,,,,,,,,README.md
signoff_route_q,2026-12-25,sign-off (whole; make signoff from a clean checkout of 477dd63),sign-off,0.156,0.000,0.065,0,0,1617534,111644,signoff_route_q.rst
views_r,2026-12-26,hand-off views of route_q in both modes with compare-views,,,,,,,,,views_shift_hold.rst
eco1,2026-12-26,ECO on the routed DEF of route_q (make eco; 167 cells added; 115 removed; 0 moved),flow (corner parasitics),0.117,0.000,0.102,,0,1616901,111696,eco1.rst
record_eco1,2026-12-26,sign-off of eco1 (all groups but decks; --record),sign-off,0.156,0.000,0.111,,,1616901,111696,eco1.rst
decks_eco1,2026-12-26,sign-off of eco1 (drc and lvs),sign-off,,,,,0,,,eco1.rst
ci_r,2026-12-26,continuous integration (.ci/run from a clean checkout of dc6a4f7; 1681 s),,,,,,,,,README.md
signoff_1_1,2026-12-26,sign-off (make signoff from a clean checkout of 2f2689a: release 1.0 then ECO 1; 8021 s),sign-off,0.156,0.000,0.111,0,0,1616901,111696,release_1_1.rst
power_1_1,2026-12-26,power analysis of signoff_1_1 (make power-report; make register-loads on the release 1.1 RTL),sign-off,,,,,,1616901,111696,power_analysis.rst
gates_r1,2026-12-26,detailed route and sign-off power (15 new clock gates; skew 0.491 ns failed the layout figures check; power 50.42 mW),flow (corner parasitics),0.094,0.000,0.114,0,0,,,clock_branches.rst
gates_r2,2026-12-26,detailed route (gated branches delayed to the ungated latency; skew 0.361 ns),flow (corner parasitics),0.090,0.000,0.112,0,0,1630921,112410,clock_branches.rst
record_1_2,2026-12-26,sign-off of gates_r2 (all groups but decks; --record),sign-off,0.286,0.000,0.097,,,1630921,112410,release_1_2.rst
views_1_2,2026-12-26,hand-off views of gates_r2 (make views compare-views compare-abstract),,,,,,,,,release_1_2.rst
signoff_1_2a,2026-12-26,sign-off (make signoff from a clean checkout of d0e2440; record failed on release 1.0's figures),sign-off,0.286,0.000,0.097,0,0,1630921,112410,release_1_2.rst
ci_s,2026-12-26,continuous integration (.ci/run from a clean checkout of 7ee4d07; 1795 s),,,,,,,,,README.md
signoff_1_2,2026-12-26,sign-off (make signoff from a clean checkout of f045d03; 4108 s),sign-off,0.286,0.000,0.097,0,0,1630921,112410,release_1_2.rst
ci_t,2026-12-26,continuous integration (.ci/run from a clean checkout of dc694ae; 1680 s),,,,,,,,,README.md
spares_r1,2026-12-26,detailed route (138 spare groups; feeds with own drivers and branch feeds; balance on the flow's extraction; clock trunk check failed on 6 segments; skew 0.390 ns by the check),flow (corner parasitics),0.065,0.000,0.079,0,0,,,clock_margins.rst
spares_r2,2026-12-26,detailed route (balance on the layout check's extraction; skew 0.320 ns; a delay cell on a trunk path failed the clock trunk check),flow (corner parasitics),0.148,0.000,0.062,0,0,,,clock_margins.rst
spares_r3,2026-12-26,detailed route (clock cells held beside their gates; skew 0.306 ns; five trunk segments off Metal4 and Metal5),flow (corner parasitics),0.138,0.000,0.054,0,0,,,clock_margins.rst
spares_r4,2026-12-26,detailed route (root buffers over their gates; room for chain cells; balance bound by launch slack; every project check passed; skew 0.316 ns),flow (corner parasitics),0.139,0.000,0.065,0,0,1655319,114155,clock_margins.rst
record_1_3,2026-12-26,sign-off of spares_r4 (logic timing layout goals; --record),sign-off,0.180,0.000,0.071,,,1655319,114155,release_1_3.rst
views_1_3,2026-12-26,hand-off views of spares_r4 (make views compare-views compare-abstract),,,,,,,,,release_1_3.rst
capture_1_3,2026-12-26,capture-cycle equivalence of spares_r4 (make equiv-capture; proved),,,,,,,,,capture_equivalence.rst
base_1_3,2026-12-26,base layers of spares_r4 against signoff_1_3 (make compare-base-layers; equal),,,,,,,,,release_1_3.rst
base_1_2_1_3,2026-12-26,base layers of release 1.2 against release 1.3 (make compare-base-layers; 7 of 10 layers differ),,,,,,,,,release_1_3.rst
spares_r5,2026-12-26,flow to GDS after the flow scripts' shared procedures (DEF MD5 56e79cd1 as spares_r4),flow (corner parasitics),0.139,0.000,0.065,0,0,1655319,114155,release_1_3.rst
signoff_1_3,2026-12-26,sign-off (make signoff from a clean checkout of 6a3e7a5; 4467 s),sign-off,0.180,0.000,0.071,0,0,1655319,114155,release_1_3.rst
ci_u1,2026-12-26,continuous integration (.ci/run from a clean checkout of 6a3e7a5; stopped at check-floorplan on 138 plain flops; 931 s),,,,,,,,,release_1_3.rst
ci_u2,2026-12-26,continuous integration (.ci/run from a clean checkout of 95ceff3; stopped at equiv-unpaired-bad on its expected count; 1097 s),,,,,,,,,release_1_3.rst
ci_u,2026-12-26,continuous integration (.ci/run from a clean checkout of 2c3846b; 2036 s),,,,,,,,,README.md
ci_v0,2026-12-26,continuous integration (.ci/run from a clean checkout of c0e7b65; stopped by hand after the flow passed in 450 s; DEF MD5 56e79cd1 as spares_r4),,,,,,,,,README.md
ci_v,2026-12-26,continuous integration in lanes (.ci/run from a clean checkout of 1efcd4e; 778 s),,,,,,,,,README.md
skew_r1,2026-12-26,detailed route (spares_r4's placement with the tree builder's skew bound at 0.10 ns; skew 0.306 ns by the check; clock trunk check failed on 7 segments; not taken),flow (corner parasitics),0.117,0.000,0.056,,0,,,clock_margins.rst
skew_r1_timing,2026-12-26,sign-off timing of skew_r1 (--only timing; clock_skew_ns 0.320),sign-off,0.216,0.000,0.086,,,,,clock_margins.rst
ci_w,2026-12-26,continuous integration in lanes (.ci/run from a clean checkout of 1d41060; 633 s),,,,,,,,,README.md
ci_x,2026-12-26,continuous integration in lanes (.ci/run from a clean checkout of 9c2ef9c with the shared view-reading procedures; 680 s; hand-off views equal to views_1_3's but for dates and paths),,,,,,,,,README.md
dup_r1,2026-12-26,flow to the final DEF with one clock sink walker for the tree and balance stages (DEF MD5 56e79cd1 as spares_r4),flow (corner parasitics),0.139,0.000,0.065,,0,1655319,114155,README.md
ci_y,2026-12-26,continuous integration in lanes (.ci/run from a clean checkout of a152d86; 617 s; DEF MD5 56e79cd1),,,,,,,,,README.md
signoff_1_3b,2026-12-26,sign-off (make signoff from a clean checkout of b39b8b8; 4414 s; every project check and equiv-capture passed; DEF MD5 56e79cd1),sign-off,0.180,0.000,0.071,0,0,1655319,114155,release_1_3.rst
eco2_r1,2026-12-26,ECO 2 cone comparison (combinational clear): 7 changed endpoints of 25548; 2 by simulation and 5 by the solver; 11346 proved equal,,,,,,,,,eco2.rst
eco2_a1,2026-12-26,ECO 2 metal-only attempt 1 to the routed DEF (nearest reuse; buffers over 250 um; 106 spares; 231 nets rerouted),extraction,-0.181,,0.199,0,0,,,eco2.rst
eco2_a2,2026-12-26,ECO 2 metal-only attempt 2 (release reads under 1.2 ns slack through buffers; 141 spares; 372 nets rerouted),extraction,-2.703,,,0,0,,,eco2.rst
eco2_a3,2026-12-26,ECO 2 metal-only attempt 3 (registered clear; reuse by slack and arrival; 110 spares; 274 nets; slew 0.916 ns; 3 nets of 9 loads),extraction,0.013,0.000,0.112,0,0,1655319,114155,eco2.rst
eco2_a4,2026-12-26,ECO 2 metal-only attempt 4 and release 1.4 layout (fanout room first and full nets behind a buffer; 114 spares in 52 groups; 284 nets; slew 0.811 ns),extraction,-0.169,-0.169,0.110,0,0,1655319,114155,eco2.rst
signoff_eco2,2026-12-26,ECO 2 sign-off (signoff/bse_eco2.toml on the layout of eco2_a4; 3081 s; SIGNOFF OPEN: setup and one transition listed in signoff/pending; DRC 0; LVS passed),sign-off,-0.169,-0.169,0.072,0,0,1655319,114155,release_1_4.rst
ci_z,2026-12-26,continuous integration in lanes with the ECO 2 lane (.ci/run from a clean checkout of 910a1c8; 749 s; release DEF MD5 56e79cd1 and ECO 2 DEF 4659ce3e),,,,,,,,,README.md
eco2_a5,2026-12-27,ECO 2 metal-only attempt 5 (nets read towards the first endpoint with a place; earliest copy where none; 117 spares; 287 nets; slew 0.918 ns),extraction,0.021,,0.124,0,0,1655319,114155,eco2.rst
eco2_a6,2026-12-27,ECO 2 metal-only attempt 6 (NOR2 and AOI22 runs held to 140 um; 118 spares; 286 nets; slew 1.417 ns),extraction,0.016,,0.122,0,0,1655319,114155,eco2.rst
eco2_a7,2026-12-27,ECO 2 metal-only attempt 7 (weak gate moved beside a free buffer; 119 spares; 287 nets; release path in engine 2 slowed),extraction,-0.302,,0.123,0,0,1655319,114155,eco2.rst
eco2_a8,2026-12-27,ECO 2 metal-only attempt 8 (release nets driven by strength-1 logic counted 140 um farther; 110 spares; 266 nets; slew 0.763 ns),extraction,-0.022,,0.124,0,0,1655319,114155,eco2.rst
eco2_a9,2026-12-27,ECO 2 metal-only attempt 9 (reads under 0.5 ns of slack through a buffer past 40 um; 112 spares; 270 nets; slew 0.763 ns),extraction,0.006,,0.126,0,0,1655319,114155,eco2.rst
signoff_eco2_a9,2026-12-27,ECO 2 sign-off on the layout of eco2_a9 (stopped by hand after clocks failed: 186 ps clock transition at the typical corner on one spare register's leaf; slack electrical and LVS passed),sign-off,,,,0,,1655319,114155,release_1_4.rst
eco2_a10,2026-12-27,ECO 2 metal-only attempt 10 (leaf chosen by its buffer's distance; the same leaf 228 um away),extraction,-0.006,,0.121,0,0,1655319,114155,eco2.rst
eco2_a11,2026-12-27,ECO 2 metal-only attempt 11 and release 1.4 layout (spare registers within 100 um of a leaf buffer with room; 113 spares in 48 groups; 275 nets; slew 0.755 ns; DEF MD5 a9984d6a),extraction,0.019,,0.111,0,0,1655319,114155,eco2.rst
signoff_eco2_a11,2026-12-27,ECO 2 sign-off on the layout of eco2_a11 in the working tree (ended by the out-of-memory killer beside the clean-checkout sign-off after 25 checks passed),sign-off,,,,0,,1655319,114155,release_1_4.rst
signoff_1_4,2026-12-27,sign-off (make signoff from a clean checkout of 6fc3832; release 1.3 SIGNOFF PASS and DEF MD5 56e79cd1; ECO 2 DEF a9984d6a and SIGNOFF FAIL on record alone with 30 passed),sign-off,0.019,0.000,0.074,0,0,1655319,114155,release_1_4.rst
record_eco2,2026-12-27,ECO 2 sign-off record renewed (signoff run --only slack --record on the layout of eco2_a11),sign-off,0.019,,0.074,,,1655319,114155,release_1_4.rst
signoff_1_4_eco2,2026-12-27,ECO 2 sign-off again from a checkout of fae2a12 on the build of signoff_1_4 with the renewed record (3999 s; SIGNOFF PASS with 31 passed; DRC 0; LVS passed),sign-off,0.019,0.000,0.074,0,0,1655319,114155,release_1_4.rst
mutant_eco2,2026-12-27,make eco2-prove-mutant: the surviving register decode mutant of ECO 2's draw proved equal on ECO 2's RTL (22 s),,,,,,,,,release_1_4.rst
ci_1_4,2026-12-27,continuous integration in lanes (.ci/run from a clean checkout of fae2a12 with an empty home folder; 833 s; release DEF MD5 56e79cd1 and ECO 2 DEF a9984d6a),,,,,,,,,README.md
bench0,2026-12-27,bench on the first mend of the expander and line encoder (sign-off --only bench; 12 of 16 items; sequencer descriptor reset_traffic and capture_clear failed on a stale current-word register after a stop),,,,,,,,,release_1_5.rst
bench1,2026-12-27,bench with the current word masked to its count of bits (16 of 16 items),,,,,,,,,release_1_5.rst
lanes_r1,2026-12-27,flow of release 1.5's first netlist (stopped at the floorplan: 70.46% of the core against the planned 62%),synthesis estimate,,,,,,2774476,112949,release_1_5.rst
lanes_r2,2026-12-27,flow with one flop a lane-queue entry and 68% planned (stopped at the spares: the grids gave 150 groups against the plan's 138),synthesis estimate,,,,,,2691541,107756,release_1_5.rst
lanes_r3,2026-12-27,flow to GDS with 150 spare groups (68.13% at the floorplan; 0 router violations),flow (corner parasitics),-0.044,-0.044,0.052,0,0,1962021,137376,release_1_5.rst
test1,2026-12-27,lock design bench coverage and mutants on release 1.5's RTL (mutants 24 of 30 with 6 survivors; coverage passed),,,,,,,,,release_1_5.rst
signoff_1_5a,2026-12-27,sign-off of lanes_r3 with --record (SIGNOFF FAIL: electrical on 6 slews up to 0.885 ns and mutants; power 61.446 mW; 27 passed),sign-off,0.040,0.000,0.034,0,,1962000,137376,release_1_5.rst
mutants_1_5,2026-12-27,lock design bench coverage and mutants with the rx_crc run and stuffing on every engine (27 of 30; control 20 of 20; 99.33% lines; 98.75% branches),,,,,,,,,release_1_5.rst
lanes_r4,2026-12-27,flow to GDS with a second round of routed slew repair (DEF MD5 0e525cdb),flow (corner parasitics),0.096,0.000,0.052,0,0,1962021,137379,release_1_5.rst
signoff_1_5b,2026-12-27,make signoff from a clean checkout of 04fe786 (DEF MD5 0e525cdb rebuilt byte for byte; electrical failed on rebuffer14322/A at 0.810 ns; stopped by hand in DRC),sign-off,,,,0,,1962021,137379,release_1_5.rst
checks_r4,2026-12-27,project checks on lanes_r4 (clock transition 0.448 ns; clock trunk 5 and 11 segments off Metal4 and Metal5; skew 0.633 ns and layout utilization 70.4% in the layout figures check; the rest passed),,,,,,,,,release_1_5.rst
lanes_r5,2026-12-27,flow to GDS without the head words and with the LEF's cut resistances (66.75% at the floorplan; 149 spare groups; DEF MD5 cb7221f0),flow (corner parasitics),0.079,0.000,0.062,0,0,1897276,133411,release_1_5.rst
checks_r5,2026-12-27,project checks on lanes_r5 (clock trunk failed on 4 and 2 pieces 0.20 um wide on Metal5; skew 0.454 ns over 0.40 in the layout figures check; clock transition 0.381 ns; route spare cells scan shift and equivalence passed),,,,,,,,,release_1_5.rst
signoff_1_5c,2026-12-27,sign-off of lanes_r5 with --record (stopped by hand in DRC; parasitics failed on the net _001957_ read as open; clocks failed on 2 sinks at 191.76 ps at the typical corner; electrical slack power mutants LVS and IR passed; power 58.123 mW),sign-off,0.140,0.000,0.061,,,1897276,133411,release_1_5.rst
lanes_r6,2026-12-27,flow to GDS with the sign-off fixes (2 clock sinks on their own buffer; 25 nets routed again; DEF MD5 87a68e92),flow (corner parasitics),0.079,0.000,0.062,0,0,1897291,133412,release_1_5.rst
checks_r6,2026-12-27,project checks and the capture-cycle equivalence on lanes_r6 (clock trunk failed on 4 and 2 pieces 0.20 um wide on Metal5; skew 0.454 ns over 0.40; clock transition 0.381 ns; the route check first failed on a router report older than the stage files whose dates had been renewed by hand and passed all 17 items when run again; the rest passed),,,,,,,,,release_1_5.rst
ci_1_5a,2026-12-27,continuous integration in lanes (.ci/run from a clean checkout of 5a745c7 with an empty home folder; 922 s; DEF MD5 87a68e92 rebuilt byte for byte),,,,,,,,,README.md
signoff_1_5d,2026-12-27,sign-off of lanes_r6 at commit 4809f5b with --record (SIGNOFF PASS with 29 passed; about 56 minutes; power 58.123 mW; DRC 0; LVS passed),sign-off,0.140,0.000,0.061,0,0,1897291,133412,release_1_5.rst
bench_pre,2026-12-27,bench with the runs payload_take0 and payload_take1 on the RTL before the read-ahead mend (payload_take0 failed on the lanes; payload_take1 on the RTL assertion drop_unclaimed_only),,,,,,,,,release_1_5.rst
bench_post,2026-12-27,bench with the read-ahead mend (16 of 16 items; bench-nine and the assertion check passed),,,,,,,,,release_1_5.rst
lanes_r7,2026-12-27,flow to GDS of the mended RTL with 150 spare groups (a first run stopped on the plan's 149; 66.92% at the floorplan; DEF MD5 b07655b4),flow (corner parasitics),-0.073,-0.098,0.074,0,0,1882660,131576,release_1_5.rst
quick7,2026-12-27,sign-off groups slack electrical parasitics and clocks on lanes_r7 (all passed; setup +0.035 ns),sign-off,0.035,0.000,0.066,,,1882660,131576,release_1_5.rst
checks_r7,2026-12-27,project checks and the capture-cycle equivalence on lanes_r7 (clock trunk failed on 2 pieces on Metal3 beyond a pin's reach and 2 pieces 0.20 um wide on Metal5; skew 0.497 ns over 0.40; clock transition 0.371 ns; route and spare cells passed),,,,,,,,,release_1_5.rst
ci_1_5,2026-12-27,continuous integration in lanes (.ci/run from a clean checkout of e791fec with an empty home folder; 984 s; DEF MD5 b07655b4 rebuilt byte for byte),,,,,,,,,README.md
signoff_1_5,2026-12-27,sign-off of lanes_r7 at commit e0e9c54 with --record (SIGNOFF PASS with 29 passed; about 58 minutes; power 58.163 mW; DRC 0; LVS passed),sign-off,0.035,0.000,0.066,0,0,1882660,131576,release_1_5.rst
lanes_r8,2026-12-27,flow to GDS of release 1.5's netlist: copies of the engine tree's root for far branch feeds and a tree slew aim of 0.27 ns; trunk nets routed again with the nets around each fault (22 trunk pieces off the rule after the route and 34 after the reroute),flow (corner parasitics),-0.027,-0.027,0.049,0,,,,release_1_6.rst
lanes_r9,2026-12-27,flow to GDS of release 1.5's netlist: sinks far from their leaf moved and root copies over the engine gate's output (an engine gate's output at 0.438 ns at the slow corner; 5 trunk pieces off the rule),flow (corner parasitics),0.024,0.000,0.067,0,,,,release_1_6.rst
lanes_r10,2026-12-27,flow to GDS of release 1.5's netlist: clusters at most 60 um across and repeaters for far branch feeds (clock transition 0.338 ns; 8 trunk pieces off the rule),flow (corner parasitics),-0.001,-0.001,0.039,0,,,,release_1_6.rst
lanes_r11,2026-12-27,flow to GDS of release 1.5's netlist without useful skew in the tree builder (skew 0.316 ns and clock transition 0.328 ns by the project's checks; 1 trunk piece off the rule after the final stage),flow (corner parasitics),0.101,0.000,0.055,0,0,1904931,,release_1_6.rst
lanes_r12,2026-12-27,flow to GDS of release 1.5's netlist with the trunk's wires FIXED and small tree buffers on long nets upsized (VERNIER paths failed; 2 trunk pieces off the rule),flow (corner parasitics),-0.365,-5.067,0.064,0,,,,release_1_6.rst
lanes_r13,2026-12-27,flow to GDS of release 1.5's netlist with tree wires of at most 500 um and mirrored trunk driver copies (6 trunk pieces off the rule),flow (corner parasitics),-0.307,-4.516,0.014,0,,,,release_1_6.rst
lanes_i1,2026-12-27,global route of the netlist with the chunk over every queued word (120060 synthesized cells; 70.36% at the floorplan; stopped: GRT-0116 with 1102 nets over 712 tracks at the south band's edge),placement estimate,-0.260,-1.183,0.150,5% of die over capacity (up to 207%),,,139306,release_1_6.rst
lanes_b11,2026-12-27,the same netlist with the south band at 11% of the core (routed globally; stopped after the repair on the global routes),global route,-2.099,-84.111,0.035,0,,,,release_1_6.rst
lanes_b16,2026-12-27,the same netlist with the south band at 16% of the core (global route only),placement estimate,0.037,0.000,0.150,0,,,,release_1_6.rst
lanes_f1,2026-12-27,flow of the release netlist (104800 synthesized cells; 66.72% at the floorplan; stopped at placement: the grids hold 148 spare groups and the plan 156),,,,,,,,,release_1_6.rst
lanes_f2,2026-12-27,flow to GDS of the release netlist with tree wires of at most 500 um (VERNIER paths and a reset path failed; 7 trunk pieces off the rule),flow (corner parasitics),-0.297,-9.308,-0.065,0,,,,release_1_6.rst
lanes_f3,2026-12-27,flow to GDS of the release netlist at commit a123c5c (DEF MD5 75eca626; the same DEF at 7 and at 8 threads and from a clean checkout),flow (corner parasitics),-0.015,-0.015,0.100,0,0,1901838,,release_1_6.rst
quick_f3,2026-12-27,sign-off groups slack electrical parasitics and clocks on lanes_f3 (all passed; setup +0.108 ns; skew 0.378 ns),sign-off,0.108,0.000,0.088,,,1901838,,release_1_6.rst
checks_f3,2026-12-27,project checks on lanes_f3 (clock trunk failed on 2 Metal3 pieces beyond a pin's reach; skew 0.368 ns; clock transition 0.310 ns),,,,,,,,,release_1_6.rst
signoff_1_6,2026-12-28,make signoff from a clean checkout of a123c5c on lanes_f3 (DEF rebuilt byte for byte; SIGNOFF FAIL with 28 passed and record failed on power 59.849 against 58.163 mW and 627 excepted endpoints against 626; project checks passed but the clock trunk check; capture-cycle equivalence proved),sign-off,0.108,0.000,0.088,0,0,1901838,133869,release_1_6.rst
ci_1_6,2026-12-28,continuous integration from a clean checkout of 86643d1 with an empty home folder beside the sign-off run (1590 s; DEF rebuilt byte for byte; the unpaired list's bad input failed on release 1.5's count and passed with 633a2d5 with the eight stages behind it),,,,,,,,,release_1_6.rst
signoff_1_6r,2026-12-28,sign-off of the same clean build with --record (SIGNOFF PASS with 28 passed; record written and not compared; DRC 0; LVS passed),sign-off,0.108,0.000,0.088,0,0,1901838,133869,release_1_6.rst
chunk_s1,2026-12-28,synthesis of the chunk over every queued word with short words packed into shared buffer entries (commit f29624f; not laid out),synthesis estimate,0.04,,,,,2820282,122133,chunk_packing.rst
trunk_p1,2026-12-28,route stage of lanes_f3 with the trunk nets routed first by the detailed router (the same 2 trunk pieces on Metal3),,,,,,0,,,clock_trunk_fix.rst
trunk_p2,2026-12-28,route stage of lanes_f3 with the trunk nets held to Metal4 and Metal5 before the detailed route (no piece on Metal3; a default-width Metal5 jog of 4.6 um on clock_gate_branch_6; 3 trunk nets 1276 to 1997 um longer),,,,,,0,,,clock_trunk_fix.rst
trunk_p3,2026-12-28,route stage of lanes_f3 with the wires of the 2 faulty trunk nets taken out after the detailed route and routed again first without timing (52 trunk pieces on Metal2 and Metal3),,,,,,0,,,clock_trunk_fix.rst
trunk_p4,2026-12-28,route stage of lanes_f3 with the detailed route run without timing (the same 2 trunk pieces on Metal3),,,,,,0,,,clock_trunk_fix.rst
trunk_p5,2026-12-28,detailed route of lanes_f3 with the 2 Metal3 trunk pieces and the vias at their far ends taken out and the 2 nets held to Metal4 and Metal5 and routed again (no piece off the rule; 5 signal nets moved),,,,,,0,,,clock_trunk_fix.rst
trunk_p6,2026-12-28,as trunk_p5 without the layer hold (the same 2 trunk pieces on Metal3 again),,,,,,0,,,clock_trunk_fix.rst
lanes_h1,2026-12-28,flow to GDS from the route stage of lanes_f3 with the trunk repair (DEF MD5 5ec4d16e; trunk pieces off the rule mended in the route stage),flow (corner parasitics),-0.011,-0.011,0.098,0,0,1901836,,clock_trunk_fix.rst
lanes_h2,2026-12-28,balance and final stages on the detailed route of lanes_f3 with the trunk repair and a balance margin of 0.10 ns (DEF MD5 bde0c41b; both trunk pieces mended in the first balance pass; balance skew 0.272 ns; the layout was rebuilt over before its checks ran),flow (corner parasitics),0.003,0.000,0.106,0,0,,,clock_trunk_fix.rst
lanes_h3,2026-12-28,balance and final stages on the detailed route of lanes_h1 with a balance margin of 0.10 ns (DEF MD5 32aa513b; the same DEF from the route stage at 8 threads),flow (corner parasitics),0.018,0.000,0.103,0,0,1901250,,clock_trunk_fix.rst
checks_h1,2026-12-28,project checks clock transition and layout figures and clock trunk on lanes_h1 (trunk passed; skew 0.365 ns; clock transition 0.311 ns),,,,,,,,,clock_trunk_fix.rst
checks_h3,2026-12-28,project checks clock transition and layout figures and clock trunk on lanes_h3 (trunk passed; skew 0.268 ns; clock transition 0.307 ns),,,,,,,,,clock_trunk_fix.rst
lanes_h4,2026-12-28,flow to GDS from the route stage at commit 737a900 at 4 threads (DEF MD5 32aa513b as in lanes_h3),flow (corner parasitics),0.018,0.000,0.103,0,0,1901250,,clock_trunk_fix.rst
checks_h4,2026-12-28,project checks clock transition and layout figures and clock trunk and route and spare cells on lanes_h4 (all passed; trunk record written anew; skew 0.268 ns; clock transition 0.307 ns; route check setup +0.085 ns and hold +0.090 ns at the fast corner),project checks (layout extraction),0.085,0.000,0.090,,0,1901250,,clock_trunk_fix.rst
lanes_h5,2026-12-28,flow to GDS from the route stage at commit 7e82ea5 at 4 threads with the trunk repair reading wires shape by shape (DEF MD5 32aa513b as in lanes_h3 and lanes_h4),flow (corner parasitics),0.018,0.000,0.103,0,0,1901250,,clock_trunk_fix.rst
lanes_e1,2026-12-28,flow on the packed chunk over every queued word (commit 7e84654) in the fixed outline with 159 spare groups (effective utilization 71.2% at the floorplan; detailed placement stopped on its legality check at the spare groups' padding),,,,,,,,,chunk_packing.rst
signoff_1_6c,2026-12-28,make signoff from a clean checkout of 3628ba5 with the renewed record on lanes_f3 (DEF rebuilt byte for byte; SIGNOFF PASS with 29 passed; DRC 0; project checks passed but the clock trunk check on the 2 Metal3 pieces; capture-cycle equivalence proved),sign-off,0.108,0.000,0.088,0,0,1901838,133869,release_1_6.rst
record_1_7,2026-12-28,flow from synthesis at 8 threads at fb5fcc4's code (DEF MD5 32aa513b as in lanes_h3) and sign-off groups of the layout and timing with --record (12 passed; setup +0.085 ns; hold +0.090 ns; power 59.84 mW),sign-off,0.085,0.000,0.090,0,0,1901250,,release_1_7.rst
ci_1_7,2026-12-28,continuous integration from a clean checkout of fb5fcc4 with an empty home folder beside the sign-off run (every stage passed in 1672 s; DEF rebuilt byte for byte as 32aa513b),,,,,,,,,release_1_7.rst
lanes_h6,2026-12-28,flow from synthesis at 8 threads with the shared synthesis and box subtraction scripts (commit e777e95; netlist MD5 049523a8 and DEF MD5 32aa513b as before; trunk check passed and its record unchanged),flow (corner parasitics),0.018,0.000,0.103,0,0,1901250,,release_1_7.rst
ci_1_7b,2026-12-28,continuous integration from a clean checkout of e777e95 with an empty home folder beside the sign-off run (every stage passed in 1240 s; DEF rebuilt byte for byte as 32aa513b),,,,,,,,,release_1_7.rst
signoff_1_7,2026-12-28,make signoff from a clean checkout of fb5fcc4 (DEF of lanes_h3 rebuilt byte for byte as 32aa513b; SIGNOFF PASS with 29 passed and the record among them; DRC 0; LVS passed; every project check passed with the clock trunk check among them; capture-cycle equivalence proved; make exited 0),sign-off,0.085,0.000,0.090,0,0,1901250,133882,release_1_7.rst
mutant_91,2026-12-28,mutant proof of survivor 91 (grant_taken held at 0 in the select of the response monitor's second capture slot) with capture_data compared only while capture_valid is set (equal in 2 s over 323 registers; without the observation a difference at capture_data; the bad input with grant_taken held at 1 differs),,,,,,,,,release_1_7.rst
ci_1_7c,2026-12-28,continuous integration from a clean checkout of ed23b43 with an empty home folder (every stage passed in 1197 s; both mutant proofs and both bad inputs as expected; DEF rebuilt byte for byte as 32aa513b),,,,,,,,,release_1_7.rst
lanes_k1,2026-12-28,flow from synthesis on the three mends (spare plan 148 then 150; the clock stage stopped on clock_gate_source_0 overlapping clkbuf_3_1__f_clk_core after an upsizing),,,,,,,,,release_1_8.rst
lanes_k2,2026-12-28,flow to GDS with the gate sources placed against the fixed cells and an overlapping fixed pair left to the legalizer (setup from the line encoder's ready through the CRC base select into the CRC),flow (corner parasitics),-1.264,-229.178,0.042,,0,,,release_1_8.rst
lanes_k3,2026-12-28,flow with the CRC base select off the ready and 153 spare groups (13 clock nets lost their rule to congestion; global route setup -4.706 ns; refit after the advance -0.432 ns at the repair; stopped in the final stage),global route,-4.706,-791.263,-0.127,1255 tracks after incremental routing,,,,release_1_8.rst
lanes_k4,2026-12-28,flow with the transmit refit on the CRC register's output and 151 spare groups (hold -0.200 ns at an SRAM data pin after the final stage's second round),flow (corner parasitics),0.091,0.000,-0.200,0,0,,,release_1_8.rst
lanes_k5,2026-12-28,final stage with hold repaired in its second round (DEF MD5 831b0f6d; the release layout),flow (corner parasitics),0.089,0.000,0.052,0,0,1937095,108772,release_1_8.rst
checks_k5,2026-12-28,project checks on lanes_k5 (all passed but the layout figures: skew 0.430 ns against 0.40; clock transition 0.379 ns; trunk check passed),,,,,,,,,release_1_8.rst
record_1_8,2026-12-28,sign-off groups layout and timing with --record on lanes_k5 (15 passed; setup +0.211 ns; hold +0.044 ns; power 61.293 mW),sign-off,0.211,0.000,0.044,0,0,1937100,,release_1_8.rst
chunk_v1,2026-12-28,synthesis of the third chunk design at commit b4b6d37 (123132 cells; 2837225 um2; clock missed by 2.88 ns by the estimate of the layout),synthesis estimate,-2.880,,,,,2837225,123132,chunk_every_word.rst
chunk_v2,2026-12-28,synthesis of the third chunk design after the timing work at commit 34b674c (122555 cells; 2819195 um2; met with 0.04 ns),synthesis estimate,0.040,,,,,2819195,122555,chunk_every_word.rst
chunk_w1,2026-12-28,synthesis of the third chunk design merged with the release's mends at commit 64c9040 (124286 cells; 2839214 um2; met with 0.13 ns),synthesis estimate,0.130,,,,,2839214,124286,chunk_every_word.rst
checks_c1,2026-12-28,check-assertions and bench-chunks on commit 64c9040 (12 design runs and 7 chunk runs passed with the RTL assertions on),,,,,,,,,chunk_every_word.rst
lanes_c1,2026-12-28,flow to GDS on commit 64c9040 with 165 spare groups (effective utilization 71.5% at the floorplan; 0 router violations),flow (corner parasitics),-0.293,-16.604,0.016,0,0,,,chunk_every_word.rst
signoff_c1,2026-12-28,sign-off slack and electrical on lanes_c1 (setup -0.18459 ns at the slow corner; 46 endpoints; hold +0.062 ns),sign-off,-0.185,-1.577,0.062,,,,,chunk_every_word.rst
signoff_c1p,2026-12-28,sign-off power on lanes_c1 (63.786 mW against the goal of 61.5 mW),sign-off,,,,,,,,chunk_every_word.rst
signoff_1_8a,2026-12-28,make signoff from a clean checkout of 110c4dc (DEF of lanes_k5 rebuilt byte for byte as 831b0f6d; 25 groups passed up to power; stopped before DRC once CI had shown the unpaired list of the equivalence check without the four refit width bits),sign-off,,,,,,,,release_1_8.rst
ci_1_8a,2026-12-28,continuous integration from a clean checkout of 110c4dc with an empty home folder (equiv failed on the unpaired list: equivalent but four registered old CRC width bits unlisted; the stages run so far passed; stopped),,,,,,,,,release_1_8.rst
equiv_1_8,2026-12-28,make equiv and equiv-capture and equiv-unpaired-bad on lanes_k5 with the four refit width bits listed (equivalent with 2991 points in both modes; the incomplete list failed as expected),,,,,,,,,release_1_8.rst
ci_1_8b,2026-12-28,continuous integration from a clean checkout of 55d904f with an empty home folder beside the sign-off run (failed after 1445 s: the survivor 91 mutant proof named the select's old source line and the timing view comparison's shift drift at scan_in[1] stayed within the tolerance; every other stage passed; DEF rebuilt byte for byte as 831b0f6d),,,,,,,,,release_1_8.rst
ci_1_8,2026-12-28,continuous integration from a clean checkout of 2280a05 with an empty home folder beside the sign-off run (every stage passed in 1310 s; DEF rebuilt byte for byte as 831b0f6d; bench-chunks and bench-reads-nine with their listed open items),,,,,,,,,release_1_8.rst
signoff_1_8b,2026-12-28,make signoff from a clean checkout of 55d904f (DEF of lanes_k5 rebuilt byte for byte; SIGNOFF FAIL with 28 passed and the record check failed alone on synth_cells 108762 against the 104790 recorded for release 1.7; DRC 0; LVS passed; setup +0.211 ns; hold +0.044 ns; power 61.293 mW; every project check passed but the layout figures on a skew of 0.430 ns; capture-cycle equivalence proved; make exit 1),sign-off,0.211,0.000,0.044,0,0,1937095,108762,release_1_8.rst
record_1_8b,2026-12-28,sign-off group size with --record on the synthesis of 55d904f (synth_cells 108762 written to the record),sign-off,,,,,,,108762,release_1_8.rst
lanes_m1,2026-12-29,whole flow on a943697 (third chunk design; DEF equal to lanes_c1),flow extraction,-0.292,-16.187,0.051,0,0,2181293,124286,release_1_9.rst
signoff_m1,2026-12-29,sign-off slack and electrical groups on lanes_m1 (setup -0.18463 ns on 46 endpoints),sign-off,-0.185,,0.062,0,0,,124286,release_1_9.rst
tree_b1,2026-12-29,lanes_m1 from the clock tree with sg13g2_buf_8 and sg13g2_buf_16 above the leaves (ungated spread 0.31 ns; all clock pins 0.556 ns),flow extraction,,,,0,,,124286,release_1_9.rst
tree_w1,2026-12-29,lanes_m1 with the ungated window of the clock balance (ungated 0.295 ns before the final stage; all clock pins 0.484 ns),flow extraction,-0.174,-10.483,0.055,0,,,124286,release_1_9.rst
lanes_n1,2026-12-29,whole flow on release 1.9's netlist with 153 spare groups and the ungated window (floorplan 68.0%; skew 0.444 ns clk_core and 0.497 ns both clocks),flow extraction,0.074,0.000,0.074,0,0,1938766,110141,release_1_9.rst
signoff_n1,2026-12-29,sign-off slack electrical and power on lanes_n1 (power 60.851 mW; clock trunk check failed on clock_gate_trunk_0),sign-off,0.142,,0.089,0,0,,110141,release_1_9.rst
gate_n1,2026-12-29,lanes_n1 netlist with the lane queue clock gates (skew 0.439 ns),flow extraction,-0.097,-0.806,0.056,0,0,,108701,release_1_9.rst
tree_w2,2026-12-29,lanes_n1 from the clock balance with a launch slack margin of 0.03 ns (signoff_w2: setup +0.184 ns hold +0.066 ns),flow extraction,0.103,0.000,0.073,0,0,,110141,release_1_9.rst
tree_w3,2026-12-29,tree_w2 with a chain at the clk_axi root (signoff_w3: setup +0.207 ns hold +0.064 ns; skew 0.390 ns both clocks; clock transition 0.327 ns; clock trunk check failed on one join),flow extraction,0.095,0.000,0.071,0,0,1951148,110141,release_1_9.rst
tree_w4,2026-12-29,tree_w3 with the trunk rule on clock nets over the slew aim (final stage stopped at extraction on metal that reached no pin),final stage (stopped),,,,,,,110141,release_1_9.rst
trunk_t1,2026-12-29,trunk repair on the layout of tree_w3 with 8 and 16 um of wire taken out around a piece left by the round before (the same jog came back),detailed route,,,,,,,110141,release_1_9.rst
record_1_9,2026-12-29,sign-off groups that write the record with --record on the layout of tree_w3 (power 60.981 mW; synth_cells 110131),sign-off,0.207,0.000,0.064,0,,1951100,110131,release_1_9.rst
queue_base,2026-12-29,whole flow at four threads on a943697 (DEF equal byte for byte to the eight-thread build; sign-off power alone 63.79 mW),clock tree repair estimate,0.002,0.000,0.150,3172 gcell edges over capacity with free tracks,,,124286,release_1_9.rst
queue_g1,2026-12-29,global route (failed on congestion) with the lane queue clock gates,clock tree repair estimate,-0.421,-27.752,0.146,failed on congestion up to 145% near (1728 1094) um,,,124045,release_1_9.rst
mutants_16_18,2026-12-29,sign-off (design bench mutants) with the receive CRC cases checking the HALT address (27 of 30 caught; survivor 18 caught by the run with crc_width_change) and the mutant proof of survivor 16 (microcode SRAM A_REN tied to 1) with the kit's SRAM model (equal in 8 s over 12337 registers; the bad input with A_WEN tied to 1 differs),,,,,,,,,mutants_16_18.rst
trunk_a1,2026-12-29,whole flow on 7ed41ae with the trunk repair taking out a jog that comes back with the shorter wide wire and the other nets' wires on its tracks (clock trunk check passed; skew 0.385 ns both clocks; clock transition 0.322 ns; DEF 44450a50),flow extraction,0.118,0.000,0.071,0,0,1953191,110141,release_1_10.rst
repeat_r1,2026-12-29,trunk_a1's route with a repeater halfway along the route of each clock load over 0.31 ns and the nets routed again whole (clock transition 0.314 ns; skew 0.615 ns and clock trunk check failed),flow extraction,,,,,,1940350,110141,release_1_10.rst
repeat_r2,2026-12-29,repeat_r1 with the repeater nets held to Metal4 and Metal5 (engine 1's root net slower in the second pass: loads at 0.340 to 0.354 ns; balance skew 0.671 ns; checks not run),clock balance,,,,,,,110141,release_1_10.rst
repeat_r3,2026-12-29,repeaters with the net's wires kept and loads with a clock gate below left alone (no repeater placed),clock balance,,,,,,,110141,release_1_10.rst
record_t1,2026-12-29,sign-off groups that write the record with --record on the layout of trunk_a1 (power 60.997 mW; synth_cells 110131),sign-off,0.195,0.000,0.065,0,,1953190,110131,release_1_10.rst
ci_t1,2026-12-29,continuous integration from a clean checkout of 7ed41ae with an empty home folder (every stage passed in 1151 s; register-loads among them),,,,,,,,,release_1_10.rst
signoff_1_10,2026-12-30,make signoff from a clean checkout of 53d0b53 (SIGNOFF PASS 29 passed; DEF 44450a50 equal to trunk_a1; every project check passed; power 60.997 mW; mutants 27 of 30),sign-off,0.195,0.000,0.065,0,0,1953190,110131,release_1_10.rst
ci_1_10,2026-12-30,continuous integration from a clean checkout of 53d0b53 with an empty home folder beside the sign-off run (every stage passed in 1450 s; DEF 44450a50),,,,,,,,,release_1_10.rst
