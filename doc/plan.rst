Design plan
===========

The bus stimulus engine ``bse`` generates the protocol sessions of the pattern
generator. Its channel engines (``ENGINES`` of them, 8 in the product) each run one
session from a microcode SRAM, expand frame descriptors into serial fields on up to
eight of the 64 lanes, and react to the device's replies within the specification's
bound of 9 core cycles. The block runs at 128 MHz and is closed flat on IHP SG13G2 at
the long-life grade, with about 108,000 standard cells and 14 SRAM macros.

The ports and registers are defined in the Interface specification. This plan gives the
structure behind them, the floorplan and clocking, and the sizes and margins that follow
from them. Figures taken from the kit's views (SRAM data sheets, Liberty and LEF) or from
the requirements' area estimate are marked as estimates. They stand until the flow's
runs replace them. The findings of the reviews of this plan, with their fixes, are kept
in the Design review record.

Level and size
--------------

The design has one level, ``bse``, and it is not partitioned. The reply-to-lane path
crosses both crossbars and an engine, and 108,000 cells with 14 SRAMs fit one sign-off
run at 130 nm.

``ENGINES`` sets the number of engines, of microcode SRAMs and of concurrent sessions.
Its range is 4 to 9, and all values in it elaborate. The value is fixed once, after the
first synthesis, at the one whose placed cell count comes nearest 108,000. The floorplan
below is drawn for up to 8 engines. A ninth engine needs a fifth microcode SRAM placed
outside the rows below, and the plan must then be reviewed again.

The store sizes follow from ``ENGINES`` by the rules of the Interface specification
(sections Descriptor port and Payload store).

.. list-table:: Store sizes by engine count
   :header-rows: 1

   * - ``ENGINES``
     - Header region (entries)
     - Payload region ``R`` (words)
     - Transmit ring (words)
     - Payload words in use
   * - 4
     - 128
     - 512
     - 256
     - 2048
   * - 5 to 7
     - 64
     - 256
     - 128
     - 1280 to 1792
   * - 8
     - 64
     - 256
     - 128
     - 2048
   * - 9
     - 32
     - 128
     - 64
     - 1152

The transmit ring holds at least one frame of the largest size (64 words) at all
engine counts.

Clocks, modes and corners
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port and SDC name
     - Period
     - Use
   * - Core clock
     - ``clk_core``
     - 7.8125 ns (128 MHz)
     - Engines, queue, payload store, crossbars, registers and the core side of the
       bridge
   * - AXI4-Lite clock
     - ``clk_axi``
     - 15.625 ns (64 MHz)
     - AXI4-Lite protocol logic and the AXI side of the bridge
   * - Scan shift clock
     - both clock ports
     - 40 ns (25 MHz)
     - Scan shift, in mode ``shift`` only

``clk_axi`` is divided from the same source as ``clk_core`` outside the block. It rises
on every second rising edge of ``clk_core`` and arrives at the block edge-aligned with
it. The SDC creates both clocks on their ports with coincident rising edges and times
them together, with no clock group and no synchronizer between them. A transfer between
the domains is registered on both sides and timed as one core period. The core side
keeps a phase register, fed from a register that toggles on each ``clk_axi`` edge, and
takes each AXI-side request once, at the core edge that follows the ``clk_axi`` edge
that launched it. An event from the core side to the AXI side is held until a
``clk_axi`` edge has taken it. The block needs no fixed start phase, because the toggle
register shows which of the two core edges coincides with ``clk_axi``.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case
analysis. In ``shift``, both are held at 1, and both clock ports carry the tester's
25 MHz clock edge-aligned.

.. list-table::
   :header-rows: 1

   * - Corner
     - Checks
   * - slow_1p08V_125C
     - setup and hold
   * - typ_1p20V_25C
     - power and static IR drop
   * - fast_1p32V_m40C
     - hold

The kit characterizes the SRAMs' fast views at -55 C only. These are used at the fast
corner. They are faster than a -40 C view would be, which is the pessimistic side for
hold.

Long-life grade and the usable cycle
------------------------------------

