Design plan
===========

The bus stimulus engine ``bse`` generates the protocol sessions of the pattern
generator. Its channel engines (``ENGINES`` of them, 4 in the product) each run one
session from a microcode SRAM, expand frame descriptors into serial fields on up to
eight of the 64 lanes, and react to the device's replies within the specification's
bound of 9 core cycles. The block runs at 128 MHz and is closed flat on IHP SG13G2 at
the long-life grade, with 10 SRAM macros in one tier of engines.

The ports and registers are defined in the Interface specification. This plan gives the
structure behind them, the floorplan and clocking, and the sizes and margins that follow
from them. Figures taken from the kit's views (SRAM data sheets, Liberty and LEF) or from
the requirements' area estimate are marked as estimates. Figures from the layout flow
name the run that made them, and the runs are described in the Layout flow and in the
run records. The findings of the reviews of this plan, with their fixes, are kept in the
Design review record.

Level and size
--------------

The design has one level, ``bse``, and it is not partitioned. The reply-to-lane path
crosses both crossbars and an engine, and the block at the chosen size fits one sign-off
run at 130 nm.

``ENGINES`` sets the number of engines, of microcode SRAMs and of concurrent sessions.
Its range is 4 to 9, and all values in it elaborate. The value is fixed at the one whose
placed cell count comes nearest 108,000. The synthesis runs of the flow and its
placement stage gave the counts below. The synthesis counts at 4, 8 and 9 engines are
those of ``make sizes``, and the placed components include the SRAM macros.

.. list-table:: Size by engine count
   :header-rows: 1

   * - ``ENGINES``
     - Synthesized cells
     - Placed components
   * - 4
     - 89,960 (11,363 registers)
     - 105,864
   * - 5
     - 109,275
     - 127,859
   * - 8
     - 165,933
     - 192,191
   * - 9
     - 186,307
     - not placed

The placed count at 4 engines lies 2,136 below 108,000 and the count at 5 engines
19,859 above it, so ``ENGINES`` is 4.

Each unit was also synthesized alone in area mode, which shows where the cells go.

.. list-table:: Cells per unit, synthesized alone
   :header-rows: 1

   * - Unit
     - At 8 engines
     - At 4 engines
   * - ``engine`` (one)
     - 10.7k
     - not run
   * - ``lane_crossbar``
     - 28.1k
     - 11.2k
   * - ``host_interface``
     - 16.6k
     - 12.1k
   * - ``payload_store``
     - 13.4k
     - 8.8k
   * - ``reply_crossbar``
     - 9.4k
     - 4.8k
   * - ``descriptor_queue``
     - 7.9k
     - 5.3k

The first estimate of this plan was about 108,000 cells at 8 engines. It left out the
two crossbars, the interleaving of the payload store and the registers of the host
interface. The units that hold them take 67,500 cells at 8 engines, and all four grow
with the engine count. At 8 engines the block needs 192,191 placed components, while one
sign-off run at 130 nm handles about 150,000 on the sign-off machine. Eight engines
therefore do not fit one sign-off run.

The product block has 4 engines, 10 SRAMs (4 microcode, 4 payload and 2 queue) and 32
engine lanes. The lane crossbar still drives all 64 lanes, each from any of the 32 engine
lanes, so the lane ports keep their full width. The throughput peak is 32 lanes, half the
64 of the ports.

The floorplan below is drawn for one tier of 4 engines, and the floorplan stage of the
flow stops above 4 engines because a fifth microcode SRAM has no place in it. Any other
engine count needs a new floorplan and a new review of this plan.

The store sizes follow from ``ENGINES`` by the rules of the Interface specification
(sections Descriptor port and Payload store).

.. list-table:: Store sizes by engine count
   :header-rows: 1

   * - ``ENGINES``
     - Header region (entries)
     - Payload region ``R`` (words)
     - Transmit ring (words)
     - Payload words in use
   * - 4 (product)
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
     - 192
     - 128
     - 1728

The transmit ring holds at least two frames of the largest size (128 words) at all
engine counts, so an engine can hold the frame that it sends while the port writes the
next one. Up to 8 engines the region is 2048 words divided by ``ENGINES`` and rounded down
to a power of two, and the transmit and capture rings each take half of it. At 9 engines
that share is 128 words, so the transmit ring is raised to 128 words and the capture ring
keeps its half of the share, 64 words. The region of 192 words is the only one that is not a
power of two. The transmit ring stays a power of two at every engine count, so its pointers
wrap without a compare.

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
register that the other domain or a port samples at an arbitrary time. The behaviour of
each reset alone and of both together, and their minimum lengths, are given in the
Interface specification, section Clocks and resets.

In ``shift``, ``test_mode`` passes the pins straight to the registers through a bypass in
each synchronizer. The bypass is a multiplexer cell of the kit (``sg13g2_mux2_1``), whose
select the functional constraints hold at 0 by case analysis. A multiplexer built of gates
by synthesis kept a term from the raw pin that the case analysis did not block, and the
timer then saw a path from ``rst_axi_n`` to the AXI4-Lite outputs (record Reset pin to
AXI4-Lite outputs, runs ``route_h`` to ``route_j``).

The handshake outputs (``desc_ready``, ``desc_room`` and the AXI4-Lite readies and
valids) are gated with the synchronized reset of their domain. No port therefore accepts
a transfer in the first cycle of a reset, while the logic behind it is in reset.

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
     - ``ENGINES`` (4)
     - ``sequencer``, ``field_expander`` with the transmit CRC, ``line_encoder``,
       ``response_monitor`` with the receive ``crc_unit``
   * - ``payload_store``
     - 1
     - Four 512x64 single-port banks holding transmit payload and captured replies,
       interleaved by word, with a two-entry write buffer per bank, bank arbitration and
       AXI readback
   * - ``lane_crossbar``
     - 1
     - For each of the 64 lanes, one of the ``ENGINES`` x 8 engine lane outputs (4 bits
       each)
   * - ``reply_crossbar``
     - 1
     - For each of the ``ENGINES`` x 8 engine lane inputs, one of the 64 lanes (2 bits
       each)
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

The field expander fills each chunk of ``W`` bits from the rest of the current stream word
and the first bits of the next one. It advances the transmit CRC by the chunk's bits as the
chunk enters the field register, so a CRC word that follows in the same chunk reads a value
that already holds them. A chunk over as many stream words as it takes, with the CRC at any
point inside it, grew the expander by 56% and left the layout unroutable in the fixed outline
(section RTL freeze), and two later designs did not fit it either (same section), so a word
shorter than ``W`` that begins and ends inside one chunk still ends it.

