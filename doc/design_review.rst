Design review record
====================

The plan was reviewed against the requirements before design work began, by working
concrete cases through it and recomputing its budgets. A second review of the plan
followed the changes to the descriptor port and the payload store. Rows 1 to 9 come from
the first review and rows R2-1 to R2-6 from the second. Rows R3-1 to R3-6 come from a read
of the signed-off layout of run ``route_n`` and of the project's records. Rows E1-1 to E1-11 come from
a review of the ECO 1 plan before its patch was written. Rows S1 to S15 come from a review of the spare
cell plan and the clock changes of release 1.3 on a trial layout (run ``spares_r1``, called f13 in the
rows). The fixes are in the Design plan, the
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
       type has the same chain, 7 cycles through a ``WAIT`` exit, 8 through a ``JUMP`` and 9
       through a ``JUMP`` after a ``WAIT`` on ``RESPONSE``.
     - * ``test=turnaround`` (``N`` for each flag type and form)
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
   * - S1
     - The balance stage cannot place three of its four delay cells. ``sg13g2_buf_4``,
       ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1`` are 3.84 um wide, while
       ``sg13g2_decap_8`` is 3.36 um and ``sg13g2_decap_4`` is 1.92 um. Only ``sg13g2_buf_1``
       matches a decap width. Any plan whose chain holds one of the other three and differs from
       the chain in place stops the stage with "no decap cell of the width". A target of 0.14 to
       0.19 ns picks ``sg13g2_buf_4``, 0.19 to 0.24 ns picks ``sg13g2_dlygate4sd1_1``, and
       0.27 to 0.30 ns picks ``sg13g2_buf_1`` with ``sg13g2_buf_4``. Each of these stops the stage
       unless the same chain is already in place. Removing a ``sg13g2_buf_4`` chain also leaves a
       3.84 um gap with no decap in it. In run f13 no chain needed a new wide cell. Engine 3
       (0.168 ns) and the configuration gate (0.172 ns) kept their ``sg13g2_buf_4``, and the
       four new cells were ``sg13g2_buf_1``. The settings comment and the Clock tree section
       say that every cell has a decap's width.
     - high
     - Fixed. The chains are built of buffers alone. A cell of 3.84 um takes only the place of an
       old chain cell or of one of two fill cells that the clock tree stage leaves beside each
       gate, a narrower one also a decap cell within 4 um of its gate. A chain that finds no place
       stays one cell short, which the stage's log names. Run ``spares_r4`` built every chain.
     - * a bad case for the balance stage whose target needs ``sg13g2_dlygate4sd1_1`` (the
         stage must finish, and ``clock_balance.txt`` must list the chain)
       * run f13: ``clock_balance.txt``, chain lines
   * - S2
     - The clock trunk check fails on the trial layout. Run on f13's ``6_final.def``
       (``scripts/check_clock_trunk.tcl``), it gives two FAIL lines. The root trunk has 3 segments
       off Metal4 and Metal5: ``clock_gate_delayed_b2`` on Metal2 for 13.86 um (8.75 um from the
       pins), ``clock_gate_delayed_b1`` on Metal3 for 12.00 um and ``clock_gate_delayed_45`` on
       Metal2 for 6.60 um. The branch trunk has 2: ``_000580_`` on Metal3 for 10.80 um and
       ``clock_gate_clock_8`` on Metal2 for 8.58 um. The stub ``clock_gate_delayed_b0`` reaches
       6.69 um, where the limit is 5 um. The balance stage places each new cell on the nearest
       free ``sg13g2_decap_4`` site, not beside the gate (``clock_gate_delay_b0`` at 691.7,
       733.3 um, for instance), and its new nets have no trunk rule. ``_000580_``, the net
       from engine 1's gate to the root buffer of its tree, comes from the clock tree stage. The
       trial's own ``checks/clock_trunk/output.txt`` stops after the DEF is read and has no
       verdict.
     - high
     - Fixed. New chain nets take the ``clock_trunk`` rule. The clock tree stage fixes each gate's
       feed and chain beside it, room for new chain cells over it, and each engine's root buffer
       over the gate's output pin, before the last legalization. The trunk check passed on run
       ``spares_r4`` and on the release run.
     - * ``make check-clock-trunk`` on every trial layout
       * run f13 (this check: 2 FAIL lines)
   * - S3
     - The scan chain handoff fails on every layout with spares. ``scripts/scan_chains.tcl`` on
       f13's final DEF gives "FAIL scan_chains: 138 plain flops are left: spare_0_register, ...".
       It writes no chain definition, so ``make scan-chains`` delivers no
       ``bse_scan_chains.txt`` to the chip's test flow. The 8 chains themselves are correct, with
       1,412 cells each and one lockup latch in chain 7. The plan keeps the spare registers out
       of every chain, and the check counts any flop without a scan input as a fault. A metal-only
       fix that uses a spare ``sg13g2_dfrbp_1`` also gets a register that can never join a chain.
     - high
     - Fixed. The chain tracing leaves out a register named with the spare prefix whose clock is
       on its group's tie-low net, counts it apart, and still fails on any other plain flop.
     - * ``make scan-chains`` on the release layout
       * ``check-scan-chains-bad`` with a spare register whose clock is not tied (must still fail)
   * - S4
     - In the balance stage, ``tree_loads`` finds a chain of two or more cells wrongly. It
       follows the first delay cell on the engine root net and calls ``chain_of`` on that cell's
       loads. ``chain_of`` walks back to the root buffer and returns the first cell alone, so
       the procedure returns the second cell's input in place of the engine's tree loads. Take an
       engine whose own registers are 0.225 ns or more early at the clock tree stage. That stage
       inserts two ``sg13g2_buf_4`` (root, then d2, then d1, then the tree). The balance stage then
       measures d2 alone (about 0.12 ns, not 0.24 ns) as the tree chain, removes only d2 and
       builds the new chain in front of d1. d1 stays, and the engine's registers end about
       0.12 ns later than planned. Run f13 has no tree chain, so this path was not exercised.
     - medium
     - Fixed by removal. Tree chains drove whole engine trees from a small buffer (0.58 ns a cell
       in one trial), so the engine's own registers now move with the chain in front of its feed,
       and the procedure is gone from both stages.
     - * a case with a two-cell tree chain (expected: the old chain removed in full, the engine's
         registers within half a cell of the target)
   * - S5
     - The balance stage measures latencies with a different extraction from the one used by
       the layout check and sign-off. Both read ``IHP_rcx_patterns.rules``, but the stage
       extracts directly and scales ``C_UNIT``, while ``scripts/extract_layout.tcl`` uses a
       process corner and ``adjust_rc``. On f13's final DEF at the slow corner without derate, the
       flow's extraction gives the ungated registers 1.881 to 2.134 ns. The layout check's gives
       2.031 to 2.303 ns. Group means relative to the ungated mean differ by up to 0.1 ns:
       engine 3 window -0.106 against -0.206 ns, engine 0 CRC table -0.087 against -0.163 ns,
       configuration -0.085 against -0.118 ns. On ``clock_gate_trunk_0`` the flow's nominal
       capacitance is 0.2239 pF, against 0.1870 pF in the check's typical file and in sign-off's
       own SPEF. The groups are centred on a view that sign-off does not share.
     - medium
     - Fixed. The layout check's extraction writes the parasitics that the stage reads, before
       each of its two passes (Layout flow, section Clock tree).
     - * run f13: balance report against a latency report from the check's SPEF files (figures
         above)
   * - S6
     - The chain delays in ``balance_cells`` are not what the cells give in place, and the stage
       has no pass criterion. At the slow corner without derate, the ``sg13g2_buf_4`` chains
       (``clock_gate_delay_12``, ``_23``) take 0.119 ns, not 0.157 ns, and the
       ``sg13g2_buf_1`` cells (b0 to b3) take 0.101 to 0.111 ns, not 0.125 ns. Engine 3's chain
       wanted 0.168 ns and kept a ``sg13g2_buf_4``, which leaves the group about 0.05 ns early.
       The engine 0 window wanted 0.083 ns and got a ``sg13g2_buf_1``, which moved it from
       1.891–1.942 to 2.017–2.068 ns, 0.043 ns past the middle (2.000 ns). Because the smallest
       step is 0.125 ns, any target under 0.0625 ns gets no cell. ``clock_balance.txt`` gives a
       skew of 0.288 ns both before and after. The stage changed 4 chains, routed 8 nets again,
       used 4 decap sites, and nothing checks the result.
     - medium
     - Partly fixed. The table holds the delays of the buffers in place in run ``spares_r2``
       (0.105 to 0.120 ns), and a second pass on fresh parasitics corrects the first. The stage
       has no pass criterion of its own: the layout figures check's skew limit is the criterion.
     - * run f13: ``clock_balance.txt`` "after" lines checked against that limit
   * - S7
     - Branch delays are set at the slow corner only, and skew at the fast corner moves
       differently. On f13's final layout (layout check's extraction, no derate), all
       ``clk_core`` sinks span 1.913 to 2.303 ns (0.390 ns) at the slow corner and 0.863 to
       1.107 ns (0.244 ns) at the fast corner. Relative to the ungated mean, the payload hold
       group goes from +0.007 ns (slow) to +0.047 ns (fast). The payload buffer group goes from
       +0.004 to +0.029 ns, and engine 0 capture from -0.091 to -0.006 ns. The cells scale
       alike: fast over slow is 0.39 to 0.42 for ``sg13g2_buf_1`` to ``_16`` and both delay
       cells, at 5 fF (``sg13g2_dlygate4sd2_1`` 0.321 against 0.135 ns). The long trunk runs
       scale less (``clock_gate_trunk_0`` is 1,611 um long), so a group centred at slow is late
       at fast, which costs hold margin for paths into it. The flow's hold slack at the fast
       corner is +0.079 ns, and sign-off slack passed.
     - medium
     - None while sign-off hold at the fast corner passes. The release record gives the spread
       at both corners.
     - * sign-off slack (hold, fast corner)
       * run f13: fast-corner latency ranges above
   * - S8
     - The trunk rule on the branch trunk covers each engine's whole root net, not just the runs
       to the feeds of the lower gates. That root net also drives the first level of the
       engine's leaf tree. The four capture gates sit in the north band (engine 0's at 457.9,
       1636.7 um), while the engine gates are in the engine tier (engine 0's at 625.0, 903.4
       um). Each root net therefore crosses both payload rows through the middle channel (x 825
       to 923 um) and the east channel (x 1708 to 1875 um). The branch trunk, nearly all of it
       these four root nets, carries 4,447 um of Metal4 and 3,589 um of Metal5 at 0.40 um width
       and 0.42 um spacing (trunk check on f13). The root trunk grew from 2,939 and 3,878 um in
       release 1.2 to 4,310 and 5,790 um. With a Metal4 pitch of 0.48 um, a rule wire blocks
       three tracks, since its neighbour's edge is 0.18 um away. In the route stage's first
       global route, 342 gcell edges are over capacity (339 in the payload rows, 336 of them
       vertical). The engine root nets are among the sources of 49 of them, each with an
       overflow of 1 to 3 tracks at a capacity of 10 to 24. The crossbars in the south band are
       not crossed and show no overflow. The cost falls in the payload channels, and the
       detailed route closed without DRC errors.
     - medium
     - Open. A copy of the root buffer driven from the engine gate was tried at the clock tree
       stage and made every engine group 0.1 to 0.2 ns later, because the gate then drives
       four loads. The detailed route closed without violations.
     - * run f13: ``route_congestion.rpt`` and the trunk check's branch trunk lengths
   * - S9
     - The base-layer comparison leaves out every datatype of the metal and via layer numbers
       across the whole hierarchy. This includes the SRAM macros and the standard cells,
       although the Spare cells section counts the SRAM macros' layers as base. Removing one
       Metal3 wire from ``RM_IHPSG13_1P_COLDEC2`` gives a changed column decoder in all 8
       single-port SRAMs. Compared against f13's ``6_final.gds``, it passes: "PASS base_layers:
       10 base layers of bse equal, 24 metal and via layers left out". The same holds for a
       library cell whose Metal1 or Via1 has changed. f13's GDS contains only 10 base layers
       (Activ, GatPoly, Cont, pSD, DigiBnd, SRAM, NWell, TEXT, Recog.diode, prBoundary). A base
       layer present in only one file is caught ("only in A/B"), and so is a missing layer, but
       TEXT 63/0 (6.8 million texts), DigiBnd and prBoundary make no mask and still fail the
       comparison if a writer drops them.
     - medium
     - Open. A metal-only change leaves the cells' and SRAMs' own layouts alone, so they should
       be compared on every layer. Listed in the release record.
     - * ``compare-base-layers-bad`` with one more case: a Metal3 shape removed inside an SRAM
         subcell, which must fail
   * - S10
     - Suppose a later route change leaves a spare input floating. If the change cuts the wire
       but the DEF still lists the pin on ``spare_<group>_low``, the spare check passes, because
       it checks net names only. The route check's routing item ("does not reach") and sign-off
       LVS would catch the open. If the pin loses its net, the spare check reports "floats".
       After a metal-only fix that uses spares, however, the check fails on every used cell
       ("is on <net>, not spare_N_low", "drives <net>"), so it is either waived or stays red, and
       a floating input among the unused spares is no longer seen. Electrically, a floating CMOS
       input settles anywhere between the rails. Both transistors of the input stage then
       conduct, with a static crowbar current and possible oscillation, and a floating clock on
       the spare register can toggle it. The outputs are open, so the function is not affected.
     - medium
     - Open, for the metal-only ECO stage, which must give the check its list of used spares.
       A cut wire is caught by the route check and LVS.
     - * ``check-spare-cells-bad`` with a used-spare case (must pass) and a floating unused input
         in the same layout (must fail)
       * ``check-route`` routing item
   * - S11
     - The reach derivation has no margin and leaves out two terms. Two legs of 300 um take
       0.5538 ns against a budget of 0.894 - 0.34 = 0.554 ns. The unit-strength driver also
       charges the 3 fF pin (1.13 x 4.4 kOhm x 3 fF = 0.015 ns a leg), which gives 0.584 ns. At
       the slow corner sign-off takes capacitance 12% over nominal (0.194 fF/um), which gives
       0.650 ns, 0.096 ns over budget. Solving for 0.554 ns gives a reach of 285 um with the pin
       term and 256 um with sign-off's capacitance. The budget also covers only 90% of the
       control registers. The check measures Manhattan distance and ignores macro blockage
       (Metal1 to Metal4) on vertical legs. Run f13's worst case is 239.34 um
       (``u_lane_crossbar.lane_enable[36]`` to group 127), about 245 um with detours round
       macros, so that layout holds even 256 um. The 300 um limit would still pass layouts that
       are not in reach.
     - medium
     - Open. The release layout's largest distance is 239.34 um, within both figures. The
       limit stays at 300 um in release 1.3 and is listed for the next.
     - * ``check-spare-cells`` reach item (run f13: 239.34 um)
   * - S12
     - The group count in the Spare cells section does not add up, and the flow depends on the
       exact figure. 1% of 1,589,550 um2 over 132.45 um2 gives 120 groups. The unit grids place
       123 (engines 23, 23, 23 and 22, host 11, payload 10, queue 9, each crossbar 1), because a
       unit whose pitch is capped at 250 um takes every grid point. The cover grid adds 15, for
       138. The text says 120 plus 15 gives 138. ``spare_groups`` is fixed at 138, and
       ``spares.tcl`` stops when the grids give any other count. Any change of netlist or
       placement, such as an RTL fix, therefore stops the placement stage.
     - low
     - Text corrected. The fixed count stays, so that a changed netlist stops at placement and
       the plan is revised with it.
     - * run f13: ``3_place.log`` spare lines
   * - S13
     - Spares and the new trunk cells are counted in the wrong classes. The plan counts the
       spares apart from the logic cells, but sign-off's size note (83,448 cells) includes
       the 1,242 spare cells. ``scripts/cell_units.py`` classes the 138 spare registers as
       registers and the other spares as combinational logic. It also classes the 7
       ``clock_gate_source_*`` buffers (``sg13g2_buf_16``) and any ``clock_trunk_repeater_*`` as
       combinational logic, not as clock tree.
     - low
     - Fixed. The unit list and the power report class the spares apart, and the feeds' own
       drivers as clock tree. The README gives the size with the spares apart.
     - * unit list on the release layout
   * - S14
     - The decap target is missed by the cells that the chains take. f13's final layout holds
       23,346 ``sg13g2_decap_8`` and 9,562 ``sg13g2_decap_4``. That is 0.99994 nF at the typical
       corner and 0.970 nF at the slow one, after 4 ``sg13g2_decap_4`` sites (72 fF) were
       given to chain cells. The decap stage stops exactly at 1.0 nF, so any chain cell takes the
       block below target. A removed ``sg13g2_buf_4`` also leaves a gap that gets fill, not
       decap (S1).
     - low
     - None. 72 fF of 1,000 pF, within the derivation's margin.
     - * decap figures of the release layout (``scripts/decap_capacitance.sh`` values)
   * - S15
     - The spare register's tied clock does not appear in the clock tree or in sign-off's
       clock checks. Its ``CLK`` is on ``spare_<group>_low``, which the tree builder never traces,
       so it is no sink. Sign-off's timing table lists all 138 ``spare_*_register/CLK`` pins as
       tied and unclocked. In f13's partial run, ``structure`` (7 of 7), ``clocks`` (16 of 16)
       and ``constrained`` (19 of 19) all passed, and the clock transition check counts 15,257
       clock-tree pins without them. The only check that objects to these registers is the scan
       chain check (S3).
     - low
     - None needed for timing. Keep the clock tied low until a fix connects it, and see S3 for
       the chain check.
     - * sign-off ``clocks``, ``constrained`` and ``structure`` (run f13, partial)