The grade is applied by one Tcl file that both SDC files source after their clocks. It
sets a late cell derate of 1.13 (5% on-chip variation and 8% end-of-life ageing) on all
cells, SRAMs and clock cells included, a late net derate of 1.05, and early derates of
0.95 on cells and nets. Setup uncertainty is 0.23 ns and hold uncertainty 0.05 ns in
both modes. Setup is closed at the slow corner, and hold at the slow and fast corners.
The maximum transition is 0.8 ns on data nets and 0.4 ns on clock paths.

A core cycle leaves 7.8125 - 0.23 = 7.58 ns for derated delay. In underated cell delay
of the slow corner this is 7.58 / 1.13 = 6.71 ns. A two-cycle path has
15.625 - 0.23 = 15.40 ns. Register setup times are timing checks, which the derate does
not scale. On the clock side, the launch and capture branches below their common point
are derated 1.13 and 0.95. Each 0.1 ns of clock path that the two do not share costs
0.018 ns. The shared part is removed as clock reconvergence pessimism.

Port budgets
------------

Each port is registered at the block edge, and no path runs from an input port to an
output port. The external delays below are the chip's share of the cycle. They count from
the mean clock arrival at the port registers. What remains in the block is the period less
the setup uncertainty and the external delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - External delay
     - Left in the block
   * - ``lane_data``, ``lane_enable``, ``lane_vernier``
     - out
     - ``clk_core``
     - 3.1 ns
     - 4.48 ns
   * - ``reply_high``, ``reply_low``
     - in
     - ``clk_core``
     - 3.5 ns
     - 4.08 ns
   * - ``desc_valid``, ``desc_first``, ``desc_data``
     - in
     - ``clk_core``
     - 3.1 ns
     - 4.48 ns
   * - ``desc_ready``, ``desc_room``
     - out
     - ``clk_core``
     - 3.5 ns
     - 4.08 ns
   * - ``s_axi_*``
     - in and out
     - ``clk_axi``
     - 7.8 ns
     - 7.60 ns

Inputs are driven by ``sg13g2_buf_4`` and outputs carry 10 fF in the SDC. The scan
ports are timed in ``shift`` at 16 ns each way. In ``func`` they carry the data of the
chain ends and are given 3.9 ns.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are active low. Each is asserted and released
synchronously through a two-stage synchronizer on its own clock, and the raw pin reaches
only the synchronizer's first stage. A reset of one domain therefore cannot change a
register that the other domain or a port samples at an arbitrary time. In ``shift``,
``test_mode`` passes the pins straight to the registers through the synchronizer
wrapper. The behaviour of each reset alone and of both together, and their minimum
lengths, are given in the Interface specification, section Clocks and resets.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Contents
   * - ``host_interface``
     - 1
     - AXI4-Lite slave on ``clk_axi``, the registered bridge to ``clk_core``,
       configuration and status registers, microcode load and readback
   * - ``descriptor_queue``
     - 1
     - Descriptor input register and steering, header store of two 512x32 two-port SRAMs
       used as one 512x64 store with one region per engine, dispatch of headers to the
       engines
   * - ``engine``
     - ``ENGINES``
     - ``sequencer``, ``field_expander``, ``crc_unit`` (transmit), ``line_encoder``,
       ``response_monitor`` with a second ``crc_unit`` (receive)
   * - ``payload_store``
     - 1
     - Four 512x64 single-port banks holding transmit payload and captured replies,
       interleaved by word, with a two-entry write buffer per bank, bank arbitration and
       AXI readback
   * - ``lane_crossbar``
     - 1
     - For each lane, one of the ``ENGINES`` x 8 engine lane outputs (4 bits each)
   * - ``reply_crossbar``
     - 1
     - For each engine lane input, one of the 64 lanes (2 bits each)
   * - wrappers
     -
     - SRAMs, clock gates and reset synchronizers, each behind a wrapper module

