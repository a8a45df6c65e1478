Release 1.4
===========

Release 1.4 is release 1.3 (commit ``6a3e7a5``, run ``signoff_1_3``) with ECO 2 made on its routed
database on the metal masks alone (ECO 2 document). The change clears ``CAPTURE_LOST`` on a write of
``STATUS`` bit 10 while the engine runs, answers SLVERR while it is stopped, and sets the ``ID`` revision
to 0x02. It uses 114 spare cells in 52 groups and changes Metal1 to Metal5 and their vias only. Its
layout is run ``eco2_a4``, and its sign-off run ``signoff_eco2``. Release 1.4 is not signed off: setup at
the slow corner misses by 0.169 ns on one path and one data transition is 11 ps over its limit.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``signoff_eco2``)
     - Release 1.3 (``signoff_1_3``)
   * - Verdict
     - SIGNOFF OPEN (28 passed; failed: none; open: slack, electrical)
     - SIGNOFF PASS (30 passed)
   * - Power on the workload, typical corner
     - 51.05 mW (goal at most 61.5 mW)
     - 50.98 mW
   * - Setup, func slow / typ / fast
     - -0.169 / +1.815 / +2.617 ns
     - +0.180 / +1.837 / +2.627 ns
   * - Setup, shift slow / typ / fast
     - +15.740 / +17.680 / +18.582 ns
     - +15.749 / +17.680 / +18.582 ns
   * - Hold, slow / typ / fast
     - +0.225 / +0.128 / +0.072 ns
     - +0.234 / +0.136 / +0.071 ns
   * - Clock skew (sign-off), latency
     - 0.323 ns, 2.190 ns
     - 0.324 ns, 2.184 ns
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
     - 278 (bound 284, the mapping's changed nets)
     - (no ECO)
   * - DRC, LVS
     - 0 violations, LVS passed
     - 0 violations, LVS passed
   * - Coverage, mutants
     - 99.32% / 98.68%; 90%, control 100%
     - 98.97% / 98.24%; 90%, control 100%

Lines of the sign-off report (run ``signoff_eco2``, 3,081 s):

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 403 s
           note: clock_tree: frozen.except allows 4 changes
   OPEN  slack        29 of 30 items passed, 184 s
           fail setup/func/slow_1p08V_125C: -0.16867 ns (at least 0), u_host.u_registers.write_strobe_q[1]$_DFFE_PP_/Q
           to u_host.u_registers.write_status[1]$_DFFE_PP_/D; 1 of 23262 endpoints miss, by 0.1687 ns in all [open: ...]
   OPEN  electrical   17 of 19 items passed, 177 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst spare_126_buffer/A 0.811 ns (at most 0.8) [open: ...]
   PASS  drc          3 of 3 items passed, 3069 s
   SIGNOFF OPEN bse-eco2 (not signed off): 28 passed; open: slack, electrical; not applicable: rebuilt, levels, faults, record

Open items
----------

.. code-block:: text

   bse-eco2:slack:setup/func/slow_1p08V_125C       ECO 2 misses setup by 0.169 ns at write_status[1]: the SLVERR path of a clear to a stopped engine runs from the AXI corner to the executor and back through six spare gates and seven spare buffers (ECO 2 document, section Timing)
   bse-eco2:electrical:slew/func/slow_1p08V_125C   ECO 2's run from spare_129_nor to its buffer reaches 0.811 ns against 0.8 ns, since the router took it round a crowded region at twice its length and no free buffer lies nearer the gate
   bse-eco2:electrical:slew/shift/slow_1p08V_125C  the same run of ECO 2 in the shift mode, 0.811 ns against 0.8 ns

The two misses are those of the ECO 2 document, section Timing. Four mapping attempts are recorded
there (runs ``eco2_a1`` to ``eco2_a4``). The change was not made again with the stage that places
cells.

Project checks and the other sign-off steps on the ECO 2 layout
----------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make eco2-checks``
     - passed
     - 718 s
   * - ``make eco2-base-layers``
     - passed
     - 205 s
   * - ``make eco2-base-layers-bad``
     - passed
     - 256 s
   * - ``make eco2-spare-cells-bad``
     - passed
     - 49 s
   * - ``make eco2-equiv``
     - passed
     - 22 s
   * - ``make eco2-equiv-capture``
     - passed
     - 23 s
   * - ``make eco2-equiv-bad``
     - passed
     - 468 s
   * - ``make eco2-compare-views``
     - passed
     - 598 s
   * - ``make eco2-compare-abstract``
     - passed
     - 5 s

The sign-off run and these steps ran one beside the other on the layout of ``eco2_a4``
(DEF MD5 ``4659ce3e``), built by ``make eco2`` at four threads. ``make signoff`` from a clean checkout,
which would rebuild release 1.3, run its sign-off and then all of these, was not run for this release.

Continuous integration passed from a clean checkout of ``910a1c8``, whose code is release 1.4's, in
749 s (run ``ci_z``). It rebuilt release 1.3's DEF (MD5 ``56e79cd1``) and ECO 2's (``4659ce3e``) byte
for byte, with ECO 2's base-layer comparison and equivalence.
