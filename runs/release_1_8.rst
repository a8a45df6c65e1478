Release 1.8
===========

Release 1.8 mends three faults of release 1.7's RTL found at the ports and lays the block out anew by
the whole flow in the same outline, pins and pin order. Two more faults stay open: the chunk over
every queued word, whose third design is recorded in the run record of the third chunk design, and the
payload reads at 9 engines.

Faults
------

Each mended fault has a bench run that fails on release 1.7's RTL and passes on release 1.8's, with the
RTL assertions on.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Run
   * - Lowering ``LINE.width`` while bits are queued lost bits (4 to 1 lanes: 4,221 of 4,224 ones)
     - A chunk in the field register formed at the old width was dealt only to the lanes below the new
       width, and consumed whole.
     - The line encoder deals it ``W`` bits a cycle from the field register, which it holds until the
       last bits go (a 3-bit count of the bits dealt).
     - ``width_lower`` (4 to 1, 2 to 1, 8 to 4, 8 to 1, 4 to 2)
   * - A ``CRC_WIDTH`` change between a ``CRC_INIT`` and its ``CRC`` word gave a wrong CRC (28 to 5
       bits: 00001, where the formula gives 00011)
     - The CRC is kept left-aligned in 32 bits and was not aligned again, so the new width read the
       top bits of the old value.
     - The width in use follows the register one engine edge later, with the CRC table. The transmit
       CRC is refitted to its low bits at the new width on the register's output in the cycle after,
       and the receive CRC at that edge, for which the window gate takes an edge.
     - ``crc_width_change`` (four transmit and six receive cases)
   * - A held frame of one payload word sent by two ``PAYLOAD`` words in a row idled the lanes for a
       cycle at eight lanes
     - The word was read again only in the cycle after the claim and issued a cycle later, nine
       cycles for a word that lasts eight.
     - A ``PAYLOAD`` of one or two words reads them again in its own cycle, and a release no longer
       waits for unclaimed reads, whose words it drops as they return.
     - ``payload_single`` (8, 4, 2 and 1 lanes)

``chunk_short`` (the short words of the chunk over every queued word) joins ``make bench-chunks`` and
``payload_nine`` (eight engines sending at full load at 9 engines) runs in ``make bench-reads-nine``;
both fail on release 1.8 as listed misses. A first form of the transmit refit, on the register's input
after the advance, missed the clock by 0.43 ns at the route stage (run ``lanes_k3``), and took the
line encoder's ready through the CRC base select (run ``lanes_k2``), which now selects without it.

Layout
------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - ``lanes_k1``
     - first netlist with the three mends, 148 spare groups in the plan
     - the grid held 150 groups; with 150, the clock stage stopped on ``clock_gate_source_0``
       overlapping ``clkbuf_3_1__f_clk_core``, both fixed after an upsizing
   * - ``lanes_k2``
     - the gate sources placed against the fixed cells where they stand, an overlapping fixed pair
       left to the legalizer
     - routed; setup -1.264 ns by the flow's extraction, from the line encoder's ready into the CRC
   * - ``lanes_k3``
     - CRC base select without the ready
     - 13 clock nets lost their rule to congestion, setup -4.7 ns at the global route; stopped
   * - ``lanes_k4``
     - refit on the CRC register's output, 151 spare groups
     - setup +0.091 ns, hold -0.200 ns at an SRAM data pin after the final stage's second round
   * - ``lanes_k5``
     - hold repaired again in the final stage's second round
     - setup +0.089 ns, hold +0.229 / +0.052 ns (slow, fast), 0 router violations; DEF MD5
       ``831b0f6d``

The release layout is the DEF of ``lanes_k5``. Synthesis gives 108,772 cells and 2,679,840 um2
(release 1.7: 104,800 cells and 2,639,538 um2), and the floorplan an effective utilization of 67.7%
(release 1.7: 66.72%).

Project checks
--------------

Every project check on ``lanes_k5`` passed but the layout figures (run ``checks_k5``)::

    FAIL skew_clk_core: 12484 clock pins, insertion delay 2.050 to 2.479 ns (mean 2.238), skew 0.430 ns, at most 0.40
    PASS clock_transition: worst 0.379 ns at clkbuf_4_3_0_clk_core/A in func at slow_1p08V_125C, every clock-tree pin within 0.4 ns in 6 corners and modes
    PASS clock_trunk: 28 trunk nets to 7 root-driven clock gates (12 branch gates) on Metal4 and Metal5, at least the least width and spacing, 106 pin-access pieces within 5.0 um of a pin

