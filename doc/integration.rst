Integration notes
=================

``bse`` is a hard block of one level with four engines. Its die is 2601.12 um by
1734.18 um (4.511 mm2, a fixed outline since run ``route_o``), with its long edge to the south. The pin
formatter and the pattern memory controller abut its south edge, which carries the 64
lanes and the descriptor port. Clocks, resets, AXI4-Lite and scan enter from the north.
The ports and registers are defined in the Interface specification. These notes give the
pin placement and what the chip must provide.

Pin placement
-------------

The order and edge of each pin are set by the pin-order file (``flow/pin_order.csv``,
copied to the hand-off folder as ``bse_pin_order.csv``), which the flow reads when it
places the pins. Signal pins are on Metal2 at the die edge. The LEF built from the
routed block is the reference for their coordinates.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Position
     - Pins
   * - Lane 0 at the west end, then lanes 1 to 63
     - For each lane ``l``, ``lane_data[l]``, ``lane_enable[l]``, ``lane_vernier[2l]``,
       ``lane_vernier[2l+1]``, ``reply_high[l]`` and ``reply_low[l]``
   * - East end, beside the memory controller
     - Descriptor port with ``desc_valid``, ``desc_first``, ``desc_data[63:0]`` and
       ``desc_ready``, and ``desc_room[ENGINES-1:0]`` at the east end

At 4 engines the south edge carries 455 pins at a pitch of 5.28 um. Lane 0 starts
20.16 um from the south-west corner, and the descriptor port ends about 185 um short of
the south-east corner. The derivation is given in the Design plan, section Pin edges.

The north edge carries the clocks, resets, AXI4-Lite and scan pins (136 in all) at a
pitch of 4.8 um, ending 20 um from the north-east corner, where the AXI4-Lite slave
sits.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Scan shift
   * - ``clk_core``
     - 128 MHz (7.8125 ns)
     - 25 MHz from the tester
   * - ``clk_axi``
     - 64 MHz (15.625 ns), from the same source as ``clk_core``, rising on every second
       rising edge of ``clk_core`` and edge-aligned with it at the pins
     - the same 25 MHz clock as ``clk_core``, edge-aligned

The block relies on this phase. Its bridge between the two domains has no synchronizer,
and its transfers between them are timed as one core period. The constraints place the
rising edges of both clocks at the same time at their pins. A phase error between the two
pins is taken directly from the margin of those transfers, and a ``clk_axi`` that is not
derived from the source of ``clk_core`` is not supported. Which of the two ``clk_core``
edges coincides with a ``clk_axi`` edge is free, because the block tracks it.

The clock trees start at the pins. Their insertion delay, from the pin to the clock pins of
the registers and SRAMs, is given in the timing views without the derate. The figures of
the release 1.2 layout (run ``views_1_2``, flat timing of ``make compare-views``) are as follows.
The registers behind the clock gates are included.

.. list-table:: Insertion delay (run ``views_1_2``, without derate)
   :header-rows: 1

   * - Clock
     - Slow, shortest to longest
     - Typical
     - Fast
   * - ``clk_core``
     - 1.948 to 2.309 ns
     - 1.248 to 1.500 ns
     - 0.843 to 1.058 ns
   * - ``clk_axi``
     - 2.029 to 2.044 ns
     - 1.261 to 1.269 ns
     - 0.854 to 0.858 ns

Release 1.1's ``clk_core`` ran from 2.031 to 2.339 ns at the slow corner. The earliest registers of
release 1.2 are those of engine 3, and the latest are ungated (Layout flow, section Clock tree).

The ``clk_axi`` tree is balanced to the ``clk_core`` registers that it exchanges data
with, so the two pins must be driven edge-aligned, with no added skew between them.

Resets
------

Both resets are active low and may be driven asynchronously to the clocks. Inside the
block each is asserted and released synchronously through a two-stage synchronizer on its
own clock.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
   * - ``rst_axi_n``
     - 4 ``clk_axi`` cycles (8 ``clk_core`` cycles)

A power-up sequence applies both resets with both clocks running, holds them for at
least the times above, and releases them in either order. The internal reset of each
domain is released two edges of its clock after its pin rises (Interface specification,
section Clocks and resets). Each reset may be applied alone. The effect of each, and of both together, is given in
the Interface specification, section Clocks and resets. The handshake outputs
(``desc_ready``, ``desc_room`` and the AXI4-Lite readies and valids) are gated with the
synchronized reset of their domain, so no port accepts a transfer in the first cycle of a
reset. In scan shift (``test_mode`` = 1) the reset pins act on the registers directly
and must be held inactive by the tester while it shifts.

Descriptor source
-----------------

The pattern memory controller drives the descriptor port at ``clk_core``. A frame is one
header word followed by the payload words that the header counts. The source must keep
the following rules.

