Interface specification
=======================

The bus stimulus engine ``bse`` runs up to ``ENGINES`` protocol sessions at once. Each
channel engine executes its own microcode, turns frame descriptors into serial bit
streams on up to eight lanes, and samples the device's replies on the same lanes. This
document defines what is seen at the ports and in the registers. A testbench and a
reference model are written from it alone.

``ENGINES`` is the only parameter of ``bse`` (4 to 9, 4 in the product, the value that the plan's sizing rule gives). Each engine
owns eight engine lanes, numbered ``8*e + i`` for engine ``e`` and engine lane ``i``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - Core clock, 128 MHz (7.8125 ns). Every register outside the AXI4-Lite protocol
       logic is clocked by it.
   * - ``clk_axi``
     - in
     - AXI4-Lite clock, 64 MHz. Comes from the same source as ``clk_core`` and rises on
       every second rising edge of ``clk_core``, edge-aligned with it.
   * - ``rst_core_n``
     - in
     - Core reset, active low.
   * - ``rst_axi_n``
     - in
     - AXI4-Lite reset, active low.

Each reset pin feeds a two-stage synchronizer on its own clock. The internal reset is
asserted two clock edges after the pin falls and released two edges after it rises.
Every other register is reset synchronously by the internal reset of its domain, so
neither reset ever changes a register at an arbitrary time.

Minimum reset length
   ``rst_core_n`` must stay low for at least 4 ``clk_core`` cycles and ``rst_axi_n``
   for at least 4 ``clk_axi`` cycles (8 core cycles). Two cycles pass through the
   synchronizer and one more applies the synchronous reset. The remaining cycle covers
   the two-cycle SRAM read of the payload and queue wrappers, whose pending capture is
   cleared with them. A shorter pulse is not supported.

Core reset alone
   Clears every engine (the engine stops), the descriptor port state, the header queue
   pointers, the payload ring pointers, the core-side bridge and all configuration
   registers, which return to the reset values in the register tables. SRAM contents
   (microcode, queued headers, payload) are kept but are unreachable until reloaded, since
   the pointers are cleared. While the internal core reset is asserted, ``desc_ready`` is
   low and ``desc_room`` is zero. ``desc_room`` is 0 in the first cycle after the internal
   core reset is released and shows the room from the second. The lane outputs come from
   registers that the internal core reset clears at its first ``clk_core`` edge, so they are
   0 from the second cycle of the internal reset on. The AXI4-Lite side learns of the core reset at its next
   ``clk_axi`` edge, so ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from at
   most two ``clk_core`` cycles after the internal core reset asserts until it is released. A
   transfer accepted before they fall, also a write of which only the address or only the data
   was accepted, and not yet answered by the core, is answered with SLVERR (read data 0) and not
   carried out. No transfer is lost or acts on the core in reset.

AXI4-Lite reset alone
   Clears the AXI4-Lite protocol logic and the AXI side of the bridge. ``s_axi_bvalid``
   and ``s_axi_rvalid`` fall, and every ready is low while the internal AXI reset is
   asserted. The core side drops a response that was waiting for the AXI side and does
   not act on a request that was not yet taken. Engines, configuration, queue and
   payload are unaffected and keep running.

Both resets together
   Everything above. Each side leaves reset on its own synchronizer.

First cycle after reset
   An access offered in the first cycle after a reset pin rises waits, with ready low,
   until the internal reset is released. It is then accepted as usual. No transfer is lost
   or taken twice.

Scan and test ports
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. 0 in functional operation. Also the test enable of every clock
       gate.
   * - ``test_mode``
     - in
     - 0 in functional operation. When 1, both reset synchronizers pass their reset pin
       straight through to the registers. The port handshakes are still masked by the
       synchronizers' last stages, two edges after a pin, so the reset rules of the ports
       in section Clocks and resets hold in functional operation only.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs, one per chain.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs. Low in the RTL. Driven by the last flip-flop of each chain once
       the chains are stitched.

Lane outputs and reply inputs
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``lane_data[63:0]``
     - out
     - Drive data of each lane.
   * - ``lane_enable[63:0]``
     - out
     - Drive enable of each lane. When 0 the pin formatter does not drive the lane.
   * - ``lane_vernier[127:0]``
     - out
     - Edge vernier, two bits per lane. Lane ``l`` owns ``lane_vernier[2l+1:2l]``.
   * - ``reply_high[63:0]``
     - in
     - Window comparator output per lane: the lane is above the high threshold.
   * - ``reply_low[63:0]``
     - in
     - Window comparator output per lane: the lane is below the low threshold.

All lane outputs come from registers on ``clk_core``, and both reply inputs are
registered on ``clk_core`` at the block edge.

A reply sample is a logic 1 when ``reply_high`` is 1 and ``reply_low`` is 0, and a
logic 0 when ``reply_high`` is 0 and ``reply_low`` is 1. Both 0 (between thresholds) or
both 1 is an invalid level.

Lane crossbar
   Lane ``l`` takes the four bits (data, enable, vernier) of the engine lane named by its
   ``LANE_MAP`` register. When the map entry is disabled, or names an engine lane at or
   above ``8*ENGINES``, the lane outputs data 0, enable 0 and vernier 0. Two lanes may name
   the same engine lane, so an engine lane can drive several lanes. Two engines can never
   drive one lane, because each lane selects exactly one source.

Reply crossbar
   Engine lane ``8*e + i`` receives the two comparator bits of the lane named by its
   ``REPLY_MAP`` register. Any number of engine lanes may read the same lane.

Descriptor port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``desc_valid``
     - in
     - A word is offered.
   * - ``desc_first``
     - in
     - The offered word is a frame header.
   * - ``desc_data[63:0]``
     - in
     - The offered word.
   * - ``desc_ready``
     - out
     - The block accepts the offered word in this cycle.
   * - ``desc_room[ENGINES-1:0]``
     - out
     - Bit ``e`` is 1 when engine ``e`` can take one more frame of the largest size
       (a free header entry and 64 free payload words).

A word is transferred at a rising edge of ``clk_core`` where ``desc_valid`` and
``desc_ready`` are both 1. The source keeps ``desc_valid``, ``desc_first`` and
``desc_data`` stable until the transfer. ``desc_room`` comes from registers.
``desc_ready`` is decided in the cycle from registers alone, with no path from an input: it is
1 when the port's input register is empty or its word is taken at the next edge, so no word is
transferred behind a word that waits. ``desc_room[e]`` falls in the cycle after a header for engine ``e`` is
transferred and stays 0 until that frame's header entry and payload words are reserved. The
reservation is made in the cycle after the transfer, or once the header leaves the input
register where it waits, and ``desc_room[e]`` shows the room left from the second cycle after it.

A frame is one header word (``desc_first`` = 1) followed by the payload words that the
header counts (``desc_first`` = 0).

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 63:60
     - ``engine``
     - Target engine
   * - 59:52
     - ``words``
     - Payload word count, 0 to 64
   * - 51:48
     - reserved
     - Ignored
   * - 47:32
     - ``tag``
     - 16-bit frame tag, sent by the ``FIELD`` microword with source ``TAG``
   * - 31:0
     - ``value``
     - 32-bit frame value, sent by ``FIELD`` with source ``VALUE``

Normal operation
   The payload words of a frame are written into the target engine's transmit ring in the
   payload store as they arrive. The header is written into the engine's header region
   only after its last payload word has been written to its bank. An engine can therefore
   never dispatch a frame whose payload is incomplete. A header with ``words`` = 0 is
   queued at once.

Flow control
   ``desc_ready`` is 0 while the core is in reset and when the word in the port's input
   register cannot be taken: a header whose engine has no free header entry or fewer free
   transmit words than ``words``, a payload word whose bank write buffer is full, or a header
   with ``words`` = 0 or the last payload word of a frame while four finished frames still wait
   for their payload words to reach their banks. A full write buffer empties as soon as capture
   writes and engine reads leave its bank a free cycle, and the wait for the four frames is as
   long as a payload word's wait for its bank. A source that starts a frame for engine ``e``
   only while ``desc_room[e]`` is 1 is never held by a full region, so a slow or silent
   engine never stops traffic for the others.

Framing errors
   Each of the following discards words and increments ``FRAME_ERRORS``. The port holds
   ``desc_ready`` low for them in one case only: a header that ends an open frame is taken
   in the same cycle unless it needs the dropped frame's header entry or payload words, and
   then it waits one cycle for them.

   * A payload word (``desc_first`` = 0) while a header is expected is discarded. After
     reset the port expects a header, so the rest of a frame that was cut by a core reset
     is discarded until the next header.
   * A header while payload words are still expected ends the open frame. Its payload is
     dropped (the ring's write pointer returns to the frame's start) and its header is never
     queued. The new header starts a frame. Its engine's ``desc_room`` shows the returned
     words from cycle ``t + 3``, ``t`` being the cycle in which that header is transferred.
   * A header whose ``words`` is over 64, or whose ``engine`` is ``ENGINES`` or above, is
     discarded together with the payload words that follow it, up to the next header.

Header queue and dispatch
   The header store holds 512 entries of 64 bits in two 512x32 two-port SRAMs. Each engine
   owns a region of ``512 / ENGINES`` entries rounded down to a power of two (64 at 8
   engines). Headers for one engine leave in the order they arrived. The header of a frame
   with ``words`` = 0 that is transferred at the end of cycle ``t`` is in the store from cycle
   ``t + 3``, unless an earlier header still waits for its payload words to reach their banks.

   Dispatch fetches headers from the store into the engines' head registers. An engine is
   eligible in a cycle when its region holds a header that has not been fetched, no fetch for
   it is under way, and its head register is empty or is being taken by a ``FRAME`` that
   executed in the cycle before. In each cycle except the one after a pick, in which the fetch
   is issued, dispatch picks one of the eligible engines if there is any. The pick is the
   eligible engine with the lowest number above the engine picked last or, when there is
   none, the eligible engine with the lowest number. After a core reset, engine 0 counts as
   picked last. A header that is picked in cycle ``c`` is in the head register from cycle
   ``c + 5``, where ``FRAME_READY`` reads it. An eligible engine is therefore picked within
   ``ENGINES - 1`` picks of other engines.

   For example, after a core reset, headers with ``words`` = 0 for engines 3, 1 and 2 that
   are transferred in cycles ``t``, ``t + 1`` and ``t + 2`` reach the head registers of
   engine 3 in cycle ``t + 8``, engine 1 in cycle ``t + 10`` and engine 2 in cycle ``t + 12``.

Payload store
-------------

The payload store holds 2048 words of 64 bits in four 512x64 single-port banks. Engine
``e`` owns ``R`` words: a transmit ring of ``T`` words at engine word addresses 0 to
``T - 1`` and a capture ring at ``T`` to ``R - 1``. Engine word address ``w`` of engine ``e``
is physical word ``p = e*R + w``, held in bank ``p mod 4`` at row ``p / 4``. Consecutive
words of a frame are therefore spread over all four banks.

.. list-table:: Engine regions
   :header-rows: 1

   * - ``ENGINES``
     - ``R``
     - Transmit ring ``T``
     - Capture ring ``R - T``
   * - 4
     - 512
     - 256
     - 256
   * - 5 to 8
     - 256
     - 128
     - 128
   * - 9
     - 192
     - 128
     - 64

Every transmit ring holds at least two frames of the largest size, so ``desc_room[e]`` can be
1 while engine ``e`` holds a frame.

A read holds its bank for two cycles and a write for one. Each bank serves, in this
order of priority:

#. capture writes from the engines, oldest first, and the lower engine number first among
   words of the same age
#. payload reads by the engines, round-robin
#. descriptor payload writes, from a two-entry buffer per bank
#. AXI4-Lite reads of the payload window

Above four engines an engine can have a read waiting at every bank, so the reads of all
engines can fill a bank for up to ``2*ENGINES`` cycles. There, once the descriptor port has
waited three cycles for a payload word whose bank write buffer is full, the oldest word of
that buffer is written ahead of the engine reads at the next free bank cycle. One word is
written in this way for each such wait.

Capture writes come first because the device cannot be stalled. Each engine holds up to
two capture words. If both are full when another word completes, the word is lost and
the engine's ``CAPTURE_LOST`` status bit is set.

Transmit payload stays in the ring until the microcode releases the frame (``RELEASE``,
or the next ``FRAME``), whether or not it was acknowledged. A retry therefore needs no
new transfer, and a device that never answers only holds its own engine's ring.

Engine
------

Each engine is a microcoded sequencer with a 256 x 48 microcode SRAM, a field expander
with the transmit CRC, a line encoder for its eight engine lanes and a response monitor
with the receive CRC. The engine runs while its bit in ``ENGINE_RUN`` is 1. Writing
the bit from 0 to 1 starts the sequencer at ``START`` with cleared flags, counters and
monitor, and the transmit CRC loaded with ``CRC_INIT``. Writing it to 0 stops the engine at
once, empties its command and bit buffers, releases the current frame once its queued payload
reads have returned, and sets its lanes to the idle state below. A partial capture word is
dropped, and ``CAPTURE_PTR`` counts whole words. A stopped engine keeps its program counter,
flags, ``STATUS`` and ``CAPTURE_PTR`` until it is started again, and its transmit ring position, so the next ``FRAME``
after a restart takes the next queued header. An engine must stay stopped for at least 8
cycles before it is started again. Let ``x`` be the core cycle after the one that begins at the
``clk_axi`` edge launching the ``ENGINE_RUN`` write. After a start the first microword
executes in cycle ``x + 4``, and after a stop the lanes show the idle state from cycle
``x + 4``.

Sequencer timing
   The sequencer issues one microword per cycle. The microword register holds the word
   that executes. The address of the next read is chosen in the same cycle from the
   executing word, the program counter, the flags and the loop counter. Because the word
   after the executing one was already read, a taken ``JUMP`` or ``LOOP`` executes one
   more word (the delay slot, the word at the branch address + 1) before the target.
   A word that stalls (``WAIT`` with a false condition, or a stream word whose buffer is
   full) is held in the microword register, and the delay-slot word is held at the
   SRAM output until the stall ends.

.. list-table:: Microword
   :header-rows: 1

   * - Bits
     - Field
   * - 47:44
     - ``op``
   * - 43:40
     - ``cond`` (flags for ``FIELD`` and ``PAYLOAD``)
   * - 39:32
     - ``target`` (length and source for ``FIELD``, source for ``DRIVE``)
   * - 31:0
     - ``operand``

Fields that an operation does not use are ignored.

.. list-table:: Operations
   :header-rows: 1

   * - op
     - Name
     - Action
   * - 0
     - ``JUMP``
     - If ``cond`` holds, the word after the delay slot is read from ``target``.
   * - 1
     - ``WAIT``
     - Stalls until ``cond`` holds, then goes on.
   * - 2
     - ``FIELD``
     - Queues a field, the low ``target[4:0]`` bits of its source (1 to 31, and 0 for 32;
       ``target[5]`` is ignored), the most significant of them first. ``target[7:6]`` selects
       the source: 0 and 3
       ``operand``, 1 the header's ``value``, 2 the header's ``tag`` (16 bits, zero-extended on
       the left). With no current frame, the bits of a value or tag field are free, and so are
       those of a ``DRIVE`` from either. ``cond[0]``
       includes the field in the transmit CRC. ``cond[1]`` sends it raw, without bit
       stuffing. ``cond[2]`` marks it as an 8b/10b control character (a K code; its
       length must be 8).
   * - 3
     - ``PAYLOAD``
     - Queues the current frame's payload: ``words`` words of 64 bits, word 0 first, each
       most significant bit first. ``cond[0]`` includes it in the transmit CRC. With no
       current frame, or ``words`` = 0, nothing is sent. Every ``PAYLOAD`` of a frame
       follows the bits before it with no idle cycle once its first words have been read
       (see Payload reads below).
   * - 4
     - ``CRC``
     - Queues the transmit CRC value, ``CRC_WIDTH`` bits, most significant bit first, after
       the XOR with ``CRC_XOR``.
   * - 5
     - ``CRC_INIT``
     - Queues a reset of the transmit CRC to ``CRC_INIT``. Fields queued before it are
       still included in the old value.
   * - 6
     - ``FRAME``
     - Releases the current frame, if any, then takes the next header from the engine's
       region. The release waits for the frame's payload reads as Payload reads below
       describes. Only the take stalls while the region is empty, so the release is never
       held back by an empty region.
   * - 7
     - ``RELEASE``
     - Frees the current frame's payload words in the transmit ring. Stalls until the
       frame's payload reads allow the release, as for ``FRAME`` (see Payload reads below).
   * - 8
     - ``ARM``
     - Arms the response monitor (see below) with ``operand``.
   * - 9
     - ``DRIVE``
     - Queues a change of the lanes' drive state. Bits 7:0 of the source that
       ``target[7:6]`` selects, as for ``FIELD``, are the enable of engine lanes 7 to 0 and
       bits 15:8 their idle level.
   * - 10
     - ``COUNT``
     - Loads the loop counter with ``operand[15:0]``.
   * - 11
     - ``LOOP``
     - Decrements the loop counter and branches to ``target`` if the new value is not 0.
   * - 12
     - ``SIGNAL``
     - Sets ``operand[7:0]`` in the engine's ``EVENT`` register.
   * - 13
     - ``CAPTURE``
     - ``operand[0]`` = 1 starts capture of the reply body into the capture ring,
       0 stops it. A partial capture word is written with zeros in its unfilled bits.
   * - 14
     - ``HALT``
     - Stops the sequencer. ``STATUS.halted`` is set. Queued stream words still go out.
   * - 15
     - reserved
     - Stops the sequencer like ``HALT`` and sets ``STATUS.bad_op``.

.. list-table:: Conditions
   :header-rows: 1

   * - cond
     - Name
     - True when
   * - 0
     - ``ALWAYS``
     - always
   * - 1
     - ``ACK``
     - the ACK flag is set
   * - 2
     - ``NAK``
     - the NAK flag is set
   * - 3
     - ``ERROR``
     - the ERROR flag is set
   * - 4
     - ``TIMEOUT``
     - the TIMEOUT flag is set
   * - 5
     - ``MATCH``
     - the MATCH flag is set
   * - 6
     - ``CRC_OK``
     - the receive CRC equals ``RX_RESIDUE``
   * - 7
     - ``COUNT_ZERO``
     - the loop counter is 0
   * - 8
     - ``FRAME_READY``
     - a header waits in the engine's head register. After a ``FRAME`` takes one, the next is
       fetched from the header store, which serves one engine every two cycles. The condition
       can therefore read false for up to ``5 + 2*(ENGINES - 1)`` cycles while the region still
       holds headers (5 for an engine that is served at once)
   * - 9
     - ``TX_IDLE``
     - no stream word is queued and every lane has sent its last bit. It is true from the
       cycle in which the last bit, a stuffed 0 or the second Manchester half included, is
       presented at ``lane_data``
   * - 10
     - ``RESPONSE``
     - any of ACK, NAK, ERROR, TIMEOUT or MATCH is set
   * - 11
     - ``NOT_ACK``
     - the ACK flag is clear
   * - 12
     - ``NOT_CRC_OK``
     - the receive CRC differs from ``RX_RESIDUE``
   * - 13
     - ``COUNT_NONZERO``
     - the loop counter is not 0
   * - 14
     - ``NOT_MATCH``
     - the MATCH flag is clear
   * - 15
     - ``NEVER``
     - never

Stream words (``FIELD``, ``PAYLOAD``, ``CRC``, ``CRC_INIT``, ``DRIVE``) go through a
four-entry command buffer in order. A stream word stalls the sequencer while the buffer
is full. When the buffer and the field expander are empty, a ``FIELD`` word that executes
in cycle ``c`` has its first bit at ``lane_data`` in cycle ``c + 3`` (field register,
encoder register, lane output register).

Payload reads
   An engine reads the payload words of its current frame from the payload store into a
   read queue of ``D`` words, in stream order and at most ``D`` words ahead of the stream.
   ``D`` is 2 at up to four engines and 4 above. The first ``D`` words of a frame (all of
   them for a frame of ``D`` words or fewer) are read when the frame is taken. After a
   ``PAYLOAD`` has taken them, they are made ready again while the frame is held and no
   ``FRAME`` or ``RELEASE`` executes, so that the next ``PAYLOAD`` of the frame finds them as
   well: in the cycle of the ``PAYLOAD`` when the frame has ``D`` words or fewer, else once
   every read of the frame's queued ``PAYLOAD`` words has been requested. A ``PAYLOAD`` takes
   these words if they wait for one when it is queued, and its other words are read after
   them. A ``PAYLOAD`` that is queued before that reads all its words after those of the one
   before it.

   For a frame of ``D`` words or fewer whose words are all in the read queue, and nothing
   else, the words are made ready again without a read: each word that the ``PAYLOAD`` sends
   is put back at the tail of the queue as it leaves the head. The next ``PAYLOAD`` of such a
   frame therefore follows the bits before it with no idle cycle, whatever the other engines
   read. A ``PAYLOAD`` that is queued while the words are still being put back, such as the
   third of three in a row, reads its words from the store again, as do those of a longer
   frame. The first
   words of the first ``PAYLOAD`` of a frame are read after the take, and those of a later one
   once the last ``D`` words of the ``PAYLOAD`` before it have begun to be sent, because the
   queue has no room before. A read takes about nine cycles from there when the banks are
   free, so a ``PAYLOAD`` that follows the one before it sooner waits for its first word.

   Above two words ahead, an engine issues at most one read in four cycles. Once its first
   ``D`` words have been read, a ``PAYLOAD`` sends its words with no idle cycle between them
   while the other engines send and the descriptor port writes. Above four engines this also
   holds while the payload window is read. At four engines a window read can leave one lane
   cycle idle inside a ``PAYLOAD``, but only where the reads of every engine at the banks meet
   in one alignment (Design plan, section Units and pipeline). Capture writes are not covered.

   The release of a frame, by ``FRAME`` or ``RELEASE``, waits until every word that a
   queued ``PAYLOAD`` of the frame sends has been requested from the payload store, and
   until every request has returned its word. A read of the first two words that no
   ``PAYLOAD`` has taken is not waited for: the release cancels it if it has not been
   requested, and drops its word as it returns if it has. Words that no ``PAYLOAD`` takes are never sent, and the next take discards
   those already read, so the words of two frames never mix.

Bit stream and line codes
   ``LINE.width`` sets the number of active engine lanes ``W`` (1, 2, 4 or 8). The engine's
   bit stream is dealt over lanes 0 to ``W-1``: bit ``k`` of the stream goes to engine lane
   ``k mod W``. The line code applies per lane:

   * NRZ: the lane sends its bits as they are.
   * NRZI: the lane level toggles for a 0 and holds for a 1. The first bit is sent relative
     to the lane's idle level.
   * Manchester: each bit takes two cycles; 0 is sent as 1 then 0, 1 as 0 then 1.
   * 8b/10b: the stream is encoded byte by byte (IEEE 802.3 clause 36 code groups, the
     running disparity starting negative after start or reset of the engine and carried over
     frames), and the ten code bits ``abcdeifghj`` are dealt over the lanes, ``a`` first.
     Fields must then be whole bytes. Bit stuffing does not apply.

   The stream is dealt in chunks of ``W`` bits, one chunk a cycle. A chunk takes its bits
   from up to two stream words, so the last bits of one word and the first bits of the next
   are sent in the same cycle, and a lane shows no idle cycle between words that are both
   queued. A lane can idle between queued words only after a word that begins and ends
   inside one chunk, which needs a word shorter than ``W`` bits, or in the cycle of a
   ``DRIVE``.

   After ``LINE.width`` changes while the engine runs, the lane that takes the next bit is free.
   No bit is lost when the width is lowered: bits already grouped for the old width are sent
   over as many cycles as the new width needs.

   With ``LINE.stuff`` set (not with 8b/10b), a lane inserts a 0 after five consecutive
   1 data bits, before NRZI or Manchester coding. Raw fields are not stuffed, and their bits neither count
   towards the run of ones nor end it. The stuffed 0 follows the fifth 1 at once, also at the
   end of a field. Lanes whose bits are stuffed fall behind the others. Each lane holds up to
   32 bits that wait for their cycle, its stuffed 0s included, and a lane that is ahead does
   not wait for a lane behind it while that lane holds 30 or fewer. While a lane holds more,
   the stream waits for it.

   A ``DRIVE`` word takes effect at the lanes in order with the bits around it: its enable and
   idle level appear in the first cycle after the last bit queued before it has been presented.
   The ``DRIVE`` takes that cycle for itself, so no lane has a bit in it, and the bits queued
   after it follow in the next cycle.

Idle state
   A lane with no bit to send outputs its idle level with its drive enable, both from the
   last ``DRIVE`` word. After start or reset, enable and idle level are 0. The NRZI level of
   a lane returns to the idle level after every cycle in which the lane has no bit to send.
   ``lane_vernier`` always carries the engine lane's ``VERNIER`` bits.

Transmit CRC
   The transmit CRC has ``CRC_WIDTH`` bits (1 to 32; 0 means 32) and polynomial
   ``CRC_POLY`` (the low ``CRC_WIDTH`` bits, without the leading term). Bits are shifted in
   most significant bit first, without reflection, up to eight bits per cycle:
   ``crc = (crc << 1) ^ (POLY if (crc_msb ^ bit) else 0)``, kept to ``CRC_WIDTH`` bits.
   A ``CRC_WIDTH`` write takes effect at the first engine edge after it, with the CRC table
   (section Clock gating). The CRC then keeps its low bits of the new width, also between a
   ``CRC_INIT`` and its ``CRC`` word, and later bits and ``CRC`` words use the new width.
   Stuffed bits and 8b/10b coding are not part of the CRC, which covers the stream before
   line coding. A ``CRC`` word sends the CRC of every included bit ahead of it in the
   stream, those of the word before it in its own chunk as well.

Response monitor
   ``ARM`` clears the ACK, NAK, ERROR, TIMEOUT and MATCH flags and starts a window whose
   form is chosen by ``operand[31]``. Each cycle the monitor receives one sample from each of
   engine lanes 0 to ``W-1``, taken as a ``W``-bit group in lane order.

   * Sample mode (``operand[31]`` = 1): in the ``D``-th cycle after the ``ARM`` (``D`` =
     ``operand[30:24]``, 0 meaning the first cycle), the sample of engine lane
     ``RX_CFG.ack_lane`` sets ACK if it equals ``RX_CFG.ack_level``, NAK if it is the other
     logic level, and ERROR if it is an invalid level. ``RX_CFG.ack_lane`` may name any of
     the eight engine lanes, also one at or above ``W``.
   * Match mode (``operand[31]`` = 0): each cycle the group is shifted into a 32-bit history,
     lane 0's sample first. MATCH sets in the cycle when ``(history & RX_MASK) == (RX_PATTERN &
     RX_MASK)``. An invalid level on an active lane sets ERROR. After MATCH, the following
     samples form the reply body: they update the receive CRC, which starts from ``CRC_INIT``
     at the match, and are captured while capture is on.
   * In both modes, TIMEOUT sets if no other flag has set within ``operand[23:0]`` samples
     of the ``ARM`` (0 disables the time-out).

   The window is counted in samples as they reach the engine. When ``ARM`` executes in cycle
   ``c``, the first sample of the window (number 0) is the one that was presented at
   ``reply_*`` in cycle ``c - 1``, and sample ``n`` the one presented in cycle ``c - 1 + n``.
   TIMEOUT is set with the flags of sample ``T - 1`` (``T`` = ``operand[23:0]``) when no
   other flag has been set by then.

   ``ARM`` also clears the match history. An invalid sample enters the history, the receive
   CRC and the capture as its ``reply_high`` bit. The window closes when TIMEOUT sets, and in
   sample mode after sample ``D``. In match mode an invalid level sets ERROR at any time until
   the next ``ARM``, body included.

   The receive CRC uses the transmit CRC's polynomial, width and formula. A ``CRC_WIDTH``
   write that changes the width and is launched at the ``clk_axi`` edge that begins cycle
   ``L`` takes effect between the samples presented in cycles ``L + 1`` and ``L + 2``. The
   CRC of the samples up to ``L + 1`` is kept to its low bits of the new width, the samples
   from ``L + 2`` on are taken at the new width, and ``CRC_OK`` compares the CRC with
   ``RX_RESIDUE`` at the width in use.

   The flags are sticky until the next ``ARM``. Each flag, and the CRC comparison, is
   registered one cycle after the reply sample reaches the engine, so a reply that is
   presented at ``reply_*`` in cycle ``P`` sets its flag in the flag register at the edge
   that ends cycle ``P + 2``.

