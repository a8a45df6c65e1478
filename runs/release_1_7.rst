Release 1.7
===========

Release 1.7 is release 1.6 with the clock trunk repaired after each detailed route and a clock balance
margin of 0.10 ns, on a layout built anew by the whole flow in the same outline, pins and pin order.
Synthesis, floorplan, placement and the clock tree stage are those of release 1.6, and so is the RTL.
The trunk repair and the skew are recorded in the clock trunk repair record, and the study of a smaller
chunk over every queued word in the record of the packed chunk.

Layout
------

The release layout is the DEF of run ``lanes_h3`` (MD5 ``32aa513b``). The flow gave the same DEF from
the route stage at 4 threads at three commits (runs ``lanes_h4`` and ``lanes_h5``) and from synthesis at
8 threads in the release tree (run ``record_1_7``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``lanes_f3``)
     - Release 1.7 (``lanes_h3``)
   * - Clock trunk check
     - failed, 2 pieces on Metal3 beyond a pin's reach
     - passed, every trunk and branch trunk piece on Metal4 and Metal5 at the rule outside the pin
       access
   * - Skew, layout figures check
     - 0.368 ns
     - 0.268 ns (insertion delay 2.105 to 2.373 ns)
   * - Worst clock transition, slow corner
     - 0.310 ns
     - 0.307 ns
   * - Setup, slow, flow's extraction
     - -0.015 ns
     - +0.018 ns
   * - Router violations
     - 0
     - 0

The trunk repair takes each trunk piece off the rule beyond a pin's reach out of the routed database
and routes only the missing join again, held to Metal4 and Metal5 but for the ways into the pins. The
two Metal3 pieces of release 1.6 became via stacks up to Metal5 and Metal5 runs of 5.81 and 12.87 um.
The balance margin of 0.10 ns, the setup margin to which the final stage repairs the routed wires,
leaves room for a chain before engine 0's gate, whose tree held the earliest clock pins.

The chunk over every queued word
--------------------------------

A second design of the chunk over every queued word packs short words into one command buffer entry as
they arrive, takes each chunk from the current word and at most two entries, and fills the CRC words in
after the field register (commits ``11a9ce1`` to ``7e84654``). It passes all twelve bench runs, the runs
at 9 engines and the six runs of ``make bench-chunks``, with the reply-to-lane figure at 9 cycles.
Synthesized, it grows each engine by 45,186 um2 (122,133 cells and 2,820,282 um2 for the whole design,
met with 0.04 ns by the estimate of the layout, run ``chunk_s1``), where the first design grew it by
about 34,000 um2 in the expander alone. In the fixed outline its floorplan reads 71.2%, and the detailed
placement stops on its legality check (run ``lanes_e1``). The die is at the specification's die area
goal, which fixes the outline that 62% gave at the RTL freeze, and about 5.1 mm2 would hold this netlist
at 62%. The release keeps release 1.6's chunk logic, and the six chunk runs fail as a listed miss
(``bench_chunks``).

Sign-off
--------

The sign-off record was renewed first from the release tree's own build (run ``record_1_7``): the flow
from synthesis at 8 threads gave the DEF of ``lanes_h3``, and the sign-off groups of the layout and
timing with ``--record`` passed and moved the setup slack from 0.108 to 0.085 ns, the hold slack from
0.088 to 0.090 ns and the power from 59.849 to 59.840 mW, with every count unchanged. ``make signoff``
from a clean checkout of ``fb5fcc4`` (run ``signoff_1_7``) then rebuilt the DEF byte for byte and gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4685 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (``signoff_1_7``)
     - Release 1.6 (``signoff_1_6c``)
   * - power
     - 59.840 mW
     - 59.849 mW
   * - setup, func slow / typical / fast
     - +0.085 / +1.926 / +2.636 ns
     - +0.108 / +1.880 / +2.636 ns
   * - hold, func slow / typical / fast
     - +0.260 / +0.187 / +0.090 ns
     - +0.260 / +0.188 / +0.088 ns
   * - ``clock_skew_ns``, ``clock_latency_ns``
     - 0.313, 2.313 ns
     - 0.378, 2.298 ns
   * - mutants, all and control
     - 27 of 30 (90%), 19 of 20 (95%)
     - 27 of 30 (90%), 19 of 20 (95%)
   * - coverage, lines and branches
     - 99.32%, 98.59%
     - 99.32%, 98.59%
   * - IR drop
     - 0.120%
     - 0.120%
   * - placed cells (logic cells)
     - 133,882 (98,472)
     - 133,869 (98,472)
   * - DRC, LVS
     - 0, passed
     - 0, passed

