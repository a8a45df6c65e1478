Project checks
==============

The sign-off command judges function, equivalence, timing, the layout and the decks. The scripts below
measure the targets that it leaves out, on the RTL and on the final layout (``6_final.def`` and
``6_final.gds`` of the layout flow). Each prints one ``PASS`` or ``FAIL`` line with its figures and exits
non-zero when it fails. A missing input, a tool error or output that the script can't read is a failure
too. ``make checks`` runs every check, and ``make checks-bad`` runs each on its bad input in
``tests/cases`` and fails unless every one of them fails there, on the faults that its expected list
names. Work files go to ``build/checks``. The tools that run each step are named on the Tools page.

The bad layout of the layout checks, ``tests/cases/layout_bad/layout.def``, is written by
``make_layout.tcl`` beside it, which ``make bad-layout`` runs. It places and routes a netlist of 46 scan
flops behind one clock gate of drive 1, with the clocks on Metal3 and Metal4 at the least width, adds a
second gate below the first with its feed 26 um away, on a net without the trunk rule, and adds two
planted wires to the routed DEF, each under a comment.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Measures
     - Limit
   * - ``scan-chains``
     - ``scripts/scan_chains.tcl``
     - The 8 chains traced from ``scan_in`` to ``scan_out``
     - Every scan flop on exactly one chain
   * - ``check-scan-shift``
     - ``scripts/check_scan_shift.sh``
     - Shift through each of the 8 chains
     - As the chain definition gives
   * - ``check-reset-x``
     - ``scripts/check_reset_x.sh``
     - Control outputs after reset, in four states
     - Never unknown
   * - ``check-assertions``
     - ``scripts/check_assertions.sh``
     - Every bench run on the RTL in four states with the RTL assertions on
     - No failed assertion
   * - ``bench-nine``
     - ``scripts/check_assertions.sh``
     - Ten bench runs at 9 engines, among them ``room_nine``, ``payload_nine`` and ``payload_held_busy``, on the RTL in four states
     - Every run passes
   * - ``bench-chunks``
     - ``scripts/check_assertions.sh``
     - The bench runs of a chunk over every queued stream word, on the RTL in four states
     - Every run passes, or fails while ``signoff/pending`` lists ``bench_chunks``
   * - ``check-clock-gating``
     - ``scripts/check_clock_gating.sh``
     - Edges behind each of the 19 clock gates, and microcode SRAM accesses, on the RTL
     - As the clock gating rules give
   * - ``check-clock-transition``
     - ``scripts/check_clock_transition.sh``
     - Slew at every clock-tree pin
     - 0.4 ns at each corner and mode
   * - ``check-clock-trunk``
     - ``scripts/check_clock_trunk.tcl``
     - Layers, widths and spacing of the trunk
     - Metal4 and Metal5, 0.40 um wide, 0.42 um apart, beyond 5 um of a pin
   * - ``check-spare-cells``
     - ``scripts/check_spare_cells.tcl``
     - Count, mix, ties, placement and reach of the spare groups
     - As the Design plan, section Spare cells, gives
   * - ``equiv-capture``
     - ``tools/equiv.sh``
     - Final netlist against the RTL with ``test_mode`` 1 and ``scan_en`` 0
     - Proved equal
   * - ``compare-base-layers``
     - ``scripts/compare_base_layers.py``
     - Every base layer of two GDS files, by XOR
     - No difference
   * - ``check-layout-figures``
     - ``scripts/check_layout_figures.sh``
     - Derate as read, standard-cell utilization, clock skew, TopMetal2
     - See Layout figures
   * - ``check-route``
     - ``scripts/check_route.sh``
     - Constraints, SRAM and cell placement, supplies, routing, router violations and slack after detailed routing
     - See Route
   * - ``compare-views``
     - ``scripts/compare_views.tcl``
     - Each timing view against the flat routed block at the ports
     - 20 ps optimistic where the check binds, 40 ps elsewhere, 100 ps pessimistic
   * - ``compare-abstract``
     - ``scripts/abstract_pins.py``
     - Outline, pin shapes, obstruction layers and pin order file of the hand-off views
     - Equal to release 1.1's (``runs/abstract_release_1_1.txt``)

Scan chain definition
---------------------

``make scan-chains`` writes the scan chains of the final layout to ``handoff/bse_scan_chains.txt``
below the flow's folder, for the chip's test flow and for the scan shift check. ``scripts/scan_chains.tcl``
reads the final DEF and traces each chain forward from ``scan_in[k]``, through buffers and inverters,
from the scan data pin of each scan flop and the data pin of each lockup latch to the next, until it
reaches ``scan_out[k]``. The clock of each cell is traced back to a clock port through buffers,
inverters and clock gates. The values of ``scan_en`` and ``test_mode`` in shift are the case analysis of
the shift constraints.

The file is plain text with one record a line and fields separated by spaces. A line that begins with
``#`` is a comment. Cells are listed in shift order, position 1 next to ``scan_in``. Every cell takes
its bit at the rising edge of its clock port, so a chain of length n shifts a bit from ``scan_in`` to
``scan_out`` in n cycles. A lockup latch adds no cycle. Instance names are those of the netlist without
the escape of Verilog.

