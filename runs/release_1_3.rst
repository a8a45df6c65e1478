Release 1.3
===========

Release 1.3 is commit ``6a3e7a5``: release 1.2's function, RTL and testbench on a new layout that
carries 138 groups of spare cells for metal-only changes (Design plan, section Spare cells), with the
clock margins that release 1.2 gave away taken back in part (``runs/clock_margins.rst``). Its outline,
ports, pin shapes and pin order are release 1.2's. One ``make signoff`` from a clean checkout of that
commit, with an empty build folder, ran as run ``signoff_1_3``: the flow to GDS, the whole sign-off,
every project check and the capture-mode equivalence.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``signoff_1_3``)
     - Release 1.2 (``signoff_1_2``)
   * - Verdict
     - SIGNOFF PASS (30 passed)
     - SIGNOFF PASS (30 passed)
   * - Power on the workload, typical corner
     - 50.98 mW (goal at most 61.5 mW)
     - 50.40 mW
   * - Setup, func slow / typ / fast
     - +0.180 / +1.837 / +2.627 ns
     - +0.286 / +1.899 / +2.664 ns
   * - Setup, shift slow / typ / fast
     - +15.749 / +17.680 / +18.582 ns
     - +15.742 / +17.662 / +18.558 ns
   * - Hold, slow / typ / fast (both modes)
     - +0.234 / +0.136 / +0.071 ns
     - +0.285 / +0.174 / +0.097 ns
   * - Clock skew (sign-off), latency
     - 0.324 ns, 2.184 ns
     - 0.318 ns, 2.256 ns
   * - Clock skew (layout figures check)
     - 0.316 ns
     - 0.361 ns
   * - Worst clock transition, slow / typ / fast
     - 0.290 / 0.245 / 0.212 ns
     - 0.364 / 0.302 / 0.258 ns
   * - IR drop, VDD
     - 0.109% (1.31 mV)
     - 0.094%
   * - Placed cells, of them spares
     - 114,155, 1,242
     - 112,410, none
   * - Cell area, wire length
     - 1,655,319 um2, 6.67 m
     - 1,630,921 um2, 6.63 m
   * - DRC, LVS
     - 0, passed
     - 0, passed

The run took 4,467 s and ended in:

.. code-block:: text

   SIGNOFF PASS bse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   project checks passed
   PASS equiv-capture: equivalent in 9 s, 2991 points compared

The goals passed 5 of 5: ``power_mw`` 50.98 (at most 61.5), ``bench_max_frame_ready_gap_cycles`` 11
(at most 11), ``lane_throughput_ratio`` 1.00, ``bench_max_reply_to_lane_cycles`` 8 and
``die_area_um2`` 4,510,810. The record check passed against ``runs/signoff.csv``, which a
``--record`` run on the same layout (run ``record_1_3``) wrote. Coverage was 98.97% of lines and
98.24% of branches. Sign-off drew the same 30 mutants as for release 1.2 and caught 27, control 20 of
20. The survivors are those of release 1.2 (4, 12 and 18), with the same answers (Release 1.2
record, section Mutants).

The layout of the run is byte for byte that of run ``spares_r4`` (DEF MD5 ``56e79cd1…``), on which
the record run ``record_1_3``, the views and the comparisons below ran.

Later commits change no result of the run. The flow scripts now share their routing set-up and net
procedures, and the flow rebuilt the same DEF with them (run ``spares_r5``). Three checks that CI runs
but ``make signoff`` does not were taught the spare registers: the floorplan check counts them apart
from plain flops, the register load count leaves them out, and the expected output of the unpaired
register list's bad input counts them among the registers without a partner. The unit list and the
power report class the spares apart.

Project checks
--------------

Every project check passed in the same run:

.. code-block:: text

   PASS scan_chains: 8 chains hold all 11296 scan flops and 1 lockup latch, written build/flow/handoff/bse_scan_chains.txt (138 spare registers on tie nets, in no chain)
   PASS scan_shift: 8 chains shift as defined, 11296 cells and 1 lockup latch in order and on their clocks, 3082 shifts
   PASS reset_x: 8 control outputs known in each of 301 cycles from the end of reset, 4 engines
   PASS assertions: every bench run passed with the RTL assertions on
   PASS clock_gating: 728 engine gate counts and 2805 counts of the other gates as the rule gives, 19 gates, 4 microcode SRAMs, 4 engines, 9400 cycles, stops in a payload: 7 5 11 9
   PASS clock_transition: worst 0.290 ns at clock_gate_feed_0/A in func at slow_1p08V_125C, every clock-tree pin within 0.4 ns in 6 corners and modes
   PASS clock_trunk: 25 trunk nets to 7 root-driven clock gates (12 branch gates) on Metal4 and Metal5, at least the least width and spacing, 106 pin-access pieces within 5.0 um of a pin
   PASS skew_clk_core: 11192 clock pins, insertion delay 1.964 to 2.280 ns (mean 2.112), skew 0.316 ns, at most 0.40
   PASS layout_figures: all 9 figures within their limits
   PASS route: all 17 items passed
   PASS reach: largest distance 239.34 um over 11296 registers, from u_lane_crossbar.lane_enable[36]$_SDFF_PP0_ to group 127, limit 300.00 um
   project checks passed

