Layout flow
===========

The bus stimulus engine ``bse`` is laid out flat, as one level, on IHP SG13G2. The flow synthesizes the
RTL listed in ``design.json``, sets the fixed outline, places the 10 SRAMs in rows around
one tier of four engines, places the pins from the committed pin-order file, swaps every flop for its
scan twin, builds the power grid, places the cells, builds the clock trees, routes, fills the rows and
streams the layout to GDS. Each stage writes a DEF that the next stage reads, so a stage can be run again
from the one before. The tools that run each stage are named in ``tools/README.rst``.

Views
-----

Layout and sign-off read the same views. The technology LEF, the cell LEF, the cell Liberty and the
wire values are those of the open flow's IHP platform, and each SRAM takes the platform's view where
there is one and the kit's otherwise. The kit's own technology LEF names the TopVia1 generate rule
differently, and a grid built with it can't be read back by sign-off. Placement is timed at the slow
corner (1.08 V, 125 C) with the long-life derate of the constraints. From the clock tree on, the fast
corner (1.32 V, -40 C, with the SRAMs' -55 C views) is loaded beside it for hold.

The platform's single-port SRAM Liberty gives the data outputs a max_capacitance of 6.4e-14 in a file
counted in picofarads, 64 fF written in farads, which no load meets. The flow reads run-time copies in
``build/flow/views`` with 0.064 pF, the kit's figure, so that the repairs keep the read data nets under
it. Both mode constraints set the same limit on these pins. The functional constraints hold ``scan_en`` and ``test_mode`` at 0, and the
timer leaves a constant net out of every repair. The flow frees both from case analysis after reading
the constraints, so that their nets get buffer trees within the slew and fanout limits and the scan
chains get hold repair. Neither has an input delay, so no path is timed from them.

Outline
-------

The die and core are fixed figures of ``flow/settings.tcl``. They were derived once from the netlist of
the frozen RTL (Design plan, section Floorplan): the cell area, counted with the scan twin of every flop,
plus the SRAM area, divided by the starting utilization of 62%, on a core 1.5 times as wide as it is high
with the long edge south, in whole sites (0.48 um) and rows (3.78 um). The die adds 40.32 um at the
sides, so that wires can pass the ends of the macro rows outside the core, and as much at the bottom and
top as keeps the die at 1.5:1. The block has no power ring, because the chip's TopMetal2 straps land on
the block's TopMetal1 straps.

The floorplan stage counts the netlist in the fixed core and writes the figures to
``floorplan_outline.txt``. It stops when cells and SRAMs fill more of the core than the placement
density of 72%, since the placer can then no longer spread them. The floorplan check holds the figure to
the starting utilization of 62% within one point.

=====================  =====================================
Figure (run route_o)   Value
=====================  =====================================
Cell area              1,439,912 um2 (scan twins included)
SRAM area              1,185,110 um2 (10 macros)
Core                   2520.48 x 1678.32 um, 4.230 mm2
Die                    2601.12 x 1734.18 um, 4.511 mm2
Utilization            62.05% of the core
=====================  =====================================

Macro rows
----------

The SRAMs are never rotated, so their Metal2 signal pins lie along a horizontal edge and their Metal4
supply bars stay upright under the horizontal Metal5 straps. Macros are found by master name and by the
generate index in their instance name (``gen_engine[e]``, ``gen_bank[b]``, ``u_store_low`` and
``u_store_high``). The floorplan stage stops if a macro has no place in the plan, as it does above four
engines.

The rows follow the data flow. The lane outputs, the reply inputs and the descriptor port leave the
south edge, so the south band holds their port registers, both crossbars and, at its east end, the
descriptor port steering. Each sequencer reads its own microcode SRAM in a one-cycle loop, so the
microcode row faces the engine tier from below with one SRAM under each engine. Every engine reads every
payload bank, because the words are interleaved over the four banks. Row A therefore faces the engine
tier from above with banks 0 and 1, and row B stands back to back with it, so that banks 2 and 3 are one
row further away rather than across a second tier. The header queue sits at the east end of both payload
rows, nearest the descriptor steering. The AXI4-Lite slave sits in the north band under its pins at the
north-east corner, while the register file stays in the engine tier beside the engines that its
configuration registers drive, so the bridge between them crosses the payload rows. The rows of the last
run are given below in die coordinates (um).

==================  =======================  ===============================================  ======  =========
Rows (y)            x of the macros          Contents                                         Orient  Pins face
==================  =======================  ===============================================  ======  =========
26.5 to 245.7                                south band                                       
245.7 to 364.5      40.3, 678.2, 1315.7,     microcode SRAMs of engines 0 to 3                MX      north
                    1965.6
384.5 to 1058.9                              engine tier, engines 0 to 3 from west to east
1078.9 to 1298.7    40.3, 924.0, 1876.3      payload banks 0 and 1, queue SRAM low (east)     R0      south
1318.7 to 1538.5    40.3, 924.0, 1876.3      payload banks 2 and 3, queue SRAM high (east)    MX      north
1558.5 to 1708.6                             north band: AXI4-Lite slave, queue logic,
                                             port registers of banks 2 and 3
==================  =======================  ===============================================  ======  =========

The south band takes 13% of the core height, sized for the 0.30 mm2 of cells that the placement puts
there at about 60% density, and the north band 10%. The engine tier gets the rest, 674 um, which the
cells of the engines, their configuration registers and the payload store fill to about 63%. The payload
banks (191.34 um high) and the taller queue SRAMs (219.77 um) are aligned on the edge where the two
payload rows meet.

Halos and channels
------------------

Rows are cut 10 um beside each macro and 20 um above and below it, and no cell stands in that halo. The
two payload rows are 20 um apart, back to back, with no cells between them. Each row of macros is flush
with the core edges, and the die margin carries the wires past its ends. Its spare width goes to the
channels between the macros, each at least 40 um wide.

The four microcode SRAMs fill 95% of the core width, so every wire between the south band and the
engine tier passes three channels or the die margins. Global routing counted about 660 such wires in
the first placement, against about 410 tracks. Besides the wider die margin, three changes bring the
demand under the capacity.

* Row pieces shorter than 60 um, which are those left in the channels, are removed. The channels then
  hold no rails, whose via stacks to TopMetal1 would block their Metal2 and Metal4 tracks.
* The 64 select registers of the reply crossbar are held at the mouths of the microcode channels during
  global placement, each engine's at the channel nearest its SRAM. The mux trees of the crossbar then
  stay in the south band, and 64 select outputs cross the row in place of 128 reply bits.
* The east channel of each row, which carries the descriptor port's wires and the header queue's, takes
  a larger share of the spare width.

==============  =====================  =========================
Row             Channel weights        Channels (last run)
==============  =====================  =========================
Microcode       1.0, 1.0, 1.3          41.44, 40.96, 53.44 um
Payload A, B    1.0, 1.7               99.20, 167.84 um
==============  =====================  =========================

The payload channels are wide enough to keep rows of their own, which take buffers of the nets that
cross the payload rows.

Pins
----

``flow/pin_order.csv`` gives each pin its edge and its place along it, from west to east, and is written
by ``scripts/pin_order.tcl`` for the chosen ``ENGINES``. All pins are on Metal2.

===========  ======  ==================================================================================
Edge         Pins    Order from west to east
===========  ======  ==================================================================================
south        455     for each lane from 0: ``lane_data``, ``lane_enable``, both ``lane_vernier`` bits,
                     ``reply_high``, ``reply_low``; then ``desc_valid``, ``desc_first``, ``desc_data``,
                     ``desc_ready``, ``desc_room``
north        136     ``scan_in`` and ``scan_out`` pairs, ``scan_en``, ``test_mode``, the AXI4-Lite read
                     and write channels, ``rst_axi_n``, ``rst_core_n``, ``clk_axi``, ``clk_core``
===========  ======  ==================================================================================

The south pins are spread evenly over the edge, 20 um from each corner, at a pitch of whole Metal2
tracks (5.28 um in the last run, 31.68 um per lane). The north pins stand 4.8 um apart and end 20 um from
the north-east corner, with ``clk_core`` nearest to it.

Power grid
----------

======================  =========  ========  ========  ===============================================
Shapes                  Layer      Width     Pitch     Connects
======================  =========  ========  ========  ===============================================
Rails                   Metal1     0.44 um   3.78 um   cell supply pins, to TopMetal1 by via stacks
SRAM straps             Metal5     2.0 um    30.24 um  SRAM VDD!, VDDARRAY! and VSS! bars, to TopMetal1
Block supply pins       TopMetal1  4.0 um    75.6 um   Metal1 rails and Metal5 straps
======================  =========  ========  ========  ===============================================

The pitch is that of one net, and the VSS straps lie half a pitch from the VDD straps. Most VDD! bars
of the single-port SRAMs reach only 38.83 um in from the pin edge (47.05 um on the two-port SRAM), and
VDDARRAY! takes the rest of the height. A strap of 2 um lies fully on such a bar wherever it starts if
the pitch is under 38.83 - 2 = 36.83 um, so the 30.24 um pitch (8 rows) lands at least one VDD strap on
every short bar, in R0 and in MX. The cell area has no Metal5 straps, because they would run parallel
to the Metal1 rails with no via between them. Nothing is drawn on TopMetal2.

Scan
----

Every flop of the netlist is replaced by its scan twin before the outline is computed
(``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1`` by ``sg13g2_sdfrbp_1``), keeping its name,
with the scan enable on ``scan_en``. After global placement the flops are stitched into 8 chains along
a serpentine of 60 um bands over the die, cut so that the chains differ by one flop at most. The
``clk_axi`` flops lead the last chain, and a lockup latch (``sg13g2_dllrq_1``, open while ``clk_axi`` is
low, reset tied high) passes their last bit to the first ``clk_core`` flop. No chain ends on the first
stage of a reset synchronizer. Each ``scan_out`` port leaves its tie cell for the last flop of its chain.
``scan_en`` reaches the 11,367 scan enables (flops and clock gates) through a buffer tree that the
placement repair builds, with a fanout of 8 at most.

Placement
---------

Global placement is timing and routability driven at a target density of 0.72, with the reply crossbar's
select registers held at the microcode channels as described above. The registers of the AXI4-Lite slave
are held in the north band under the AXI4-Lite pins, because left free two thirds of them followed the
register file into the engine tier and the bus crossed the payload rows at the width of the ports. The netlist has one tie cell of
each value for all tied pins, and global placement buffers their nets into trees across the die. After
global placement each pin on such a tree gets a tie cell of its own, placed beside it, and the trees are
taken out (13,359 pins in the last run). After the scan chains are stitched, every port gets a buffer,
which each later stage sets dont_touch, because sign-off wants a buffer at each port and timing repair
takes out buffers in a path's way. Both changes are made after global placement on purpose: made before
it, they change the placement, and its global route overflowed. The spare cell groups go in next, each
fixed on a row piece at its grid point (Design plan, section Spare cells), so that the legalization
that follows moves the logic out of their way and no group is spread over several rows. The design rules are repaired, the
cells are legalized, and the rules are repaired and the cells legalized once more, because legalizing
breaks a few slew limits again. Every repair of slew and load keeps a fifth of each limit in hand, because the routed
wires of nets that cross the macro rows come out longer than their estimates. Setup is then repaired on
ideal clocks and the cells are legalized a last time. Hold is left to the stages after the clock tree.

The floorplan's 62% counts the SRAMs, and the cells alone, decap and fill aside, cover 57.7% of the row
area after global placement (1.591 of 2.757 mm2 in run ``route_q``). The global placer spreads them only
as far as its target density requires, so they stay packed near it, at a median of 0.73 in the 21.6 um
bins that hold cells, and 16% of the row area is left in bins under 10% utilization. The wirelength
keeps the cells together, and the free rows gather at the ends of the engine tier, where half or more of
the rows within 260 um of the core edges are free, and at the ends of the south and north bands. They
end up almost wholly as fill cells (96% in ``route_q``). In the layout picture the registers of each
unit form rings around black areas, which are not free rows but the unit's combinational logic, drawn
black because synthesis names those cells without their unit. In ``route_q`` those areas hold 63% logic
cells, 16% decap and 20% fill.

Clock tree
----------

The tree builder builds both trees with ``sg13g2_buf_16`` at the root, buffers of sizes 2 to 16 below,
clusters of 8 sinks at most (the kit's fanout limit binds clock pins too) and at most 60 um across, a
skew bound of 0.15 ns and no useful skew. It aims at a clock slew of 0.30 ns, under the specification's
0.4 ns, because the routed upper levels come out slower than their estimate at the slow corner. A sink
more than 80 um from its leaf buffer then moves to the nearest leaf of its tree with room
(``cts_far_sinks.txt``). Each clock gate gets a buffer of its own beside it, its feed, so that its clock runs to the gate on trunk
nets alone. A root-driven gate's feed (the four engine gates and the configuration, payload buffer and
payload hold gates) is driven from the input of the buffer that the builder chose for it. Where that
buffer is more than 300 um away, the feed gets a copy of it of its own, at least ``sg13g2_buf_8``, driven
from its input and placed mirrored on its left, so each long run to a gate carries one load and the two
cells' input pins meet. The place is taken against the cells fixed at that point where they then stand,
and where the repair after the tree makes one fixed clock cell run into the fixed cell beside it, both
are left to the legalizer (``clock_gate_source_0`` and ``clkbuf_3_1__f_clk_core`` in run ``lanes_k1``). In release 1.2 the four engine feeds shared one net of 2,177 um and the input of
engine 0's feed reached 0.364 ns at the slow corner. The twelve gates inside the engines take their feed
from the output of the root buffer of their engine's tree, through an ``sg13g2_buf_16`` half way along
where the feed is more than 600 um from it.

The builder takes each gate's clock pin as one sink and builds the tree below the gate apart, so the
registers behind a gate can end before or after the ungated ones. After the tree, ``sg13g2_buf_4``
buffers (about 0.12 ns each at the slow corner) go between each gate and its feed until its own
registers' mean latency on placement parasitics is within half a buffer of the ungated registers'
mean, first for the root-driven gates and then for the gates below them (``cts_branches.txt``).

The feed and chain of each gate are then fixed beside it, two ``sg13g2_fill_8`` cells in the row above
or below it keep room for the clock balance, and each engine gate's root buffer is fixed over the gate's
output pin, before the cells are legalized again. Legalized alone, such a cell ended 10 to 15 um from
its gate, and the router joined the two on Metal2 or Metal3, beyond a pin's reach.

After the detailed route the layout check's extraction (``scripts/extract_layout.tcl``) writes the
parasitics of ``5_2_detail.def``, and the clock balance stage reads every group's latency range at the
slow corner from them, without derates, and the setup slack of the paths that each group launches,
under the derate. It sets each chain so that its group's range is centred on the ungated registers'
range, unless that would take more than the slack less 0.03 ns, which the repair on the routed wires
recovers (``5_3_balance.txt``). The ungated tree itself comes out of the route wider than the tree
builder's estimate (0.42 ns against 0.21 ns in run ``lanes_m1``), so an ungated branch whose registers
all lie more than 0.30 ns below the latest ungated register gets a chain at the input of its highest
buffer whose registers then stay within that window, and the gated groups are then centred on the
window. The ``clk_axi`` tree, which the clock tree stage aligns with the bridge registers on placement
estimates, came out 0.2 ns ahead of the ``clk_core`` registers after the route (run ``lanes_n1``), and
gets a chain at its root that centres it in the same way. A chain of up to three cells is chosen from ``sg13g2_buf_1``,
``sg13g2_buf_2`` and ``sg13g2_buf_4``, with their delays in place at the slow corner. A new cell takes the place of an old chain cell, of one of the fill cells
left for it, or of a decap cell within 4 um of its gate, so no other cell moves, and a removed cell
leaves fill cells behind. Only the chains' nets are routed again, those before the gates with the
``clock_trunk`` rule. A
second pass on the result, with its own extraction, corrects the delays that the first estimated
(``5_4_balance.txt``).

The ``clk_core`` trunk is every net from the ``clk_core`` pin down to a root-driven clock gate, with the
branches that leave it for the ungated regions, and from release 1.3 every net from an engine gate down
to the feeds of the three gates below it.
These nets take the rule ``clock_trunk``, 0.40 um wide and 0.42 um apart on Metal4 and Metal5, twice the
least width and spacing. Clock nets that reach no register are routed on Metal4 and Metal5. Where no
Metal4 track is free above a cell's pin, the detailed router reaches the pin with a short piece of Metal2
or Metal3 or a tapered end at the least width (36 pieces within 5 um of a pin in the last run). Where the
pins of a trunk net lie close together, as those of the clock gates of engines 1 and 2 and their buffer
do, the router joins them on Metal2 and Metal3. The net into each gate's clock pin, from the cell beside
the gate, keeps the default rule, so that its via stack does not push the trunk's at the neighbouring
input pin aside.

The detailed router can still reach a trunk buffer's input pin along Metal3 from a Metal4 wire some
microns away, since the rule holds only Metal4 and Metal5, and did so for 12.75 um beside the input pin
of ``clkbuf_1_0_0_clk_core`` (run ``lanes_f3``). The route stage and each clock balance pass therefore
end with a trunk repair (``flow/trunk_repair.tcl``). Every trunk piece off Metal4 and Metal5 or under
the rule's width beyond 5 um of its pins is taken out of its net's wire, with the vias inside it that
join its layer beyond that reach, and the router joins what is left again, held to Metal4 and Metal5
but for the ways into the pins (``route_trunk_repair.txt``, ``5_3_balance_trunk_repair.txt``). A narrow
piece that lies wholly inside its net's own via landing is left, as the trunk check counts it. Routed
again whole, the two faulty nets of ``lanes_f3`` went down to Metal2 and Metal3 for 385 um in all (run
``trunk_p3``). The repair runs up to four rounds.

A narrow Metal4 or Metal5 piece that comes back in the round after it was taken out is a jog: the wide
wire changes track there because another net holds the straight track, and the router squeezes the
change of track at the default width. In release 1.9 such a jog of ``clock_gate_trunk_0`` lay 0.26 um
from the pad of a grid via stack on the row's rail, because ``net13587`` held the trunk's Metal5 track
for 8 um east of the pad. From the second round on, such a jog is taken out with the shorter wide wire
along the layer's direction that meets it, the wide stubs across, and every other net's wire on that
layer within a trunk width and spacing (0.82 um) of the jog's two tracks along that wire. The trunk
then runs straight and ``net13587`` moves to the free track (run ``trunk_a1``).

The stages after the detailed route write the trunk's wires FIXED (``write_def_fixed_trunk`` in
``flow/read.tcl``), since the router reroutes existing nets around the nets that it routes again, and
had moved a trunk net whose pins had not changed onto Metal3 for 15 um. The final stage lists every
trunk piece off Metal4 and Metal5 or under the rule's width beyond 5 um of its pins in
``route_trunk.txt``, for the layout's own check to judge.