============================================  ===========================================================
Record                                        Meaning
============================================  ===========================================================
``design NAME``                               the module of the block (``bse``)
``shift PORT VALUE``                          the value that ``scan_en`` or ``test_mode`` holds in shift
``chain K SCAN_IN SCAN_OUT LENGTH INVERTED``  chain K, its ports and its number of cells. INVERTED is 1
                                              where ``scan_out`` gives the complement of the bit that
                                              entered at ``scan_in``
``cell K POSITION CLOCK INVERTED NAME``       a scan flop of chain K on clock port CLOCK. INVERTED is 1
                                              where it holds the complement of the bit that entered
``lockup K POSITION CLOCK INVERTED NAME``     a lockup latch between cells POSITION and POSITION + 1 of
                                              chain K, open while CLOCK is low
============================================  ===========================================================

On the final layout of ``route_q`` the chains hold 1,413 or 1,414 cells, none inverted. Chain 7 begins
with the 116 flops of ``clk_axi`` and passes the lockup latch ``scan_lockup_7`` after cell 116.

The script writes no file and fails on any of these faults: a missing clock, scan or test port, a chain
that forks, ends nowhere or at another chain's output, a cell reached from two chains, a scan flop on no
chain, a flop left without its scan twin, a scan enable that is not ``scan_en`` or is off in shift, a
clock that is not a clock port's or is inverted, a clock gate that ``scan_en`` does not open, a change of
clock without a lockup latch, a latch that is not open while the clock of the flop before it is low, and
an asynchronous reset or set that is not held high in shift.

Scan shift
----------

``make check-scan-shift`` writes the chain definition first and then simulates the netlist of the final
layout against it. ``scripts/check_scan_shift.sh`` turns the definition into an include of
``tb/scan_shift_tb.sv`` with the chain lengths, the ports, the shift values of ``scan_en`` and
``test_mode``, and the name, position, clock and inversion of every cell and latch, each read at its
``Q`` pin by a hierarchical reference. A record that it can't read, a chain that it lists twice or one
whose cells do not match its length fails the check before the simulation.

The netlist is written from the final DEF without fill and decap cells. The simulator runs it in four
states with cell models made from the cells' Liberty. The clock gate's function is a state table there,
which the models leave out, so ``tb/clock_gate_cell.v`` supplies it. SRAMs take the kit's models. The
testbench holds both reset pins high and drives both clock pins with one 25 MHz clock. It shifts a
pseudo-random sequence into every chain at once, as many bits as the longest chain plus 256, and then
as many alternating bits as the longest chain. Each chain must pass four tests:

* its first known bit leaves ``scan_out`` after exactly its length, and every later bit matches,
* at each of the last 16 shifts of the random bits, every cell holds the bit of its position and every
  lockup latch the bit of the cell after it,
* with the alternating bits loaded, one cycle of ``clk_core`` alone and then one of ``clk_axi`` alone
  move exactly the cells of that clock by one position, so each cell is on the clock that the definition
  gives,
* in those two cycles, a latch of the pulsed clock holds the old bit of the cell before it, and a latch
  of the clock held low passes that cell's new bit.

The flops start unknown, so a chain that is one flop short or long fails the first test, and a broken or
inverted one the first or second. The random bits come from a 16-bit register of period 65,535, whose
state 16 successive bits fix, so a cell listed in the place of another cell of its chain always fails
the second test. A wrong value of ``scan_en`` fails every chain. A wrong value of ``test_mode`` fails
none, because in shift it only selects the reset bypass of the two synchronizers, and the reset pins are
held high.

Cells have no delay in this simulation, and every flop takes its data before any flop output changes, so
clock skew is not simulated. Shift timing is judged by sign-off in mode ``shift``.

``make check-scan-shift-bad`` runs the check on ``tests/cases/scan_shift_bad``, a netlist of 8 short
chains against their definition, in which one chain has a flop more than its definition and another
ends on a tie cell. It then runs ``check-scan-chains-bad``, which traces ``broken.v`` of
``tests/cases/scan_chains_bad`` with one fault of each kind above and must fail on each, and which
simulates the good ``netlist.v`` beside it against ``scan_chains.txt``, a definition with two cells
swapped, a missing inversion, a wrong clock, a chain one cell short and a lockup latch one cell early,
each under a comment. Chains 0, 1 and 5 of that definition are right and must pass.

Control outputs after reset
---------------------------

``tb/reset_x_tb.sv`` runs the RTL at the flow's ``ENGINES`` in four states, from a start in which every
register is unknown. Both reset pins are held low for 8 core cycles, the minimum length of
``rst_axi_n``, and the clocks keep running with every input idle. ``desc_ready``, ``desc_room``,
``lane_enable``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and
``s_axi_rvalid`` are sampled in every core cycle from the last cycle of the reset pulse for 300 cycles, and
none may be unknown or floating.

Clock gating
------------