ECO 2
-----

Rows E2-1 to E2-20 come from an independent review of the ECO 2 plan, made before the patch was
written, with only the Interface specification, the Design plan, the plan and the change request in
hand. The plan then decoded the clear combinationally, and rows that depend on that say so. Rows of
severity none record cases that had to be worked and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E2-1
     - A loss and a clear in the same cycle. The logic keeps the bit, but a run that aims at the same
       cycle cannot show that it hit it: a design in which the clear wins passes when the loss lands
       one cycle late. The plan's text said both "lost after the clear" and "lost in the clear's cycle".
     - medium
     - The specification defines the cycle in which a word is lost and the cycle in which the clear
       takes effect, and says "in or after". ``clear_sweep`` moves the loss over offsets -3 to +3 and
       expects 0, 0, 0, 1, 1, 1, 1; with ``BENCH_PROBES`` it confirms that offset 0 is a loss in the
       clear's cycle. Without the probes, as sign-off builds the bench, the step is not placed (open
       item of the ECO 2 document).
     - * ``test=clear_sweep``, with and without ``BENCH_PROBES``; a clear-wins mutant fails the probe
         build
   * - E2-2
     - A program that reads 0 and then clears unconditionally hides a loss between the read and the
       clear.
     - medium
     - The specification states the software rule: clear only after a read that returned the bit as
       1, which then reports every loss up to the clear.
     - * Interface specification, Access rules
   * - E2-3
     - A clear of a stopped engine whose gate is shut, or one in the three drain cycles, or beside a
       microcode access that holds the gate open.
     - none
     - Each is answered SLVERR and changes nothing, since the clear and the response both follow
       ``ENGINE_RUN`` in the write's cycle. The drain cycles cannot be reached from the port, because
       writes are performed one at a time.
     - * ``test=clear_stopped``
       * assertion ``clear_meets_open_gate``
   * - E2-4
     - The specification's text contradicted the change: writes to read-only registers answered OKAY,
       ``ID`` reset 0x4253_0n01, revision 1.
     - medium
     - The patch edits the AXI4-Lite port section, the register map and the Access rules.
     - * ``test=id_revision``, ``test=clear_writes``, ``test=axi``
   * - E2-5
     - A unit-strength spare cannot drive a run of 0.9 mm within the 0.8 ns transition limit, and
       placing each gate at the mean of its pins puts decode gates midway along the route.
     - medium
     - The stage puts buffers on every run of a spare gate over 200 um, or over 140 um for the weaker
       NOR2 and AOI22, moves such a gate beside a free buffer where none is within that reach, and
       splits buffer runs past 700 um. The largest data transition on the changed nets is 0.755 ns.
     - * sign-off ``electrical`` (run ``signoff_1_4``)
       * ``scripts/eco_paths.tcl`` (run ``eco2_a11``)
   * - E2-6
     - Antennas without diodes: raising a run's layer ends at Metal5, and the plan named TopMetal1 and
       TopMetal2, where the supply pins lie and no signal may run.
     - medium
     - The change routes on Metal2 to Metal5 only, and the frozen layers include ``TopVia1`` to
       ``TopMetal2``. Antenna repair raises the lowest layer to Metal3, then Metal4.
     - * sign-off ``antenna`` and ``frozen``
   * - E2-7
     - Fast-corner hold of the short new paths, with few spare cells that add delay.
     - medium
     - Hold is met at every corner with extracted parasitics: at least +0.111 ns on the paths through the
       changed nets at the fast corner.
     - * sign-off ``slack``
       * ``scripts/eco_paths.tcl`` (run ``eco2_a11``)
   * - E2-8
     - Release nets that the patch reads are routed again whole, and their paths slow with the new
       load.
     - medium
     - The stage reads a release net near its own pins, prefers nets with slack and copies driven by
       cells of strength 2 or more, and reads one through a buffer where the load lies far, where the
       net has under 0.5 ns of slack and the load lies past 40 um, or where the net is full. The whole
       block's timing is signed off, and the worst release path through a read net has +0.019 ns at the
       slow corner, the thinnest margin of the layout. The read nets are routed again whole, not as a
       branch.
     - * sign-off ``slack`` (run ``signoff_1_4``)
   * - E2-9
     - Held as special wiring, a clock trunk keeps only the minimum spacing from a new wire.
     - low
     - The scratch DEF widens the trunks by their rule's extra spacing, so new wires keep the doubled
       spacing.
     - * clock trunk check on the ECO layout
   * - E2-10
     - A used spare register: its clock must come from the right clock within the leaf's slew and
       fanout, its reset from its own domain, and it sits in no chain.
     - medium
     - ECO 2 uses four, for the registered clear. Each is a spare within 100 um of the buffer of a
       ``clk_core`` leaf, of a release register on the same clock, whose fanout is under 8, and joins the
       nearest such leaf: a register 222 um from its leaf's buffer broke sign-off's clock transition
       limit at the typical corner (run ``eco2_a9``), and the four now see 90 to 104 ps there. Each keeps
       its reset tied high because the RTL's reset is synchronous, and the frozen ``clock_tree`` lists
       it under ``except``. The scan chain check lists the four as unscanned.
     - * sign-off ``clocks`` and ``electrical``
       * clock transition and scan chain checks on the ECO layout
   * - E2-11
     - A spare swapped for another cell of the same width passes a comparison of the top cell only, and
       a DEF holds no base layers.
     - medium
     - The comparison flattens every cell of both GDS files. The frozen ``base_layers`` compares each
       cell's master and place. The spare cell check holds each used spare to its role's cell.
     - * ``make eco2-base-layers-bad``
       * sign-off ``frozen``
   * - E2-12
     - The engine positions in the plan did not match the floorplan, and gave no y.
     - low
     - The ECO 2 document gives no positions; the stage reads every place from the DEF.
     - * none needed
   * - E2-13
     - "Complete groups nearest" was ambiguous, and no reach was defined after the change.
     - low
     - Each gate takes the nearest free spare of its role or of a role that stands in for it. The spare
       cell check reports the spares left in each group and the reach to untouched groups.
     - * spare cell check on the ECO layout
   * - E2-14
     - The cone comparison may miss a change behind a wide decode, and its endpoint set was not
       checked.
     - low
     - The solver proves every endpoint that simulation finds equal, an undecided one counts as changed,
       output ports are endpoints, and the stage stops when the set differs from
       ``eco/eco2.endpoints``. Reuse is proved with every port free, so it holds in both modes.
     - * run ``eco2_r1``: 7 endpoints, 5 of them found by the solver
       * ``make eco2-equiv-capture``
   * - E2-15
     - Metal fill would be shorted by new wires, and base fill must not change.
     - low
     - The block has no metal fill. Its fill cells stay in place.
     - * ``make eco2-base-layers``
   * - E2-16
     - An assertion that a clear implies ``engine_run`` is true by construction.
     - low
     - ``clear_meets_open_gate`` checks the gate's own enable.
     - * every bench run on the patched RTL
   * - E2-17
     - The claim that a read returns the cleared bit from the next cycle depends on the read path.
     - low
     - The specification gives the observable rule, a read accepted after the B response.
     - * ``test=clear_traffic``
   * - E2-18
     - A clear in the first cycle after each reset, and an AXI reset between the write and its
       response.
     - none
     - After the core reset the engines are stopped, so SLVERR. After an AXI reset alone the clear is
       OKAY. An AXI reset before the response drops the response but not the clear.
     - * ``test=clear_resets``
   * - E2-19
     - All-ones writes, other strobes, back-to-back clears, a clear and a start.
     - none
     - Only bit 10 changes, writes are performed one at a time, and a start clears the bit as before.
     - * ``test=clear_writes``, ``test=clear_engines``
   * - E2-20
     - The ``ID`` revision.
     - none
     - Only ``ID[7:0]`` changes.
     - * ``test=id_revision``