The spare cell check also passed its count and mix (138 groups), ties (2,208 inputs tied, 1,104 outputs
open) and placement (every group one row of 35.04 um) items.

Hand-off views
--------------

``make views`` on the layout of ``spares_r4`` (run ``views_1_3``) wrote 16 views, and their sanity step
passed (593 pins in the abstract as in the layout, 591 signal pins in each of 6 timing views, abstract
2601.12 x 1734.18 um as the die). The scan chain definition lists the 8 chains of 1,412 flops and
leaves the 138 spare registers out. ``make compare-views`` found every view of both modes at every
corner within its tolerance of the flat block, and ``make compare-abstract`` found the abstract's size,
659 pin shapes, obstruction layers and pin order file equal to release 1.1's, which release 1.2 also
matched.

Capture-mode equivalence
------------------------

``make equiv-capture`` proved the netlist of the layout equal to the RTL with ``test_mode`` at 1 and
``scan_en`` at 0 (run ``capture_1_3``, 31 s):

.. code-block:: text

   PASS unpaired: 55 RTL register bits and 141 netlist registers without a partner, as listed (history_top 4, header_fields 36, header_read 9, older_self 4, scan_lockup 1, core_synchronizer 4, no_fanout 138)
   PASS equiv-capture: equivalent in 11 s, 2991 points compared

The 138 registers that drive nothing are the spare registers.

Base layers
-----------

``make compare-base-layers`` compared the GDS of ``spares_r4`` with that of ``signoff_1_3``, two builds
of release 1.3 (run ``base_1_3``), and found them equal in 67 s:

.. code-block:: text

   PASS base_layers: 10 base layers of bse equal, 24 metal and via layer/datatypes left out, in 67.4 s

Between release 1.2 (run ``signoff_1_2``'s layout) and release 1.3 it failed on 7 of the 10 base
layers in 378 s (run ``base_1_2_1_3``):

.. code-block:: text

   FAIL base_layers: Activ.drawing 1/0 differs: 533094 polygons, 158956.381 um2, within (40.505, 26.610; 2560.680, 1704.630), ...
   FAIL base_layers: 7 of 10 base layers of bse differ (Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, pSD.drawing 14/0, NWell.drawing 31/0, TEXT.drawing 63/0, Recog.diode 99/31), in 378.2 s

The differences cover the whole core, because the spares, placed after global placement, and the new
clock cells moved the logic round them. The file of differences keeps the first 100,000 polygons of
each layer, and 21 of the 138 spare groups lie on its Activ differences. Release 1.3 is therefore a new
set of base masks, as a release that adds spares must be, and the next change is the first that can be
metal-only.

Continuous integration
----------------------

``.ci/run`` passed from a clean checkout of ``2c3846b`` alone on the machine in 2,036 s (run ``ci_u``),
4 minutes over the aim of 30 minutes. The two clock balance passes with their extractions added 132 s to
the flow, the base-layer comparison's bad inputs 168 s, and the spare cell check and the capture
equivalence 36 s. Two earlier runs stopped on checks that had not yet been taught the spare registers:
the floorplan check (run ``ci_u1``, commit ``6a3e7a5``, the release commit) and the unpaired register
list's bad input (run ``ci_u2``, commit ``95ceff3``). Both were fixed before ``ci_u``, and the register
load count, which would have stopped next, was fixed by running the later stages by hand first.

A CI run of commit ``c0e7b65`` then stopped in the flow's last stage after 411 s, with no reason in its
output. From a clean checkout of that commit the flow rebuilt the release layout byte for byte on this
machine (run ``ci_v0``), whose build disk had 1.8 GB free after that run, against the 4.6 GB that a run
writes. CI now runs its stages in lanes side by side (``scripts/ci.sh``), refuses to start with less
than 6 GB free, and prints the end of the newest tool log of a failed stage. From a clean checkout of
``1d41060`` it passed in 633 s (run ``ci_w``), and from ``a152d86`` in 617 s (run ``ci_y``, README, section
Continuous integration).

One more ``make signoff`` from a clean checkout of ``b39b8b8``, with the CI lanes, the shared
view-reading procedures and the shared clock sink walker, rebuilt the release layout byte for byte (DEF
MD5 ``56e79cd1``) and gave SIGNOFF PASS (30 passed), every project check passing and the capture-cycle
equivalence proved, with the same figures: ``power_mw`` 50.98, setup slack +0.180 ns, hold slack
+0.071 ns, ``clock_skew_ns`` 0.324 (run ``signoff_1_3b``, 4,414 s).

Not run or not checked
----------------------

* The skew target of 0.31 ns by the layout figures check is missed by 6 ps (0.316 ns), and sign-off's
  own skew figure rose from 0.318 to 0.324 ns. The ungated registers alone spread over 0.287 ns.
* The function of the spares is not tested, since no change uses them, and the base-layer comparison
  leaves out the metal of the cells' and SRAMs' own layouts (design review, row S9).
* Dynamic drop, density, fill and the inside of the SRAMs are not checked.
* The test-mode handshakes of the ports are not tested, and scan shift is covered by the scan shift
  simulation, not by equivalence.
* The power figure comes from a workload simulation without cell delays, so glitch power is left out.