``tb/clock_gating_tb.sv`` runs the RTL at the flow's ``ENGINES`` in four states and counts the rising
edges behind each of the 19 clock gates, and the accesses of each microcode SRAM. A probe
(``tb/clock_gating_probe.sv`` and ``tb/clock_gating_sram_probe.sv``) is bound into every clock gate wrapper
and every microcode SRAM and finds its instance by its path. A gate of the specification that is missing,
or a gate that the specification does not name, fails the check. Each count is compared with the rule of
the Interface specification, section Clock gating.

Engine gates
~~~~~~~~~~~~

The engine gates are counted as below. The block is driven from its ports alone, through AXI4-Lite accesses, descriptor frames,
``scan_en`` and ``rst_core_n``. ``engine_run`` is read inside the block only to find the clock edge at
which an ``ENGINE_RUN`` write takes effect, and the counts of a start or a stop begin just after that
edge. Every engine is counted in every window, so an edge that reaches the wrong engine fails the check
as well as one that is missing.

.. list-table::
   :header-rows: 1

   * - State
     - Window
     - Engine in the state
     - Every other engine
   * - Idle after reset, or stopped and drained
     - 100 cycles
     - 0
     - 0
   * - Microcode read, or write of a high half
     - The access, then 8 cycles
     - 3, then 0
     - 0
   * - Microcode write of a low half, engine register write and read
     - The access, then 8 cycles
     - 0
     - 0
   * - Microcode read above ``ENGINES``, ``ENGINE_RUN``, ``LANE_MAP``, ``REPLY_MAP`` and payload accesses
     - The access, then 8 cycles
     - 0
     - 0
   * - Running, waiting on ``NEVER``
     - 100 cycles from the start, 100 more, a microcode read of the next engine and one of itself
     - Every edge
     - 0, and 3 for the engine read
   * - Every engine halted
     - 40 cycles from the start, then 100
     - Every edge
     - Every edge
   * - Stopped
     - 40 cycles from the edge at which its bit falls
     - 3
     - 0
   * - Stopped while it holds a frame whose payload it never reads
     - 40 cycles from that edge
     - 5
     - 0
   * - Stopped while it sends a payload of 64 words on 8 lanes
     - 40 cycles from that edge
     - 5 or more
     - 0
   * - ``scan_en`` = 1, engines idle
     - 50 cycles
     - Every edge
     - Every edge
   * - ``rst_core_n`` low for 8 cycles, engines idle
     - From the fall of the pin, 48 cycles
     - 8
     - 8
   * - The same with engine 0 running
     - From the fall of the pin, 48 cycles
     - 10
     - 8

Each state is confirmed at the ports as well. ``ENGINE_ACTIVE`` shows the waiting engine
and no halted one, ``STATUS.halted`` is set on every halted engine, ``QUEUE`` holds the queued header of
each stopped engine, and ``STATUS`` bit 11 shows the held frame before the stop and its release after it.
Microcode access responses are checked too (SLVERR for a running engine, DECERR above ``ENGINES``).
The engine gates' part of the run at 4 engines checks 728 counts, the 512 of the windows above and
those of the scenarios that the other gates add.

The rule bounds the release of a frame with payload reads outstanding from below only, so a stop in a
payload is held to 5 edges or more. The four engines stop 2 cycles apart in the 8-cycle period of the
payload reads, and the PASS line prints their counts, which were 7, 5, 11 and 9 in the run above. The
counts are taken over windows, so an edge that comes a cycle early or late inside its window is not
found, apart from the start and stop windows, which begin at the edge itself. An enable that leaves out
the acknowledge of a microcode access passes, because the acknowledge is never high without the request.
The check runs on the RTL with the clock gate model of ``tb/clock_gate_cell.v`` and without delays, so
it does not see a glitch on a gated clock or the gates of the netlist.

Other gates
~~~~~~~~~~~

The other 15 gates are counted in the same windows and in whole runs, against the count that the rule
gives from what the bench drives: the AXI4-Lite writes that it makes (configuration gate, one edge each),
the payload words that it sends (payload buffer gate), its own model of the internal core reset, the
``CRC_POLY`` and ``CRC_WIDTH`` values that it writes, aligned to the width (CRC table gate), each change
of ``CRC_WIDTH`` (window gate), and the starts, ``ARM`` and ``CAPTURE`` words and replies of its
microcode programs (window and capture gates).
Each program begins with a ``FIELD`` whose first bit is seen at ``lane_data``, which fixes the cycle of
every later word. A reply with an invalid level in cycle ``P`` makes the monitor's ``CAPTURE`` 0 execute
in cycle ``P + 4``. The scenarios write every kind of register, a ``CRC_POLY`` of a new and of the same
value to a running and to a stopped engine, a ``CRC_WIDTH`` that moves the aligned polynomial and
passes one window gate edge, send frames with payload, and run one engine with a reply in sample mode,
one with capture switched on and off, and one stopped while armed with capture on.