* A frame for engine ``e`` is started only while ``desc_room[e]`` is 1. A source that
  keeps this rule is not held by a full region, and a slow or silent engine does not
  stop traffic for the others.
* The words of a frame are sent in order, with no word of another frame between them.
  Idle cycles (``desc_valid`` low) between them are allowed.
* Each header is marked with ``desc_first`` = 1 and each payload word with
  ``desc_first`` = 0.
* ``desc_valid``, ``desc_first`` and ``desc_data`` stay stable until the word is taken.

``desc_ready`` can still fall briefly for a payload word while a bank's write buffer is
full, and for a header with ``words`` = 0 or the last payload word of a frame while four
finished frames wait for their payload words to reach their banks. When an engine is
stopped, the frame that it holds is released once its payload reads have returned, and its
``desc_room`` bit then reflects the freed words. Headers
still queued for a stopped engine wait for its restart. A frame cut by a core reset is
discarded up to the next header, so the source restarts with a header after the reset.
Framing errors are counted and do not hold the port. The header format and the error
cases are in the Interface specification, section Descriptor port.

Boundary timing
---------------

The external delays of each port group, which are the chip's share of the cycle, are
given in the Design plan, section Port budgets, with the input drive and output load that
the block's constraints assume. Each port is registered inside the block, and the chip
sees no path through it. The budgets count from the mean clock arrival at the port
registers: every port delay of the mode constraints names a register clock pin near that
mean as its reference (``-reference_pin``), so the chip must time the block with
propagated clocks, from the timing views or from the netlist and SPEF.

The block was signed off with the long-life derate below on every cell and net. The chip
must apply the same derate to the ``bse`` instance.

.. list-table:: Derate
   :header-rows: 1

   * - Side
     - Cells
     - Nets
   * - Late
     - 1.13
     - 1.05
   * - Early
     - 0.95
     - 0.95

The timing views contain the derate in their setup, hold, pulse width and period checks,
not in their clock-to-output arcs or clock latency. Applied by the chip, the late cell
derate therefore falls on the whole of each clock-to-output arc, the block's wires
included. ``make compare-views`` times each view as one cell and the flat routed block with
the same constraints, per mode and corner, and compares them at every port (Project checks,
section Timing views against the flat block). On the release 1.2 layout (run ``views_1_2``) every view of
both modes is within its tolerance, with these differences left.

.. list-table:: Views against the flat block (run ``views_1_2``, both modes)
   :header-rows: 1

   * - Figure
     - Largest difference (view less flat)
     - Reason
   * - Late clock-to-output
     - +0.051 ns slow, +0.045 ns typical, +0.039 ns fast (pessimistic)
     - the chip's late derate of 1.13 falls on the block's wires, which flat timing derates by 1.05
   * - Early clock-to-output
     - +0.006 ns
     - interpolation in the views' tables
   * - Setup at the inputs
     - -0.025 ns at ``desc_data[30]`` (pessimistic)
     - the input's wire is counted twice on the late side (section Hand-off views)
   * - Hold at the inputs
     - +0.041 ns slow at ``s_axi_wvalid``, +0.032 ns typical and +0.029 ns fast at
       ``desc_data[30]`` (pessimistic). No input reads early.
     - the early side lumps each input's wire at its pin (section Hand-off views)
   * - Clock latency
     - +0.005 ns
     - interpolation in the views' tables
   * - Setup at ``rst_core_n`` and ``rst_axi_n``
     - not compared
     - the pins are asynchronous and bounded by a maximum delay of one core period that
       ignores clock latency, which a setup arc cannot express. The chip bounds them in the
       same way

The shift views are within their tolerance at every corner and agree with the flat block in the same
way. At ``desc_ready`` and ``desc_room``, which ``rst_core_n`` reaches through gates in scan shift,
the late clock-to-output of the views is up to 0.041 ns pessimistic and the early one differs by
0.005 ns at most. Each edge of these outputs is compared on its own (Project checks, section Timing
views against the flat block).

Supply
------

The block has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins are vertical
TopMetal1 straps that run the height of the block, 4.0 um wide and repeated every 75.6 um
for each net. They feed the cell area's Metal1 rails directly. Metal5 straps run over the
SRAMs only and connect the macros' supply bars to TopMetal1. The block has no shape on
TopMetal2, which is left to the chip's grid.

The chip's horizontal TopMetal2 straps are expected to cross the block's TopMetal1 pins
at a pitch of 100 um for each net, the ``VDD`` straps at y = 25 um + k x 100 um and the
``VSS`` straps at y = 75 um + k x 100 um from the block's origin. The block's sign-off
feeds its grid at those crossing points and
nowhere else, and its static IR result (at most 2% per rail) holds for that feed. A chip
grid with a wider pitch needs the block's IR check repeated at the chip's crossing
points.