The limiting setup paths run from the ``VERNIER`` registers into the lane crossbar, as in release 1.6.

Project checks
--------------

In the same run every project check passed: scan chains and scan shift (8 chains of 1,567 flops), reset
X, assertions, clock gating, clock transition (0.307 ns at the slow corner), clock trunk (23 trunk nets
and 19 branch trunk nets on Metal4 and Metal5 at the rule outside the pin access, one via landing), layout
figures (skew 0.268 ns, insertion delay 2.105 to 2.373 ns; standard cells 58.8% of the area left by the
macros synthesized and 68.2% after the repairs), route (all 17 items, setup +0.085 ns and hold +0.090 ns on its own extraction, 0 router violations), spare cells (148 groups, reach
241 um) and the capture-cycle equivalence (2,991 points in 17 s). ``make signoff`` exited 0. The floorplan check reports the utilization
of 66.72% as the open item ``floorplan_utilization``, and ``make bench-chunks`` fails its six runs
with ``bench_chunks`` listed.

Continuous integration
----------------------

Runs from clean checkouts of ``fb5fcc4`` (run ``ci_1_7``) and of ``e777e95`` (run ``ci_1_7b``), with an
empty home folder and beside the sign-off run, passed every stage in 1,672 s and 1,240 s and rebuilt the
DEF byte for byte. Commits ``1f1048b`` and ``e777e95`` share the synthesis script's library and rule
settings with the unit synthesis and the box subtraction of the trunk repair with the clock trunk check,
and the flow from synthesis gives the same netlist (MD5 ``049523a8``) and DEF after them (run
``lanes_h6``), on which the trunk check passes and writes the same record.

Mutant proof
------------

Survivor 91 of the mutant draw, engine 3's ``grant_taken`` held at 0 in the select of the condition
that stores a word into the response monitor's second capture slot, had been answered by reasoning
alone. The project's mutant proof now also takes a pin tied to a constant, a module with submodules
and memories, and an observation patch from the case folder, applied to both copies. The patch
masks ``capture_data`` while ``capture_valid`` is clear, because the payload store takes the data
only at a grant, and its grant is ``capture_valid & ~capture_held_q``. With it the monitor with the
change is sequentially equal to the original from the all-zero state (run ``mutant_91``):

.. code-block:: text

   observed: assign capture_data = stored_valid[0] ? stored[0] : 64'd0;
   netlist change: $235 pin S from $79y to 1'b0
   source change matches the netlist change
   PASS mutant_proof: response_monitor at ENGINES=4 equal to the original with the change, 323 registers, 2 s

Without the observation the proof finds a difference at ``capture_data`` while no word is offered,
and with ``grant_taken`` held at 1 instead, the new bad input of ``make prove-mutant-bad``, it finds
one with the observation as well. The register decode proof and its bad input give the same results as
before. CI from a clean checkout of ``ed23b43`` (run ``ci_1_7c``) passed every stage, both proofs and
both bad inputs among them, in 1,197 s and rebuilt the DEF byte for byte.

Not done
--------

* The chunk over every queued stream word, so one bit per cycle on each lane is missed where a short
  word lies inside a chunk. Both designs that pass its runs need more area than the outline fixed at
  the specification's die area goal holds.
* The starting utilization of 66.72% misses the specification's 62%.
* The trunk repair has been run on this netlist only.