The specification gives no cycle for the payload store's handshakes, so two states are read inside the
block: an engine's finished capture word offered to the store (``u_payload.capture_valid``) and an
outstanding AXI4-Lite payload read (``u_payload.axi_read_req``). The payload hold gate's count follows
them. It is also held to the AXI4-Lite port, with at least one edge and no more than the cycles from the
address to the data of each payload read, and the captured words are read back through the payload
window.

Each microcode SRAM's reads, writes, accesses with both enables and accesses while its engine is stopped
with no microcode access open are counted at every edge of the macro's clock. Writes must equal the
microcode high halves written to that engine, and the other two counts must be 0.

A run at 4 engines checks 728 engine gate counts and 2,805 counts of the other gates in 9,400 cycles and
takes about a second. Its PASS line is preceded by one line for each gate and SRAM with its counts.

Bad inputs
~~~~~~~~~~

``make check-clock-gating-bad`` runs the check on each case below, and each must fail with the lines in
its ``expected.txt``. A case with ``plusargs.txt`` replaces the clock gate wrapper with
``tests/cases/clock_gate_fault/clock_gate.sv``, which holds the GATE pin of the one instance that the
plusargs name at 1 or 0. A case with a ``.sed`` file runs the RTL file of that name as the script
changes it.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Seen as
   * - ``clock_gating_bad``
     - engine 3's gate held open
     - engine 3's counts, and its CRC table gate in two windows
   * - ``clock_gating_config_open``
     - the configuration gate held open
     - the configuration gate's counts
   * - ``clock_gating_table_open``
     - engine 1's CRC table gate held open
     - that gate's counts
   * - ``clock_gating_capture_shut``
     - engine 1's capture gate held shut
     - that gate's counts, and the captured words read back
   * - ``clock_gating_table_reset``
     - the CRC table gate shut in the internal core reset (``engine.sed``)
     - the table gates' missing edges in the reset
   * - ``clock_gating_sram_read``
     - engine 0's microcode SRAM read enable held at 1 (``sram_1p_256x48.sed``)
     - accesses with both enables
   * - ``clock_gating_renamed``
     - the window gate's instance renamed (``response_monitor.sed``)
     - a missing and an unlisted gate

The RTL assertions
------------------

Beside each of the four gates whose enable is not its registers' load condition, an assertion requires
that the registers behind the shut gate would not have changed (Design plan, section Power and clock
gating). The testbench of the sign-off command is compiled without assertions, so ``make
check-assertions`` runs every bench run of ``design.json`` on the RTL in four states, with the assertions
evaluated. A run fails on a failed assertion, a non-zero exit or a missing ``BENCH PASS``.
``make check-assertions-bad`` opens the CRC table gate in the internal core reset alone
(``tests/cases/assertions_bad/mutate.sh``), and nine of the twelve runs fail.

The sign-off command runs the bench at the default of 4 engines. ``make bench-nine`` builds the
testbench, its model and the design at 9 engines, the top of the range and the only count whose engine
region (192 words) is not a power of two, and runs ``room_nine``, ``descriptor``, ``lines``,
``sequencer``, ``reset_bridge``, ``collisions``, ``reset_traffic``, ``capture_clear`` and
``payload_held_busy`` with the assertions evaluated. In ``room_nine`` engine 8 holds each frame until its next ``FRAME``, and each of
four frames of 1 to 16 payload words is offered only once the frame before it is on the lanes and
``desc_room[8]`` is 1. The run fails when ``desc_room[8]`` stays 0 for 2,000 cycles, or when a frame is
missing on the lanes. In ``payload_held_busy`` eight engines send, and one of them sends a held frame
by two ``PAYLOAD`` words in a row while the other seven read the same banks for frames of 64 words.
The other runs check the transmit and capture rings through the payload window and ``QUEUE`` at these
region sizes. The runs ``workload``, ``axi``, ``retry`` and ``dispatch`` drive
every engine through an identity lane map, which has no lanes for engine 8, and ``turnaround`` runs its
eight line cases in batches of four engines, so they are left out. The nine runs take about 14 s.


Parasitics
----------

The layout checks share one extraction of the final layout with the platform's rules. Capacitance is
taken 12% over nominal at the slow corner and 12% under at the fast one, the spread that sign-off applies
to the same rules. ``CHECK_SPEF_DIR=build/signoff/bse/parasitics`` on the make command line reads
sign-off's own files instead. A check fails when the parasitics are older than the layout.

Clock transition
----------------

The clock tree is traced from each clock port through buffers, inverters, muxes and clock gates to the
clock pins of registers, latches and SRAMs. The largest rising or falling slew at every pin of it is read
at each of the three corners (slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C), in each mode with its
own SDC, and none may exceed the specification's 0.4 ns. The SRAMs take their -55 C views at the fast
corner. A clock net without wires fails the check, because its slew would be read without wires. The
worst figure is written to ``build/checks/clock_transition/summary.txt`` for the clock trunk record.

Clock trunk
-----------