The first payload words of a frame are read into the expander's read queue of ``D`` words when
the frame is taken, ``D`` being 2 at up to four engines and 4 above, and again each time a
``PAYLOAD`` of the frame has requested all its reads, so that every ``PAYLOAD`` of a held frame
finds them. Each queued ``PAYLOAD`` reads its other words at most ``D`` words ahead of the
stream, which lasts ``8D`` cycles on eight lanes. A read reaches the read queue at most
2N + 7 cycles after its issue at N engines: 8 fixed cycles, up to 2(N - 1) behind one read of
every other engine at its bank, and one more while the engine's previous read holds its
request slot at the store. That is 15 cycles at four engines against 16. At five engines and
more the store keeps one read of each engine at each bank and returns the words in the order
of the grants, so ``D`` reads of an engine overlap, and 25 cycles at nine engines stand against
32. Beyond two words ahead a read is issued at most once in four cycles, so that engines that
take frames together do not fill every bank at once. The pace must stay above the one word in
eight cycles that eight lanes take, or the queue never fills past two words and a read has 16
cycles instead of 32. Where the engines still fill a bank, a port word that has waited three
cycles has its buffer written ahead of the reads, once for each wait (Interface specification,
section Payload store). Each such write costs a read one cycle, and at most one in six cycles
reaches a bank, so four at most fall in one read's wait. A payload window read, which a bank
serves last, can take the bank in the cycle before an engine read is held there and delay that
read by one cycle. At nine engines that gives 25 + 4 + 1 = 30 cycles against 32.

At four engines the window read's cycle does not add to the request slot cycle of the same
read, because the slot is held that long only by a previous read that itself used the whole
bound. A word can come one cycle late only where the engine's reads use the whole bound one
after another, each behind three reads of other engines that start in the cycle in which it is
held, from one window read to the next, which comes 11 cycles later at the earliest. The
payload window bench run has not produced that case. Capture writes, which come first at a
bank, are outside these bounds.

A frame of ``D`` words or fewer needs no second read. When its words are all in the read
queue, and nothing else, the ``PAYLOAD`` that takes them writes each one back at the tail as it
leaves the head, so the next ``PAYLOAD`` finds them with no wait for a bank. A re-read had a
single word's time (8 cycles at eight lanes) from its issue, which a free bank only just
meets. A release cancels the copies and the reads of the first words that no ``PAYLOAD`` took,
drops the words of those requested as they return, and the next take drops those already in
the queue.

Each lane of the line encoder stuffs its bits as they arrive and queues up to 32 line
bits in a ring of flops (256 flops an engine). A lane of only ones, which takes a stuffed 0
after every five, then falls 30 bits behind a lane without stuffing after 150 data bits
before the other lanes wait for it.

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
     - ``ENGINES`` (4)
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

The 10 macros cover 4 x 0.0708 + 4 x 0.1501 + 2 x 0.1507 = 1.185 mm2. The requirements
took the two-port macro at about 0.10 mm2, where the data sheet gives 0.151 mm2.

Payload store and bank budget
-----------------------------

The words of each engine are interleaved over the four banks by the mapping of the
Interface specification, section Payload store. Because ``R`` is a multiple of 4 at every
engine count (192 at 9 engines), word ``w`` of any engine lies in bank ``w mod 4`` at row
``e*R/4 + w/4``, and consecutive words of a frame fall in consecutive banks. A read holds
its bank for two cycles and a write for one. The bank priorities are those of the same
section, with capture writes first and AXI readback last.

The budget is worked per bank over 8 cycles, at full transmit load (every engine sending
on 8 lanes at one bit per cycle with NRZ or NRZI, the line codes that read payload
fastest). Each engine then reads one 64-bit word in 8 cycles, and each word read was
written once. The budget is given for the 4 engines of the product and for 8 engines,
where the banks reach full load.

.. list-table:: Bank cycles per bank in 8 cycles
   :header-rows: 1

   * - Use
     - At 4 engines
     - At 8 engines
   * - Engine payload reads (one access holds 2 cycles)
     - 2
     - 4
   * - Descriptor payload writes (one per word read)
     - 1
     - 2
   * - Total at full transmit load
     - 3 of 8
     - 6 of 8
   * - Capture writes with all engine lanes capturing
     - 1
     - 2
   * - AXI readback
     - the 4 cycles left over
     - none at full load

At 4 engines a bank is busy in 3 of 8 cycles at full transmit load and in 4 of 8 when
every engine also captures at its full rate. AXI readback then has half of the bank
cycles. At 8 engines the same loads fill every cycle of the bank, and AXI readback waits.

The interleaving is needed at the descriptor port rather than in the average. The port
writes one word per cycle in frame order. When a frame was held in one bank, the port had
to wait for that bank's free cycles, which at the full read load of 8 engines are one in
two, and it stood still for all other engines meanwhile. This limited the lanes to about
0.67 of their peak. With interleaving, a burst at the port gives each bank one write in 4
cycles, which the two-entry write buffer absorbs while a read is in progress. Each engine
reads its payload ahead of its bit stream, to avoid a gap on the lanes while it waits
behind other requests to the same bank.

Capture writes come first because the device cannot be stalled, and the two capture
words that each engine buffers cover the wait for a bank. Payload is freed on release of
its frame rather than on acknowledgement, to avoid a silent device filling more than the
ring of its engine. Stopping an engine releases the frame that it holds once the payload
reads that it has issued have returned, so the frame that it was sending does not keep
its words in the ring. A header is queued only after its payload is in the banks, to avoid an engine
sending words that have not arrived.

Header queue
------------

The header store delivers one header every two cycles, because its read takes two
cycles. The payload does not pass through it. With 4 engines at full demand, each engine
can start a frame every 8 cycles on average, which is a frame of 64 lane bits on 8
lanes. Shorter frames are limited by dispatch.

Floorplan
---------

The outline is a rectangle of aspect 1.5:1 with the long edge south. The utilization of
62% counts cells and macros together over the core, as sign-off does. The outline was
derived once from the netlist of the frozen RTL, counted with the scan twin of every flop,
and the die and core are fixed figures of the flow's settings from then on, so that a new
synthesis moves no row or pin. The floorplan stage reports the utilization that a netlist
gives in the fixed core, and stops only when it passes the placement density of 72%. The
floorplan check holds the utilization to the specification's 62% within one point.
The figures below are those of run ``route_n``, on the frozen RTL of release 1.2. The netlists
since release 1.5, with the lane queues of section Units and pipeline, fill more of the same
core than the target, and the miss stands as an open item (README, section Known limits).
The die is already as large as the specification's die area goal allows (4.511 mm2), so the
outline stays.

