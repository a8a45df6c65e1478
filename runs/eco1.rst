ECO 1: header fetch one cycle shorter
=====================================

Run ``eco1``: the ECO stage (``make eco``) on the routed DEF of release 1.0 (run ``route_q``,
commit ``477dd63``), with the patch ``eco/eco1.patch``. Its sign-off ran in pieces first (runs
``record_eco1`` and ``decks_eco1``, on the same DEF) and then whole, from a clean checkout, in run
``signoff_1_1``. The ECO stage is deterministic: three runs of it wrote the same DEF (MD5
``6494bc4a...``).

Cause of the extra cycle
------------------------

The dispatch pick is registered (``fetch_valid_q``, ``fetch_engine_q``), and the header store's
wrapper then registered the read command again (``read_q``, ``read_address_q``) before the SRAM
pins. The SRAM was clocked two edges after the pick, and a header reached its head register in
cycle ``c + 6`` for a pick in cycle ``c``. The second command register is the stage that costs the
cycle: its comment in the descriptor queue held that the read port would be idle in the issue cycle
anyway, which is true only after a read in the cycle before. The cycle-by-cycle table is in the
ECO 1 document, section Cause of the extra cycle.

Change
------

The wrapper drives ``B_MEN``, ``B_REN`` and ``B_ADDR`` from the registered pick, and its capture
pipeline loses ``read_sampled_q``. The fetch tag line starts from the pick, one cycle earlier. The
capture stays two edges after the SRAM's, so the multicycle constraint on ``B_CLK`` is unchanged. Two
assertions follow the new timing. The patch also changes the testbench's dispatch model and bound and
the Interface specification's rule (``c + 5``, bound ``5 + 2*(ENGINES - 1)``).

The testbench's dispatch run, patched, fails on the release 1.0 RTL and passes on the patched RTL:

.. code-block:: text

   release 1.0 RTL:
   BENCH FAIL: cycle 2881: engine 3: tags in cycles 2787 and 2800, so FRAME_READY read false for 12 cycles after a take with headers queued; the bound is 11
   FIGURE frame_ready_gap_cycles 12
   ECO 1 RTL:
   cycle 4414: engine 3: frames at most 12 cycles apart
   FIGURE frame_ready_gap_cycles 11
   BENCH PASS

Size of the ECO
---------------

The cone comparison (``scripts/eco_cones.py``) found 26 of 25,192 register and SRAM inputs changed:
``fetch_tag_q[0]`` (2 bits), ``read_capture_q`` of both halves, and ``B_ADDR[8:0]``, ``B_MEN`` and
``B_REN`` of both SRAMs. Synthesis had restructured logic all over the block, so a comparison by
structure had listed 10,734 changed inputs. The new cones hold 85 cells, and the reset bypass
multiplexer that they read stays where it is.

