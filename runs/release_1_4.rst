Release 1.4
===========

Release 1.4 is release 1.3 (commit ``6a3e7a5``, run ``signoff_1_3``) with ECO 2 made on its routed
database on the metal masks alone (ECO 2 document). The change clears ``CAPTURE_LOST`` on a write of
``STATUS`` bit 10 while the engine runs, answers SLVERR while it is stopped, and sets the ``ID`` revision
to 0x02. It uses 113 spare cells in 48 groups and changes Metal1 to Metal5 and their vias only. Its
layout is run ``eco2_a11`` (DEF MD5 ``a9984d6a``).

One ``make signoff`` from a clean checkout of ``6fc3832``, with an empty build folder, ran as run
``signoff_1_4`` (11,045 s): it rebuilt release 1.3 byte for byte (DEF MD5 ``56e79cd1``), which gave
SIGNOFF PASS with every project check and the capture-cycle equivalence passing, and built ECO 2 byte
for byte as run ``eco2_a11`` built it. ECO 2's sign-off in that run gave **SIGNOFF FAIL** on one item
alone: its ``record`` check found ``setup_slack_ns`` +0.019 ns where ``runs/signoff.csv`` still held
-0.169 ns from the layout of run ``eco2_a4``, outside its 2% of the period. Every other check of it
passed, slack, electrical, clocks, frozen, DRC and LVS among them. The record was then renewed from the
same layout (run ``record_eco2``, commit ``fae2a12``), and ECO 2's sign-off was run again from a
checkout of ``fae2a12`` on the build that the clean checkout had made (run ``signoff_1_4_eco2``):
SIGNOFF PASS with 31 checks passed, ``record`` among them, in 3,999 s. ``fae2a12`` differs from ``6fc3832`` in that record, in a target that proves a
surviving mutant on ECO 2's RTL (``make eco2-prove-mutant``, not part of ``make signoff``) and in
documents, so release 1.4 is commit ``fae2a12``. One whole ``make signoff`` of ``fae2a12`` from a
clean checkout was not run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``signoff_1_4``)
     - Release 1.3 (``signoff_1_4``)
   * - Verdict
     - SIGNOFF FAIL on ``record`` alone (30 passed), then SIGNOFF PASS (31 passed) (``signoff_1_4_eco2``)
     - SIGNOFF PASS (30 passed)
   * - Power on the workload, typical corner
     - 51.04 mW (goal at most 61.5 mW)
     - 50.98 mW
   * - Setup, func slow / typ / fast
     - +0.019 / +1.835 / +2.625 ns
     - +0.180 / +1.837 / +2.627 ns
   * - Setup, shift slow / typ / fast
     - +15.740 / +17.680 / +18.582 ns
     - +15.749 / +17.680 / +18.582 ns
   * - Hold, slow / typ / fast
     - +0.232 / +0.133 / +0.074 ns
     - +0.234 / +0.136 / +0.071 ns
   * - Clock skew (sign-off), latency, clock slew
     - 0.323 ns, 2.188 ns, 104 ps
     - 0.324 ns, 2.184 ns, 103 ps
   * - Clock skew and transition (project checks)
     - 0.316 ns, 0.290 ns
     - 0.316 ns, 0.290 ns
   * - ``ir_drop_pct``
     - 0.110%
     - 0.109%
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
     - (no ECO)
   * - ``nets_rerouted``
     - 269 (bound 275, the mapping's changed nets)
     - (no ECO)
   * - DRC, LVS
     - 0 violations, LVS passed
     - 0 violations, LVS passed
   * - Coverage, mutants
     - 99.32% / 98.68%; 90%, control 100%
     - 98.97% / 98.24%; 90%, control 100%

Lines of ECO 2's sign-off report in run ``signoff_1_4`` (the ECO 2 part of the log):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 192 s
   PASS  clocks       16 of 16 items passed, 434 s
   PASS  frozen       12 of 12 items passed, 458 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  drc          3 of 3 items passed, 3497 s
   PASS  goals        10 of 10 items passed, 0 s
   FAIL  record       21 of 22 items passed, 0 s
           fail setup_slack_ns: 0.01948, recorded as -0.16867 (within 0.156)
   SIGNOFF FAIL bse-eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Lines of the second run, ``signoff_1_4_eco2``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 214 s
   PASS  slack        30 of 30 items passed, 229 s
   PASS  clocks       16 of 16 items passed, 470 s
   PASS  frozen       12 of 12 items passed, 616 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  lvs          12 of 12 items passed, 1157 s
   PASS  drc          3 of 3 items passed, 3986 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bse-eco2: 31 passed; not applicable: rebuilt, levels, faults

``signoff/pending`` is empty.

Project checks and the other sign-off steps on the ECO 2 layout
----------------------------------------------------------------

Each step below ran in run ``signoff_1_4``, one after another, on the layout that the clean checkout
built:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make eco2-checks``
     - passed: every project check on the ECO 2 layout, the spare cell check told the mapping (113 spares in 48 groups, reach 437 um reported), scan chains 8 x 1,412 with the 4 spare registers unscanned, skew 0.316 ns, clock transition 0.290 ns
   * - ``make eco2-base-layers``
     - passed: 10 base layers equal
   * - ``make eco2-base-layers-bad``
     - passed: ``spare_0_nand`` swapped for a ``nor2_1`` differs on Activ, GatPoly and Cont
   * - ``make eco2-spare-cells-bad``
     - passed: a used input on its tie net and a used output left open each fail
   * - ``make eco2-equiv``
     - passed: equal to the patched RTL in 14 s
   * - ``make eco2-equiv-capture``
     - passed: equal in the capture cycle in 11 s
   * - ``make eco2-equiv-bad``
     - passed: against release 1.3's RTL a difference in 78 s
   * - ``make eco2-compare-views``
     - passed: both modes at the three corners within tolerance
   * - ``make eco2-compare-abstract``
     - passed: outline, 659 pin shapes and pin order as in release 1.1
   * - ``make eco2-signoff``
     - SIGNOFF FAIL on ``record`` alone (see above)

``make eco2-prove-mutant`` (run ``mutant_eco2``) proves sign-off's surviving mutant of the register
decode, drawn again on ECO 2's RTL at ``register_file.sv`` line 278, equal to that RTL from reset for
every input sequence (22 s). The two other survivors, engine 3's clock gate held open and the CRC table's
settle count, change no port, and the clock gating check's bad inputs catch them on release 1.3's RTL;
those bad inputs were not run on ECO 2's.

Earlier sign-off runs of ECO 2
------------------------------

* ``signoff_eco2`` (layout ``eco2_a4``): SIGNOFF OPEN with setup -0.169 ns and one data transition of
  0.811 ns, both then listed in ``signoff/pending``.
* ``signoff_eco2_a9`` (layout ``eco2_a9``): stopped by hand once ``clocks`` had failed (186 ps of clock
  transition at the typical corner on the leaf of one spare register); slack, electrical and LVS had
  passed.
* ``signoff_eco2_a11`` (layout ``eco2_a11``, in the working tree): ended by the kernel's out-of-memory
  killer after 25 checks had passed, slack, electrical, clocks and frozen among them, since it ran beside
  release 1.3's sign-off of the clean checkout. Two sign-off runs at once need more than the machine's
  47 GB.

Continuous integration
----------------------

Continuous integration passed from a clean checkout of the release commit ``fae2a12`` in 833 s (run
``ci_1_4``), with an empty home folder. It rebuilt release 1.3's DEF (MD5 ``56e79cd1``) and ECO 2's
(``a9984d6a``) byte for byte, with ECO 2's base-layer comparison and equivalence, and ran the mutant
proof and its bad input.