.. list-table:: Outline (run ``route_n``)
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells as synthesized (90,353 cells)
     - 1.275 mm2 (1,275,056 um2)
   * - Standard cells with scan twins
     - 1.440 mm2 (1,439,912 um2)
   * - SRAM macros (10)
     - 1.185 mm2 (1,185,110 um2)
   * - Core area at 62%, (1.440 + 1.185) / 0.62
     - 4.234 mm2
   * - Width, square root of (1.5 x 4.234 mm2)
     - 2520.09 um (2520.48 um in whole sites of 0.48 um)
   * - Height, width / 1.5
     - 1680.06 um (1678.32 um in whole rows of 3.78 um)
   * - Core as built
     - 2520.48 x 1678.32 um, 4.230 mm2, 62.05% utilization
   * - Die, the core with 40.32 um at each side and the same aspect
     - 2601.12 x 1734.18 um, 4.511 mm2
   * - Cell density in the area left by the macros, 1.440 / (4.230 - 1.185)
     - 47%
   * - Margin to the 7 mm2 limit
     - 2.49 mm2

The margin of 40.32 um at the sides lets wires pass the ends of the macro rows outside the
core. The block has no power ring, because the chip's TopMetal2 straps land on the
block's TopMetal1 straps.

The macros are placed unrotated (R0 or MX). Their Metal2 signal pins then lie on a
horizontal edge, and their vertical Metal4 supply bars can be crossed by horizontal
Metal5 straps. The rows follow the data flow. The lane, reply and descriptor ports leave
the south edge, so a south band holds their port registers, both crossbars and, at its
east end, the descriptor steering. Each sequencer reads its own microcode SRAM in a
one-cycle loop, so the microcode row faces the engine tier from below with one SRAM under
each engine. Every engine reads every payload bank, because the words are interleaved.
Payload row A therefore faces the engine tier from above with banks 0 and 1, and row B
stands back to back with it, so that banks 2 and 3 are one row further away. The header
queue sits at the east end of both payload rows, nearest the descriptor steering.

.. list-table:: Rows from south to north (die coordinates, run ``route_j``)
   :header-rows: 1

   * - y (um)
     - Contents
     - Orientation
     - Macro pins face
   * - 26.5 to 245.7
     - South band with the lane and reply port registers, both crossbars, and the
       descriptor port register and steering at the east end
     -
     -
   * - 245.7 to 364.5
     - Microcode SRAMs of engines 0 to 3, at x = 40.3, 678.2, 1315.7 and 1965.6 um
     - MX
     - north
   * - 384.5 to 1058.9
     - Engine tier with engines 0 to 3 from west to east and the configuration registers
       of the host interface beside them
     -
     -
   * - 1078.9 to 1298.7
     - Payload row A with banks 0 and 1 and queue SRAM low at the east end, at x = 40.3,
       924.0 and 1876.3 um
     - R0
     - south
   * - 1318.7 to 1538.5
     - Payload row B with banks 2 and 3 and queue SRAM high at the east end, at the same x
     - MX
     - north
   * - 1558.5 to 1708.6
     - North band with the AXI4-Lite slave under its pins, queue logic and the port
       registers of banks 2 and 3
     -
     -

The south band takes 13% of the core height and the north band 10%. The engine tier
gets the remaining 674 um. The payload banks (191.34 um high) and the taller queue SRAMs
(219.77 um) are aligned on the edge where the two payload rows meet. Rows of cells are cut
10 um beside each macro and 20 um above and below it, and each row of macros is flush with
the core edges. The spare width of each row goes to channels between the macros, each at
least 40 um wide.

The four microcode SRAMs fill 95% of the core width, so every wire between the south band
and the engine tier passes one of their three channels or the die margins. These
channels therefore hold no rows of cells, whose rails and via stacks would block routing
tracks. The wider payload channels keep rows, which take buffers of the nets that cross
the payload rows. The select registers of the reply crossbar are held at the mouths of the microcode
channels during global placement, so that 64 select outputs cross the row in place of
128 reply bits. The east channel of each row carries the descriptor port and the header
queue and takes a larger share of the spare width. The channel widths and their weights
are given in the Layout flow, section Halos and channels, and the arrangements tried are
in the record Floorplan for four engines.

A placement script finds the macros by master name and instance and places them with
their halos. A second script places the pins from the pin-order file. Signals are routed
on Metal2 to Metal5, and Metal1 is left to the cells' pins and rails. The supply grid uses
Metal1, Metal5 and TopMetal1, and nothing is drawn on TopMetal2.

Pin edges
---------

All pins are on Metal2 at the die edge. At ``ENGINES`` = 4 the pin-order file places 455
pins on the south edge and 136 on the north edge.

The south pins are spread at one pitch over the die width less 20 um at each corner.
This gives 2562.56 / 454 = 5.64 um, which rounds down to 11 Metal2 tracks, or 5.28 um. A
lane then takes 6 x 5.28 = 31.68 um, the lanes run from x = 20.16 um to 2042.40 um, and
the descriptor port follows up to x = 2417.28 um.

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
     - 71
     - ``desc_valid``, ``desc_first``, ``desc_data`` (64), ``desc_ready``, then one
       ``desc_room`` bit per engine at the east end

A pitch of 11 tracks leaves room to fan the pins in to the port registers of the south
band.

The north edge carries the remaining pins (18 scan, 114 AXI4-Lite, two resets and two
clocks, in that order from west to east) at a pitch of 4.8 um. They span 648 um and end
20 um from the north-east corner, above the north band that holds the AXI4-Lite slave.

Clock tree
----------

The ``clk_core`` pin is the nearest to the north-east corner. The trunk is every net from
that pin down to each clock gate that takes ``clk_core`` from the root, the four engine gates
and, from release 1.2, the configuration, payload buffer and payload hold gates, with the
branches that leave it for the ungated regions. From release 1.3 it also runs from each engine
gate down to the three gates below it (CRC table, monitor window and capture), so every clock
gate's path from the pin lies on the trunk. It crosses the payload rows to the engine tier on
Metal4 and Metal5 with a non-default rule of twice the minimum width and spacing, which in this
kit is 0.40 um wide and 0.42 um apart on both layers. The leaf trees below the gates are built by
the clock tree builder to a slew of 0.30 ns, which leaves a quarter of the 0.4 ns limit for routing,
with sink clusters at most 60 um across and no useful skew. With a cluster of any size the builder left
registers up to 400 um from their leaf buffer, and its useful skew, a tenth of the period by default,
kept whole gated trees 0.15 to 0.3 ns off the rest of the clock. A sink still more than 80 um from its
leaf buffer moves to the nearest leaf of the same tree with room.

