Whole sign-off from a clean checkout: run signoff_route_q
=========================================================

One ``make signoff`` on a clean checkout of commit ``477dd63``, with ``build/`` empty and the locked
limits holding the outline goal (``die_area_um2`` at most 4,511,000), started at 23:03 and built the
layout of run ``route_q`` from synthesis (1.5 minutes to GDS), then ran the whole sign-off run and
every project check. The final DEF is the same, byte for byte, as that of the flow run ``route_q``
and of the CI run ``ci_q``.

.. code-block:: text

   PASS  lock          2 of 2 items passed
   PASS  design        14 of 14 items passed
   PASS  size          2 of 2 items passed
   PASS  placement     3 of 3 items passed
   PASS  structure     7 of 7 items passed
   PASS  bench         15 of 15 items passed
   PASS  antenna       1 of 1 items passed
   PASS  grid          7 of 7 items passed
   PASS  crossings     3 of 3 items passed
   PASS  equiv         6 of 6 items passed
   PASS  coverage      3 of 3 items passed
   PASS  parasitics    3 of 3 items passed
   PASS  electrical    19 of 19 items passed
   PASS  slack         30 of 30 items passed
   PASS  corners       12 of 12 items passed
   PASS  macros        15 of 15 items passed
   PASS  mutants       2 of 2 items passed
   PASS  clocks        16 of 16 items passed
   PASS  exceptions    3 of 3 items passed
   PASS  constrained   19 of 19 items passed
   PASS  sdc           23 of 23 items passed
   PASS  gatesim       22 of 22 items passed
   PASS  rtl           6 of 6 items passed
   PASS  power         4 of 4 items passed
   PASS  routing       6 of 6 items passed
   PASS  ir            2 of 2 items passed
   PASS  lvs           12 of 12 items passed
   PASS  drc           3 of 3 items passed, 2976 s
   PASS  goals         3 of 3 items passed
   PASS  record        21 of 21 items passed
   SIGNOFF PASS bse: 30 passed; not applicable: frozen, rebuilt, levels, faults

Timing
------

=====  ===================  ============  ====  ============
Mode   Corner               Setup WNS     TNS   Hold WNS
=====  ===================  ============  ====  ============
func   slow_1p08V_125C      +0.156 ns     0     +0.324 ns
func   typ_1p20V_25C        +1.986 ns     0     +0.150 ns
func   fast_1p32V_m40C      +2.623 ns     0     +0.065 ns
shift  slow_1p08V_125C      +15.758 ns    0     +0.324 ns
shift  typ_1p20V_25C        +18.741 ns    0     +0.150 ns
shift  fast_1p32V_m40C      +19.085 ns    0     +0.065 ns
=====  ===================  ============  ====  ============

The worst setup path runs from an engine's line encoder to the lane crossbar, and the worst hold path
into the address of the high header store. The record of ``route_n`` had +0.429 ns of setup and
+0.128 ns of hold: the routed repair now keeps 0.10 ns instead of 0.45 ns in hand, and the record was
renewed with ``--record`` on this layout before the run (run ``record_q``).

Other figures
-------------

.. code-block:: text

   PASS capacitance/func/slow_1p08V_125C: 0 pins over; worst u_payload.gen_bank[3].u_bank.u_macro/A_DOUT[25] 50.15 fF (at most 64)
   PASS drop/VDD: 0.072083 % (at most 2), 0.865 mV at clkbuf_leaf_668_clk_core (1048.39, 1580.32)
   PASS drop/VSS: 0.050083 % (at most 2), 0.601 mV at _155035_ (1309.47, 903.265)
   PASS lines: 98.961 % (at least 90), 1429 of 1444 covered
   PASS branches: 98.225 % (at least 90), 664 of 676 covered
   PASS all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside)
   PASS control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

Clock latency 2.26 ns and skew 0.291 ns, clock slew at typical 108 ps, power 77.1 mW on the workload,
cell area 1,617,534 um2, die 4,510,800 um2. The surviving mutants (the register decode constant and
engine 3's clock gate held open) are answered in ``runs/mutants_q.rst``.

Project checks
--------------

Every project check passed on the same layout (``make checks``):

.. code-block:: text

   PASS scan_chains: 8 chains hold all 11308 scan flops and 1 lockup latch, written build/flow/handoff/bse_scan_chains.txt
   PASS scan_shift: 8 chains shift as defined, 11308 cells and 1 lockup latch in order and on their clocks, 3086 shifts
   PASS reset_x: 8 control outputs known in each of 301 cycles from the end of reset, 4 engines
   PASS clock_gating: 512 edge counts as the rule gives, 4 engines, 6792 cycles, stops in a payload: 7 5 11 9
   PASS clock_transition: worst 0.306 ns at clkbuf_5_10_0_clk_core/A in func at slow_1p08V_125C, every clock-tree pin within 0.4 ns in 6 corners and modes
   PASS clock_trunk: 9 trunk nets to 4 clock gates on Metal4 and Metal5, at least the least width and spacing, 43 pin-access pieces within 5.0 um of a pin
   PASS skew_both_clocks: 11321 clock pins, insertion delay 2.028 to 2.336 ns (mean 2.185), skew 0.309 ns, at most 0.40
   PASS top_metal2: 0 shapes on layer 134 (TopMetal2) in bse
   PASS tm2_br: 0 edge pairs under 5 um beside a line of 5 um or wider for more than 50 um, 0 um2 of such lines
   PASS layout_figures: all 9 figures within their limits
   PASS route: all 17 items passed
   project checks passed

Not checked here: density and metal fill (left to the chip), the inside of the SRAMs in DRC and LVS
(black boxes), and dynamic supply drop.
