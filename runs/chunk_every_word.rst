Chunk over every queued word, third design
==========================================

The chunk logic of the release takes the rest of the current word and the first bits of one more
word, so a word shorter than ``W`` that begins and ends inside a chunk ends it. The third design of a
chunk over every queued word gathers the items at departure: the command buffer's entries move up as
items leave, so that slot ``s`` holds the ``s``-th queued word, the spans of the buffered words ahead of
each slot are summed for the next cycle in registers, and a chunk places the rest of the current word,
then every buffered word and the word that executes in the same cycle, each at its position, until the
chunk is full or a ``DRIVE``, a payload word not yet read or a missing word stops it.

The transmit CRC of the chunk keeps the included bits after the last restart for the register. At a
``CRC_WIDTH`` of 8 or more a CRC word ends its chunk, so its value is the CRC at that point, placed by
a select decoded from its position. Below 8 the CRC fits in seven bits and several CRC words can share
a chunk. A word with no included bit since the chunk start or its restart takes the CRC or
``CRC_INIT`` as it is, and among four queued words at most two others differ, the first and the last,
each with a 7-bit unit. The design is commits ``017af3a`` to ``64c9040``, kept in the history by a
merge that keeps the release's tree.

Bench
-----

On commit ``64c9040``, with the release's mends of the lowered lane width, the short frame re-read and
the CRC refit merged in, ``make check-assertions`` passed all twelve design runs with the RTL
assertions on, and ``make bench-chunks`` passed all seven chunk runs, ``chunk_short`` among them, and
stopped only on ``bench_chunks`` still being listed in ``signoff/pending`` (run ``checks_c1``).
``crc_width_change``, ``payload_single`` and ``width_lower`` passed too. Before the merge the same
runs passed after every commit of the timing work.

Size and timing
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized
     - Clock by the layout estimate
   * - Release 1.8 (``lanes_k5``)
     - 108,772 cells, 2,679,840 um2
     - met with 0.09 ns
   * - First version, commit ``b4b6d37`` (``chunk_v1``)
     - 123,132 cells, 2,837,225 um2
     - missed by 2.88 ns
   * - After the timing work, commit ``34b674c`` (``chunk_v2``)
     - 122,555 cells, 2,819,195 um2
     - met with 0.04 ns
   * - Merged with the release's mends, commit ``64c9040`` (``chunk_w1``)
     - 124,286 cells, 2,839,214 um2
     - met with 0.13 ns

The first version's worst path ran from the word count through the item positions, the packing of
the included bits and the CRC advance into the field register. The timing work reached items by
their start alone without the chain over the items ahead, took the payload word's readiness off the
CRC word path, placed the CRC words by selects decoded from their positions, gave the units their
data packed to the bottom, and moved the refit to the cycle after a width change. Synthesized alone
at 15 ns, where timing does not size the cells, the expander is 96,065 um2 against the release's
60,461. In the first version the two short CRC units took 8.2k um2 of it, the refit 3.8k, the select
between buffered and incoming words 2.0k and the packing of the end state 0.9k.

Layout
------

Run ``lanes_c1`` is the flow on commit ``64c9040`` in the fixed outline, with the 165 spare groups that
the spare rule gives for this netlist. The floorplan reads an effective utilization of 71.5% (release
1.8: 67.7%), and placement, the clock tree and the routes pass, the detailed route with no violation.
The flow's extraction gives setup -0.293 ns at the slow corner. Sign-off's timing on that layout (run
``signoff_c1``, ``--only slack,electrical``) gives::

    fail setup/func/slow_1p08V_125C: -0.18459 ns (at least 0), gen_engine[1].u_engine.u_line_encoder.drive_enable[3]$_SDFFE_PP0P_/Q to u_lane_crossbar.lane_enable[50]$_SDFF_PP0_/D; 46 of 25946 endpoints miss, by 1.577 ns in all

The misses are spread over the lane crossbar and the host's registers, which the denser placement
moves apart, and hold meets with 0.062 ns. Sign-off's power on the same layout (run ``signoff_c1p``,
``--only power``) is 63.786 mW, against the project's goal of 61.5 mW and release 1.8's 61.293 mW.

Misses and what was not run
---------------------------

* The layout misses setup by 0.185 ns at sign-off and the power goal by 2.29 mW, and the netlist
  grows each engine by about 40,000 um2 against release 1.8. No timing closure on this layout was tried in the time left, so the
  release keeps the chunk logic of release 1.7, and the seven chunk runs stay a listed miss
  (``bench_chunks``).
* The rest of sign-off, equivalence, mutants and coverage were not run on this design, and its
  refit in the cycle after a width change has no bench case where the write meets a chunk with
  CRC bits.

Layout again
------------

The design was laid out once more as commit ``a943697`` on release 1.8's tree, with the flow of that
day (run ``lanes_m1``), and gave the DEF of ``lanes_c1`` byte for byte and the same sign-off timing
(run ``signoff_m1``). The layout figures check reads 78.3% standard-cell utilization after the clock
tree and the repairs, against the placement density of 72% and release 1.8's 69.5%: the repairs add
343,000 um2 of cells here, 3,145 more ``sg13g2_buf_1`` and 1,300 more delay cells than in release
1.8 among them, because the engines' paths are longer in the denser placement. Its power on the
workload is 63.79 mW (run ``queue_base``), 6.79 mW of it in the lane queues' flops. A clock gate for
each engine's lane queues took that design's layout to a congested global route that failed (run
``queue_g1``). The release therefore keeps the chunk logic of release 1.8 again, and commit
``a943697`` is reverted in the commit after it.