The ``clk_axi`` tree is small and placed in the north-east corner. Buffers after its pin
match its insertion delay to that of ``clk_core`` at the bridge registers. Each clock gate
is an ``sg13g2_slgcp_1`` behind the clock gate wrapper, with its test enable on
``scan_en``.

The worst transition at any pin of either clock tree (buffers, gates, muxes and register
clock pins) must be at most 0.4 ns at each corner and mode. A project script reads it
on the final layout, and ``make signoff`` fails where a pin is over.

.. list-table:: Clock trees
   :header-rows: 1

   * - Figure
     - Release 1.8 (run ``signoff_1_8``)
     - Release 1.7 (run ``signoff_1_7``)
     - Release 1.6 (runs ``signoff_1_6`` and ``checks_f3``)
     - Release 1.3 (run ``signoff_1_3``)
     - Release 1.2 (run ``signoff_1_2``)
     - Release 1.0 (run ``route_q``)
   * - ``clk_core`` insertion delay and skew at sign-off
     - 2.32 ns and 0.446 ns
     - 2.31 ns and 0.313 ns
     - 2.30 ns and 0.378 ns
     - 2.18 ns and 0.324 ns
     - 2.26 ns and 0.318 ns
     - 2.26 ns and 0.291 ns
   * - Skew by the layout figures check
     - 0.430 ns
     - 0.268 ns
     - 0.368 ns
     - 0.316 ns
     - 0.361 ns
     - 0.308 ns (release 1.1)
   * - Clock gates, root-driven and inside the engines
     - 7 and 12
     - 7 and 12
     - 7 and 12
     - 7 and 12
     - 7 and 12
     - 4 and 0
   * - Worst clock transition, slow, typical and fast corners
     - 0.379, 0.294 and 0.236 ns
     - 0.307, 0.214 and 0.160 ns
     - 0.310, 0.216 and 0.162 ns
     - 0.290, 0.245 and 0.212 ns
     - 0.364, 0.302 and 0.258 ns
     - 0.306, 0.200 and 0.140 ns
   * - Trunk on Metal4 and Metal5 at 0.40 um, root and branch
     - 2,485 and 5,873 um, 4,760 and 3,960 um
     - 2,682 and 5,969 um, 4,726 and 3,782 um
     - 2,682 and 5,956 um, 4,726 and 3,777 um
     - 4,312 and 5,875 um, 4,494 and 3,429 um
     - 2,939 um and 3,878 um, none
     - 1,961 um and 2,879 um, none

The ``clk_axi`` tree reached 1.887 ns at the bridge registers against 1.912 ns for ``clk_core``, with 12
buffers after its pin (run ``route_n``).

The global router keeps the clock layers only for nets that drive buffers alone. A net that
reaches the clock pin of a gate counts as a leaf and may take any signal layer. Each clock
gate therefore has a buffer of its own beside it (its feed), so the net into the gate is a few
microns long and every longer trunk net drives buffers only. A root-driven gate's feed is a copy of
the buffer that the tree builder chose for it, driven from that buffer's input. A feed more than 300
um from the driver of its net gets a copy of that driver of its own, at least ``sg13g2_buf_8``, driven
from its input, so that each long run carries one load. In release 1.2 four engine feeds shared one run
of 2,177 um and the far end reached 0.364 ns at the slow corner. The copy stands mirrored on the
driver's left, so that the two input pins meet and the two output trunks leave from opposite ends. A
gate below an engine gate takes its feed from the output of the root buffer of the engine's tree, and
a feed more than 600 um from that buffer takes it through a repeater half way along (one 1,100 um away
reached 0.371 ns in release 1.5). The net into each gate's clock pin, a few microns from the cell
beside it, is pin access and keeps the default rule, so its via stack leaves room for the trunk's wide
via at the neighbouring input pin. The trunk check measures metal off Metal4 and
Metal5 only beyond 5 um from a pin, which is the reach of a pin's via stack (Project checks,
section Clock trunk).

The tree builder sees each gate's clock pin as one sink, so the registers behind a gate can end
earlier or later than the ungated ones. Each gate has a delay chain of buffers between its feed and
the gate. A root-driven gate's chain moves its own registers and the gates below it, and a lower
gate's chain moves that gate's registers the rest of the way. The clock tree stage sets the chains
from placement estimates. It then fixes each gate's feed and chain beside it, two fill cells in the
row above or below it as room for later chain cells, and each engine's root buffer over the gate's
output pin, so that the nets between them stay within a pin's reach.

After detailed routing a stage of its own reads each group's latency range at the slow corner,
without derates, from the parasitics that the layout check extracts, and sets every chain so that
its group's range is centred on the ungated registers' range. A group comes later by no more than the
setup slack of the paths that it launches allows, less 0.10 ns, read under the derate, which is the
setup margin to which the final stage repairs the routed wires. The stage runs
twice, the second pass correcting the delays that the first estimated. Its chains are built of
``sg13g2_buf_1``, ``sg13g2_buf_2`` and ``sg13g2_buf_4`` (0.105 to 0.120 ns each in place at the slow
corner). A new cell takes the place of an old chain cell, of a fill cell left for it, or of a decap
cell within 4 um of its gate, so no other cell moves, and only the chains' nets are routed again.

The ungated registers alone spread over 0.29 ns at the slow corner in release 1.3, so the skew can't
fall below that figure without rebuilding the ungated tree. In release 1.6 the layout figures check
read 0.368 ns over every clock pin (run ``checks_f3``), with engine 0's group 0.1 ns ahead of every
other because a margin of 0.15 ns left its chain no room. With the margin at 0.10 ns the group takes a
chain and the check reads 0.268 ns (run ``checks_h4``).

The detailed router reroutes existing nets around the wires of the nets that a later stage routes
again, and in release 1.6's first layouts it moved a trunk net whose pins had not changed onto Metal3
for 15 um. The stages after the detailed route therefore write the trunk's wires FIXED, which the
router keeps. Before that, the route stage and each balance pass take every trunk piece off the rule
beyond a pin's reach out of its net's wire and route only the missing join again, held to Metal4 and
Metal5 but for the ways into the pins. This mends a trunk buffer's input pin that the router had
reached along Metal3 from a Metal4 wire some microns away (run ``lanes_h1``). The final stage can
still make fixes that a sign-off run asks for, clock sinks that take a buffer of their own and nets
routed again whole, each listed with its reason in the flow's settings; releases 1.6 and 1.7 need none.

Power and clock gating
----------------------

The power goal of release 1.2 is at most 61.5 mW on the workload at the typical corner, 20%
below release 1.1. Release 1.1 drew 76.97 mW there (run ``signoff_1_1``), divided as below.