Reply to lane
   A ``WAIT`` on a flag ends in the cycle after the flag register is set, and the word after
   it executes in cycle ``P + 4``. A ``FIELD`` there gives its first bit in cycle ``P + 7``.
   A ``JUMP`` on a flag that executes in cycle ``P + 3`` takes one more cycle through the
   microcode SRAM, so the first bit of the target's ``FIELD`` is presented in cycle ``P + 8``.
   A ``WAIT`` on ``RESPONSE`` followed by a ``JUMP`` on ACK or NAK executes the ``JUMP`` in
   cycle ``P + 4`` and presents the target's first bit in cycle ``P + 9``, which is the bound.
   The bound of 9 cycles holds for every flag.

Capture
   While capture is on in match mode, body samples are packed most significant bit first
   into 64-bit words, which are written to the capture ring at consecutive addresses
   (wrapping). ``CAPTURE_PTR`` counts the words written.

Clock gating
------------

Clock gates stop the clock of registers that hold their value, so the gating is not seen at
the ports or in any register that can be read. Every gate passes every rising edge of its
input clock while ``scan_en`` is 1. In functional operation each gate passes an edge only by
the rule below, and the registers behind it are clocked at no other edge.

Each engine takes ``clk_core`` through a gate of its own, the engine gate. It passes every
rising edge while the internal core reset is asserted and while the engine's ``ENGINE_RUN``
bit is 1, also when the sequencer waits or has halted. After the edge at which the bit
falls, three more edges are passed to clear the engine's buffers, requests and pulses. An
engine that holds a current frame when it stops releases the frame at the second edge after
the bit falls, or later while payload reads of the frame are outstanding, and three more
edges are passed after the release. A microcode read and a write of a microcode high half
(+4) each pass exactly three edges to the addressed engine while the access is in progress.
A write of a low half only loads the staging register and passes no edge, and an access to
any other register passes none by itself. The engine's clock is stopped at every other
edge, so an engine that is idle after reset, or stopped and drained, receives no edge.