The sequencer issues one 48-bit microword per cycle. The microword register captures the
SRAM output, and the next address is chosen from that register, the program counter and
the registered flags and loop counter. It reaches the SRAM address pins in the same
cycle. Because the following word is already being read when a branch is decoded, a taken
branch has one delay slot. A ``WAIT`` holds the sequencer until its condition is true, and
the word after it executes in the following cycle.

The engine datapath carries 8 bits per cycle, which matches eight lanes at one bit per
cycle. The CRC unit takes 8 bits per cycle for polynomials of up to 32 bits. Bit
stuffing, NRZI and Manchester coding are applied per lane, and 8b/10b is encoded per byte
before the code bits are dealt over the lanes.

The response monitor computes ACK, NAK, ERROR, TIMEOUT and MATCH and the receive CRC
comparison from the incoming sample and its stored state (match history, CRC and window
counter), and registers all of them in one flag register. Deserialization of the reply
body and capture run beside this path and do not delay it. All flag types therefore have
the same chain to the lanes.

Reply-to-lane chain
-------------------

``N`` is the number of core cycles from the cycle in which a reply is presented at
``reply_*`` to the cycle in which the dependent bit is presented at ``lane_*``. With k
registers in series between the two ports, ``N`` = k. The specification's bound is
``N`` at most 9.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - After ``WAIT``
     - After ``JUMP``
   * - Reply input register
     - ``reply_crossbar``
     - 1
     - 1
   * - Reply select register
     - ``reply_crossbar``
     - 2
     - 2
   * - Monitor flag register
     - ``response_monitor``
     - 3
     - 3
   * - SRAM address (next-microword select)
     - ``sequencer``
     -
     - 4
   * - Microword register
     - ``sequencer``
     - 4
     - 5
   * - Field register
     - ``field_expander``
     - 5
     - 6
   * - Encoder register
     - ``line_encoder``
     - 6
     - 7
   * - Lane output register, fed by the crossbar select
     - ``lane_crossbar``
     - 7
     - 8

A ``WAIT`` on a flag leaves the SRAM out of the chain, because the word after it is
already at the SRAM output while the ``WAIT`` stalls. It gives ``N`` = 7. A ``JUMP``
that tests the flag in the first cycle after the flag register is set reads its target
through the SRAM and gives ``N`` = 8. Note that a ``JUMP`` placed after a ``WAIT``, which
is the usual way to tell an ACK from a NAK, executes one cycle later and gives
``N`` = 9. That form meets the bound with no cycle to spare, and a stage added to the
chain would break it. The cycle-by-cycle timing is in the Interface specification,
section Engine (Reply to lane).

The testbench measures ``N`` at each turnaround it sees and prints the largest as
``FIGURE reply_to_lane_cycles N`` in each run that has one. The bound applies to the
largest value over all runs.

Memories
--------

.. list-table:: SRAM macros (sizes from the data sheets, times from the slow Liberty)
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Clock to output, slow
     - With 1.13 derate
     - Read
   * - Microcode
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - ``ENGINES``
     - 596.48 x 118.78
     - 5.26 to 5.51 ns
     - 5.94 to 6.23 ns
     - one cycle
   * - Payload
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - 784.48 x 191.34
     - 6.42 to 6.66 ns
     - 7.25 to 7.52 ns
     - two cycles
   * - Header queue
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2
     - 685.49 x 219.77
     - 6.56 to 6.80 ns
     - 7.41 to 7.68 ns
     - two cycles

The lower figure of each range is the Liberty table's fastest point (0.008 ns clock
transition, 0.8 fF load). The upper one is taken at the specification's 0.4 ns clock
transition limit and the table's largest load of 64 fF. Both are estimates until
extracted timing replaces them.

A read is captured by a register whose setup time is about 0.15 ns in the slow Liberty
(``sg13g2_dfrbp_1`` at 0.1 ns data and 0.4 ns clock transition). Within one cycle of
7.58 ns, the derated reads leave the following for the output route and clock skew.