The block draws no shape on TopMetal2. The chip's TopMetal2 straps over it must keep the
kit's rule TM2.bR, at least 5 um between a TopMetal2 line 5 um wide or more and its
neighbour where they run side by side for more than 50 um. The block's own layout check
found no such pair inside the block.

What the chip provides
----------------------

* the TopMetal2 supply straps over the block at the crossing points above,
* metal fill and the density checks of every layer, which the block's DRC did not run,
* the clocks edge-aligned at the pins and the resets, as given above,
* the derate above on the ``bse`` instance,
* the scan pins and the values of ``scan_en`` and ``test_mode`` in each test mode.

Scan and test
-------------

The block has full scan in 8 chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted at
25 MHz on both clock pins. Each holds 1,567 flops, and the shift takes 1,567 cycles. The scan chain
definition in the hand-off folder (``bse_scan_chains.txt``) lists every chain's ports,
length and cells in shift order with their clocks, the lockup latch of chain 7 between its
116 ``clk_axi`` flops and the ``clk_core`` flops after them, and the values of ``scan_en``
and ``test_mode`` in shift. Its format is given in the Project checks, section Scan chain
definition. ``scan_en`` enables shift and opens all 19 clock
gates. In a capture cycle (``scan_en`` 0) each gate follows its functional enable, so a register
behind a shut gate keeps its value, as in functional operation. ``test_mode`` makes the reset pins act directly on the registers. In functional
operation both must be 0.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/flow/handoff``. Every view is
taken from one copy of the final DEF, so that a flow run in the meantime cannot mix two layouts.
A sanity step then fails the target when a view is missing or empty, when the abstract's pins or
size differ from the layout's, when a timing view is not at its corner's voltage, or when a mode's
constraints lack the long-life derate. The views are written from the last routed layout whether or
not it is signed off.

Release 1.2 swaps in for release 1.1 unchanged at the boundary. ``make compare-abstract`` holds the
abstract's size, every pin's shapes, the obstruction layers and the pin order file to those of release
1.1 and finds no difference (Project checks, section Abstract against release 1.1). The timing views,
the netlist and the parasitics are new, since the clock tree and the logic behind the ports changed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How built
   * - ``bse.gds``
     - Routed block with the cell and SRAM layouts merged
     - the flow's final GDS, streamed by KLayout from the final DEF
   * - ``bse.lef``
     - Abstract with the die as its size, every pin with its shapes and antenna areas, and an
       obstruction over the whole die on each layer that the block uses (Metal1 to TopMetal1)
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``bse.v``
     - Scan-inserted gate-level netlist of the final layout, without fill cells and supply
       connections
     - ``write_verilog``, with the fill and decap cells removed
   * - ``bse_slow_1p08V_125C.spef``, ``bse_typ_1p20V_25C.spef``, ``bse_fast_1p32V_m40C.spef``
     - Parasitics of the routed block at each corner
     - ``extract_parasitics`` in OpenROAD with the platform's rules, scaled for each corner as
       given in Project checks, section Parasitics
   * - ``bse_slow_1p08V_125C.lib``, ``bse_typ_1p20V_25C.lib``, ``bse_fast_1p32V_m40C.lib``
     - Timing model of the block in functional mode as one cell ``bse`` at each corner, with
       clock-to-output arcs, setup and hold at the inputs, clock tree latency, minimum pulse
       width and period
     - ``write_timing_model`` from the functional constraints and the corner's parasitics, with
       one corner loaded in each session
   * - ``bse_shift_slow_1p08V_125C.lib``, ``bse_shift_typ_1p20V_25C.lib``,
       ``bse_shift_fast_1p32V_m40C.lib``
     - Timing model of the block in scan shift, the same cell with the arcs of that mode
     - the same, from the scan shift constraints
   * - ``bse_func.sdc``, ``bse_shift.sdc``
     - Constraints of the functional and scan shift modes, each carrying the long-life derate
     - the block's mode constraints read on the routed layout at the slow corner and written
       back by ``write_sdc``
   * - ``bse_pin_order.csv``
     - Pin order and edges described above
     - a copy of ``flow/pin_order.csv``, which ``make pin-order`` writes for 4 engines
   * - ``bse_scan_chains.txt``
     - Scan chain definition, described above
     - ``scripts/scan_chains.tcl``, traced through the final DEF
   * - Clock trunk record (``doc/clock_trunk.rst``)
     - Trunk layers, widths and spacing, and the worst clock transition in each mode and corner
     - the project's trunk and clock transition checks, from the final layout