The other gates each serve one group of registers. The configuration, payload buffer and
payload hold gates take ``clk_core``. The CRC table, window and capture gates of an engine
take that engine's clock, so they pass an edge only where the engine gate passes one, and
an "engine edge" below is an edge of the engine's clock.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Registers
     - Passes an edge
   * - Configuration
     - ``START``, ``LINE``, ``CRC_POLY``, ``CRC_INIT``, ``CRC_XOR``, ``CRC_WIDTH``,
       ``RX_PATTERN``, ``RX_MASK``, ``RX_CFG``, ``RX_RESIDUE`` and ``VERNIER`` of every
       engine, ``LANE_MAP`` and ``REPLY_MAP``
     - in every cycle of the internal core reset, and exactly once for each AXI4-Lite
       write that the core side carries out, whatever its address and response, at the
       edge that ends the write's one execution cycle, which is the edge at which a
       configuration register takes a written value
   * - Payload buffer
     - the two-entry write buffer of each bank (row and data)
     - exactly once for each payload word that the store takes from the descriptor port,
       at the edge at which it enters a bank's buffer
   * - Payload hold
     - the capture word and address that each engine has handed to the store, and the
       read data of an AXI4-Lite payload read
     - at every edge at which an engine offers a finished capture word to the store, and
       at every edge while an AXI4-Lite payload read is outstanding, from the edge after the
       core side issues it to the store up to and including the edge at which the core side
       takes its data
   * - CRC table (one per engine)
     - the engine's CRC table, the polynomial advanced by 0 to 7 bits
     - at every engine edge in the internal core reset, and at every engine edge at which
       the polynomial aligned to ``CRC_WIDTH`` differs from the table's first entry
   * - Window (one per engine)
     - the response monitor's window, mode, delay, timeout and history registers and the
       receive CRC
     - at every engine edge in the internal core reset, at the engine edge that starts the
       engine, at the engine edge of each ``ARM``, at every engine edge while the window is
       open, that is from the edge after an ``ARM`` up to and including the edge at which
       the window closes (the ACK point in sample mode, or ``TIMEOUT``), at the first
       engine edge at which ``ENGINE_RUN`` is 0 after an ``ARM``, and at the ``clk_core`` edge
       after the one at which ``CRC_WIDTH`` takes a changed value, where that edge is an
       engine edge
   * - Capture (one per engine)
     - the response monitor's capture word and its two finished words
     - at every engine edge while capture is on, that is from the edge after a ``CAPTURE``
       with operand bit 0 = 1 up to and including the edge of the ``CAPTURE`` with bit 0 = 0
       or the first engine edge at which ``ENGINE_RUN`` is 0, and at every engine edge
       while a finished capture word waits for the store

