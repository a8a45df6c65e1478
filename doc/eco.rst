ECO 1: header fetch one cycle shorter
=====================================

Release 1.0 fills an engine's head register six cycles after dispatch picks the engine, so
``FRAME_READY`` can read false for ``6 + 2*(ENGINES - 1)`` cycles after a ``FRAME`` takes a
header. ECO 1 shortens the header fetch to five cycles, which brings the bound back to
``5 + 2*(ENGINES - 1)`` (11 cycles at 4 engines). The change is made on the routed database
of release 1.0 (run ``route_q``), and the release's RTL, scripts and constraints are left as
they are.

Cause of the extra cycle
------------------------

The header path runs from the pick through the header queue's two 512x32 SRAMs to the head
registers. Dispatch registers its pick (``fetch_valid_q``, ``fetch_engine_q``), and the
SRAM wrapper ``sram_2p_512x32`` then registers the read command a second time
(``read_q``, ``read_address_q``) ahead of the macro pins. The macro is therefore clocked two
edges after the pick. The wrapper's read pipeline (``read_q``, ``read_sampled_q``,
``read_capture_q``) captures the data two cycles after the macro's edge, as the multicycle
constraint on ``B_CLK`` allows, and the head register adds the last cycle.

.. list-table:: Header path, pick in cycle ``c``
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Release 1.0
     - ECO 1
   * - ``c``
     - pick, registered
     - pick, registered
   * - ``c + 1``
     - read issued into ``read_q`` and ``read_address_q``
     - read issued to the macro pins, ``read_q`` set, macro clocked at the end
   * - ``c + 2``
     - macro pins from the command registers, macro clocked at the end
     - read data at ``B_DOUT``, read port idle
   * - ``c + 3``
     - read data at ``B_DOUT``, ``read_sampled_q``
     - ``read_capture_q``, read data captured at the end
   * - ``c + 4``
     - ``read_capture_q``, read data captured at the end
     - ``read_valid`` and the fetch tag, head register written at the end
   * - ``c + 5``
     - ``read_valid`` and the fetch tag, head register written at the end
     - ``FRAME_READY`` true
   * - ``c + 6``
     - ``FRAME_READY`` true
     -

The second command register is the stage that costs the cycle. Its comment in the
descriptor queue holds that the read port would spend the issue cycle idle anyway, which is
true only when a read was issued in the cycle before.

Change
------

#. ``sram_2p_512x32`` drives ``B_MEN``, ``B_REN`` and ``B_ADDR`` from its read request and
   read address directly. ``read_q`` stays, for the idle cycle after a read and for the
   capture pipeline, which loses ``read_sampled_q``. The capture is still two cycles after
   the macro's edge, and the read port still idles in the cycle after a read, so the
   multicycle constraint on ``B_CLK`` and the assertion ``idle_after_read`` are unchanged.
#. The descriptor queue's fetch tag line starts from the pick (``fetch_choice``) in place of
   the registered pick, so that it stays aligned with the read data one cycle earlier. The
   decode of the tag into the head registers is unchanged.

The pick rule, the issue cycle and the rate of one fetch every two cycles are unchanged, and a
picked header is in the head register from cycle ``c + 5``. An engine whose ``FRAME`` takes its
header is eligible again one cycle earlier than in release 1.0, so the order of later picks can
differ from release 1.0's. With zero-word headers for engine 1 in cycles 0 and 4, for engine 0
in cycle 6 and for engine 3 in cycle 7, release 1.0 picks engine 3 in cycle 11 and engine 1 in
cycle 13, and ECO 1 picks them the other way round. The Interface specification's rule changes
from ``c + 6`` to ``c + 5``, its example after a core reset from ``t + 9``, ``t + 11`` and
``t + 13`` to ``t + 8``, ``t + 10`` and ``t + 12``, and the ``FRAME_READY`` bound from
``6 + 2*(ENGINES - 1)`` to ``5 + 2*(ENGINES - 1)``. The testbench's dispatch model and its bound
follow, and the dispatch run prints the widest gap as the figure ``frame_ready_gap_cycles``.

The assertion ``no_address_collision`` compares the write command register with the read request,
and ``header_space`` compares a store read with the store write of the cycle before, since a
write now reaches the macro one cycle after a read would.

Two other ways were rejected. Issuing the read in the cycle of the pick puts the pick logic,
whose inputs include ``header_take`` from every engine (5.73 ns arrival at the slow corner),
in front of the region counters' add and subtract chains, which already run from
``fetch_engine_q`` with 1.50 ns to spare. Loading the head registers from ``B_DOUT`` adds 256
loads to read data pins that carry 50 fF of their 64 fF limit and moves the multicycle
constraint onto the head registers.

Timing of the shortened path
----------------------------