Before the clock balance the ungated registers already span 2.047 to 2.457 ns (release 1.7: 2.143 to
2.371 ns), though the tree builder estimated a skew of 131 ps and 77 ps more from routing. The earliest
are the reply crossbar's engine registers, and the latest the payload store's read and write data
registers, where the balance added chains of 0.18 and 0.14 ns before the buffer and hold gates. The
cause of the routed spread was not found in the time of this release.

Sign-off
--------

The sign-off record was renewed first from the layout (run ``record_1_8``, groups layout and timing
with ``--record``): setup +0.211 ns, hold +0.044 ns and power 61.293 mW. A ``make signoff`` from a
clean checkout of ``110c4dc`` (run ``signoff_1_8a``) rebuilt the DEF byte for byte and passed 25 groups
before it was stopped, once CI had shown the equivalence check's unpaired list without the four refit
width bits that synthesis removes (run ``ci_1_8a``). The list was mended (``7eff229``) and the proofs
passed on the release build (run ``equiv_1_8``). ``make signoff`` from a clean checkout of ``55d904f``
(run ``signoff_1_8b``) then rebuilt the DEF byte for byte (MD5 ``831b0f6d``) and gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4816 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       21 of 22 items passed, 0 s
           fail synth_cells: 1.0876e+05, recorded as 1.0479e+05 (within 2.1e+03)
   SIGNOFF FAIL bse (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The layout and timing groups of the renewal do not write the synthesized cell count, which the RTL
changes of this release raised from 104,790 to 108,762. The ``size`` group with ``--record`` wrote it
(run ``record_1_8b``). In the same ``make signoff`` every project check passed but the layout figures,
on the clock skew, and the capture-cycle equivalence passed with 2,991 points; ``make signoff`` exited
1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (``signoff_1_7``)
     - Release 1.8 (``signoff_1_8b``)
   * - Setup, slow, typical and fast
     - +0.085, +1.926, +2.636 ns
     - +0.211, +1.822, +2.608 ns
   * - Hold, slow, typical and fast
     - +0.260, +0.187, +0.090 ns
     - +0.231, +0.108, +0.044 ns
   * - Power
     - 59.84 mW
     - 61.29 mW
   * - Static IR drop
     - 0.120%
     - 0.130%
   * - Placed cells (logic cells in sign-off's count)
     - 133,882 (98,472)
     - 136,627 (102,359)
   * - Synthesized cells
     - 104,790
     - 108,762
   * - Clock skew at sign-off
     - 0.313 ns
     - 0.446 ns
   * - Mutants, all and control
     - 90%, 95%
     - 90%, 100%
   * - Coverage, lines and branches
     - 99.32%, 98.59%
     - 99.34%, 98.63%

CI from a clean checkout of ``55d904f`` (run ``ci_1_8b``) failed on two bad-input cases that named
figures of release 1.7's layout: the survivor 91 mutant proof's source line, which moved with the
receive refit's ports (mended in ``e894392``), and the timing view comparison's setup drift at
``scan_in[1]``, which stayed within the tolerance on the new layout and is doubled (``2280a05``). CI from
a clean checkout of ``2280a05`` (run ``ci_1_8``) passed every stage in 1,310 s and rebuilt the DEF byte
for byte.

Misses and what was not run
---------------------------

* Clock skew 0.430 ns against 0.40, and the worst clock transition 0.379 ns against the 0.32 ns of
  releases 1.3 to 1.7.
* Survivor 18 of sign-off's draw, in engine 1's receive CRC refit, survived because the receive width
  change was tested on engine 0 alone. A case on engine 1 was added after the sign-off runs; it fails on
  a copy of the CRC unit with that change in engine 1 alone, and sign-off's draw has not been run with it.
* The chunk over every queued word and the payload reads at 9 engines, listed in ``signoff/pending``.
* The re-read of a one-word frame takes as long as the word lasts at eight lanes, so another engine's
  read ahead of it at the same bank leaves the lanes idle between two sendings; no run covers it.