Release 1.6 stream mends
------------------------

Rows R6-1 to R6-8 come from an independent review of three RTL mends (chunks over as many stream
words as they take, the re-read of a held frame's first words, and the CRC table built in one edge),
made on the RTL with the requirements, the Interface specification and the Design plan in hand. The
reviewer worked each case in simulation at the ports. Release 1.6 carries the second and third mend.
The first did not fit the layout (Design plan, section RTL freeze), so rows R6-1 and R6-8 concern a
design that stays in the history only. Rows R6-4 and R6-5 are faults of release 1.5 that the mends
left as they were, and release 1.8 mends them with row R6-2.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R6-1
     - A ``CRC_WIDTH`` write while two short CRC words wait in the command buffer (8 lanes, width 8
       to 5) put 140 bits on the lanes where 12 to 18 belong, and the RTL's ``sums_of_buffer``
       assertion failed. The buffered entries' spans were summed with the old width for one cycle.
     - high
     - The spans for the next cycle are summed with the width that the expander's copy takes at the
       same edge (commit ``48bcbec``), in the design that the release does not carry.
     - * every bench run with the assertions on, on that design
   * - R6-2
     - A one-word frame sent by two ``PAYLOAD`` words in a row at 8 lanes idles all lanes for one
       cycle, because the re-read of its word takes nine cycles and the word lasts eight.
     - low
     - Release 1.8: a ``PAYLOAD`` of a frame of one or two words reads them again in its own
       cycle, and the first read is issued in that cycle (Interface specification, section Payload
       reads).
     - * ``test=payload_single``, which fails on release 1.7
       * ``test=payload_resend`` (sendings 40 cycles apart)
   * - R6-3
     - A ``DRIVE`` behind a short chunk takes a cycle in which no lane has a bit, which the sentence
       on idle cycles between queued words did not allow (also in release 1.5).
     - low
     - None in the RTL. The specification now says that a ``DRIVE`` takes a cycle of its own.
     - * ``test=drive_chunk``
   * - R6-4
     - Lowering ``LINE.width`` while the stream runs drops the bits of the chunk in the field
       register beyond the new width (8 to 1 sends 249 of 256 bits).
     - medium
     - Release 1.8: the line encoder deals a chunk formed at the old width over as many cycles as
       the new width needs, and holds the field register until its last bits go.
     - * ``test=width_lower``, which fails on release 1.7
   * - R6-5
     - Lowering ``CRC_WIDTH`` between a ``CRC_INIT`` and a ``CRC`` word gives a CRC of neither
       width, because the left-aligned CRC register keeps the old width's low bits.
     - medium
     - Release 1.8: both CRCs are refitted to the new width, their low bits kept, at the edge where
       the width comes into use (Interface specification, section Transmit CRC).
     - * ``test=crc_width_change``, which fails on release 1.7
   * - R6-6
     - The reference model started the transmit CRC at 0, where the specification starts it at
       ``CRC_INIT``, so a ``CRC`` word before any ``CRC_INIT`` word failed the lane model.
     - medium (testbench)
     - The model starts from ``CRC_INIT``.
     - * ``test=crc_start``, which fails with the old model
   * - R6-7
     - The lane model expects a ``DRIVE`` on each lane right after that lane's own last bit, and
       judges a stop by lane 0's position, which both fail correct RTL.
     - low (testbench)
     - The lane model now switches only the lane that holds the last bit at once. The stop case is
       left, since no committed bench run meets it.
     - * none
   * - R6-8
     - Several short CRC words and restarts in one chunk, CRC words that run into the next chunk,
       the incoming word at a position beyond 0, payloads in the CRC between short fields, frames of
       1 to 64 words sent up to six times, stops swept cycle by cycle with reads in flight, and
       ``CRC_POLY`` and ``CRC_WIDTH`` writes from 8 cycles before to 8 after a ``CRC_INIT``.
     - none
     - No fault beyond the rows above, at 4 and 9 engines.
     - * review simulation (about 2,100 random and directed streams)

Release 1.9 payload read mends
------------------------------

Rows R9-1 to R9-3 come from an independent review of the payload read mends of release 1.9 (four
words read ahead and one read of each engine at each bank above four engines, a port word written
ahead of the reads once it has waited three cycles there, and the words of a short held frame put
back into the read queue), made on the RTL with the requirements, the Interface specification and
the Design plan in hand. The reviewer worked each case in simulation at the ports, at 4, 5, 8 and 9
engines.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R9-1
     - A third ``PAYLOAD`` in a row of a held frame of two to four words, queued while the words of
       the first are still being put back, reads its words from the store, where the
       specification said that every later ``PAYLOAD`` of such a frame finds them ready. No idle
       cycle was seen (a first read 19 cycles before its word was needed at 9 engines, against an
       estimated bound of 22 of 25).
     - low
     - None in the RTL. The Interface specification, section Payload reads, now says that such a
       ``PAYLOAD`` reads its words from the store, as those of a longer frame do.
     - * review simulation (three and four ``PAYLOAD`` words in a row under load at 4, 8 and 9
         engines)
   * - R9-2
     - The bench's reference model takes a ``FRAME`` that executed before an engine stop as not
       taken when the lanes have not reached its stream position, so a stop or a ``FRAME`` of no
       words that meets queued ``PAYLOAD`` words fails correct RTL (also on release 1.8's RTL).
     - medium (testbench)
     - None in this release. No committed run meets the case (Known limits).
     - * none
   * - R9-3
     - Frames of 1 to 5 words of random data at widths 8, 4, 2 and 1, with a ``PAYLOAD`` in the
       cycle after the ``FRAME``, three, four and eight ``PAYLOAD`` words in a row, a ``RELEASE`` or a
       ``FRAME`` of another frame while words are put back, eight engines started by one reply pulse
       with payload window reads.
     - none
     - No fault beyond the rows above.
     - * review simulation, and the bench runs ``payload_held_busy``, ``payload_window`` and
         ``payload_nine``
