Field expander
==============

The field expander turns the stream words of its engine into chunks of ``W`` bits, one chunk a
cycle, and places them in the field register for the line encoder. A chunk takes its bits from as
many queued words as it needs. Short words are packed into shared buffer entries as they arrive,
so that a chunk never reaches past two entries behind the current word, and the transmit CRC is
formed after the field register from flags that travel with each bit.

Command buffer
--------------

The command buffer has four entries in a ring. A stream word stalls in the sequencer while four
words are counted, whether they fill four entries or share fewer, so the stall counts words, not
entries. A word stays counted until its first bit is dealt into a chunk, also while it waits in
the current word register behind bits of its entry that went out before it.

An entry holds one word or several short words. A ``FIELD`` of fewer than 8 bits and a ``CRC``
word while ``CRC_WIDTH`` is below 8 are short. A short word joins the entry at the tail when that
entry is short, the two hold fewer than 8 bits together, and the chunk of the same cycle does not
take that entry. Otherwise it takes an entry of its own. Two short entries next to each other
therefore hold 8 bits or more.

.. list-table:: Buffer entry
   :header-rows: 1

   * - Bits
     - Long entry
     - Short entry
   * - 49:48
     - kind (``FIELD``, ``PAYLOAD``, ``CRC`` or ``DRIVE``)
     - ``FIELD``
   * - 47:42
     - length (``CRC_WIDTH`` when queued for a ``CRC`` word)
     - total length, 1 to 7
   * - 41:0
     - ``init``, ``crc``, ``raw`` and ``control`` in 41:38, the value in 31:0
     - six 7-bit vectors from bit 41 down: data, raw, included in the CRC, CRC word bit, first bit
       of a word, and CRC restart before the bit

Each vector of a short entry holds one flag per bit, the first bit on top. The data of a CRC word
bit is zero, and the word's value is filled in after the field register.

Chunks
------

A chunk is built from three sources in stream order:

* ``a``, the rest of the current word, from the current word register;
* ``b``, the next payload word while a ``PAYLOAD`` is under way, or else the head entry, or else the
  word that executes in the same cycle;
* ``c``, the entry after the head, or the word that executes in the same cycle when the buffer
  holds one entry.

``b`` is reached when ``a`` ends inside the chunk, and ``c`` when ``b`` also ends inside it with
room to spare. A source that cannot give bits stops the chunk: a payload word not yet read, or a
``DRIVE``, which takes a cycle of its own once the current word is empty. Because two short
entries in a row hold 8 bits or more, and a long entry alone fills a chunk, a chunk that reaches
``c`` with room to spare has no further word to take. The assertion ``no_third_entry`` holds this.

The source that the chunk ends in becomes the current word, shifted by the bits it gave. The
current word register holds 64 bits and a count, uniform flags for the rest of a long word, and
8-bit flag vectors for the rest of a short entry.

Field register
--------------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Contents
   * - ``chunk_bits``
     - 8
     - stream bits, first bit on top; a CRC word bit holds 1 at the first bit of its word
   * - ``field_count``
     - 4
     - bits in the chunk, 0 to 8
   * - ``chunk_mask``
     - 8
     - the same count as a mask
   * - ``field_raw``
     - 8
     - bits that are not stuffed
   * - ``chunk_included``
     - 8
     - bits included in the transmit CRC
   * - ``chunk_crc_word``
     - 8
     - CRC word bits
   * - ``chunk_restart``
     - 8
     - CRC restart before the bit; bit 7 on a ``DRIVE`` that carries a ``CRC_INIT``
   * - ``field_control``, ``field_valid``, ``field_drive``, ``field_idle``
     - 11
     - as in release 1.6

Transmit CRC
------------

The transmit CRC register advances by the included bits of each chunk after the last restart in
it, packed to the top and applied through the shared CRC table, when the line encoder takes the
chunk. The CRC word bits are filled in on the way to the encoder:

* At ``CRC_WIDTH`` of 8 or more a CRC word runs to the end of the chunk it starts in, so its value
  is the CRC at the chunk's end, XORed with ``CRC_XOR`` and placed from the word's first bit on. The
  next chunk takes the following 8 bits from the register ``word_rest``, and the rest of the value
  replaces the placeholders in the current word register as that chunk is taken.
* Below 8 the CRC fits in the top 7 bits, which are stepped bit by bit over the chunk. The state at
  the chunk's middle is also advanced over the first half at once, so that the bits of the second
  half wait for four steps at most. ``word_rest`` carries a short CRC word into the next chunk.
* In 8b/10b every field is whole bytes and ``CRC_WIDTH`` is a multiple of 8, so a CRC word starts
  at a chunk boundary. The encoder takes its byte from the CRC register (or ``CRC_INIT`` after a
  restart) and ``word_rest``, which keeps the CRC off the encoder's path.

The fill takes the top 16 bits of the aligned ``CRC_INIT`` and the top 8 bits of the aligned
``CRC_XOR`` from registers of its own, one cycle after a write, because the alignment shifters
reach those bits late in the cycle. A CRC word keeps the ``CRC_WIDTH`` with which it was queued.

Size and timing
---------------

.. list-table::
   :header-rows: 1

   * - Synthesized
     - Release 1.6
     - This structure
     - Run
   * - Field expander alone
     - 4,495 cells, 61,249 um2
     - 7,858 cells, 97,013 um2
     - ``chunk_u1``
   * - Line encoder alone
     - 3,829 cells, 54,411 um2
     - 3,814 cells, 54,508 um2
     - ``chunk_u1``
   * - Engine alone
     - 14,732 cells, 273,839 um2
     - 18,792 cells, 316,511 um2
     - ``chunk_u1``
   * - Whole design, 4 engines
     - 104,800 cells, 2,639,538 um2, setup met with 0.09 ns
     - 122,133 cells, 2,820,282 um2, setup met with 0.04 ns
     - ``chunk_s1``

The latest paths of the expander run from the field register's flags through the CRC fill, into
the line encoder's lane queues and, with the rest of a long CRC word, into the current word
register. The expander alone is 35,764 um2 larger than release 1.6's, against an area goal of
about 10,000 um2 more an engine.