.. list-table::
   :header-rows: 1

   * - Macro
     - Left in one cycle
     - Left in two cycles
   * - Microcode
     - 1.20 ns (upper figure)
     - not used
   * - Payload
     - 0.18 ns at the fastest point, -0.09 ns at the upper figure
     - 7.57 ns or more
   * - Header queue
     - 0.03 ns at the fastest point, -0.25 ns at the upper figure
     - 7.57 ns or more

The microcode read fits one cycle with 1.20 ns left at its slowest point, which is what
the one-cycle sequencer loop needs. The payload and queue reads do not fit one cycle once
a route and any skew are added. Their wrappers issue a read, keep the port idle in the
next cycle and capture the data at the end of the second. The SDC gives a two-cycle setup
multicycle (and a one-cycle hold) from the clock pins of these macros to their capture
registers, and each wrapper asserts that no access follows a read in the next cycle.

The sequencer's return path, from the microword register through the next-address select
to the SRAM, is not tight either. The address pins need no setup in the slow Liberty (at
most -0.07 ns), and the memory, read and write enables need at most 0.97 ns. The
register's clock-to-output and the select logic therefore have 7.58 - 0.97 = 6.61 ns of
derated delay.

In the wrappers ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST pins to their inactive
values. All SRAM signal pins are on Metal2 along one long edge, with address and control
at its middle. The supply pins are vertical Metal4 bars, and the VDD bars nearest the pin
edge are only 38.8 um long.

The 14 macros cover 8 x 0.0708 + 4 x 0.1501 + 2 x 0.1507 = 1.468 mm2. The requirements
assumed 1.36 mm2, with the two-port macro at about 0.10 mm2, where the data sheet gives
0.151 mm2. At 9 engines the total is 1.539 mm2.

Payload store and bank budget
-----------------------------

The words of each engine are interleaved over the four banks by the mapping of the
Interface specification, section Payload store. Because ``R`` is a multiple of 4, word
``w`` of any engine lies in bank ``w mod 4``, and consecutive words of a frame fall in
consecutive banks. A read holds its bank for two cycles and a write for one. The bank
priorities are those of the same section, with capture writes first and AXI readback
last.

The budget is worked per bank over 8 cycles, at full transmit load (all 8 engines sending
on 8 lanes at one bit per cycle with NRZ or NRZI, the line codes that read payload
fastest). Each engine then reads one 64-bit word in 8 cycles, and each word read was
written once.

.. list-table:: Bank cycles per bank in 8 cycles
   :header-rows: 1

   * - Use
     - Accesses
     - Bank cycles
   * - Engine payload reads (8 engines over 4 banks)
     - 2
     - 4
   * - Descriptor payload writes (one per word read)
     - 2
     - 2
   * - Total at full transmit load
     - 4
     - 6 of 8
   * - Capture writes with all 64 lanes capturing
     - 2
     - 2
   * - AXI readback
     -
     - cycles left over

At full transmit load a bank is busy in 3 of 4 cycles. The two free cycles carry capture
writes at up to the full reply rate of 64 lanes. When all engines transmit and capture at
full rate at once, the bank is busy in every cycle, and AXI readback waits.

The interleaving is needed at the descriptor port rather than in the average. The port
writes one word per cycle in frame order. When a frame was held in one bank, the port had
to wait for that bank's free cycles, which at full read load are one in two, and it stood
still for all other engines meanwhile. This limited the lanes to about 0.67 of their
peak. With interleaving, a burst at the port gives each bank one write in 4 cycles, which
the two-entry write buffer absorbs while a read is in progress. Each engine reads its
payload ahead of its bit stream, to avoid a gap on the lanes while it waits behind other
requests to the same bank.

Capture writes come first because the device cannot be stalled, and the two capture
words that each engine buffers cover the wait for a bank. Payload is freed on release of
its frame rather than on acknowledgement, to avoid a silent device filling more than the
ring of its engine. A header is queued only after its payload is in the banks, to avoid
an engine sending words that have not arrived.

Header queue
------------

The header store delivers one header every two cycles, because its read takes two
cycles. The payload does not pass through it. With 8 engines at full demand, each engine
can start a frame every 16 cycles on average, which is a frame of 128 lane bits on 8
lanes. Shorter frames are limited by dispatch.