A ``CRC_POLY`` or ``CRC_WIDTH`` write that changes the aligned polynomial therefore passes
one edge to the CRC table, the first engine edge after the write, which loads all eight
entries. To a stopped engine it comes with the start, or with a microcode access if one comes
first, and always before the first field can use the table. A write of the value already held
passes none.

Microcode SRAM access
   Each microcode SRAM is enabled only for a fetch of the sequencer or for a microcode read
   or write from the AXI4-Lite port. A write from the port is a write alone, with the read
   enable low, and a fetch or a read from the port has the write enable low.

AXI4-Lite port
--------------

The port is an AXI4-Lite slave on ``clk_axi`` with 16-bit byte addresses and 32-bit data:
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[15:0]``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
``s_axi_rresp[1:0]``. Address bits 1:0 are ignored. Protection signals are not used.

One write and one read are handled at a time. The address and data of a write may
arrive in either order or together. The response is OKAY (0), SLVERR (2) for a refused
access, or DECERR (3) for an unmapped address, whose reads return 0. Writes to read-only
registers are ignored and answered OKAY, except the ``CAPTURE_LOST`` clear of a stopped engine
(Access rules). Byte strobes apply to registers; microcode
writes take whole words.

Every register lives in the core domain. Each request crosses the bridge once, at the
``clk_core`` edge after the ``clk_axi`` edge that launched it, and each response is held
until a ``clk_axi`` edge has taken it. A write and a read that reach the core side in the
same cycle are performed write first. Requests are performed one at a time, so a write that
reaches the core side while a payload window read waits for its bank is performed after that
read. A write is complete, and its effect visible to the engines, before its B response is
given.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4253_0n02
     - ``[15:8]`` = ``ENGINES``, ``[7:0]`` = revision 2, ``[31:16]`` = 0x4253
   * - 0x0004
     - ``ENGINE_RUN``
     - RW
     - 0
     - Bit ``e`` runs engine ``e``
   * - 0x0008
     - ``FRAME_ERRORS``
     - RO
     - 0
     - Framing errors at the descriptor port, 16 bits, saturating; cleared by any write
   * - 0x000C
     - ``ENGINE_ACTIVE``
     - RO
     - 0
     - Bit ``e``: engine ``e``'s sequencer is running (not halted or stopped)
   * - 0x0100 + 0x40*e
     - engine block
     - 
     - 
     - See the next table
   * - 0x0400 + 4*l
     - ``LANE_MAP[l]``
     - RW
     - 0
     - ``[6:0]`` engine lane, ``[7]`` enable; ``l`` = 0 to 63
   * - 0x0600 + 4*k
     - ``REPLY_MAP[k]``
     - RW
     - 0
     - ``[5:0]`` lane read by engine lane ``k``; ``k`` = 0 to ``8*ENGINES - 1``
   * - 0x2000 + 0x800*e + 8*a
     - microcode
     - RW
     - 
     - Word ``a`` of engine ``e``: low 32 bits at +0, bits 47:32 at +4
   * - 0x8000 + 8*p
     - payload
     - RO
     - 
     - Physical payload word ``p`` (0 to 2047): low 32 bits at +0, high at +4