=====================================  ============  =====================================================
Figure (sign-off's frozen check)       ECO 1         Ceiling in the configuration
=====================================  ============  =====================================================
Cells added                            167           1,125 (1% of the block)
Cells removed                          115           1,125
Release cells resized                  0             0
Release cells moved                    0             0
Nets rerouted                          479           1,125
=====================================  ============  =====================================================

The added cells are the 85 cone cells, 49 hold buffers and 33 load buffers of the repair. The removed
ones are the 20 flops and 95 gates, delay cells and buffers of their old cones. To make room, 58 decap
cells (44 decap_8 and 14 decap_4, about 1.8 pF of 999 pF) and 236 fill cells were removed, and fill
was placed again. Of the 479 nets, 60 were removed, 298 were routed again because their pins changed,
and 121 were moved by the router to make room (``build/eco1/flow/reports/eco_touched.txt`` lists
them).

.. code-block:: text

   endpoints reconnected: 26
   cells added in the new cones: 85
   registers removed: 20
   gates removed that drove nothing: 95
   nets routed after the edit: 198
   round 0: setup -4.117 hold slow -0.428 hold fast -0.161
   round 0: nets routed after the repair: 123
   round 1: setup 0.117 hold slow 0.297 hold fast 0.102
   round 1: nets routed after the repair: 14
   round 2: setup 0.117 hold slow 0.297 hold fast 0.102
   round 2: nets routed after the repair: 8
   round 3: setup 0.117 hold slow 0.297 hold fast 0.102
   round 3: nets routed after the repair: 6
   antenna violations after the routes: 0
   release cells resized: 0
   release cells moved: 0
   decap cells removed to make room: 58

Round 0 timed the new nets on their first routes, before any repair: the high SRAM's pins lie about
530 um from the multiplexer, and the delay cells that met the address hold in release 1.0 belonged to
the removed cones. Rounds 2 and 3 only padded hold at endpoints that the repair finds narrow.

The shortened path
------------------

On the ECO layout with sign-off's parasitics, the read pins have 4.49 ns of setup slack at the slow
corner (``B_MEN`` of the high half) and 0.121 ns of hold slack at the fast corner (``B_REN`` of the
low half), and the new path from the pick logic to ``fetch_tag_q[0]`` has 1.118 ns of setup slack.

Scan and clock tree
-------------------

The 20 removed flops leave chain 5 with 1,395 flops and chain 7 with 1,411. The other chains keep
1,413 or 1,414. The scan chain definition was written again from the ECO layout, and the scan shift
simulation passed on all 8 chains. The flops leave six ``clk_core`` leaves lighter; clock skew moved
from 0.291 to 0.291 ns and insertion delay from 2.262 to 2.265 ns.

Before and after
----------------

Release 1.0 figures are from run ``signoff_route_q``, ECO 1 figures from runs ``record_eco1`` and
``decks_eco1``. Run ``signoff_1_1`` repeated both from a clean checkout, with the same figures and
SIGNOFF PASS for each (``runs/release_1_1.rst``).

===========================================  ======================  ======================
Figure                                       Release 1.0             ECO 1
===========================================  ======================  ======================
Setup, func slow / typ / fast                +0.156 / +1.954 /       +0.156 / +1.928 /
                                             +2.623 ns               +2.623 ns
Setup, shift slow / typ / fast               +15.758 / +17.818 /     +15.756 / +17.791 /
                                             +18.637 ns              +18.620 ns
Hold, func slow / typ / fast                 +0.324 / +0.150 /       +0.337 / +0.197 /
                                             +0.065 ns               +0.111 ns
``FRAME_READY`` gap (4 engines)              12 cycles               11 cycles
Placed cells (logic cells)                   111,644 (83,734)        111,696 (83,741)
Registers                                    11,308                  11,288
Cell area                                    1,617,534 um2           1,616,901 um2
Power on the workload (typical)              77.10 mW                76.97 mW
IR drop, VDD                                 0.072% (0.87 mV)        0.072% (0.87 mV)
Clock skew, insertion delay                  0.291 ns, 2.262 ns      0.291 ns, 2.265 ns
Router violations, DRC, LVS                  0, 0, pass              0, 0, pass
Mutants, all / control                       28 of 30, 20 of 20      27 of 30, 20 of 20
Coverage, lines / branches                   98.96% / 98.22%         98.96% / 98.22%
===========================================  ======================  ======================

The mutants are drawn anew from the patched RTL. The three survivors are the register decode
constant and engine 3's clock gate held open, as in release 1.0, and the read enable of engine 0's
microcode SRAM held at 1. That SRAM only writes while its engine is stopped, every read of a word by
the host or the sequencer is a new SRAM read, and the macro's output holds the last word only while
the SRAM is not enabled, so a write that also passes its data to the output is not seen at any port.
This is reasoned, not proved.

Not run
-------

The ECO stage runs in continuous integration through the detailed route, with the cone comparison's
bad input and the equivalence check of the ECO layout. Dynamic drop, density and the SRAMs' inside
are not checked, as in release 1.0.
