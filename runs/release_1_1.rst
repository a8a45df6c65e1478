Release 1.1
===========

Release 1.1 of ``bse`` is commit ``2f2689a``: release 1.0 (commit ``477dd63``, RTL frozen at
``53dbcce``) with ECO 1 (ECO 1 document, record ``runs/eco1.rst``). One ``make signoff`` from a clean
checkout of that commit, with ``build/`` empty, ran run ``signoff_1_1``:

#. the flow from synthesis to GDS, which wrote release 1.0's final DEF byte for byte as run
   ``route_q`` did (MD5 ``be6432cb...``),
#. the whole sign-off run of release 1.0 (configuration ``bse``) and every project check on its
   layout,
#. ECO 1 on that DEF (``make eco``), which wrote the ECO's final DEF as runs ``eco1`` did (MD5
   ``6494bc4a...``),
#. the whole sign-off run of ECO 1 (configuration ``bse-eco1``) and every project check on the ECO
   layout, with the scan chain definition written again from it.

Later commits change only documents, records, tool notes and the layout picture.

Sign-off
--------

================================  ============================  ============================
Figure                            Release 1.0 (``bse``)         ECO 1 (``bse-eco1``)
================================  ============================  ============================
Verdict                           SIGNOFF PASS               SIGNOFF PASS
Checks                            30 passed                31 passed (frozen too)
Not applicable                    frozen, rebuilt, levels,      rebuilt, levels, faults
                                  faults
Setup, func slow / typ / fast     +0.156 / +1.954 / +2.623 ns   +0.156 / +1.928 / +2.623 ns
Setup, shift slow / typ / fast    +15.758 / +17.818 /           +15.756 / +17.791 /
                                  +18.637 ns                    +18.620 ns
Hold, slow / typ / fast           +0.324 / +0.150 / +0.065 ns   +0.337 / +0.197 / +0.111 ns
``FRAME_READY`` gap, 4 engines    12 cycles (not a goal)        11 cycles, goal at most 11
ECO size                          none                          167 added, 115 removed,
                                                                0 resized, 0 moved,
                                                                479 nets rerouted
IR drop, VDD                      0.072%                        0.072%
Power                             77.10 mW                      76.97 mW
Mutants                           28 of 30, control 20 of 20    27 of 30, control 20 of 20
DRC, LVS                          0, pass                       0, pass
Time                              DRC 3,164 s, LVS 902 s                  DRC 3,136 s, LVS 883 s
================================  ============================  ============================

``signoff/pending`` is empty. The whole ``make signoff`` took 8,021 s. The last lines of each run:

.. code-block:: text

   SIGNOFF PASS bse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bse-eco1: 31 passed; not applicable: rebuilt, levels, faults

The ECO's ``frozen`` check passed its 7 items (ports, pins, pin order, outline, placement and
clock tree unchanged but for the 115 listed cells), and its goals passed 9 of 9, among them
``bench_max_frame_ready_gap_cycles`` 11 (at most 11) and the ECO's size. The record check passed
against the figures of run ``record_eco1``.

Project checks
--------------

Every project check passed on both layouts in the same run. On the ECO layout:

.. code-block:: text

   PASS scan_chains: 8 chains hold all 11288 scan flops and 1 lockup latch, written build/eco1/flow/handoff/bse_scan_chains.txt
   PASS scan_shift: 8 chains shift as defined, 11288 cells and 1 lockup latch in order and on their clocks, 3086 shifts
   PASS reset_x: 8 control outputs known in each of 301 cycles from the end of reset, 4 engines
   PASS clock_gating: 512 edge counts as the rule gives, 4 engines, 6792 cycles, stops in a payload: 7 5 11 9
   PASS clock_transition: worst 0.307 ns at clkbuf_5_10_0_clk_core/A in func at slow_1p08V_125C, every clock-tree pin within 0.4 ns in 6 corners and modes
   PASS clock_trunk: 9 trunk nets to 4 clock gates on Metal4 and Metal5, at least the least width and spacing, 43 pin-access pieces within 5.0 um of a pin
   PASS layout_figures: all 9 figures within their limits
   PASS route: all 17 items passed

The reset X and clock gating checks simulated the patched RTL. On release 1.0's layout the same
checks passed with the figures of run ``signoff_route_q``.

Hand-off views
--------------

The views of release 1.1 come from the ECO layout (``make eco-views``, run ``eco1``): 16 views, with
a functional and a scan shift timing view at each corner. Their sanity step passed (593 pins in the
abstract as in the layout, 591 signal pins in each of 6 timing views, abstract 2601.12 x 1734.18 um
as the die), and ``make eco-compare-views`` found every view of both modes within its tolerance of the
flat block (Integration notes, section Boundary timing). The scan chain definition and the clock
trunk record (``doc/clock_trunk.rst``) were written from the ECO layout.

Continuous integration
----------------------

``.ci/run`` passed from a clean checkout of ``dc6a4f7`` in 1,681 s (run ``ci_r``), with ECO 1
through the detailed route, the cone comparison's bad input and the ECO layout's equivalence check
among its stages, and run ``signoff_1_1`` beside it.

Not run or not checked
----------------------

* Dynamic drop, density, fill and the inside of the SRAMs are not checked.
* The test-mode handshakes of the ports are not tested, and ``test_mode`` at 1 outside shift is
  covered by neither the equivalence check nor the scan shift simulation.
* The third surviving mutant of the ECO's draw, the microcode SRAM's read enable held at 1, is
  reasoned to change no port but not proved.