The trunk is every ``clk_core`` net from the clock pin to the clock pin of a root-driven clock gate, through
buffers and inverters. The ungated regions branch off these nets. A gate whose clock comes through buffers
from the output of a root-driven gate is a branch gate. Its branch trunk is every net from the upper
gate's output down to the input of the buffer that drives the gate, and each such net must carry the
``clock_trunk`` rule. The net from that buffer to the gate's clock pin is its stub, which must lie within
5 um of its two pins. A gate that is neither, or a branch gate below a gate that is not root-driven,
fails the check. Every wire segment of the trunk must
lie on Metal4 or Metal5, vias aside, and be at least twice the least width of its layer in the technology
LEF (0.40 um). Metal of another net on the same layer, wires, vias and supply straps alike, must stay at
least twice the least spacing away (0.42 um). The check writes the Clock trunk record from the figures
that it measures and from the clock transition summary.

The clock pin of a clock gate is on Metal1, as are a buffer's pins, so every trunk net leaves Metal4
and Metal5 at each of its pins. The via stack there, the short jogs on Metal2 and Metal3 that take it to
a free trunk track, and the router's taper of the wire to the least width at the pin are pin access, not
trunk. A piece of metal off Metal4 and Metal5, or under 0.40 um wide, is taken as pin access when every
part of it lies within 5 um of the box of a pin of its own net (a clock gate's clock pin, a buffer's pin
or the ``clk_core`` port). Pin access is held to neither the layer, the width nor the spacing rule. For
each layer the check reports the number of such pieces, the longest, and on Metal4 and Metal5 the nearest
metal of another net. Any piece that reaches farther from the pins fails the check, and the record names
every trunk net that is joined by pin access alone.

Where a wide wire starts a few tens of nanometres past the via that it leaves from, the router joins the
two with a short piece at the least width. A piece on Metal4 or Metal5 under 0.40 um whose whole area
lies inside the metal of the same net's vias and full-width pieces on that layer adds no narrow metal, and
is counted as part of the via's landing: the check lists it as a via landing and holds it to no width.
A narrow piece of which any part sticks out of that metal fails as before.

The 5 um come from the track and cell geometry. A trunk wire 0.40 um wide with 0.42 um clear on each side
keeps the centre line of a least-width wire 0.72 um from its own, so it takes its Metal4 track (pitch
0.48 um) and the track on each side. Where no such window of three free tracks lies over a pin, the via
stack jogs on Metal2 or Metal3 to the nearest one. 5 um spans ten Metal4 tracks on each side of the pin,
room for three such windows, and more than the height of a cell row (3.78 um), so a jog into the next row
is covered as well.

Spare cells
-----------

The spare cell check reads the final DEF and the settings. It finds the spares by their name prefix and
checks that the groups are numbered from 0 without a gap, to the planned count, and that each holds
exactly one cell of each role with the planned cell. Every input of every spare cell must be on its own
group's tie net of the planned value, each tie net driven by its group's tie cell with loads of that
group only, and no output of a spare cell may be on a net. Every spare cell must be placed, and a
group's cells must lie within a box of 50 um (a row of 35.04 um, with room for a row's step). The reach
is the largest distance, over every register, to the nearest complete group, where the distance to a
group is the Manhattan distance between cell centres to its farthest cell. It must be at most 300 um.
The check prints a table of registers, groups and reach by unit. Its bad inputs (``make
check-spare-cells-bad``) are made from the final DEF by ``tests/cases/spare_cells_bad/mutate.tcl``: a
floating mux select, a NAND output joined to a net, and group 42 removed.

After a metal-only change the check reads the change's mapping (``SPARE_MAPPING``, the stage's
``eco_spares.tsv``). Each mapped spare must exist with its role's cell, and each mapped pin must be on its
mapped net, an input on a net with one driver and not on a tie net, unless the mapping names its own
group's tie net as a constant, and an output with a load. The unmapped inputs of a used spare stay on
their tie nets, and every unused spare is held to the release's rule. The check prints the spares left
in each group in use and the totals by role. The reach to the nearest group with no spare in use is
printed as a figure of what is left, and is not judged, since the release's rule is one of provision.
Its bad inputs (``make eco-spare-cells-bad``, ``tests/cases/spare_cells_used_bad/mutate.tcl``) put the
first mapped spare's first input back on its tie net, and open its output.

The scan chain check, given the same mapping, lists each spare register that the change uses as
unscanned, in no chain, and fails on any other flop that no chain holds.

Base layers
-----------

The base-layer comparison takes two GDS files of the block and compares, by XOR of the flattened top
cell, every layer that a metal-only change must leave alone (Design plan, section Spare cells). The metal
and via layers that may change are found by name in the kit's layer description. Every other layer and
datatype found in either file is compared, so a base layer can't be left out, and a layer in one file
only is a difference. For each differing layer it prints the polygons, their area and a few boxes. Its
bad inputs are made from a GDS by ``tests/cases/base_layers_bad/mutate.py``: a cell moved by one site
must fail, and a changed Metal2 wire must pass. ``make eco2-base-layers-bad`` swaps ``spare_0_nand`` of
the ECO 2 layout for a ``nor2_1`` of the same width (``tests/cases/base_layers_swap_bad/swap.py``), which
must fail on Activ, GatPoly and Cont.

