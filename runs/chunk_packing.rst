Chunk over every queued word with packed entries
================================================

Release 1.6 takes a chunk from the rest of the current word and the first bits of one more word,
so a word shorter than ``W`` that begins and ends inside a chunk ends it, and the five runs of
``make bench-chunks`` fail. The structure of this record packs short words into one command
buffer entry as they arrive, builds each chunk from the current word and at most two entries (or
the word that executes in the same cycle), and fills the CRC words in after the field register
from per-bit flags. Its description, a section Field expander written for the Design plan, stands in
the documents of commit ``7e84654``. The structure is not in the release (section Layout below), and the release keeps the
chunk logic of release 1.6.

Bench
-----

Run ``chunk_b1`` is ``make check-assertions``, ``make bench-nine`` and ``make bench-chunks`` on
commit ``f29624f``, all with the RTL assertions on. All twelve design runs, the eight runs at 9
engines and the six chunk runs pass, and the largest reply-to-lane figure stays 9 cycles::

    turnaround,rx_crc,crc_write,crc_start,short_words,short_crc,crc_span: passed, no assertion failed
    lines,word_entry,drive_chunk,chunk_packing: passed, no assertion failed
    PASS assertions: every bench run passed with the RTL assertions on
    PASS bench_nine: every bench run passed with the RTL assertions on
    PASS bench_chunks: every bench run passed with the RTL assertions on
    FIGURE reply_to_lane_cycles 9

The new run ``chunk_packing`` and the new ``drive_chunk`` case cover what the structure makes
special. Each case was first seen to fail on a copy of the field expander broken in the logic it
covers, and the copies are not kept:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Case that fails
   * - a short word also joins a tail entry that the chunk takes in the same cycle
     - ``chunk_packing``, FIELD 2 behind the tail entry that its chunk takes in part
   * - the executing word cannot follow the only buffered entry in the chunk
     - ``chunk_packing``, both FIELD 2 cases
   * - the 7-bit CRC steps ignore a restart
     - ``chunk_packing``, CRC of 3 bits and a restart in one entry
   * - the middle state of a short CRC is advanced with the wrong table entries, or without its
       restart
     - ``chunk_packing``, the cases with a short CRC word in the second half of a chunk
   * - the raw flags of a joining word are not moved behind the tail's bits
     - ``chunk_packing``, a raw FIELD 2 in an entry of stuffed ones
   * - the 8b/10b CRC byte ignores the word's first bit, or a restart on the CRC word
     - ``chunk_packing``, the 8b/10b CRC of 16 bits
   * - the rest of a long CRC word is not written into the current word register
     - ``chunk_packing``, the 8b/10b CRC of 32 bits
   * - a ``DRIVE`` that carries a ``CRC_INIT`` does not restart the CRC
     - ``drive_chunk``, a DRIVE behind a CRC_INIT between two CRC words

Before the last two rows were added, the copies without the restart in the 8b/10b byte and on the
``DRIVE`` passed all twelve runs. Other copies tried on all twelve runs (the wrong mask on a long
CRC word's first chunk, no shift of a short CRC word, a chunk that reaches ``c`` when ``b`` fills
it, no segment at the last restart, the rest of a long CRC word one bit off, no mask on the
current word after a stop, a short entry of 8 bits, one uncounted word start) all failed.

The expander's new assertions were each seen to fail on a bad input: ``no_third_entry`` and
``short_entries_fill_chunk`` on a copy that never packs, ``words_cover_entries`` on a copy that
counts word starts past the chunk's end, ``chunk_within_width`` on a copy that counts one bit too
many from ``c``, ``long_crc_word_to_chunk_end`` on a copy that leaves the current word unmasked,
and ``code_crc_word_whole`` on a bench copy that sends an 8b/10b CRC word of 12 bits.

Size and timing
---------------

Run ``chunk_u1`` synthesizes the field expander, the line encoder and the engine alone with
``make synth-unit`` on release 1.6 (commit ``3628ba5``, the files taken with ``git show``) and on
commit ``f29624f``. Run ``chunk_s1`` is ``make synth FLOW_DIR=build/flow_s1 THREADS=4`` on commit
``f29624f``. Its log gives 122,133 cells, 13,072 of them registers, 2,820,282 um2, and the clock met
with 0.04 ns to spare by the estimate of the layout. The log lines of both runs are kept with the
synthesis scripts.

