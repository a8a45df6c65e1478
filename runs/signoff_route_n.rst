Whole sign-off of route_n
=========================

Runs ``signoff_route_n_a`` and ``signoff_route_n``: the sign-off command on the routed layout of run
``route_n`` (frozen RTL, four engines), in both modes at the three corners, with DRC and LVS by the
kit's decks. The first run used the testbench of commit ``d9e8699``, the second the final testbench of
commit ``b2c750a`` with its eleven runs and the record of commit ``30edef4``. The layout is the same
in both.

First run
---------

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught
   PASS  drc          3 of 3 items passed, 3113 s
   FAIL  record       14 of 15 items passed
           fail listed: 6 figures are not in runs/signoff.csv (--record writes them)
   SIGNOFF FAIL bse (not signed off): 28 passed; failed: record; open: mutants

Every layout, timing, logic and deck check passed. The mutant figure was that of the testbench before
its survivors were answered, and it was listed as open. The record check failed because the record
of run ``signoff_route_k`` held none of the figures that this version of the sign-off command adds
(the turnaround count and the counts of exceptions). The figures were renewed with ``--record`` by a
run of the groups that give them (``record_n``) before the second run reached its record check.

==========================================  =====================================
Figure                                      Value
==========================================  =====================================
Setup slack, func, slow                     +0.429 ns
Hold slack, func, fast / slow               +0.128 / +0.351 ns
Setup / hold slack, shift                   +16.03 / +0.128 ns
Clock latency / skew / port skew            2.26 / 0.293 / 0.142 ns
Clock slew at typical                       110 ps
Placed cells (fill aside) / logic cells     113,397 / 83,734
Cell area / utilization                     1.633 mm2 / 66.6%
Die                                         2601.12 x 1734.18 um, 4.511 mm2
Power (test=workload, typical)              77.3 mW, of it 17.7 mW in the clock tree
Static drop, VDD / VSS                      0.067% (0.80 mV) / 0.049% (0.59 mV)
DRC violations / router violations          0 / 0
Wire length                                 6.84 m, none on TopMetal1 or TopMetal2
Lane bits per cycle / peak                  32.0 / 32
Largest reply-to-lane count                 8
==========================================  =====================================

The project's own checks passed on the same layout: scan shift, reset X, clock transition (worst
0.311 ns), clock trunk, layout figures (skew 0.310 ns by the check's own reading) and the route check
(17 items). The equivalence check proved the final netlist equal to the RTL.

Final testbench
---------------

With the eleven runs of the final testbench, run ``bench_s4`` ran the bench on the RTL, run ``mut2``
measured coverage and mutants, and run ``gates_s4`` ran the bench on the netlists of the same layout.

.. code-block:: text

   PASS  bench        15 of 15 items passed   (11 runs, largest reply-to-lane count 8)
   PASS  coverage     3 of 3 items passed     (98.96% of lines, 98.22% of branches)
   PASS  mutants      2 of 2 items passed     (28 of 30, 19 of 20 in control logic)
   PASS  gatesim      22 of 22 items passed

Three mutants survive, and none was proved harmless. By reading the RTL, a register decode constant
(mutant 4) changes an engine field that no access of that kind reads. With engine 3's clock gate held
open (mutant 12), every engine register is still held or cleared by the run state, and the CRC step
table is rebuilt after a start before its first use, so no test shows it. The round-robin pointer of
the header dispatch inverted (mutant 101) changes the order only where engines become eligible between
the choice and the read. The specification gives no exact order, so no test checks one.

Second run
----------

The second run had the final testbench, an empty ``signoff/pending`` and the renewed record.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        30 of 30 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 3207 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS bse: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every layout figure equals that of the first run. Coverage was 98.96% of lines and 98.22% of branches,
and the mutants 28 of 30 (93%) over all modules and 19 of 20 (95%) in control logic, the same three
survivors as above. The DRC check ran the kit's 862 KLayout rules with the SRAMs as black boxes, and
it did not check density. Not applicable: frozen and rebuilt (the configuration names no frozen
netlist and no committed view), levels (no hardened block) and faults (none listed).