.. list-table:: Engine block (offsets from 0x0100 + 0x40*e)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``START``
     - RW
     - 0
     - ``[7:0]`` microcode start address
   * - 0x04
     - ``LINE``
     - RW
     - 0
     - ``[1:0]`` code (0 NRZ, 1 NRZI, 2 Manchester, 3 8b/10b), ``[2]`` stuff, ``[5:4]``
       width (0: 1 lane, 1: 2, 2: 4, 3: 8)
   * - 0x08
     - ``CRC_POLY``
     - RW
     - 0
     - Polynomial
   * - 0x0C
     - ``CRC_INIT``
     - RW
     - 0
     - Start value of both CRCs
   * - 0x10
     - ``CRC_XOR``
     - RW
     - 0
     - Applied to the transmit CRC when it is sent
   * - 0x14
     - ``CRC_WIDTH``
     - RW
     - 0
     - ``[4:0]`` width, 0 meaning 32
   * - 0x18
     - ``RX_PATTERN``
     - RW
     - 0
     - Match pattern
   * - 0x1C
     - ``RX_MASK``
     - RW
     - 0
     - Match mask, 1 for a compared bit
   * - 0x20
     - ``RX_CFG``
     - RW
     - 0
     - ``[2:0]`` ack lane, ``[3]`` ack level
   * - 0x24
     - ``RX_RESIDUE``
     - RW
     - 0
     - Receive CRC value that sets ``CRC_OK``
   * - 0x28
     - ``VERNIER``
     - RW
     - 0
     - ``[2i+1:2i]`` vernier of engine lane ``i``
   * - 0x2C
     - ``STATUS``
     - RO, bit 10 W1C
     - 0
     - ``[7:0]`` address of the word in the microword register (the executing or stalled
       word), ``[8]`` halted, ``[9]`` bad_op, ``[10]`` capture_lost,
       ``[11]`` current frame held, ``[16:12]`` flags ACK, NAK, ERROR, TIMEOUT, MATCH;
       writing 1 to bit 10 clears capture_lost (see Access rules)
   * - 0x30
     - ``EVENT``
     - W1C
     - 0
     - ``[7:0]`` set by ``SIGNAL``; writing 1 clears a bit. A ``SIGNAL`` and a clear of the
       same bit in one cycle leave it set.
   * - 0x34
     - ``QUEUE``
     - RO
     - the free transmit words divided by 4 in ``[23:16]``, that is ``T/4`` with ``T``
       from the Engine regions table of section Payload store (0x0040_0000 at four engines)
     - ``[7:0]`` headers queued, the one in the head register included, ``[23:16]`` free
       transmit words divided by 4 (saturating at 255)
   * - 0x38
     - ``CAPTURE_PTR``
     - RO
     - 0
     - Capture words written since start, 16 bits, wrapping