Capture-mode equivalence
------------------------

``make equiv-capture`` proves the netlist of the final layout equal to the RTL with ``test_mode`` held at 1
and ``scan_en`` at 0 on both sides, the capture cycle of a scan test with the reset bypass in force. It
uses the same netlist, pairing and register list as ``make equiv``, and adds the two core synchronizer
stages, which reach nothing in test mode, to the registers without a partner
(``tools/equiv_capture_unpaired.txt``). Registers that drive nothing, such as the spare registers, need
no partner. Only a proof passes. Its bad input moves the core reset bypass's second input onto the
synchronized reset, which functional equivalence can't see and the capture proof fails.

Layout figures
--------------

==========================  =============================================================================
Item                        Passes when
==========================  =============================================================================
``derate_MODE``             the timer, after reading the mode's SDC, holds a late derate of 1.13 on cells
                            and 1.05 on nets and an early derate of 0.95 on both, for every cell and net,
                            and no derate on named objects
``utilization_floorplan``   standard cells, fill and decap aside, cover at most the starting utilization
                            (62%) of the core less the macros and their halos (10 um beside, 20 um above
                            and below)
``utilization_layout``      the same on the final layout, at most the placement density (72%)
``skew_clk_core``           the clock pins of ``clk_core`` arrive within 0.40 ns of each other at the slow
                            corner
``skew_clk_axi``            the same for ``clk_axi``
``skew_both_clocks``        the same over both clocks, which are timed together
``top_metal2``              the GDS holds no shape on the TopMetal2 layer of the kit's stream map
``tm2_br``                  no TopMetal2 line of the kit's TM2.bR width is closer than its spacing to other
                            TopMetal2 over more than its parallel run (5 um, 5 um and 50 um)
==========================  =============================================================================

Insertion delay and skew are read without derates and with the SPEF of the slow corner, at the clock pin
of every register, latch and SRAM. Both are printed for each clock.

The skew bound comes from the microcode read, which is the tightest one-cycle path that the plan sizes.
Its derated read at the slowest point leaves 1.20 ns of the 7.58 ns cycle for the route from the SRAM's
pins to the microword register and for clock skew. The bound gives the skew 0.40 ns of it. The derate on
clock branches that launch and capture do not share costs 0.018 ns for each 0.1 ns of such branch, or
0.36 ns where the branches part at the clock pin and the insertion delay is 2 ns. That leaves 0.44 ns
for the route.

The TopMetal2 items measure the GDS, so they pass on a layout without TopMetal2 only after reading every
shape of the layer.

Route
-----

The route check holds the final layout to what continuous integration asks of a routed block. It reads
the final DEF with the cells' and SRAMs' Liberty at the slow and fast corners and the parasitics of both
(see Parasitics), once for each mode with that mode's SDC. The layout items are measured in the session
of mode ``func``. Each item prints its figure on a ``PASS`` or ``FAIL`` line, and the check fails when one
item fails.

==========================  =============================================================================
Item                        Passes when
==========================  =============================================================================
``sdc_MODE``                the mode's SDC is read without a warning, where a warning that an object is
                            not found, or that a command is left with no object, counts as a constraint
                            that matches nothing
``unconstrained_MODE``      the timer finds no unconstrained endpoint
``setup_MODE_slow``         the worst setup slack at the slow corner is at least 0
``hold_MODE_CORNER``        the worst hold slack at the slow and at the fast corner is at least 0
``macros``                  every SRAM lies in the core, at a location on the 0.005 um manufacturing
                            grid, in R0 or MX, and clear of every other SRAM and of its halo (10 um
                            beside, 20 um above and below)