The new paths run from ``fetch_engine_q`` and ``head_q`` through the existing address
multiplexer to ``B_ADDR`` of both halves, from ``fetch_valid_q`` and both ``read_q`` to
``B_MEN`` and ``B_REN``, and from the pick logic to ``fetch_tag_q[0]``. On the release layout at
the slow corner with the derate, the multiplexer path from ``fetch_engine_q`` to
``read_address_q`` has 5.13 ns of slack, and the pick logic reaches ``fetch_engine_q`` with
2.80 ns. The macro's setup is at most 0.85 ns (``B_MEN``) and negative for ``B_ADDR``, so setup
has ample room, although the high half's pins lie about 530 um from the multiplexer and need a
buffered route, as the release's did.

Hold binds. The macro's address hold is up to 1.38 ns at the slow corner and 0.64 ns at the fast
corner, and the release met it with delay cells behind ``read_address_q`` on 20 of the 22 read
pins. Those cells belong to the removed cones, and the multiplexer alone is shorter, so the ECO's
repair must add hold cells at these pins again.

Layout
------

The ECO is a scripted stage on the release's routed DEF (``flow/eco.tcl``):

#. The patched RTL is synthesized with the release's synthesis settings.
#. Both synthesized netlists are simulated on random values of every register, SRAM output and
   port (``scripts/eco_cones.py``). Each register or SRAM input whose value differs is listed.
   Its cone is cut from the database at its pin, and the new netlist's cone is copied in with new
   instance names. The cone's inputs join the nets of the registers, SRAMs and ports of the same
   names, and cells that the RTL instantiates by name, such as the reset bypass multiplexers, are
   read where they stand. An input port is read behind its port buffer.
#. Registers that the new netlist lacks are removed, and each scan chain is joined round them.
   Gates that no longer drive anything are removed, repeatedly, with the antenna diodes on their
   nets.
#. Fill is removed. Each new cell takes the nearest place in which it covers only decap cells,
   which are removed. Every release cell is held in place and at its size.
#. The nets whose pins changed lose their wires and are routed incrementally.
#. Setup, hold, slew and load are repaired on the extracted parasitics with the capacitance at
   each sign-off corner, as in the release's routed repair, and the changed nets are routed
   again. This repeats on fresh extraction until a round changes nothing or four have run.
#. Antennas are checked, and fill, the final DEF and the GDS follow.

The 20 removed flops (``read_address_q`` and ``read_sampled_q`` of both halves) leave their scan
chains and the ``clk_core`` tree. Chain 5 held 18 of them and chain 7 two, so the chains hold
1,395 to 1,414 flops after the ECO, against a spread of one flop in release 1.0. The shift time is
set by the longest chain, which the ECO does not lengthen, and balancing the chains again would
move seven chain ends and their port wires, so the chains are left as joined. The scan chain
definition is written again from the ECO layout.

Sign-off
--------

The ECO has its own sign-off configuration (``signoff/bse_eco1.toml``, name ``bse-eco1``), with the
release's locked limits and the same modes, ports, SRAMs and crossings as the release's. Its design
file is that of the patched copy of the tree, and its synthesized netlist the patched RTL's, so that
equivalence compares the ECO layout with the new RTL. Its ``[frozen]`` table starts at the release's
routed DEF and keeps the ports, pin shapes, pin order, outline, placement and clock tree. The cells
that the ECO removes, which include the 20 flops and so the clock tree's removed sinks, are listed
under ``except``; ``make eco-frozen`` writes that list from the ECO stage's report.

Its own goals:

==================================================  =============================================
Figure                                              Bound
==================================================  =============================================
``bench_max_frame_ready_gap_cycles``                at most ``5 + 2*(ENGINES - 1)`` = 11
``cells_added``, ``cells_removed``                  at most 1,125 each, 1% of the block's cells
``nets_rerouted``                                   at most 1,125, 1% of the block's nets
``cells_resized``, ``cells_moved``                  0, since every release cell is held
==================================================  =============================================

Release 1.1 (commit ``2f2689a``) was signed off so: its ``make signoff`` ran release 1.0's sign-off and
project checks, then built the ECO and ran its sign-off configuration ``signoff/bse_eco1.toml`` and the
project checks on the ECO layout (run ``signoff_1_1``).

After release 1.1
-----------------

From release 1.2 on, ECO 1 is part of the design. Its patch is applied to ``rtl/``, the testbench and
the Interface specification, and ``make signoff`` and continuous integration build the whole flow from
the tree. ``eco/eco1.patch``, this document and ``runs/eco1.rst`` remain as the record of release 1.1.
The ECO stage remains for a later ECO on release 1.2's routed DEF: ``make eco ECO=NAME`` applies
``eco/NAME.patch`` to a copy of the tree, and its sign-off configuration is ``signoff/bse_NAME.toml``.
The stage handles removed registers and stops with an error on an added one, and its two procedures
copied from the route script are as described under Layout. A change made on the metal masks alone
uses the stage of the ECO 2 document instead. The cone comparison's bad input still runs
in continuous integration.
