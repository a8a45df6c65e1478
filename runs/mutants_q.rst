Surviving mutants answered by tests
===================================

Run ``mutants_q``: sign-off's lock, design, bench, coverage and mutants checks on the frozen RTL with
the testbench of commit ``d8e5700``, and the project's own clock gating check and mutant proof. The
run ``signoff_route_n`` had left three mutants alive, none with a test that could catch it.

Dispatch order (mutant 101)
---------------------------

The mutant inverts the condition on ``fetch_valid_q`` that updates the last engine picked by the
header dispatch. The Interface specification gave no order, so no test checked one. Its section
Header queue and dispatch now gives the rule exactly: one pick per cycle, never in the cycle after a
pick, the lowest eligible engine above the one picked last, and the head register filled six cycles
after the pick. The dispatch run works out from the rule the cycle in which each head register must
fill, after a core reset and over 39 random rounds of headers in back-to-back cycles, and checks it
through each engine's lanes. The mutant is caught:

.. code-block:: text

   dispatch round 0: engine 1 marked its headers in cycles 1450, the dispatch order gives 1448

Register decode constant (mutant 4)
-----------------------------------

The mutant inverts bit 3 of the engine number that the address decode gives a ``REPLY_MAP`` access.
That number is used only by engine-register and microcode accesses, which load it again first, so no
output changes. The axi run now writes and reads all 128 words of the ``REPLY_MAP`` window and reads
every engine register back afterwards, as the access rules of the specification now state, and the
mutant still passes it. ``make prove-mutant`` proves the register file with the change sequentially
equal to the original from the all-zero start (1,987 registers, 19 s), after checking that the
source change is the netlist change that sign-off made. The register file is instantiated once and
every other file is unchanged, so the block's outputs are equal. ``make prove-mutant-bad`` shows the
proof failing on a changed ``LANE_MAP`` decode. Sign-off's own proof of this mutant does not finish,
so sign-off still counts it as a survivor.

Engine 3's clock gate held open (mutant 12)
-------------------------------------------

The gate is closed only where no register of the engine would change, so the mutant changes no port.
The sign-off bench may not look inside the block. The Interface specification now states, in section
Engine, item Clock gating, when each engine's gate passes edges, and ``make check-clock-gating``
counts the edges of every engine's gated clock on the RTL in each state: idle, microcode accesses,
other accesses, running, halted, stopped with and without a frame, scan and core reset (512 counts in
6,792 cycles). With engine 3's gate held open it fails:

.. code-block:: text

   FAIL clock_gating: 116 of 512 edge counts wrong, engines with a wrong count: 3, 0 other failures

Figures
-------

=============================  =====================  =====================
Figure                         signoff_route_n        mutants_q
=============================  =====================  =====================
Mutants caught, all            28 of 30 (93%)         28 of 30 (93%)
Mutants caught, control logic  19 of 20 (95%)         20 of 20 (100%)
Survivors                      4, 12, 101             4 (proved equal by the
                                                      project), 12 (caught by
                                                      the clock gating check)
Line coverage                  98.96%                 98.96%
Branch coverage                98.22%                 98.23%
Bench runs                     11 pass                11 pass
=============================  =====================  =====================

Two mutants of the draw were set aside by sign-off (10 and 17, SRAM enables that only change the
pins while idle). Not run here: the gate-level simulation of the new bench, which the whole sign-off
run ``signoff_route_q`` covers.
