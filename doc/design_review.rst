Design review record
====================

The plan was reviewed against the requirements before design work began, by working
concrete cases through it and recomputing its budgets. A second review of the plan
followed the changes to the descriptor port and the payload store. Rows 1 to 9 come from
the first review and rows R2-1 to R2-6 from the second. Rows R3-1 to R3-6 come from a read
of the signed-off layout of run ``route_n`` and of the project's records. Rows E1-1 to E1-11 come from
a review of the ECO 1 plan before its patch was written. The fixes are in the Design plan, the
Interface specification and the ECO 1 document.

The last column names the testbench runs, the flow's runs and the sign-off checks that
cover each finding. A testbench run is selected with the plusarg ``+test=NAME`` and is
written ``test=NAME``. Each testbench run named here exists, and its result is in the
sign-off record. The results of the layout rows are given in the column.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - All 14 SRAMs were rotated, which turned their vertical Metal4 supply bars parallel
       to the horizontal Metal5 straps. No via could land, and the macro supply pins stayed
       unconnected.
     - high
     - The SRAMs are placed unrotated (R0 or MX) in rows that face the engine tier. The
       Metal5 straps run over the SRAMs only and cross the bars at a pitch that lands a
       strap on every short VDD bar.
     - * sign-off check macros, passed 15 of 15 on the routed layout (run ``signoff_route_n``)
       * sign-off check grid, passed 7 of 7 in run ``signoff_route_n`` after the fill
         cells were connected
   * - 2
     - All payload passed through the two-port header queue, whose derated read takes two
       cycles. NRZI frames of a header, four payload words and a CRC-32 reached at most 35
       lane bits per cycle against the 62 then required.
     - high
     - Payload words go from the descriptor port straight into the engine's region of the
       payload store, where they stay for a retry. Only headers pass through the queue.
     - * ``test=workload``
       * ``test=descriptor``
   * - 3
     - An asynchronously asserted core reset cleared the bridge's core-side state at an
       arbitrary time, and the next ``clk_axi`` edge could sample it inside its setup
       window (a torn read or a false RVALID). ``desc_ready`` could fall within a cycle,
       and an AXI reset could write a torn word into running microcode.
     - high
     - Both resets are asserted and released synchronously through two-stage
       synchronizers on their own clocks. The pins reach only the first stages.
       ``test_mode`` passes the pins straight through in ``shift`` by a multiplexer cell of
       the kit, which case analysis holds. The handshake outputs are gated with the
       synchronized reset of their domain, so no port accepts a transfer in the first
       cycle of a reset.
     - * ``test=reset_bridge``
       * ``test=descriptor`` (core reset in the middle of a frame)
   * - 4
     - At 118,000 cells for 8 engines the sizing rule chose 7 engines, whose 56 lane bits
       per cycle missed a fixed goal of 62. At 9 engines there was no bank, queue region or
       floorplan slot for the ninth engine.
     - high
     - The goal is the ratio of measured lane bits to mapped lanes, at least 0.95. Header
       and payload regions are 512 and 2048 divided by ``ENGINES``, rounded down to a power
       of two, and the payload is interleaved over all banks (R2-4). The sizing rule chose
       4 engines from the measured counts, and the floorplan is drawn for them. Any other
       count needs a new floorplan and review.
     - * ``make sizes`` (synthesis at 4, 8 and 9 engines), with the counts in the Design
         plan, section Level and size
       * ``test=workload``
   * - 5
     - With ``clk_axi`` rising on core edges 0, 2 and 4, a strobe held from edge 0 to edge
       2 was taken at core edges 1 and 2, and a microcode load wrote two words. A
       one-cycle core pulse at edge 2 was gone by edge 4, and RVALID never rose.
     - medium
     - A phase register on the core side, fed from a ``clk_axi`` toggle register, takes
       each AXI request once. Events towards the AXI side are held until a ``clk_axi``
       edge has taken them.
     - * ``test=axi``
   * - 6
     - The chain was counted from sampling edge to launching edge. Its 9 registers gave 9
       cycles from port to port, so the spare cycle did not exist, and the goal read only
       the workload run.
     - medium
     - ``N`` is counted at the ports, and k registers give ``N`` = k. The crossbar select
       feeds the lane output register directly. ``N`` is 7 for a ``WAIT`` exit and 8 for a
       ``JUMP`` through the microcode SRAM, and the bound applies to the largest ``N`` over
       all runs.
     - * ``test=turnaround``
       * ``test=lines``
   * - 7
     - One ``desc_ready`` served all regions. When a stopped engine's region filled, the
       next word for it held the port, and the other engines drained and stopped in
       mid-session.
     - medium
     - ``desc_ready`` falls only while the word in the input register cannot be taken,
       and each region's fill can be read. Per-engine ``desc_room`` then replaced the
       reliance on fill status (R2-2).
     - * ``test=descriptor`` (saturated port, and an engine stopped while the others run)
       * ``test=collisions`` (a halted engine's region filled with headers: the port holds
         the next header for it at once, and the other engines go on)
   * - 8
     - A ceiling of 216,000 cells at the size ratio of 1.5 admits 324,000 synthesized
       cells, three times the planned 108,000.
     - medium
     - No change. The ceiling guards against a runaway synthesis at twice the estimate,
       because synthesis settings alone move the count by about half. The planned 108,000
       placed cells is reported against the measured count.
     - * sign-off size check, passed with 83,734 logic cells of 216,000 (run ``signoff_route_n``)
   * - 9
     - With default sources, sign-off fed the whole length of each TopMetal1 pin, which
       read under 1% and hid the drop along the straps. A share of the 2% for the chip was
       also asked for.
     - medium
     - The requirements give the block 2% per rail, and the block is one level, so the
       limit stays 2%. Sign-off feeds the grid at the expected TopMetal2 crossings, 100 um
       apart, as stated in the Integration notes, section Supply.
     - * sign-off IR check fed at the expected TopMetal2 crossings, passed with 0.067% on
         ``VDD`` and 0.049% on ``VSS`` (run ``signoff_route_n``)
   * - R2-1
     - A header could be dispatched before its payload was stored. The engine then sent
       words that had not arrived, with a CRC over stale data.
     - high
     - A header is written to the queue only after the last payload word of its frame is
       in its bank.
     - * ``test=descriptor`` (payload words held back for 100 cycles)
   * - R2-2
     - A session without an ACK blocked the descriptor port for all engines, because its
       payload was freed only on acknowledgement and a full region held ``desc_ready``
       low.
     - high
     - Payload is freed when the microcode releases the frame (``RELEASE`` or the next
       ``FRAME``), acknowledged or not. Stopping an engine releases its held frame once
       its payload reads have returned. ``desc_room`` has one bit per engine, and the
       source starts a frame for an engine only while its bit is 1.
     - * ``test=descriptor`` (an engine stopped in the middle of a frame, the others
         running)
       * ``test=retry`` (time-out, then release of the frame)
       * ``test=collisions`` (the other engines run while a halted engine's region is full)
   * - R2-3
     - Captured reply words were lost while payload was written to the same bank, because
       payload writes had the higher priority.
     - medium
     - Capture writes have the highest bank priority, each engine buffers two capture
       words, and ``CAPTURE_LOST`` is set if that buffer overflows.
     - * ``test=retry`` (capture under payload traffic of other engines)
   * - R2-4
     - With a frame's payload held in one bank, the port waited on that bank and the lanes
       reached only about 0.67 of their peak.
     - high
     - Consecutive words of an engine are interleaved over the four banks (physical word
       ``p = e*R + w`` in bank ``p mod 4``), with a two-entry write buffer per bank and
       read-ahead in each engine. At full load a bank spends 3 of 4 cycles on one write
       (1 cycle) and one read (2 cycles).
     - * ``test=workload`` (ratio at least 0.95)
   * - R2-5
     - Replies that depend on the match pattern or the CRC were exempt from the 9-cycle
       bound.
     - medium
     - ACK, NAK, ERROR, TIMEOUT, MATCH and the CRC comparison are computed from the
       incoming sample and stored state and registered in one flag register. Each flag
       type has the same chain, 7 cycles through a ``WAIT`` exit and 8 through a ``JUMP``.
     - * ``test=turnaround`` (``N`` for each flag type)
   * - R2-6
     - A core reset in the middle of a frame made the block take the remaining payload
       words as headers.
     - medium
     - The input ``desc_first`` marks headers. After a reset the port discards words up
       to the next header.
     - * ``test=descriptor`` (core reset in the middle of a frame)
       * ``test=reset_bridge``
   * - R3-1
     - The flow derived the outline from the netlist's cell area on every run, so a new
       synthesis moved the outline, the rows and every pin.
     - medium
     - The die and core are fixed figures of the flow's settings, derived once from the
       frozen RTL. The floorplan stage reports the utilization and stops more than one
       point over 62%.
     - * run ``route_q`` (62.05%; a core cut to 2359.68 um stopped at 66.28%)
   * - R3-2
     - The last repair read a nominal extraction and kept a flat 0.45 ns of setup and
       0.10 ns of hold for sign-off's corners, and changed 4,675 nets.
     - medium
     - The flow reads each corner's parasitics as sign-off does, with margins of 0.10 ns
       and 0.05 ns that cover the difference left between the timers.
     - * ``make correlation`` (``runs/route_q_correlation.rst``)
       * sign-off check slack, passed in run ``signoff_route_q``
   * - R3-3
     - The SRAM read-data pins were listed for the SDC's capacitance limit, and neither
       mode's SDC set one.
     - medium
     - Both mode SDCs set the kit's 0.064 pF on every ``A_DOUT`` and ``B_DOUT`` pin.
     - * sign-off check electrical, capacitance items (worst pin ``A_DOUT[25]``, 50.15 fF
         of 64) in run ``signoff_route_q``
   * - R3-4
     - The rows held no decap cells.
     - medium
     - 1,000 pF of decap cells are placed before the detailed route, beside the clock tree
       first, then where registers are densest.
     - * sign-off checks drc and lvs, passed in run ``signoff_route_q``
   * - R3-5
     - Three mutants survived with no test: a register decode constant, engine 3's clock
       gate held open and the dispatch pointer inverted.
     - medium
     - The dispatch order and the clock gating rule are specified and tested, and the
       decode mutant is proved to change no output.
     - * ``test=dispatch``, ``test=axi``
       * ``make check-clock-gating``, ``make prove-mutant`` (run ``mutants_q``)
   * - R3-6
     - The time of continuous integration was not recorded.
     - low
     - ``make ci`` writes each stage's time, and the README gives the times of a run from a
       clean checkout.
     - * run ``ci_q`` (README, section Continuous integration)
   * - E1-1
     - The header path from pick to head register, worked cycle by cycle at every engine
       count from 4 to 9, with the widest ``FRAME_READY`` gap for an engine served at once
       and for the last of ``ENGINES`` engines.
     - none
     - None needed. A header is in its head register five cycles after the pick, and the
       gap reaches ``5 + 2*(ENGINES - 1)`` and no more.
     - * ``test=dispatch`` on the patched RTL and both netlists, goal
         ``bench_max_frame_ready_gap_cycles`` (run ``signoff_1_1``)
   * - E1-2
     - The plan changed no test. The dispatch model still filled the head register six
       cycles after the pick, so round 0 of the dispatch run fails on the new RTL, and the old
       bound would pass a six-cycle gap.
     - high
     - The patch changes the dispatch model (fill at pick + 5, eligible again at pick + 8)
       and the bound, and the run prints ``frame_ready_gap_cycles``.
     - * ``test=dispatch``, which fails on the release 1.0 RTL with a gap of 12 cycles and
         passes on the patched RTL with 11
   * - E1-3
     - The specification's example after a core reset and the figure for an engine served
       at once still gave the old timing.
     - low
     - Both are changed with the rule (``t + 8``, ``t + 10``, ``t + 12``, and 5 cycles).
     - * round 0 of ``test=dispatch``
   * - E1-4
     - A header offered during a core reset, and a reset asserted while a fetch is in
       flight. A pick one cycle before the reset now reads the macro during the reset.
     - none
     - None needed. The read port only reads, and nothing in flight is delivered after the
       reset, since ``read_valid``, the tags and the head registers are cleared with it.
     - * ``test=reset_traffic``, ``make check-reset-x``
   * - E1-5
     - The dispatch order rule, with back-to-back picks, a pick for an engine whose
       ``FRAME`` executed in the cycle before, and the idle cycle of the read port.
     - none
     - None needed for the rule. An engine is eligible one cycle earlier after its
       ``FRAME``, so later picks can come in another order than in release 1.0 (ECO 1
       document, section Change).
     - * ``test=dispatch`` (40 rounds against the specification's model), ``test=descriptor``
   * - E1-6
     - ``no_address_collision`` read the removed address register, so the wrapper would not
       elaborate, and ``header_space`` compared a write and a read that now reach the macro
       at different edges.
     - medium
     - Both assertions are rewritten for the new timing. The shortest distance between a
       write and a read of one entry falls from two macro edges to one, and no collision is
       reachable.
     - * ``test=collisions``, ``test=descriptor`` with assertions on
   * - E1-7
     - The plan quoted the wrong SRAM setup and hold figures and claimed hold no worse at
       the read pins. The release met the address hold with delay cells that belong to the
       removed cones, and the high half's pins lie 530 um from the multiplexer.
     - medium
     - The timing section quotes the SRAM figures, and the ECO's repair adds hold cells and
       the buffered route.
     - * ECO stage report and sign-off check slack at every corner (run ``signoff_1_1``)
   * - E1-8
     - The layout steps repaired on extracted parasitics before the new nets were routed,
       so the new wires would carry pin load only, and nothing repaired after routing.
     - medium
     - The ECO routes the changed nets first, then repairs on fresh extraction and routes
       again, in rounds.
     - * ECO stage report (run ``eco1``), sign-off checks electrical and slack
   * - E1-9
     - The 20 removed flops leave chain 5 with 1,395 flops against 1,414 in chain 0, where
       the Design plan allows chains to differ by one flop.
     - medium
     - None. The shift time is set by the longest chain, which the ECO does not lengthen,
       and a new balance would move seven chain ends and their port wires. The Design plan
       states the ECO's chain lengths.
     - * scan shift simulation of every chain with the definition written from the ECO
         layout (run ``signoff_1_1``)
   * - E1-10
     - Scan shift drives the read command pins from the shifted bits, and the removed flops
       leave six clock leaves lighter.
     - none
     - None needed. Port B only reads, no chain passes through the macro, and the SRAM
       clock pins keep their own leaves.
     - * sign-off checks slack and clocks in both modes (run ``signoff_1_1``)
   * - E1-11
     - The two-cycle read constraint from ``B_CLK`` with the read issued one cycle earlier.
     - none
     - None needed. The capture is still two edges after the macro's, and the port still
       idles in the cycle after a read.
     - * ``idle_after_read`` in every testbench run, sign-off check slack

Release 1.2 clock gating
------------------------

Rows G1 to G14 come from an independent review of the 15 clock gates of release 1.2, as the
Design plan, section Power and clock gating, and the Interface specification, section Clock
gating, describe them, with the RTL used to work the cases through. Rows of severity none
record cases that had to be worked and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G1
     - The 52 mW estimate assumes every gated group is shut in nearly every cycle. The
       group table has no load fraction, although its text defines one. The window gate is
       open in about a fifth of the cycles by the plan's own figure, which names no run. The
       payload buffer gate clocks all 584 flops for each payload word, and the payload hold
       gate opens for every capture offer, with up to 3 accesses per 8 cycles on each bank
       at full load. The two groups that are shut in nearly every cycle save 10.34 mW
       (configuration) and 5.11 mW (CRC tables), group power plus 1.06 uW a flop of leaf
       tree. That leaves 61.53 mW, above the 61.5 mW goal before any overhead. With the
       window open a fifth of the time and the payload and capture gates open half of it,
       the block comes to about 55 mW, not 52.
     - medium
     - The table now gives each group's load fraction from ``make register-loads``. The
       window gate no longer follows ``armed``, which the workload holds at 1 throughout,
       but the open window. The saving is measured by sign-off's power analysis rather
       than estimated (section Power and clock gating of the Design plan).
     - * ``make register-loads``
       * sign-off power at the typical corner on ``test=workload`` against 61.5 mW (run
         ``signoff_1_2``, 50.40 mW)
   * - G2
     - The configuration gate passes each write "at the edge at which the write takes
       effect". For a microcode high half taken by the core side at edge T, the gate passes
       T+2 (the end of the one ``WRITE`` cycle) but the SRAM is written at T+3. A
       ``FRAME_ERRORS`` write also clears the counter at T+3, and an unmapped or SLVERR
       write takes no effect at all. An edge check written from the rule cannot place
       these edges.
     - low
     - The rule now names the edge that ends the write's one execution cycle, which every
       carried-out write has exactly once, whatever its address.
     - * clock gating check on ``test=axi``, including microcode, unmapped and payload
         writes
   * - G3
     - The plan's window invariant, that every window register holds its reset value
       while the monitor is not armed, fails for the receive CRC. It holds ``CRC_INIT``
       after the start and its last body value after a stop. The assertion beside the window
       gate checks neither the CRC nor its load at the start, so an enable without
       ``start`` passes it while the receive CRC keeps the previous session's value. The
       specification does not define the receive CRC before the first MATCH, so
       ``CRC_OK`` there cannot show it either.
     - low
     - The plan states the invariant for the window state registers only, and that the
       receive CRC loads at the start and steps only in the window. The window assertion
       also requires no MATCH and no body sample behind the shut gate, and ``start`` is
       part of the enable. The receive CRC before the first MATCH is as in release 1.1,
       since the gate passes every edge at which it changes.
     - * window assertion in every testbench run (``make check-assertions``)
   * - G4
     - A mutant that holds a gate open (``config_enable = 1``, or a term added to any
       enable) changes no port and no readable register, since each register keeps its
       own load condition and the CRC table stays consistent. The testbench sees only the
       ports, and the four assertions test only a shut gate, so such mutants survive the
       sign-off mutant draw. Only the clock gating check counts the extra edges, and it
       does not run on mutants. A gate held shut is seen by the testbench (readback, CRC,
       flags, capture and payload data).
     - medium
     - The RTL assertions cannot see an open gate, and the locked testbench may not look
       inside. The clock gating check counts the edges behind every gate against the
       specification's rule, and its bad inputs hold a root-driven gate and an engine-branch
       gate open. Each survivor of sign-off's draw is listed with the check or proof that
       catches it.
     - * clock gating check and its bad inputs (``make check-clock-gating-bad``)
       * sign-off mutant draw, survivors 4 and 12 (run ``signoff_1_2``)
   * - G5
     - The Design plan, section Clock tree, still defines the trunk as the nets down to
       each engine gate, while section Power and clock gating gives the trunk rule to the
       three root-driven gates. A Metal2 net to the payload buffer gate is then outside the
       trunk as defined. The 12 nested gates are fed by leaf nets on any layer, although the
       requirement asks for trunks from the root to clock gates. "The clock trunk record
       lists both kinds" leaves open which nets the trunk check measures. The
       configuration gate's 1,624 flops sit beside four engines and both crossbars, so one
       leaf tree spans the 2522 um core width, and no root gate is placed.
     - low
     - The Clock tree section now defines the trunk as the nets to the seven root-driven
       gates. The nested gates are loads of their engine's leaf tree, as the requirement's
       trunks run from the root to the gates that the root drives. The trunk check classes
       each gate and the record lists both kinds. The gates are placed by the placer beside
       the registers they drive.
     - * trunk check on the routed release 1.2 layout
       * clock trunk record
   * - G6
     - ``CRC_POLY`` write to a stopped engine, or in its drain (bit falls at edge S, the
       write lands at S+2). Entry 0 loads at S+3 with the settle count at 2, and the clock
       stops. At the start W+1 entries 1 to 3 load, at W+2 entries 4 to 7, before the first
       ``FIELD`` steps the CRC after W+3. The count is reset only by the internal reset, so
       it survives the stop. The rule is exact (two edges after each differing edge). The
       sentence "to a stopped engine these are the first three engine edges after the
       start" is wrong when a microcode access passes the edges first, or when the first
       edge is a drain edge.
     - low
     - Behaviour correct. The specification now says the three edges are the first after
       the write, which for a stopped engine come with its start or a microcode access.
     - * table assertion in every testbench run (``make check-assertions``)
       * clock gating check: ``CRC_POLY`` writes to a running and to a stopped engine, then
         its start
   * - G7
     - Each gate's clock transition. The ``sg13g2_slgcp_1`` is the kit's only gate. At the
       slow corner with 0.3 ns input slew its GCLK rise transition is 0.26 ns at 39 fF and
       0.42 ns at 65 fF. The plan places a buffer at each gate's input, not its output.
       The transition check's "gates" does not say whether the data pins GATE and SCE
       count (0.8 ns data limit, and ``scan_en`` reaches every flop).
     - low
     - Each root-driven gate drives the tree that the tree builder hangs below it, built to
       0.30 ns. The clock transition check reads every clock-tree pin, the gates' CLK and
       GCLK among them, at every corner and mode.
     - * clock transition check at every corner and mode on the routed layout
   * - G8
     - A register behind each of the six new gates must take the internal reset (case 1).
     - none
     - The configuration, CRC table and window enables hold the internal reset. For a
       nested gate the latch is transparent while the engine clock is low, so it sees the
       reset in the same half cycle as the engine gate, and its registers reset at the
       same edge as the engine's. The window's ``run`` clear is passed by ``armed && !run``,
       and an unarmed monitor already holds the reset values. The payload buffer, payload
       hold and capture registers have no reset, and their valid bits are ungated.
     - * ``test=reset_traffic``, ``test=reset_bridge``
       * four-state simulation after reset
   * - G9
     - Scan shift and capture cycle (case 2).
     - none
     - ``scan_en`` on SCE opens all 19 gates in shift, and the nested latch passes it while
       the engine clock is low. In capture each enable is a function of scan flops and,
       with ``test_mode`` 1, of the reset pins, so ATPG controls it. A stuck-at-1 on GATE
       of a gate whose registers keep their own load condition is redundant and is lost
       from ATPG coverage, for which no target is set.
     - * scan shift simulation through every chain
   * - G10
     - Enable setup at the slow corner with the derate (case 3), above all ``arm``.
     - none
     - The window gate's clock pin is earlier by the gate (about 0.37 ns derated) and its
       sub-tree (0.3 to 0.5 ns). That leaves about 7.81 - 0.23 - 0.85 - 0.3 (gate setup)
       = 6.4 ns for the microword register, a 4-bit op decode with ``word_valid`` and
       ``run``, and a 5-input OR, about 1.5 ns. ``arm`` is not on the next-address path, so
       the one-cycle loop gains one load on the op decode only. The CRC table enable
       (32-bit shift and compare) is a deeper cone than the window's, and the root gates
       lose about 1.3 ns more, both still with over 3 ns of slack.
     - * setup at the slow corner with the long-life derate, every mode
   * - G11
     - Hold with the gates' extra insertion, and nested gates (case 4).
     - none
     - Every enable is launched at a leaf after its gate's clock pin, so hold at GATE has
       the gate's lead as margin. Short paths across branches that now split near the root
       (``write_data_q`` to the configuration, ``port_data_q`` to the write buffers, scan Q
       to SI) have most of the insertion as non-common path and are fixed by hold repair.
       The 0.291 ns skew of release 1.1 leaves 0.109 ns to the 0.4 ns limit.
     - * hold at every corner in functional and scan shift modes
       * sign-off skew check
   * - G12
     - AXI4-Lite readback behind a gate (case 5).
     - none
     - The executor's read stage samples the held configuration outputs on its own clock,
       and a write in the same cycle changes the register at the end of its ``WRITE``
       cycle, before the read stage. A payload read loads ``axi_read_data`` at the return
       edge under ``axi_read_req``, which stays high up to the edge at which the executor
       takes the data, and a later capture offer does not load it.
     - * ``test=axi``
       * ``test=workload`` (payload reads under capture load)
   * - G13
     - Equivalence of the netlist and the RTL with the gates (case 6).
     - none
     - Both hold the same gate cells, so their GATE and SCE pins are compare points and
       the gated registers' logic is compared with ``scan_en`` at 0. The check proves the
       netlist equal to the release 1.2 RTL, not that the gating is invisible, which rests
       on the assertions and the clock gating check (G3, G4).
     - * equivalence check of the last netlist of the flow
   * - G14
     - Each rule in the Clock gating table against its enable and the load conditions.
     - none
     - Configuration and payload buffer enables are the load conditions. Payload hold
       passes from the edge after the request is issued up to and including the edge at
       which the executor takes the data. The CRC table passes two edges after each
       differing edge. The window passes its closing edge and the first edge with
       ``ENGINE_RUN`` 0 after an ``ARM``. Capture passes from the edge after a start
       ``CAPTURE`` through the stop edge, and the grant edge. The capture fill count is
       zero whenever capture is off, so no word completes behind a shut gate.
     - * clock gating check on every testbench run
