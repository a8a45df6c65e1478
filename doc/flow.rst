Layout flow
===========

The bus stimulus engine ``bse`` is laid out flat, as one level, on IHP SG13G2. The flow synthesizes the
RTL listed in ``design.json``, derives the outline from the netlist, places the 14 SRAMs in rows that
face the engine tiers, places the pins from the committed pin-order file, swaps every flop for its scan
twin, builds the power grid and places the cells. Each stage writes a DEF that the next stage reads, so
a stage can be run again from the one before. The tools that run each stage are named in
``tools/README.rst``.

Views
-----

Layout and sign-off read the same views. The technology LEF, the cell LEF, the cell Liberty and the
wire values are those of the open flow's IHP platform, and each SRAM takes the platform's view where
there is one and the kit's otherwise. The kit's own technology LEF names the TopVia1 generate rule
differently, and a grid built with it can't be read back by sign-off. Timing in the flow is at the slow
corner (1.08 V, 125 C) with the long-life derate of the constraints.

Outline
-------

The core area is the cell area of the synthesized netlist, counted with the scan twin of every flop,
plus the SRAM area, divided by the starting utilization of 62%. The core is 1.5 times as wide as it is
high, with the long edge south. Its width is rounded up to whole sites (0.48 um) and its height to whole
rows (3.78 um). The die adds 10.08 um at the sides and 11.34 um (three rows) at the bottom and top for
the pins. The block has no power ring, because the chip's TopMetal2 straps land on the block's TopMetal1
straps.

At ``ENGINES`` = 8 and the RTL of the last run the figures are as follows.

=====================  =====================================
Figure                 Value
=====================  =====================================
Cell area              2,582,412 um2 (scan twins included)
SRAM area              1,468,509 um2 (14 macros)
Core                   3131.04 x 2090.34 um, 6.545 mm2
Die                    3151.20 x 2113.02 um, 6.659 mm2
Utilization            61.9% of the core
=====================  =====================================

The die stays under the specification's 7 mm2 as long as the cell area stays under about 2.9 mm2.

Macro rows
----------

The SRAMs are never rotated, so their Metal2 signal pins lie along a horizontal edge and their Metal4
supply bars stay upright under the horizontal Metal5 straps. Each row's pins face the engine tier that
uses them. Macros are found by master name and by the generate index in their instance name
(``gen_engine[e]``, ``gen_bank[b]``, ``u_store_low`` and ``u_store_high``), and the floorplan stage stops
if a macro has no place in the plan, as it does at ``ENGINES`` = 9.

The south band holds the lane and reply port registers and both crossbars, and takes 300/1915 of the
core height as in the plan, rounded to whole rows. The two payload rows sit back to back midway between
the microcode rows, which gives both engine tiers the same height. The north microcode row is packed to
the west with channels of the least width, leaving the north-east corner to the AXI4-Lite slave and the
configuration registers below the clock and bus pins. The table gives the rows of the last run in core
coordinates (um).

================  ===============  =============================================  ======  =========
Rows (y)          x of the macros  Contents                                       Orient  Pins face
================  ===============  =============================================  ======  =========
11.3 to 340.2                      south band
340.2 to 459.0    158.9, 904.8,    microcode SRAMs of engines 0 to 3              MX      north
                  1650.2, 2395.7
479.0 to 971.2                     tier 1, engines 0 to 3
991.2 to 1210.9   229.4, 1232.6,   payload banks 0 and 1, queue SRAM low (east)   R0      south
                  2236.3
1230.9 to 1450.7  229.4, 1232.6,   payload banks 2 and 3, queue SRAM high (east)  MX      north
                  2236.3
1470.7 to 1962.9                   tier 2, engines 4 to 7
1982.9 to 2101.7  49.9, 686.4,     microcode SRAMs of engines 4 to 7              R0      south
                  1322.9, 1959.4
================  ===============  =============================================  ======  =========

The payload banks (191.34 um high) and the taller queue SRAMs (219.77 um) are aligned on the edge where
the two payload rows meet. The north-east corner beside the north microcode row is 585 um wide.