.. list-table::
   :header-rows: 1

   * - Synthesized
     - Release 1.6
     - Commit ``f29624f``
     - Change
   * - Field expander alone (``chunk_u1``)
     - 4,495 cells, 61,249 um2
     - 7,858 cells, 97,013 um2
     - +35,764 um2
   * - Line encoder alone (``chunk_u1``)
     - 3,829 cells, 54,411 um2
     - 3,814 cells, 54,508 um2
     - +97 um2
   * - Engine alone (``chunk_u1``)
     - 14,732 cells, 273,839 um2
     - 18,792 cells, 316,511 um2
     - +42,673 um2
   * - Whole design (``chunk_s1``)
     - 104,800 cells, 2,639,538 um2, met with 0.09 ns
     - 122,133 cells, 2,820,282 um2, met with 0.04 ns
     - +180,744 um2, 45,186 an engine

The first version (commit ``11a9ce1``) missed the whole design's clock by 0.86 ns on a path from
``CRC_WIDTH`` through the alignment shifters and the fill into the lane outputs. Registers for the
top bits of the aligned ``CRC_INIT`` and ``CRC_XOR``, a registered chunk mask and the middle state
of the short CRC brought it to met with 0.04 ns.

Run ``chunk_a1`` removed one part at a time from a copy of commit ``11a9ce1`` and synthesized the
expander alone with a 30 ns clock, so that timing does not size the cells. The parts overlap, so
the savings do not add up.

.. list-table::
   :header-rows: 1

   * - Part removed
     - Area saved
   * - the CRC fill after the field register, whole (the release's CRC in the expander is 14,597)
     - 29,652 um2
   * - the 32-bit table advance in the fill
     - 8,753 um2
   * - the 7-bit CRC steps for short CRC words
     - 5,193 um2
   * - the shifter of a long CRC word's rest (since replaced by a write into the current word)
     - 5,360 um2
   * - the third source ``c``, without the fill
     - 6,406 um2
   * - the current word's flag vectors, without the fill
     - 4,111 um2
   * - the packing of short words at arrival, without the fill
     - 4,222 um2
   * - the first-bit vectors that count words, without the fill
     - 2,791 um2

On commit ``f29624f`` the same method gives 96,511 um2 for the expander, and 65,801 um2 for a copy
with no transmit CRC at all and only the data and raw flags through the packing and the three
sources, against 61,043 um2 for release 1.6 with its CRC and 46,446 um2 without it. The packing
and the three sources alone therefore take most of the budget before any CRC word is placed.

Layout
------

Run ``lanes_e1`` is the flow on commit ``7e84654`` in the fixed outline, with the 159 spare groups
that the spare rule gives for this netlist (148 in the settings). The floorplan reads an effective
utilization of 71.2% (release 1.6: 66.72%, the specification's target 62%), and the detailed
placement stops on its legality check, with the padding of spare group 50 failing among others::

    [WARNING DPL-0011] Padding check failed (3).
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The earlier design of the same behaviour overflowed the global routes at 70.36% (run ``lanes_i1``).
The die is at the specification's die area goal of 4,511,000 um2, fixed at the RTL freeze, and the
core would need about 4.84 mm2 (a die of about 5.1 mm2) to hold this netlist at 62%. The structure
therefore stays in the history, and the release keeps release 1.6's chunk logic, in which the six
runs of ``make bench-chunks`` fail as a listed miss.

Misses and what was not run
---------------------------

* The area goal of about 10,000 um2 more an engine than release 1.6's expander is missed: the
  expander is 35,764 um2 larger alone, and the whole design 45,186 um2 an engine. The per-bit
  flags of short words (data, raw, included, CRC word bit, first bit and restart) pass through the
  packing, two chunk sources, the current word register and the field register, and the CRC fill
  needs the table advance, the 7-bit steps and the rest of a long CRC word. No smaller structure
  with the same behaviour at the ports was found.
* The bench in Verilator was stopped after the design check of sign-off's function group had
  passed (14 of 14 items), because another sign-off run was on the machine.
* The whole design's 122,133 synthesized cells are more than the 120,060 of the netlist that did not
  route (run ``lanes_i1``). Its one layout run stopped in the placement (section Layout).
* Not run: the rest of sign-off, the equivalence check, mutants and coverage, and the design
  review of the changed architecture.
* ``CRC_WIDTH`` must not be written while a CRC word is queued or being sent, because the word keeps
  the width it was queued with while the fill forms its value with the new one (Interface
  specification, section Register map).