Floorplan
---------

The outline is a rectangle of aspect 1.5:1 with the long edge south. The starting
utilization of 62% counts cells and macros together over the core, as sign-off does.

.. list-table:: Outline (estimate, recomputed at RTL freeze)
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells (requirements' estimate)
     - 1.94 mm2
   * - SRAM macros
     - 1.468 mm2
   * - Core area at 62%, (1.94 + 1.468) / 0.62
     - 5.50 mm2
   * - Height, square root of (5.50 / 1.5)
     - 1915 um (1916.46 um in whole rows of 3.78 um)
   * - Width, 1.5 x height
     - 2872 um (2871.84 um in whole sites of 0.48 um)
   * - Cell density in the area left by the macros, 1.94 / (5.50 - 1.468)
     - 48%
   * - Margin to the 7 mm2 limit
     - 1.50 mm2

The outline is recomputed from the synthesized and scan-inserted netlist at RTL freeze
and must stay under 7 mm2.

The macros are placed unrotated (R0 or MX). Their Metal2 signal pins then lie on a
horizontal edge, and their vertical Metal4 supply bars can be crossed by horizontal
Metal5 straps. They form rows that face the engine tiers between them. The rows are
placed from the macro heights, with halos of 10 um beside and 20 um above and below each
macro, and the two payload rows sit midway between the microcode rows so that both tiers
get the same height.

.. list-table:: Rows from south to north (core coordinates for the estimated outline)
   :header-rows: 1

   * - y (um)
     - Contents
     - Macro pins face
   * - 0 to 299
     - South band: lane and reply port registers, both crossbars, descriptor port
       register and steering at the east end
     -
   * - 299 to 417
     - Microcode SRAMs of engines 0 to 3 (MX), one above each engine, 97 um apart
     - north
   * - 437 to 878
     - Tier 1: engines 0 to 3, each about 718 um wide
     -
   * - 878 to 1098
     - Payload banks 0 and 1 and queue SRAM 0 at the east end (R0), top-aligned, 154 um
       apart
     - south
   * - 1118 to 1337
     - Payload banks 2 and 3 and queue SRAM 1 at the east end (MX), bottom-aligned, back
       to back with the row below
     - north
   * - 1357 to 1778
     - Tier 2: engines 4 to 7
     -
   * - 1798 to 1916
     - Microcode SRAMs of engines 4 to 7 (R0), packed to the west with 40 um channels,
       leaving about 326 um at the north-east corner for the host interface
     - south

Each engine lies between its microcode SRAM and the payload rows, with the sequencer at
the microcode address pins. Because the payload is interleaved, each engine reads all
four banks. Banks 0 and 1 face tier 1 and banks 2 and 3 face tier 2. The read data of
each pair therefore crosses the payload rows to the other tier. The header queue and
dispatch sit at the east end of the payload rows, above the descriptor steering.

The traffic of tier 2 reaches the south band through the vertical channels of the
payload rows and the south microcode row. Tier 2 sends 4 x 8 x 4 = 128 lane signals south
and receives 4 x 8 x 2 = 64 reply signals. With Metal2 and Metal4 as the vertical layers
at a pitch of 0.48 um, a 40 um channel holds about 160 tracks before straps and the clock
trunk. The payload rows leave 617 um of their width free and the south microcode row
486 um, enough for these signals and for the payload read data that crosses between the
tiers. Soft blockages keep the middle of each channel free of cells for these wires.

A placement script finds the macros by master name and instance and places them with
their halos. A second script places the pins from the pin-order file. Signals are routed
on Metal1 to Metal5, the supply grid uses Metal1, Metal5 and TopMetal1, and nothing is
drawn on TopMetal2.

Pin edges
---------

All pins are on Metal2 at the die edge. The die is the core with a margin of 10.08 um on
each side, 2892 um wide for the estimated outline.

The 459 south pins are spread at one pitch over the edge less 20 um at each corner. This
gives 2852 / 458 = 6.23 um, which rounds down to 12 Metal2 tracks, or 5.76 um. A lane
then takes 6 x 5.76 = 34.56 um, the lanes run from x = 20 um to 2232 um, and the
descriptor port follows up to x = 2658 um.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Group
     - Pins
     - Order
   * - Lanes 0 to 63
     - 384
     - For each lane ``lane_data``, ``lane_enable``, the two ``lane_vernier`` bits,
       ``reply_high``, ``reply_low``
   * - Descriptor port
     - 75 at 8 engines
     - ``desc_valid``, ``desc_first``, ``desc_data`` (64), ``desc_ready``, then one
       ``desc_room`` bit per engine at the east end

The south edge carries 455 pins at 4 engines and 460 at 9. A pitch of 12 tracks leaves
room to fan the pins in to the port registers of the south band.

The north edge carries the 136 remaining pins (18 scan, 114 AXI4-Lite, two resets and
two clocks, in that order from west to east) at a pitch of 4.8 um. They span 648 um and
end 20 um from the north-east corner. About 330 um of that span lies above the easternmost
microcode SRAM of the north row, whose outline blocks Metal1 to Metal4, so those pins
reach the host interface over the macro on Metal5.

Clock tree
----------

The ``clk_core`` trunk runs from its pin at the north-east corner on Metal5 along each
tier and on Metal4 through the macro channels. It ends at the clock gate of each engine
and at the roots of the ungated regions (south band, payload rows with the queue, and the
north-east corner). Trunk nets use a non-default rule of twice the minimum width and
spacing, which in this kit is 0.40 um wide and 0.42 um apart on both Metal4 and Metal5.
The leaf trees below the gates are built by the clock tree builder.

The ``clk_axi`` tree is small and placed in the north-east corner. Its insertion delay is
matched to that of ``clk_core`` at the bridge registers. Each clock gate is an
``sg13g2_slgcp_1`` behind the clock gate wrapper, with its test enable on ``scan_en``.

The worst transition at any pin of either clock tree (buffers, gates, muxes and register
clock pins) must be at most 0.4 ns at each corner and mode. A project script reads it
on the final layout, and ``make signoff`` fails where a pin is over. Insertion delay,
skew and the worst transition are to be filled by the flow.

Power grid
----------

The block has one supply, ``VDD``, and one ground, ``VSS``. The SRAMs' array supply is
connected to ``VDD`` inside the block.

.. list-table:: Grid layers
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Covers
   * - Metal1 rails
     - horizontal
     - 0.44 um
     - one per row boundary (3.78 um rows)
     - standard cells
   * - Metal5 straps
     - horizontal
     - 2.0 um
     - 30.24 um
     - SRAMs only
   * - TopMetal1 straps (the block's supply pins)
     - vertical
     - 4.0 um
     - 75.6 um
     - the whole block

The Metal1 rails are fed from the TopMetal1 straps through via stacks where they cross.
Metal5 straps are not used over the cells, because they would run parallel to the rails
with no crossing at which a via could land. Over the SRAMs the Metal5 straps cross the
macros' vertical Metal4 supply bars and connect up to TopMetal1. Most VDD bars reach only
38.83 um in from the pin edge (47.05 um on the two-port macro). A 30.24 um pitch with
2 um straps puts at least one whole strap on each such bar in either orientation. The
block has no shape on TopMetal2, which is left to the chip. The TM2.bR spacing case
therefore cannot arise inside the block.

The specification's limit for static IR drop is 2% of the supply on each rail. The block
is one level, and the whole figure is the block's. The chip's drop up to the block's pins
is counted in the chip's budget. At the typical corner, where sign-off reads the power,
the limit is 24 mV on ``VDD`` and 24 mV on ``VSS``.

The chip's TopMetal2 straps are expected to cross the block's TopMetal1 pins 100 um
apart. The sign-off run feeds the grid at those crossing points rather than along the
whole length of each pin, which would hide the drop along the straps. The block has
about 38 TopMetal1 straps per net, each fed at 19 points over the 1916 um height.

.. list-table:: SRAM load at the typical corner (estimate from the data sheets)
   :header-rows: 1

   * - Load
     - Access rate
     - Power
   * - Microcode SRAMs, 8 x 55.1 pJ per access
     - one read per cycle
     - 56.5 mW
   * - Payload banks, 4 x 91.4 pJ per access
     - at most 6 accesses per 8 cycles
     - 35.1 mW
   * - Queue SRAMs, 2 x 47.6 pJ per port access
     - at most one access per cycle each
     - 12.2 mW
   * - Total for the SRAMs
     -
     - 104 mW

The largest single loads are a microcode SRAM at 5.9 mA and a payload bank at 7.3 mA.
The standard-cell power is not estimated here and comes from the power analysis of the
workload run. If it equals the SRAMs' share, the block draws about 0.21 W, or 173 mA at
1.20 V, spread over 38 x 19 = 722 feed points per net. At that power the cells draw about
0.02 uA per um2, and the distributed parts of the grid stay far below the limit. A Metal1
rail (0.31 ohm per um) between straps 75.6 um apart drops under 0.1 mV, and so does a
TopMetal1 strap (0.005 ohm per um) between feed points 100 um apart. The budget is
therefore taken mainly by the via stacks and the SRAM connections, whose resistance
depends on the cut counts of the routed grid. The static drop is checked by sign-off on
the routed block.

Scan and test
-------------

The design has full scan in 8 chains of about equal length, stitched by location after
the first global placement. A lockup latch is inserted where a chain passes from one
clock tree to the other. No chain ends on the first stage of a synchronizer. In
``shift``, ``test_mode`` bypasses the reset synchronizers and ``scan_en`` opens all clock
gates. The chain lengths are to be filled by the flow. The scan ports are declared in the
RTL, and ``scan_out`` is held low until scan insertion drives it.

Throughput goal
---------------

The sustained workload runs all engines at once, each sending back-to-back frames on 8
lanes, with replies from a modelled device. It prints ``FIGURE lane_bits_per_cycle X``,
the encoded frame bits on all lanes divided by the cycles of the measurement window, and
``FIGURE lane_bits_peak P``, the number of lanes mapped in the run (8 per engine, at most
64, with the engine count taken from the ``ID`` register). The goal is ``X / P`` at least
0.95. The same run gives the activity for power analysis.

Three rates of the design bound the frames with which the goal can be reached.

* The descriptor port takes one word per cycle, which equals the 64-lane peak. Each frame
  also needs a header word, so the port keeps 64 lanes busy only if each frame carries at
  least 64 lane bits that do not come from payload (fields, CRC, stuffing and line-code
  overhead).
* Dispatch delivers one header every two cycles. At 8 engines a frame must therefore
  last at least 16 cycles on average.
* The payload banks carry full transmit load with one cycle in four to spare, as worked
  above.

Targets and checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification's limit
     - Checked by
     - Result
   * - Core clock at the slow corner with the long-life derate
     - 7.8125 ns, setup and hold with no violation
     - sign-off timing
     - to be filled by the flow
   * - Reply to dependent lane bit
     - at most 9 cycles
     - largest ``N`` over all testbench runs
     - to be filled by the testbench
   * - Lane throughput ratio
     - at least 0.95
     - workload run
     - to be filled by the testbench
   * - Clock transition at each clock-tree pin
     - at most 0.4 ns, each corner and mode
     - project script on the final layout
     - to be filled by the flow
   * - Clock trunks
     - Metal4 and Metal5, twice minimum width and spacing
     - project script
     - to be filled by the flow
   * - Static IR drop
     - at most 2% per rail
     - sign-off, fed at the crossing points
     - to be filled by the flow
   * - Outline
     - under 7 mm2
     - sign-off figures
     - 5.50 mm2 (estimate)
   * - TopMetal2 shapes
     - none
     - project script
     - to be filled by the flow

Project scripts also hold the placed design to the floorplan and scan targets:
standard-cell utilization, keep-outs, pin sides and order, macro orientation, routing
layers, chain count and length, and the long-life derate in the SDC as read.