.. list-table:: Power of release 1.1 by group (run ``signoff_1_1``, typical corner, workload)
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
   * - Registers
     - 11,288
     - 51.33
   * - Clock tree buffers, including the engine gates' feed buffers
     - 1,830
     - 17.61
   * - Combinational logic and repair buffers
     - 98,573
     - 6.70
   * - SRAMs
     - 10
     - 1.28
   * - Clock gates
     - 4
     - 0.02
   * - Decap (leakage)
     - 32,704
     - 0.02

Almost all register power is internal power at the clock pin. A ``sg13g2_sdfrbpq_1`` whose
data does not change draws 5.4 uW at 128 MHz in that run, about 42 fJ for each clock cycle,
against 4.5 uW on average over all flops. The four engine gates are open on the workload
whenever the engine runs, so every register in the block is clocked in nearly every cycle,
while most of them load a new value in few of them. The leaf buffers of the clock tree
(12.0 mW) drive the same clock pins. Stopping the clock of a register that holds its value
therefore saves its internal power and its share of the leaf tree, about 1 uW a flop.

The SRAMs draw little in the kit's Liberty views, which sign-off reads: 0.005 mW for each
microcode SRAM, although it is read in nearly every cycle, 0.31 mW for each payload bank and
0.003 mW for each queue SRAM. A microcode SRAM that does not re-read the same word during a
``WAIT`` would save less than 0.02 mW, and enabling the payload and queue SRAMs only on an
access would save at most a part of 1.26 mW. Neither is worth a change to the sequencer's
one-cycle microword loop or to the bank arbitration, so the SRAM enables stay as in release
1.1. The data sheets' access energies in section Power grid are far higher, so the grid is
still sized from them.

Register groups
~~~~~~~~~~~~~~~

The groups below hold most of the register power and load a new value in few cycles of the
workload. The power is that of the group's flops in ``signoff_1_1``. The load fraction is the
share of its clock edges at which at least one bit of the group changes, counted on the
workload in a simulation of the release 1.1 RTL (``make register-loads``).

.. list-table:: Gated register groups (runs ``signoff_1_1`` and ``signoff_1_2``, workload)
   :header-rows: 1

   * - Group
     - Flops
     - Edges with a change, release 1.1
     - Gate open, release 1.2
     - Power 1.1 (mW)
     - Power 1.2 (mW)
   * - Engine configuration, lane map and reply map (``register_file``)
     - 1,624
     - 0
     - 0
     - 8.61
     - 0.18
   * - CRC tables of the four engines
     - 1,024
     - 0
     - 0
     - 4.02
     - 0.01
   * - Response monitor capture word and finished words
     - 768
     - 0
     - 0
     - 3.17
     - 0.01
   * - Payload store write buffers
     - 584
     - 40.7%
     - 40.7%
     - 2.58
     - 0.76
   * - Payload store capture and AXI4-Lite read holding registers
     - 356
     - 0
     - 0
     - 1.94
     - 0.01
   * - Response monitor window, history, counters and receive CRC
     - 392
     - 22 to 23%
     - 22 to 24%
     - 1.54
     - 0.36
   * - Total
     - 4,748
     -
     -
     - 21.86
     - 1.33

The edges are counted over the workload's measurement window of 6,000 core cycles. In the window
itself no configuration register is written, so the configuration gate opens only in reset and for
the writes before and after it. The analysis that chose these groups is ``runs/power_analysis.rst``.

The gated flops and their share of the leaf tree were estimated at 25 mW of saving before the
change. Sign-off measured 50.40 mW for release 1.2, 26.57 mW below release 1.1 and 11.1 mW inside the
goal: 20.53 mW from the gated flops and 5.95 mW from the clock tree (``runs/power_recovery.rst``).
Three more groups were not gated, since the goal is met without them and each adds an enable path on a
busier part of the design. The header holding registers of the descriptor queue (484 flops, 2.11 mW)
load on every header, the command buffers of the field expanders (704 flops, 2.54 mW) would need the
sequencer's ``command_valid``, which is decoded from the microword register, as a gate enable, and the
line encoders' bit queues (448 flops, 1.86 mW) would need each lane's push and pop.

Gates
~~~~~

Every gate is an ``sg13g2_slgcp_1`` behind the clock gate wrapper in the RTL, with its test
enable on ``scan_en``. Synthesis would infer one gate for each distinct enable signal, several
hundred here, each a separate load on the root tree that the trunk rule would have to reach
at double width and spacing. Explicit gates keep the count at 19, and each has an enable that
the Interface specification, section Clock gating, states as a rule, which the clock gating
check counts against. Synthesis keeps instantiated gates, so the netlist and the RTL hold the
same gates and the equivalence check compares them as cells.

.. list-table:: Gate enables
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
   * - configuration
     - ``clk_core``, from the root
     - internal core reset, or the register executor in its one-cycle ``WRITE`` state
   * - payload buffer
     - ``clk_core``, from the root
     - a payload word taken into a bank's write buffer (``pw_valid`` and ``pw_ready``)
   * - payload hold
     - ``clk_core``, from the root
     - any engine's ``capture_valid``, or the executor's payload read request
   * - CRC table
     - engine clock
     - internal core reset, or the aligned polynomial unequal to table entry 0
   * - window
     - engine clock
     - internal core reset, ``start``, ``arm``, the open window, or ``armed`` while
       ``run`` is 0
   * - capture
     - engine clock
     - ``capture_on``, or a finished word waiting (``stored_valid[0]``)

A gated register that has a reset must be clocked while the internal reset is asserted, so
the reset is part of the enable of the configuration, CRC table and window gates. The other
groups have no reset. Every enable is at least the union of the load conditions of its
registers, and each register keeps its own load condition behind the gate, so a gate that
opens in more cycles changes no value. The configuration and payload buffer enables are
their registers' load conditions. The other four are not: the CRC table enable rests on the
table being a function of its first entry, the payload hold enable on the handshakes that
load its registers, and the capture and window enables on two invariants of the response
monitor, that the capture fill count is non-zero only while capture is on and that every
window state register holds its reset value while the monitor is not armed. The receive CRC
loads only at the start or at a MATCH and steps only on body samples, both inside the window. The window enable
is not ``armed`` itself, because the workload arms every monitor once and keeps it armed,
while its window is open in about a fifth of the cycles. An RTL assertion
beside each of these four gates checks, in every cycle of every testbench run, that the
registers behind the shut gate would not have changed.

The three root-driven gates take the trunk rule as the engine gates do: a buffer beside each
gate, and every net from the clock pin to it at twice the least width and spacing on Metal4
and Metal5. The 12 gates inside the engines sit below their engine's gate, in the leaf tree
of that engine. The clock trunk record lists both kinds.

