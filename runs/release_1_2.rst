Release 1.2
===========

Release 1.2 is commit ``f045d03``: release 1.1's function with ECO 1 folded into the tree, and 15
clock gates that stop the clocks of registers that hold their value (Design plan, section Power and
clock gating). Its outline, ports, pin shapes and pin order are release 1.1's. One ``make signoff``
from a clean checkout of that commit, with an empty build folder, ran as run ``signoff_1_2``: the flow
to GDS, the whole sign-off and every project check.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``signoff_1_2``)
     - Release 1.1 (``signoff_1_1``)
   * - Verdict
     - SIGNOFF PASS (30 passed)
     - SIGNOFF PASS (ECO configuration)
   * - Power on the workload, typical corner
     - 50.40 mW (goal at most 61.5 mW)
     - 76.97 mW
   * - Setup, func slow / typ / fast
     - +0.286 / +1.899 / +2.664 ns
     - +0.156 / +1.928 / +2.623 ns
   * - Setup, shift slow / typ / fast
     - +15.742 / +17.662 / +18.558 ns
     - +15.756 / +17.791 / +18.620 ns
   * - Hold, slow / typ / fast
     - +0.285 / +0.174 / +0.097 ns
     - +0.337 / +0.197 / +0.111 ns
   * - Clock skew, latency (slow)
     - 0.318 ns, 2.256 ns
     - 0.291 ns, 2.265 ns
   * - ``FRAME_READY`` gap, reply to lane, throughput
     - 11 cycles, 8 cycles, 1.00
     - 11 cycles, 8 cycles, 1.00
   * - IR drop, VDD
     - 0.094% (1.12 mV)
     - 0.072%
   * - Placed cells (logic), registers
     - 112,410 (83,448), 11,296
     - 111,696 (83,741), 11,288
   * - Cell area, die
     - 1,630,921 um2, 4,510,810 um2
     - 1,616,901 um2, 4,510,810 um2
   * - Mutants, coverage
     - 27 of 30, control 20 of 20; 98.97% / 98.24%
     - 27 of 30, control 20 of 20; 98.96% / 98.22%
   * - DRC, LVS
     - 0, pass (DRC 3,234 s, LVS 936 s)
     - 0, pass

``signoff/pending`` is empty. The whole ``make signoff`` took 4,108 s. The last line of the run:

.. code-block:: text

   SIGNOFF PASS bse: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals passed 5 of 5: ``power_mw`` 50.40 (at most 61.5), ``bench_max_frame_ready_gap_cycles`` 11
(at most 11), ``lane_throughput_ratio`` 1.00, ``bench_max_reply_to_lane_cycles`` 8 and
``die_area_um2`` 4,510,810. The record check passed against
``runs/signoff.csv``, whose figures a ``--record`` run on the same layout (run ``record_1_2``) wrote.
The layout of the run is byte for byte that of runs ``gates_r2`` and ``record_1_2`` (DEF MD5
``6af9a3c9…``).

A first whole run from commit ``d0e2440`` (run ``signoff_1_2a``), whose layout is the same, passed
every check but ``record``, because ``runs/signoff.csv`` still held release 1.0's figures (power
77.10 mW). The record run followed, and the goal on ``FRAME_READY`` that ECO 1's configuration had
held was added to the block's configuration before this run.

Mutants
-------

Sign-off drew 30 mutants and 27 were caught. Two more (10 and 16) were set aside by its rules as
changing only an SRAM's idle pins or scan mode, and redrawn. Each survivor has an answer:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Answer
   * - 4
     - ``table_settle`` of engine 2 reset to 2 instead of 0
     - two extra CRC table edges at the next engine clock, no port change; the clock gating check
       fails on it (``clock_gating_table_reset``)
   * - 12
     - engine 3's clock gate enable stuck at 1
     - no port change; the clock gating check fails on it (``clock_gating_bad``)
   * - 18
     - the REPLY_MAP branch of the address decode gives ``decode_engine`` 8 instead of 0
     - equal to the original at every output, proved by ``make prove-mutant`` (22 s), which now reads
       the configuration gate as always open

ECO 1's third survivor, engine 0's microcode SRAM read enable held at 1, was reasoned harmless in
release 1.1. It writes an SRAM word and reads it in the same access, which the specification's access
rule forbids, and the clock gating check's SRAM access count fails on it (``clock_gating_sram_read``).

Project checks
--------------

Every project check passed in the same run:

.. code-block:: text

   PASS scan_chains: 8 chains hold all 11296 scan flops and 1 lockup latch, written build/flow/handoff/bse_scan_chains.txt
   PASS scan_shift: 8 chains shift as defined, 11296 cells and 1 lockup latch in order and on their clocks, 3082 shifts
   PASS reset_x: 8 control outputs known in each of 301 cycles from the end of reset, 4 engines
   PASS assertions: every bench run passed with the RTL assertions on
   PASS clock_gating: 728 engine gate counts and 2805 counts of the other gates as the rule gives, 19 gates, 4 microcode SRAMs, 4 engines, 9400 cycles, stops in a payload: 7 5 11 9
   PASS clock_transition: worst 0.364 ns at clock_gate_feed_0/A in func at slow_1p08V_125C, every clock-tree pin within 0.4 ns in 6 corners and modes
   PASS clock_trunk: 17 trunk nets to 7 root-driven clock gates (12 branch gates) on Metal4 and Metal5, at least the least width and spacing, 89 pin-access pieces within 5.0 um of a pin
   PASS layout_figures: all 9 figures within their limits
   PASS route: all 17 items passed

The layout figures check read the clock skew over every clock pin as 0.361 ns (1.948 to 2.309 ns at the
slow corner, no derate) and the standard cells at 58.5% of the rows left by the SRAMs.

Hand-off views
--------------

``make views`` on the same layout (run ``views_1_2``) wrote 16 views, and their sanity step passed
(593 pins in the abstract as in the layout, 591 signal pins in each of 6 timing views, abstract
2601.12 x 1734.18 um as the die). ``make compare-views`` found every view of both modes within its
tolerance of the flat block, and ``make compare-abstract`` found the abstract's size, 659 pin shapes,
obstruction layers and pin order file equal to release 1.1's.

Continuous integration
----------------------

``.ci/run`` passed from a clean checkout of ``7ee4d07`` in 1,795 s (run ``ci_s``), with runs
``signoff_1_2a`` and ``signoff_1_2`` beside it. It runs the assertion and clock gating checks on the
RTL, every check's bad input, the abstract comparison with its bad input, the register load count and
the power report's bad inputs. ECO 1 and its equivalence check left CI with the fold.

Not run or not checked
----------------------

* Dynamic drop, density, fill and the inside of the SRAMs are not checked.
* The test-mode handshakes of the ports are not tested, and ``test_mode`` at 1 outside shift and the
  capture cycle are covered by neither the equivalence check nor the scan shift simulation.
* The power figure comes from a workload simulation without cell delays, so glitch power is left out.