Halos and channels
------------------

Rows are cut 10 um beside each macro and 20 um above and below it, and no cell stands in that halo.
Macros side by side in a row are at least 40 um apart. The south microcode row and the payload rows
share their spare width equally between the macros and the core edges, which gives channels of 148.8 um
and 219.2 um. A soft placement blockage keeps the middle 40 um of each channel between two macros free
of cells, for the wires between the tiers and the south band. The two payload rows are 20 um apart,
back to back, with no cells between them.

Pins
----

``flow/pin_order.csv`` gives each pin its edge and its place along it, from west to east, and is written
by ``scripts/pin_order.tcl`` for the chosen ``ENGINES``. All pins are on Metal2.

===========  ======  ==================================================================================
Edge         Pins    Order from west to east
===========  ======  ==================================================================================
south        459     for each lane from 0: ``lane_data``, ``lane_enable``, both ``lane_vernier`` bits,
                     ``reply_high``, ``reply_low``; then ``desc_valid``, ``desc_first``, ``desc_data``,
                     ``desc_ready``, ``desc_room``
north        136     ``scan_in`` and ``scan_out`` pairs, ``scan_en``, ``test_mode``, the AXI4-Lite read
                     and write channels, ``rst_axi_n``, ``rst_core_n``, ``clk_axi``, ``clk_core``
===========  ======  ==================================================================================

The south pins are spread evenly over the edge, 20 um from each corner, at a pitch of whole Metal2
tracks (6.72 um in the last run, 40.32 um per lane). The north pins stand 4.8 um apart and end 20 um from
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
to the Metal1 rails with no via between them. Nothing is drawn on TopMetal2. Signals are routed on
Metal1 to Metal5, and clock nets that reach no register on Metal4 and Metal5.

Scan
----

Every flop of the netlist is replaced by its scan twin before the outline is computed
(``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1`` by ``sg13g2_sdfrbp_1``), keeping its name,
with the scan enable on ``scan_en``. After global placement the flops are stitched into 8 chains along
a serpentine of 60 um bands over the die, cut so that the chains differ by one flop at most. The
``clk_axi`` flops lead the last chain, and a lockup latch (``sg13g2_dllrq_1``, open while ``clk_axi`` is
low, reset tied high) passes their last bit to the first ``clk_core`` flop. No chain ends on the first
stage of a reset synchronizer. Each ``scan_out`` port leaves its tie cell for the last flop of its chain.

Placement
---------

Global placement is timing driven at a target density of 0.72. After the scan chains are stitched,
every port gets a buffer, the design rules are repaired, the cells are legalized, and the rules are
repaired and the cells legalized once more, because legalizing breaks a few slew limits again. Setup
is then repaired on ideal clocks and the cells are legalized a last time. Hold is left to the stages
after the clock tree.

Stages
------

``Makefile.flow`` holds the targets. Results go to ``build/flow/results``, reports to
``build/flow/reports`` and logs to ``build/flow/logs``.

===================  ====================================================  ======================================
Target               Reads                                                 Writes
===================  ====================================================  ======================================
``synth``            ``design.json``, the RTL, ``bse_func.sdc``            ``1_synth.v``, cell and timing reports
``floorplan``        ``1_synth.v``, ``pin_order.csv``                      ``2_1_floorplan.def``, ``2_2_pdn.def``
``place``            ``2_2_pdn.def``                                       ``3_1_global.def``, ``3_place.def``
``check-floorplan``  ``2_1_floorplan.def``, ``3_place.def``, the settings  ``check_floorplan.txt``
``early``            ``3_place.def``, ``signoff/bse.toml``                 ``build/flow/early``
===================  ====================================================  ======================================

``ENGINES`` (8) and ``THREADS`` (8) can be given on the make command line.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds the layout and the flow's settings to the floorplan and scan
targets, and fails if any of them is missed or if an input is missing. ``make -f Makefile.flow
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