The enables come from registers through a few gates. The gate's clock pin is reached earlier
than the registers' clock pins, by the delay of the gate and its leaf tree, which the enable
path loses from the cycle. The shortest budget is the window enable, whose ``arm`` is decoded
from the microword register beside the sequencer's one-cycle loop. In scan shift every gate
is open. In the capture cycle each gate follows its functional enable, as the engine gates do.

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

The cell area is fed from the TopMetal1 straps to the Metal1 rails through via stacks
where they cross. It has no Metal5 straps, because they would run parallel to the rails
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
whole length of each pin, which would hide the drop along the straps. Over the core
width of 2522 um the block has about 33 TopMetal1 straps per net, each fed at about 17
points.

.. list-table:: SRAM load at the typical corner (estimate from the data sheets)
   :header-rows: 1

   * - Load
     - Access rate
     - Power
   * - Microcode SRAMs, 4 x 55.1 pJ per access
     - one read per cycle
     - 28.2 mW
   * - Payload banks, 4 x 91.4 pJ per access
     - at most 3 accesses per 8 cycles at full transmit and capture load
     - 17.5 mW
   * - Queue SRAMs, 2 x 47.6 pJ per port access
     - at most one access per cycle each
     - 12.2 mW
   * - Total for the SRAMs
     -
     - 58 mW

The largest single load is a microcode SRAM at 5.9 mA. The standard-cell power is not
estimated here and comes from the power analysis of the workload run. If it equals the
SRAMs' share, the block draws about 0.12 W, or 97 mA at 1.20 V, spread over 33 x 17 = 561
feed points per net. At that power the cells draw about 0.02 uA per um2, and the
distributed parts of the grid stay far below the limit. A Metal1 rail (0.31 ohm per um)
between straps 75.6 um apart drops under 0.1 mV, and so does a TopMetal1 strap
(0.005 ohm per um) between feed points 100 um apart. The budget is therefore taken mainly
by the via stacks and the SRAM connections, whose resistance depends on the cut counts of
the routed grid. The static drop is checked by sign-off on the routed block.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The clock network switches in full at every ``clk_core`` edge, within a few hundred
picoseconds. Its 17.7 mW at the typical corner (``signoff_route_n``) is a switched
capacitance of 17.7 mW / (1.2 V\ :sup:`2` x 128 MHz) = 96 pF. By charge sharing, a local
droop of at most 10% of the supply needs nine times that beside it, 0.87 nF, and the
target is 1.0 nF of placed decap cells. The registers' own internal power (51.4 mW) also
falls at the edge but is spread over 11,300 flops, and is left to the grid and to the
capacitance of the cells that do not switch. Dynamic drop is not analysed.

Each cell's capacitance between ``VDD`` and ``VSS`` comes from a small-signal simulation
of its transistors with the kit's models at 1.2 V (``scripts/decap_capacitance.sh``).

.. list-table:: Decap cells
   :header-rows: 1

   * - Cell
     - Size
     - Capacitance (ss, tt, ff)
   * - ``sg13g2_decap_8``
     - 3.36 x 3.78 um
     - 34.4, 35.5, 36.5 fF
   * - ``sg13g2_decap_4``
     - 1.92 x 3.78 um
     - 17.4, 17.9, 18.5 fF

The cells are placed after global routing and before the detailed route, so the router
keeps its wires clear of their Metal1 (placed beside routed wires they broke the kit's rule
M1.b). Every gap in the rows is first filled with decap cells. They are then kept in
order, those within 10 um of a clock buffer, clock gate or other clock driver first, and
then those in the 50 um bins with the most registers, until the target is reached. The
rest are taken out, and their gaps get fill cells after the detailed route.

.. list-table:: Decap in run ``route_o``
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells
     - 23,498 ``sg13g2_decap_8`` and 9,264 ``sg13g2_decap_4``
   * - Within 10 um of a clock driver
     - 9,910 cells
   * - Capacitance between ``VDD`` and ``VSS``, the block's one rail pair
     - 0.970 nF (ss), 0.999 nF (tt), 1.029 nF (ff)
   * - Area
     - 0.366 mm2, 18.4% of the placed standard-cell area and 8.6% of the core

ECO 1 removed 44 ``sg13g2_decap_8`` and 14 ``sg13g2_decap_4`` cells to place its new cells,
about 1.8 pF at the typical corner, which leaves about 0.997 nF.

Release 1.2 keeps the target of 1.0 nF. Its layout (run ``gates_r2``) holds 23,446
``sg13g2_decap_8`` and 9,367 ``sg13g2_decap_4``, 9,732 of them within 10 um of a clock driver,
0.970, 1.000 and 1.029 nF at the three corners. The clock network now switches 11.7 mW on the
workload (run ``signoff_1_2``), so the same decap holds a local droop to less than the 10% above.
With every gate open the clock power is release 1.1's again, for which the target was set.

Spare cells
-----------

The block carries groups of spare cells so that a small fix after tape-out changes only the metal
masks. The spares are the block's provision for metal-only changes. They are not in the RTL and have
no function until a change connects them, so every size figure counts them apart from the logic
cells, which keeps the logic figures comparable with the netlist and with earlier releases.

A metal-only change may alter Metal1, Via1 to Via4, Metal2 to Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2, in every datatype. Every other layer is base: the wells, Activ, GatPoly, the implants,
ThickGateOx, SalBlock, Cont and the SRAM macros' layers. Cont belongs to the base because it joins
Metal1 to diffusion and poly inside the cells, so changing it changes transistors' connections, and
its mask is made with the front-end masks. A spare is connected by changing Via1 and the routing above
it, and its tie connections are cut there.

.. list-table:: Spare group
   :header-rows: 1

   * - Role
     - Cell
     - Inputs tied to
     - Area (um2)
   * - ``tie_high``, ``tie_low``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - (outputs, 8 loads each)
     - 7.26 each
   * - ``register``
     - ``sg13g2_dfrbp_1``
     - ``RESET_B`` high, ``D`` and ``CLK`` low
     - 52.62
   * - ``and_or``
     - ``sg13g2_a22oi_1``
     - all high
     - 10.89
   * - ``mux``
     - ``sg13g2_mux2_1``
     - all low
     - 18.14
   * - ``nand``, ``nor``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - high, low
     - 7.26 each
   * - ``inverter``
     - ``sg13g2_inv_2``
     - high
     - 7.26
   * - ``buffer``
     - ``sg13g2_buf_4``
     - low
     - 14.52

The mix follows ECO 1's mapped cone of 85 cells: 21 and-or-invert cells (15 ``a22oi``), 16
inverters, 18 NOR-type and 14 NAND-type gates, 8 AND gates and 3 buffers. A metal-only fix also
usually needs an extra or inverted enable term, a multiplexer, a register with reset and a buffer to
drive a longer wire. A group has 16 inputs, and the kit's Liberty limits every output to a fanout of
8, so each group has two tie cells. A group is one row of 35.04 um and 132.45 um2.

