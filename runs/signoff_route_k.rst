Whole sign-off of route_k
=========================

Run ``signoff_route_k``: the sign-off command on the routed layout of run ``route_k`` (four engines, RTL
of the same day), in both modes at the three corners, with DRC and LVS by the kit's decks. The function
groups were repeated on the same layout with the committed testbench and with the grid fed at the
expected TopMetal2 crossings (run ``signoff_route_k_function``).

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   FAIL  bench        11 of 12 items passed
           fail run/test=turnaround: BENCH FAIL: cycle 9017: turnaround WAIT TIMEOUT code 1 width 1 is 94 cycles, over 9
   FAIL  gatesim      14 of 16 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   SIGNOFF FAIL bse (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

Every layout, timing, logic and deck check passed. What fails is the testbench's turnaround run, in
one case: with NRZI on one lane, the first bit after a ``WAIT`` on TIMEOUT appears 94 cycles after the
reply cycle that the bench computes from the interface specification, so the later CRC case of the same
program misses its match pattern. Every other flag and line code turns around in 7 cycles after a
``WAIT`` and 8 after a ``JUMP``. Coverage and mutants need every run to pass and were not measured. The
record check failed because no ``runs/signoff.csv`` existed yet. It is written by the function run.

==========================================  ===================
Figure                                      Value
==========================================  ===================
Setup slack, func, slow                     +0.338 ns
Hold slack, func, fast / slow               +0.059 / +0.240 ns
Setup slack, shift, slow                    +16.91 ns
Clock latency / skew / port skew            2.08 / 0.28 / 0.10 ns
Clock slew at typical                       103 ps
Placed cells (fill aside)                   110,737
Cell area                                   1.610 mm2
Die                                         2603.52 x 1735.86 um
Utilization (cells, taps and macros)        66.0%
Power (test=workload, typical)              78.1 mW
Static drop over the whole TopMetal1 pins   0.072% (0.87 mV)
DRC violations / router violations          0 / 0
Wire length                                 6.85 m, none on TopMetal1 or TopMetal2
Lane bits per cycle / peak                  32.0 / 32
Largest reply-to-lane count                 8 (bench version of that run)
==========================================  ===================

Not run here: the project's own checks, which ran on the same layout (scan shift, reset X, clock
transition and layout figures passed; the clock trunk check failed on one net).

Turnaround fix
--------------

Run ``bench_turnaround_fix``: the function groups again on the same RTL and layout, after a change to
the testbench alone. The turnaround run had found the first bit after each wait by a marker in the
field's data, which in NRZI on one lane can equal the idle level for several bits. It now times each
turnaround from the first cycle in which a lane of the engine leaves its idle level.

.. code-block:: text

   PASS  bench        12 of 12 items passed
   coverage  lines 99.11 % (at least 90), 1448 of 1461 covered
   coverage  branches 98.258 % (at least 90), 677 of 689 covered
   OPEN  mutants      all 70 % (at least 85), 21 of 30 caught; control 75 % (at least 70), 15 of 20 caught
   PASS  goals        2 of 2 items passed
   figures: bench_lane_bits_per_cycle=32 bench_lane_bits_peak=32 bench_reply_to_lane_cycles=8

======================================  ===================  ======================
Figure                                  signoff_route_k      bench_turnaround_fix
======================================  ===================  ======================
Bench runs passing                      7 of 8               8 of 8
Largest reply-to-lane count             not measured         8
Line / branch coverage                  not measured         99.1% / 98.3%
Mutants caught, all / control           not measured         21 of 30 / 15 of 20
======================================  ===================  ======================

The surviving mutants need better tests: the reset bypass pin in functional mode, an engine clock gate
enable held high, two 8b/10b code-group terms, a reply crossbar bit held high, the microcode read enable
held high and a register decode constant are not seen at any output by the current runs.

The gate-level runs were repeated after the fix: ``gatesim 16 of 16 items passed``, so every run passes
on the synthesized and the final netlists from three random starts and from all ones.
