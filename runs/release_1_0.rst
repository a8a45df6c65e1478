Release 1.0
===========

Release 1.0 of ``bse`` is commit ``477dd63``, with the RTL frozen at commit ``53dbcce``. One
``make signoff`` from a clean checkout of that commit, with ``build/`` empty, built the layout of run
``route_q`` from synthesis to GDS, ran the whole sign-off run ``signoff_route_q`` and then every
project check. Later commits change only records and documents.

Hand-off views
--------------

``make views`` builds every view from one copy of the final DEF into ``build/flow/handoff``, and its
sanity step passed on ``route_q`` (13 views, 593 pins in the abstract as in the layout, 591 signal
pins in each timing view, abstract 2601.12 x 1734.18 um as the die).

==============================  ====================================================================
View                            How it is built
==============================  ====================================================================
``bse.gds``                     the flow's GDS, streamed by KLayout from the final DEF with the cells'
                                and SRAMs' layouts
``bse.lef``                     ``write_abstract_lef`` on the final DEF
``bse.v``                       ``write_verilog`` of the final DEF, fill and decap cells removed
``bse_CORNER.spef``             ``extract_parasitics`` with the platform's rules, the capacitance
                                scaled by 1.12 at the slow corner and 0.88 at the fast one
``bse_CORNER.lib``              ``write_timing_model`` from the functional constraints without the
                                input driving cell, one corner a session
``bse_func.sdc``,               the mode constraints read on the routed layout and written back by
``bse_shift.sdc``               ``write_sdc``, each with the long-life derate
``bse_pin_order.csv``           a copy of ``flow/pin_order.csv``
``bse_scan_chains.txt``         ``scripts/scan_chains.tcl``, traced through the final DEF
``doc/clock_trunk.rst``         the clock trunk and clock transition checks on the final layout
                                (committed, generated)
==============================  ====================================================================

``make compare-views`` compared each timing view with the flat block: every corner within the
tolerance, the largest differences listed in the Integration notes, section Boundary timing.

Sign-off
--------

The whole sign-off run ``signoff_route_q`` ended in SIGNOFF PASS: 30 checks passed, in the modes
``func`` and ``shift`` at the slow, typical and fast corners, with the kit's DRC and LVS decks; not
applicable were frozen, rebuilt, levels and faults. ``signoff/pending`` is empty. Setup +0.156 ns and
hold +0.065 ns at their worst corners, DRC 0, LVS passed, static drop 0.072% on ``VDD`` and 0.050% on
``VSS``, power 77.1 mW. The record is ``runs/signoff_route_q.rst``.

Project checks
--------------

Every project check passed in the same ``make signoff``: scan chain definition, scan shift of all 8
chains against it, reset X, clock gating, clock transition in each corner and mode, clock trunk,
layout figures (derate, utilization, skew, TopMetal2, TM2.bR) and the route check. Continuous
integration passed from a clean checkout in 21 minutes (run ``ci_q``): the floorplan check, every
check's bad input, the equivalence check with its two bad inputs and the list of unpaired registers,
the views with their sanity check, the comparison of the timing views and its bad input, and the
mutant proof and its bad input.

Not run or not checked
----------------------

* Sign-off's DRC treats the SRAMs as black boxes and checks no density. Metal fill and density are
  left to the chip.
* Dynamic supply drop is not analysed. The static drop is fed at the expected TopMetal2 crossings.
* The timing views cover the functional mode only.
* The equivalence check holds ``scan_en`` and ``test_mode`` at 0. The scan shift simulation covers the
  shift path of all 8 chains; ``test_mode`` at 1 and the capture cycle are covered by neither.
* The port handshakes in test mode are not tested.
* Two mutants survive in sign-off's count (``runs/mutants_q.rst``).
* The gate-level simulation of the clock gating bench is not run; sign-off's gate-level runs use the
  main bench.