``clk_axi`` has its own small tree in the north-east corner, which ends far earlier than the ``clk_core``
tree. Buffers (``sg13g2_buf_4``) are added after the ``clk_axi`` pin until the mean latency of the
``clk_axi`` registers at the bridge meets that of the ``clk_core`` registers they exchange data with, to
half a buffer's delay. The last run took 10 buffers, for 1.653 ns against 1.648 ns (early derate).

After the tree the SDC is read again with propagated clocks. Setup is repaired at the slow corner, and
hold at the slow and fast corners with 0.15 ns in hand. Hold into the SRAMs' data inputs, whose hold time
is 0.37 ns at the fast corner, binds, and 0.10 ns in hand left it 5 ps short at sign-off.

Routing
-------

Signals are routed on Metal2 to Metal5, within the specification's Metal1 to Metal5, and Metal1 is left
to the cells' pins and rails. Global routing leaves 30% of Metal2 and Metal3 and 15% of Metal4 and Metal5
unused in its capacity for the detailed router. After global routing, the design rules, setup and hold
are repaired again on the routed estimates, and the changed nets are routed again. Antenna violations
are repaired with ``sg13g2_antennanp`` diodes, keeping 30% below the allowed ratios, before the detailed
route, and the detailed router cures what is left. The detailed router takes a few nets far round the
ends of the macro rows, longer than their global routes.