The ``ID`` revision field reads 0x02 and ``[15:8]`` the engine count (``n`` in the table).

Access rules
   * Microcode of a running engine (its ``ENGINE_RUN`` bit is 1) can be neither written
     nor read: such an access is answered SLVERR and a read returns 0. A microcode write
     takes effect when its high half (+4) is written. It writes the low half from the last
     write to +0 of any microcode word, held in one staging register.
   * Configuration registers of a running engine may be written. The new value is used
     within three cycles of the write, also in the middle of a frame.
   * A write to an engine's ``STATUS`` with ``s_axi_wstrb[1]`` = 1 and ``s_axi_wdata[10]`` = 1
     clears the engine's ``CAPTURE_LOST`` and is answered OKAY if the engine runs (its
     ``ENGINE_RUN`` bit is 1) in the core cycle in which the write is performed. If the engine
     is stopped, also while it drains after ``ENGINE_RUN`` fell, the write is answered SLVERR
     and changes nothing, because the engine's clock is stopped. A write with either bit 0
     changes nothing and is answered OKAY. The other bits of ``STATUS`` ignore every write.
   * A capture word is lost in the engine cycle in which it completes while both finished
     words of the engine wait for the store. The clear takes effect in the core cycle after the
     one in which the write is performed, and ``CAPTURE_LOST`` reads 0 from the cycle after that.
     A word lost in the cycle in which the clear takes effect, or later, leaves ``CAPTURE_LOST``
     set, so no loss is hidden by a clear. A read whose address is accepted after the B response
     of a clear returns bit 10 as 0 unless a word was lost in or after the clear's cycle. A loss
     between a ``STATUS`` read and a later clear is cleared with the rest, so software should
     clear the bit only after a read that returned it as 1, and count that read as the report of
     every loss up to the clear.
   * The payload window can only be read. A write there is answered SLVERR. A read competes
     with the engines at the lowest priority and waits for a free bank cycle, with no upper
     bound while the bank is fully loaded. A read of a payload word that the descriptor port
     is writing returns the old or the new word.
   * A read-write register reads back the bits that it holds, as last written with the byte
     strobes applied, and 0 in every bit that its row does not name. A read-only register
     reads its current value in the same way.
   * An address in no row of the map, an engine block or microcode window of an engine at
     or above ``ENGINES``, a ``REPLY_MAP`` entry at or above ``8*ENGINES`` and an offset of an
     engine block not in its table are unmapped (DECERR). The ``REPLY_MAP`` window (0x0600 to
     0x07FC) therefore holds ``8*ENGINES`` entries followed by unmapped words. A read of an
     unmapped address returns 0, and a write to one changes no register.