Each mode has its own timing views, and the chip times each of its modes with the views and
constraints of the same mode (``bse_CORNER.lib`` with ``bse_func.sdc``, ``bse_shift_CORNER.lib``
with ``bse_shift.sdc``). The views are written without the input driving cell of the block's
constraints, because a model counts that cell's delay into every arc, the clock pins' as well, and
the chip times its own drivers. Every clock-to-output arc is given twice, the late delay in a plain
timing group and the early delay in a group marked ``sdf_cond : "1'b1"``.

An input pin of a view carries the whole capacitance of its net as pin capacitance, which the
chip's driver charges as one lumped load, and the view's arcs start at the pin. Where the first cell
lies far up the net, a view written from the routed wire would count that wire's delay a second
time in its arcs, which makes the input look later than it is. The late side of the views keeps the
routed wire, which errs towards setup. The early side, which gives the hold checks, is written with
the net of every data input lumped at its pin, with no resistance. The far end of a wire never
switches before a lumped load of the same capacitance would, so hold in the views never reads
earlier than the routed block allows. The price is up to 47 ps of extra hold margin at the four
descriptor inputs whose buffers lie 577 um up their nets (section Boundary timing).

In scan shift ``test_mode`` takes the reset synchronizers out, so ``rst_core_n`` reaches
``desc_ready`` and ``desc_room`` through gates alone. The shift views give these paths as
combinational arcs from ``rst_core_n``.

The mode constraints are self-contained. Every port delay is written with a register clock pin
near the mean arrival of the routed clock tree as its reference (``-reference_pin``), as the
block's sign-off timed it.

Metal-only changes
------------------

The block carries 153 groups of spare cells for a fix after tape-out that changes only the metal
masks. A metal-only change may alter Metal1 to TopMetal2 and every via layer between them. The base
layers, which it must leave alone, are all others: the wells, Activ, GatPoly, the implants,
ThickGateOx, SalBlock, Cont and the SRAM macros' layers (Design plan, section Spare cells).

Every spare instance is named ``spare_<group>_<role>``, so that ``get_cells spare_*`` or a search of the
DEF finds them, and each group's tie nets are ``spare_<group>_high`` and ``spare_<group>_low``. A group
holds one each of ``sg13g2_dfrbp_1``, ``sg13g2_a22oi_1``, ``sg13g2_mux2_1``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_inv_2`` and ``sg13g2_buf_4``, with an ``sg13g2_tiehi`` and an
``sg13g2_tielo``. Every register of the block lies within 300 um of a complete group. The spare register
is in no scan chain, so a fix that uses it leaves that register unscanned.

A change is made on the final database of a release by ``make eco ECO=NAME``, with the patched RTL
in ``eco/NAME.patch`` and the endpoints that it must change in ``eco/NAME.endpoints`` (ECO 2 document,
section Metal-only stage):

#. The patch is synthesized and compared with the release's netlist. Nets that the solver proves equal
   to nets of the release layout are read from it, and the rest is synthesized onto the spare roles.
#. Each gate takes the nearest free spare of its role, or of a role that stands in for it, whose output
   no other net's wiring covers. Long runs take spare buffers, sooner behind the weaker NOR2 and AOI22
   spares, and release nets with little slack are read through one. Each used input leaves its tie net and
   every unused input stays tied. A spare register joins a leaf net of its clock with room under the
   fanout limit, and keeps its reset tied high where the RTL's reset is synchronous.
#. The nets whose pins changed, and both tie nets of each group used, are routed again on Metal2 to
   Metal5 while every other net is held as it is, and the stage checks that no other net's wiring
   changed.
#. The GDS is written and compared with the release's on the base layers
   (``make compare-base-layers BASE_GDS_A=<release GDS> BASE_GDS_B=<new GDS>``), which must find no
   difference. Sign-off, the project's checks and the views are then run on the changed layout, with the
   spare cell check and the scan chain check told which spares are used.

ECO 2 made release 1.4 this way on release 1.3's layout (run ``eco2_a11``, commit ``fae2a12``), with
113 spares in 48 of its 138 groups. A spare register is only of use within about 100 um of the buffer
of a clock leaf with room under the fanout limit, where the leaf's clock transition stays under
sign-off's limit. Release 1.5 is a new layout, whose 150 groups are all unused. The metal-only stage
has not been run on it.

Known limits
------------

* In test mode the port handshakes follow the synchronized resets, so the ports' reset rules
  hold in functional operation only.
* The block's DRC treats the SRAMs as black boxes and checks no density.
* The timing views ask up to 41 ps more hold at the inputs than the routed block needs, because
  their early side lumps each input's wire at its pin (section Hand-off views).
* The power of release 1.2 (Design plan, section Power and clock gating) holds for the workload's
  activity. A configuration that writes registers in every cycle, or keeps capture on, opens the gates
  more often and draws more, up to release 1.1's power with every gate open.