``placement``               the placement check of the cells reports no fault
``supply``                  every power pin is on VDD and every ground pin on VSS, on every instance,
                            the SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` included
``grid_VDD``, ``grid_VSS``  every shape of the supply net is connected
``routing``                 every signal net of two or more pins has wires, and a wire or via of the net
                            touches each of its pins on one of the pin's layers
``router_drc``              the router's report of the last detailed route, ``reports/route_drc.rpt``,
                            lists no violation
==========================  =============================================================================

Each endpoint of negative slack is grouped by the timer's check role (``setup``, ``output_setup``,
``hold``, ``output_hold``, ``recovery`` and so on), and every group is printed below its item under the
name that the sign-off's slack check gives it (``hold/shift/fast_1p32V_m40C``). The endpoints found must
add up to the timer's total negative slack, or the item fails. The item is printed as ``LISTED`` instead
of ``FAIL``, and fails nothing, only where a row of ``signoff/pending`` lists every one of its groups. The
row must be of the form ``LEVEL:slack:ITEM``, ``LEVEL:slack`` or ``LEVEL:*``, as the sign-off reads it
with ``*`` allowed in ``LEVEL`` and ``ITEM``, where ``LEVEL`` matches the name of the sign-off
configuration ``signoff/bse.toml`` (``bse``). A row of the ECO's level (``bse-eco2``), of another check, or
for another path end, mode or corner lists nothing. A line of the file that is neither such a key nor a
key of the project's own without a colon, followed by its reason, fails ``pending_MODE``, as does a
missing file. Every other item fails on any finding.

The SDC of each mode is read with its messages kept in ``build/checks/route/sdc_MODE.log``, and any other
warning or an error while it is read fails the item too. The timer's list of unconstrained endpoints must
agree with the count above it, or the item fails as unread.

The router writes an empty report for a clean route. To avoid passing on a report of an earlier run, the
report must not be older than ``5_1_global.def``, which the route stage writes just before the detailed
route, and every line of it must be a violation's type, sources or box.

The routing item looks for a wire at each pin, not along the wire between pins, so a route that touches
every pin but is broken on its way is not found by it.

``make check-route-bad`` builds its bad layout anew with ``tests/cases/route_bad/make_layout.tcl``. The
script places two microcode SRAMs and a short register path, adds a supply grid and routes them. It then
removes the wires of one net, moves a buffer 10.5 sites away from its wires, moves one SRAM onto the other
at R180 and 0.002 um off the grid, disconnects ``VDDARRAY!`` of the other SRAM and adds a VDD shape that
touches nothing. The functional SDC beside it names a port that the block does not have, leaves the output
``spare`` without an output delay and sets clock uncertainties that no path meets. Its router report holds
one short, and its list of open items has no slack row but one line without a reason, which must fail
``pending_func`` and ``pending_shift``. The shift SDC is clean, so the other items of mode ``shift`` must
pass.

The same target then checks the same layout with the SDCs and open items of
``tests/cases/route_pending_bad``. Its functional SDC sets a setup uncertainty that no path meets and its
shift SDC a hold uncertainty of 2 ns. The rows for setup at the slow corner in mode ``func``, to the
registers and to the ports, must list ``setup_func_slow``. The row ``bse:slack:hold/shift/slow_*`` lists
only the registers' group of ``hold_shift_slow``, whose ports' group has rows only of the ECO's level and
of mode ``func``, so the item must fail. ``hold_shift_fast`` must fail beside rows for setup in mode
``func``, for hold at the slow corner and for setup at the fast corner.

Equivalence
-----------

The equivalence check proves the netlist of the final layout equal to the RTL at the flow's ``ENGINES``,
in functional mode, with ``scan_en`` and ``test_mode`` held at 0. It compares the output bits and the
pins of the SRAMs, and it does not pair registers one to one. Every power-up state of the netlist must
act as some power-up state of the RTL, so a register that synthesis removed, or one that only the layout
added, needs no partner for the proof to hold. Glitches on clocks and resets and the crossings between
``clk_core`` and ``clk_axi`` are left to the sign-off command, and scan shift to the scan shift check.

A second run pairs the registers by name and lists those that have no partner. ``make equiv`` writes
that list to ``unpaired.txt`` in its run folder and fails unless it holds exactly the names of
``tools/equiv_unpaired.txt``, where every group has its reason. It also fails when the list cannot be
read, when the unpaired registers of the RTL and of the netlist do not leave the same number of paired
registers on both sides, or when a comparison of register names alone finds other RTL bits.
``make equiv-unpaired-bad`` runs the check against a copy of the list without ``u_payload.older_q[5]``
and passes only when the check fails on that name.

On the final layout of ``route_q`` the proof compares 2,946 points, 302 output bits and 2,632 SRAM pins
among them. The RTL holds 11,361 register bits and the netlist 11,308 flip-flops and one lockup latch,
beside the four clock gates, which pair. 53 RTL bits and the latch have no partner, so the register
counts differ by 52. Synthesis keeps registers one to one with the RTL but removes a bit on which nothing
that is read depends, and every unpaired RTL bit is of that kind.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Bits
     - Reason
   * - ``history_top``
     - ``gen_engine[e].u_engine.u_response_monitor.history[31]``
     - 4
     - Every update shifts the match history by 1, 2, 4 or 8 lanes, so bit 31 never reaches the pattern
       comparison
   * - ``header_fields``
     - ``u_queue.header_data``, bits 48 to 51 and 59 to 63 of each engine's 64
     - 36
     - The sequencer reads only ``words[6:0]``, ``tag`` and ``value`` of a queued header
   * - ``header_read``
     - ``u_queue.u_store_high.read_data[19:16]`` and ``[31:27]``
     - 9
     - They load only the header bits above
   * - ``older_self``
     - ``u_payload.older_q`` bits 0, 5, 10 and 15 (``older_q[i][i]``)
     - 4
     - An engine's age against itself is constant 0, and the capture order compares only different
       engines
   * - ``scan_lockup``
     - ``scan_lockup_7`` of the netlist
     - 1
     - The lockup latch of scan chain 7 lies on the scan path alone

None of these registers reaches an output or an SRAM pin, and the proof covers every such point with them
unpaired, so none is a risk to function. The header bits that go are those that the Interface
specification (section Descriptor port) lets the engine ignore. ``engine`` only selects the header region
that the header is written to, a header whose ``words`` is over 64 is discarded at the port, so bit 59 is
0 in every queued header, and bits 51:48 are reserved. The header SRAMs still store these bits. The RTL's shift reads
``history[31]`` by its form, so synthesis removes it only after proving that nothing needed depends on
it. The list holds at 4 engines and grows by 11 bits with each further engine.

``make eco-equiv`` runs the same check on the ECO layout against the patched RTL, with the same list
of unpaired registers. The 20 registers that ECO 1 removes are gone from both sides, and the proof
still compares 2,946 points (run ``eco1``).

Timing views against the flat block
-----------------------------------

``make compare-views`` compares each timing view with the routed block timed flat, in each mode and at
each corner. ``scripts/compare_views.tcl`` times one side in each session, with one corner loaded. The
flat side reads the final layout, the corner's Liberty and SPEF of the hand-off folder and the mode's
constraints, with propagated clocks. The view side reads the mode's view at that corner as the one cell
of a wrapper netlist with the same constraints and the block's derate. Both sides give the late and early
clock-to-output of every output, the latest and earliest arrival that setup and hold allow at every input,
and the shortest and longest insertion delay of each clock. The flat figures of a mode and corner are
kept, so that a new view is compared without timing the layout again.

The port delays of the mode constraints name a register clock pin as their reference, which the wrapper
does not have, so a path from an input to an output is measured from the input on both sides. Its late
and early delay are compared as figures of their own (input to output), and the clock-to-output of that
output is taken from the worst path that a clock launches. Those paths are searched for a rising and a
falling output apart. A search for unique paths keeps one edge for each set of pins, the edge that the
worst path from the input ends in, and in a view the clock arc to an output has the same two pins for
both edges, so a single search can return the better edge of the view against the worse edge of the
flat block. At an input the figure comes from its worst
check at a register, not from a path to an output. In scan shift ``rst_core_n`` reaches ``desc_ready``
and ``desc_room`` in this way. In the functional mode no path crosses the block.

A difference that would hide a miss (optimistic) fails above 20 ps at the corner where the check binds,
the slow corner for setup and the late delays to an output and the fast corner for hold and the early
ones, and above 40 ps at the other corners. A difference of the clock latency fails above 20 ps either
way, and a pessimistic one above 100 ps. A port that one side times and the other does not fails too.
In the functional mode the setup of the reset pins is not compared, because they are bounded by a
maximum delay that ignores the clock latency. In scan shift they are timed inputs and are compared. The
differences that remain on the release layout are listed with their reasons in the Integration notes,
section Boundary timing.

``make compare-views-bad`` writes a copy of the fast view of each mode with one arc of each kind drifted
and must fail on each of them. In the functional view (``tests/cases/views_compare_bad/drifts.txt``) a
late clock-to-output arc is scaled by 0.92, an early one by 1.1, a setup check by 1.2, a hold check by
0.9 and the ``clk_axi`` tree latency by 1.05. In the shift view (``shift_drifts.txt`` beside it) both
clock-to-output arcs of one scan output are scaled by 0.92 and those of another by 1.1, a scan input's
setup check by 1.3, another's hold check by 0.9, both arcs from ``rst_core_n`` to ``desc_room[1]`` by 0.92,
both clock-to-output arcs of ``desc_ready``, which ``rst_core_n`` also reaches, by 0.92 and the ``clk_core``
tree latency by 1.05.

Abstract against release 1.1
----------------------------

Release 1.2 must drop into the chip in place of release 1.1. ``scripts/abstract_pins.py`` reads the
hand-off LEF and writes the macro's size, the checksum of the pin order file, the layers of its
obstructions and every pin shape (name, direction, use, layer and rectangle), one line each in a fixed
order. ``make compare-abstract`` compares that list with ``runs/abstract_release_1_1.txt``, which the same
script wrote from release 1.1's hand-off LEF and pin order file (layout of run ``eco1``), and fails on any
difference. The obstruction shapes are not compared, since the routing under them differs by design.
``make compare-abstract-bad`` moves one rectangle of ``desc_ready`` by 0.48 um, and the comparison must
fail and name the pin.

Power report and register loads
-------------------------------

These are analyses rather than checks of a target, and they fail only when they cannot read their
inputs. ``make power-report SIGNOFF_DIR=...`` reads the per-instance power and the activity of a sign-off
run and writes its power by cell group, by unit and by register group to ``build/power/report.rst``. A
logic cell takes the unit of the registers that it drives (``scripts/cell_units.py``), and each clock tree
cell's power is shared among the units by the clock pins that it reaches. The report fails on a row whose
parts do not add up to its total, on a row that it cannot read, and on a missing file, which
``make power-report-bad`` plants in a small copy of a real run.

``make register-loads`` runs the workload with a monitor bound to every register variable of the RTL and
counts, over the workload's measurement window of 6,000 cycles, the edges of each group's own clock and
the edges at which the group takes a new value. It fails on a run without the window, on a bench that did
not pass and on a flop of the netlist that no RTL register accounts for, which ``make register-loads-bad``
plants.