About one percent of the logic cells' area is given to spares. The flow finds the logic area after
global placement by query (1,848,948 um2 in release 1.8), which gives 140 groups. They are shared out
among the units by their control registers, which are the registers of at most 8 bits under one RTL
name, since fixes land in control logic. Every unit of 100 registers or more gets at least one. Each
unit's groups stand on a square grid inside the unit's placement region, the bins of 80 um in which
that unit has the most registers. The engines get 27 groups each at a pitch of 113 to 120 um, the
host 13 at 228 um, the header queue 10, the payload store 7 and each crossbar 1. The reach caps a
pitch at 250 um. Registers that sit among another unit's bins can still be out of reach, so a second
grid over the whole core, at a quarter of that pitch, adds groups where they bring the most such
registers within reach. In release 1.9 this brings 469 registers within reach with 13 groups, for 153
groups, 1,377 cells and about 20,300 um2 (1.08% of the logic area). A register that no point of that grid
with room for a group reaches, such as one between the macro rows, also offers the nearest place on a
row piece that holds a group. The flow stops if the grids give
another count than the plan's, so that a changed netlist revises the plan with it.

The reach bounds the distance from any register to the nearest complete group, measured between cell
centres to the group's farthest cell. A fix adds at least one spare gate and a detour from the cone to
the group and back. At the slow corner under the long-life derate, 90% of the control registers'
endpoints had 0.894 ns of setup slack or more in release 1.2. An ``a22oi_1`` takes about 0.30 ns
there (0.34 ns derated), which leaves 0.55 ns for the two legs of the detour. Each leg of length d
is driven by a gate of unit strength (about 4.4 kOhm at the slow corner) into a signal wire of 0.173
fF/um and 2.07 Ohm/um, and costs 1.13 x 4.4 kOhm x 0.173 fF/um x d plus 1.05 x 2.07 Ohm/um x d x
(0.0865 fF/um x d + 3 fF). Two legs of 300 um take 0.554 ns, so the reach is 300 um.

The groups go in after global placement, once each unit's registers show where its logic lies, and
before the repairs and the legal placement. Each is placed fixed on one row piece that can hold it,
so the legalizer moves the logic out of its way. Fixed instances placed before global placement
would need coordinates before any unit region exists, and groups put into free sites after the legal
placement would be broken up over several rows. Scan stitching runs before the spares exist, so they
are in no chain and the chains hold 1,567 flops each. The tie nets are routed like any signal net,
and the outputs are left open. The spare register's clock is tied low and its reset high, so it holds
its state, is no clock tree sink and is timed by nothing. Every spare instance is named
``spare_<group>_<role>`` and its tie nets ``spare_<group>_high`` and ``spare_<group>_low``.

Scan and test
-------------

The design has full scan in 8 chains, stitched by location after global placement and
differing by one flop at most. In release 1.5 the chains hold 12,544 flops, 1,568 each. A lockup latch is inserted where a chain passes from one clock tree to the other. No chain ends on the first stage of a synchronizer. In
``shift``, ``test_mode`` bypasses the reset synchronizers and ``scan_en`` opens all 19 clock
gates. The flow's chain report gives the chain lengths. The scan ports are declared in
the RTL, and ``scan_out`` is held low until scan insertion drives it.

Throughput goal
---------------

The sustained workload runs all engines at once, each sending back-to-back frames on 8
lanes, with replies from a modelled device. It prints ``FIGURE lane_bits_per_cycle X``,
the encoded frame bits on all lanes divided by the cycles of the measurement window, and
``FIGURE lane_bits_peak P``, the number of lanes mapped in the run (8 per engine, at most
64, with the engine count taken from the ``ID`` register). At 4 engines ``P`` is 32. The
goal is ``X / P`` at least 0.95. The goal applies at the product's four engines. At nine
engines, with 64 lanes, the ratio is 0.875. The same run gives the activity for power
analysis.

Three rates of the design bound the frames with which the goal can be reached.

* The descriptor port takes one word of 64 bits per cycle, twice the 32-lane peak. Each
  frame also needs a header word, so the port bounds only frames without payload, which
  must carry at least 32 lane bits each.
* Dispatch delivers one header every two cycles. At 4 engines a frame must therefore
  last at least 8 cycles on average.
* The payload banks carry full transmit load in 3 of 8 cycles, as worked above.

Targets and checks
------------------

Results that a run has produced name that run. The testbench results are kept in the
sign-off record.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification's limit
     - Checked by
     - Result
   * - Core clock at the slow corner with the long-life derate
     - 7.8125 ns, setup and hold with no violation
     - sign-off timing
     - Met in ``signoff_1_5``: setup +0.035 ns at the slow corner, hold +0.066 ns at
       the fast corner.
   * - Reply to dependent lane bit
     - at most 9 cycles
     - largest ``N`` over all testbench runs
     - 9 for a ``WAIT`` on ``RESPONSE`` followed by a ``JUMP`` on the flag, 7 after a ``WAIT`` on
       a flag and 8 after a ``JUMP``, for every flag and line code, in ``signoff_1_5``.
   * - Lane throughput ratio
     - at least 0.95
     - workload run
     - 32.0 of 32 lane bits per cycle, a ratio of 1.00, in ``signoff_1_5``.
   * - Clock transition at each clock-tree pin
     - at most 0.4 ns, each corner and mode
     - project script on the final layout
     - Passed on the layout of ``lanes_r7``, worst 0.371 ns at the slow corner.
   * - Clock trunks
     - Metal4 and Metal5, twice minimum width and spacing
     - project script
     - Failed on the layout of ``lanes_r7`` on two pieces on Metal3 beyond a pin's reach and two
       pieces 0.20 um wide on Metal5 (Clock trunk record).
   * - SRAM supply pins connected
     - every supply pin of every macro
     - sign-off macros and grid checks
     - Both passed in ``signoff_1_5`` (macros 15 of 15, grid 7 of 7).
   * - Static IR drop
     - at most 2% per rail
     - sign-off, fed at the crossing points
     - 0.08% on ``VDD`` and 0.07% on ``VSS`` in ``signoff_1_5``.
   * - Cell count
     - at most 216,000 logic cells, twice the planned 108,000
     - sign-off size check
     - Passed with 97,270 logic cells in ``signoff_1_5``.
   * - Outline
     - under 7 mm2; goal of the locked limits at most 4,511,000 um2
     - sign-off figures and goals
     - 4.511 mm2 (4,510,800 um2), fixed in the flow's settings, in ``signoff_1_5``.
   * - TopMetal2 shapes
     - none
     - project script
     - None on the layout of ``lanes_r7`` (layout figures check).
   * - Spare cells
     - groups as in section Spare cells, every register within 300 um of one
     - project script
     - 150 groups, largest distance 240.96 um, on the layout of ``lanes_r7``.
   * - Capture cycle
     - final netlist equal to the RTL with ``test_mode`` 1 and ``scan_en`` 0
     - equivalence check
     - Proved on the layout of ``lanes_r7`` (run ``checks_r7``).