Decap cells are placed after the antenna repair and before the detailed route, so that the router keeps
its wires clear of their Metal1. Placed beside routed wires they broke the kit's rule M1.b. Every gap in
the rows is first filled with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` cells. They are kept in order,
those within 10 um of a clock driver first and then those in the 50 um bins with the most registers,
until they reach 1,000 pF, and the rest are taken out again (``flow/decap.tcl``; Design plan, section
Power grid).

After the detailed route the wires are extracted with the platform's rules, which are nominal. Sign-off
extracts with the same rules and reads the capacitance 12% over nominal at the slow corner and 12% under
at the fast one, so the flow reads a copy of the nominal parasitics for each corner with that
capacitance. Slew, load, setup and hold are repaired once more on them, with 0.10 ns of setup and
0.05 ns of hold in hand, slew and load are repaired once more after the hold repair, and the nets whose
cells changed or moved are routed again (187 nets in run ``route_q``). The new routes of the repaired
nets can run long again, so where the extracted wires still break a slew or load limit a second round
repairs slew and load and then hold, since its buffers can speed a path that the first round padded
(an SRAM data pin at -0.200 ns in run ``lanes_k4``), and routes the changed nets again. The margins cover the largest
difference that was left between the flow's timer and sign-off's, 0.078 ns of setup at the endpoints
within 0.5 ns of failing and 0.039 ns of hold (run ``route_q``, ``make correlation``). The flow takes
each cut's resistance from the technology LEF (20 ohm for Via1 to Via4), which the platform's RC
settings would otherwise set to a tenth of it. The final stage then makes the fixes that a sign-off run
asked for, each listed with its reason in the settings: clock sinks that get a buffer of their own
beside them, and nets that are routed again whole. The rows are then filled with fill cells. The final DEF is written before the parasitics are extracted for
the last timing report, which reads them at each corner in the same way.

The layout is streamed by KLayout from the final DEF with the technology's layer map, the cells' GDS
and each SRAM's GDS. The map puts each pin on its layer's drawing and pin datatypes (``Metal2`` 10/0
and 10/2) with its name on datatype 25, so no pin shape needs copying before the kit's DRC. A small
picture of the final layout is written to ``runs/bse_layout.png``, with the registers and SRAMs coloured
by unit, the decap and fill cells grey and the ``clk_core`` trunk white.

Stages
------

``Makefile.flow`` holds the targets. Results go to ``build/flow/results``, reports to
``build/flow/reports`` and logs to ``build/flow/logs``.

===================  ====================================================  ==========================================
Target               Reads                                                 Writes
===================  ====================================================  ==========================================
``synth``            ``design.json``, the RTL, ``bse_func.sdc``            ``1_synth.v``, cell and timing reports
``floorplan``        ``1_synth.v``, ``pin_order.csv``                      ``2_1_floorplan.def``, ``2_2_pdn.def``
``place``            ``2_2_pdn.def``                                       ``3_1_global.def``, ``3_place.def``
``cts``              ``3_place.def``                                       ``4_cts.def``
``route``            ``4_cts.def``                                         ``5_1_global.def``, ``5_2_detail.def``,
                                                                           ``5_3_balance.def``, ``5_4_balance.def``,
                                                                           ``5_route.spef``,
                                                                           ``5_route.def``, ``6_final.def``,
                                                                           ``6_final.spef``
``gds``              ``6_final.def``, the cells' and SRAMs' GDS            ``6_final.gds``
``image``            ``6_final.def``                                       ``runs/bse_layout.png``
``check-floorplan``  ``2_1_floorplan.def``, ``3_place.def``, the settings  ``check_floorplan.txt``
``early``            ``3_place.def``, ``signoff/bse.toml``                 ``build/flow/early``
===================  ====================================================  ==========================================

The route target runs three scripts in turn: ``flow/route.tcl`` (global route, repair, antennas, decap
and detailed route), ``flow/clock_balance.tcl`` twice (the clock chains on the routed wires) and
``flow/final.tcl`` (repair on the extracted wires, fill and the last reports). ``ENGINES`` (4) and
``THREADS`` (8) can be given on the make command line.

ECO stage
---------

A functional change to the released block is made on its routed DEF, not by a new place and
route (ECO 1 document). ``Makefile.eco`` holds the targets, and ``ECO`` names the change
(``eco1``). Results go to ``build/eco1/flow``.

===================  ====================================================  ==========================================
Target               Reads                                                 Writes
===================  ====================================================  ==========================================
``eco-tree``         ``eco/eco1.patch``, ``rtl``, ``tb``, ``doc``          ``build/eco1/tree``, ``build/eco1/design.json``
``eco``              the release's ``1_synth.v`` and ``6_final.def``, the  ``1_synth.v``, ``eco_edits.tcl``,
                     patched RTL                                           ``5_1_global.def``, ``6_final.def``,
                                                                           ``6_final.spef``, ``6_final.gds``
``eco-frozen``       ``reports/eco_removed.txt``                           ``signoff/bse_eco1_frozen.toml``
``eco-checks``       the ECO layout                                        ``build/eco1/checks``, the scan chain
                                                                           definition, ``doc/clock_trunk.rst``
``eco-views``        the ECO layout                                        ``build/eco1/flow/handoff``
``eco-equiv``        the ECO layout, the patched RTL                       ``build/equiv/eco1``
===================  ====================================================  ==========================================

``scripts/eco_cones.py`` simulates the release's and the patched netlist on 1,024 random values
of every register, SRAM output and port, and lists each register, clock gate or SRAM input and each
output port whose values differ. Every other endpoint whose two cones are built differently is proved
equal by the SMT solver z3, and an endpoint that the solver does not decide counts as changed, since
random values rarely reach a change behind a wide decode. The stage ``flow/eco.tcl``, which places new
cells, then:

#. cuts each listed input from its old cone and builds the new netlist's cone beside it, reading
   registers, SRAMs, named cells and port buffers of the release,
#. removes the registers that the patch removes, joins their scan chains round them, and sweeps
   the gates and antenna diodes that drive nothing,
#. removes fill and places each new cell where it covers only decap cells, which are removed,
   with every release cell held in place and at its size,
#. routes the changed nets incrementally, then repairs on fresh extraction with the sign-off
   corners' capacitance and routes again, in up to four rounds,
#. checks antennas, fills, and writes ``6_final.def`` with its extraction and reports
   (``eco.txt``, ``eco_wns.txt``, ``eco_paths.txt``, ``eco_limits.txt``).

The stage stops with an error if a release cell moves, if a removed register is still read, if a
new cell finds no room within 240 rows, or if the patch adds a register. ``make eco-cones-bad`` shows
that the cone comparison finds one AND gate changed to an OR gate in front of one register, and
nothing else.

A change listed in ``METAL_ECOS`` (``eco2``) is made on the metal masks alone instead, by the stage of
the ECO 2 document, section Metal-only stage. Its targets write, in ``build/eco2/flow``:
``release.v`` and ``release_slack.tsv`` (the release layout's netlist and its setup slack and arrival at
each cell output), ``patch.v`` and ``cuts.tsv`` (the logic to add and the release nets it reads),
``mapped.v`` and ``gates.tsv`` (the patch on spare roles), ``blocked_spares.txt``, then in ``results``
``6_1_patched.def`` with ``eco_spares.tsv`` and ``eco_nets.txt``, ``6_2_scratch.def`` (every other net held
as special wiring), ``6_3_routed.def``, and ``6_final.def`` with the changed nets' wiring spliced in.
``reports/eco_touched.txt`` must list no net that the router moved. ``make eco2`` and the other
``eco2-*`` targets run it at four threads, the count at which its routing was made.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds the layout and the flow's settings to the floorplan and scan
targets, and fails if any of them is missed or if an input is missing. A missed item that
``signoff/pending`` lists under ``floorplan_`` and its name is reported as open instead, and a listed
item that passes fails, so that the list stays true. ``make check-floorplan-unlisted`` runs the check on
the same layout without the list and fails unless every listed item fails there. ``make -f Makefile.flow
check-floorplan-bad`` runs it on the layout in ``tests/cases/floorplan_bad``, which breaks each target
once, and fails unless the check fails on every one of them.

==================  ============================================================================
Item                Passes when
==================  ============================================================================
utilization         cells and SRAMs fill 62% of the core at the floorplan, within one point
outline             the die is 1.5:1 within 0.01, with the long edge south
macro_orientation   every SRAM is placed, R0 or MX, inside the core
macro_channels      macros side by side are at least 40 um apart, macros above each other 20 um
keep_outs           no cell lies within 10 um (x) or 20 um (y) of a macro
pins                every port but the supplies has its edge and place of the pin-order file
routing_layers      the signal and clock layers of the settings, and all routed signal wires,
                    lie within Metal1 to Metal5
no_top_metal2       no wire, via or pin is on TopMetal2
scan_flops          no plain flop is left, the scan flops are as many as the netlist's flops,
                    and each scan enable is driven from ``scan_en`` through buffers
scan_chains         each ``scan_in[k]`` reaches ``scan_out[k]`` through one chain without
                    inversion, the chains hold every scan flop, differ by one flop at most and
                    end on no first synchronizer stage
==================  ============================================================================