Project scripts also hold the placed design to the floorplan and scan targets. They
check the standard-cell utilization, keep-outs, pin sides and order, macro orientation,
routing layers, chain count and length, and the long-life derate in the SDC as read.

RTL freeze
----------

The RTL is frozen at commit ``53dbcce``. Its last change made the descriptor port hold
``desc_ready`` low while the word in its input register waits, which the collisions run
required. The routed runs after it called for changes to the constraints and the layout
flow only. A later change to the RTL needs a reason from a report, a review or a failing
test, and it is listed here with that reason.

ECO 1 shortened the header fetch by one cycle, so that ``FRAME_READY`` keeps the Interface
specification's first bound. It was made as a patch in ``eco/`` on the frozen RTL and as a stage
on release 1.0's routed DEF (ECO 1 document), which gave release 1.1.

Release 1.2 starts from release 1.1's function. ECO 1's patch is folded into ``rtl/``, the
testbench and the specification, and the clock gates of section Power and clock gating are
added for the power goal. The RTL of release 1.2 is frozen at the commit that added the gates,
``0583077``, and is rebuilt from the tree by the whole flow, with the outline, pins and pin order
of release 1.1.

The outline of the frozen RTL is given in the table of section Floorplan (run
``route_n``). At 62% starting utilization and an aspect of 1.5:1, 1.440 mm2 of standard
cells with their scan twins and 1.185 mm2 of SRAM give a core of 2520.48 x 1678.32 um
(4.230 mm2) and a die of 2601.12 x 1734.18 um (4.511 mm2).

Release 1.4 is ECO 2 on release 1.3's metal masks (ECO 2 document). Release 1.5 starts from release
1.4's function. ECO 2's patch is folded into ``rtl/``, the testbench and the specification, and
five faults found at the ports are mended in the RTL, each with a bench run that failed before the
mend:

* a lane idled between two stream words that share a chunk, because a chunk took bits from one
  word only (``lane_chunks``);
* a ``PAYLOAD`` after other bits of a frame started about eight cycles late, because its reads
  began only when it was queued (``payload_follow``);
* with stuffing on two or more lanes, a lane that was ahead waited for a stuffed lane, because
  each lane queued 4 bits and a chunk needed room on every lane (``stuff_lanes``);
* a ``PAYLOAD`` after a ``PAYLOAD`` stalled the sequencer with the buffer not full, because the
  expander held one payload job (``payload_queue``);
* at 9 engines a program that waits on ``FRAME_READY`` while it holds a frame hung, because the
  transmit ring held exactly one frame of the largest size (``room_nine``, section Payload store
  and bank budget).

Release 1.5 is laid out anew by the whole flow in release 1.2's outline, with its pins and pin
order.

Release 1.6 mends two faults of release 1.5 found at the ports, each with a bench run that fails
on release 1.5's RTL:

* a ``PAYLOAD`` of a held frame sent a second time started 9 or 10 cycles after the bits before it,
  because only the frame's first ``PAYLOAD`` found its first two words read (``payload_resend``);
* the first chunk after a ``CRC_POLY`` or ``CRC_WIDTH`` write three cycles before it was advanced
  with four table entries of the new polynomial and four of the old, because the CRC table was
  built over three edges (``crc_write``).

A third, a stream word shorter than ``W`` that begins and ends inside one chunk ending the chunk
(``short_words``), is not mended in the released RTL. A chunk over as many stream words as it
takes, with CRC words and ``CRC_INIT`` restarts anywhere in it, was written and passed every bench
run, but it grew the expander from 59,906 to 93,706 um2 synthesized alone. At four engines the
netlist filled 70.36% of the core at the floorplan and 74% after the placement repairs, and the
layout did not route: global routing overflowed where 1,102 nets cross the south band's edge over
712 tracks (run ``lanes_i1``), and with a narrower band it read -2.10 ns of setup after the repair
on the global routes (run ``lanes_b11``). The die already stands at the specification's die area
goal. The design stays in the history (commits ``cd8c25f`` and ``48bcbec``), and the bench runs
that need it stay in as listed misses.

Release 1.6 is laid out anew by the whole flow in the same outline, pins and pin order.

Release 1.7 has release 1.6's RTL. A second design of the chunk over as many stream words as it
takes packed short words into one command buffer entry as they arrive, took each chunk from the
current word and at most two entries, and filled the CRC words in after the field register from
per-bit flags (commits ``11a9ce1`` to ``7e84654``, and the run record of the packed chunk). It passed every
bench run, the six chunk runs among them, but synthesized it grew each engine by 45,186 um2, most of it
in the CRC fill (about 29,700 um2 in the expander alone against 14,600 um2 for release 1.6's CRC) and
in the per-bit flags that pass through the packing, the chunk's sources and the current word
register. In the fixed outline its floorplan read 71.2%, and the detailed placement did not legalize
(run ``lanes_e1``). It stays in the history, and release 1.7 is laid out anew by the whole flow in the
same outline, pins and pin order, with the trunk repair and the balance margin of section Clock tree.

Release 1.8 mends three faults found at the ports, each with a bench run that fails on release 1.7's
RTL: a lowered ``LINE.width`` lost the bits of the chunk in the field register beyond the new width
(``width_lower``), a ``CRC_WIDTH`` change left the CRC aligned to the old width (``crc_width_change``),
and a held frame of one word sent by two ``PAYLOAD`` words in a row idled the lanes for a cycle, since
its word was read again only after the claim (``payload_single``). The line encoder now deals such a
chunk over several cycles from the field register. Both CRCs are refitted at the edge where the new
width comes into use, the transmit CRC on its register's output in the cycle after, off the path from
the chunk, and the window gate takes an edge for the receive CRC's refit. A ``PAYLOAD`` of a frame of
one or two words reads them again in its own cycle. A third design of the chunk over every queued word,
which gathers the buffered words at departure (run record of the third chunk design), passes every
chunk run and meets the clock in synthesis, but grows each engine by about 40,000 um2, and at 71.5% in
the fixed outline its layout misses setup by 0.185 ns and the power goal by 2.29 mW, so it stays in the
history. The payload reads
at 9 engines stay as they are (section Units and pipeline).
