Release 1.5
===========

Release 1.5 is release 1.4's function (release 1.3 with ECO 2, commit ``fae2a12``) with five faults of
the RTL mended and a new layout by the whole flow in the same outline, pins and pin order. ECO 2's patch
is folded into ``rtl/``, the testbench and the Interface specification. The ECO stages and their
patches stay in ``eco/`` and ``flow/`` and run at ``fae2a12``; ``make signoff`` and CI no longer call
them.

Faults and mends
----------------

Each fault was seen at the ports of release 1.4. Each has a bench run that fails on release 1.4's RTL
and passes on release 1.5's (runs ``bench3`` and ``mutants_h``).

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Bench run
   * - A lane idles between two stream words whose bits share a chunk (two lanes, ``FIELD`` 3 then
       ``FIELD`` 3: lane 1 idle in c+4)
     - ``field_expander.sv`` took each chunk from one stream word only
     - a chunk takes the rest of the current word and the first bits of the next. The transmit CRC
       advances as each chunk enters the field register, so a CRC word in the same chunk reads a value
       that holds the bits ahead of it
     - ``lane_chunks`` (6 cases at 2, 4 and 8 lanes, CRC words of 5, 12 and 17 bits)
   * - A ``PAYLOAD`` after other bits of a frame starts about 8 cycles late
     - reads of a ``PAYLOAD`` began only when it was queued, and the expander waited for the first
       word
     - the first two words of a frame are read when it is taken and kept in the expander, and each
       ``PAYLOAD`` reads words 2 and on
     - ``payload_follow`` (9 cases at 1, 2, 4 and 8 lanes, after fields of 5 to 32 bits, and a retry)
   * - With stuffing on two or more lanes, the lane that is ahead waits for a stuffed lane
     - each lane queued 4 bits and a chunk needed room on every lane
     - each lane stuffs as its bits arrive and queues 32 line bits, so a lane waits for another only
       once that one holds more than 30
     - ``stuff_lanes`` (3 cases at 2 and 4 lanes)
   * - A ``PAYLOAD`` after a ``PAYLOAD`` stalls the sequencer with the buffer not full
     - the sequencer held a ``PAYLOAD`` while the expander's one payload job was active
     - each queued ``PAYLOAD`` has a job of its own, and ``PAYLOAD`` stalls only on a full buffer
     - ``payload_queue`` (``EVENT`` within 40 cycles, ``STATUS.pc`` never at the second ``PAYLOAD``)
   * - At 9 engines a program that waits on ``FRAME_READY`` while it holds a frame hangs
     - the 128-word region gave a transmit ring of 64 words, one frame of the largest size, so
       ``desc_room`` could not be 1 beside a held frame
     - at 9 engines the region is 192 words, a transmit ring of 128 and a capture ring of 64
       (Interface specification, section Payload store)
     - ``room_nine`` in ``make bench-nine``, at 9 engines

On release 1.4's RTL the new runs fail as the faults describe:

.. code-block:: text

   BENCH FAIL: cycle 5552: chunks, 2 lanes, FIELD 3 and FIELD 3: engine lane 1 in cycle 5533 (c+4) shows data 0 enable 1, expected stream bit 3 = 1 with enable 1
   BENCH FAIL: cycle 8253: payload, 4 lanes, after FIELD 8: engine lane 0 in cycle 8181 (c+5) shows data 0 enable 1, expected stream bit 8 = 1 with enable 1
   BENCH FAIL: cycle 13438: stuffing, 2 lanes, lane 0 behind: engine lane 1 in cycle 13292 (c+27) shows data 1 enable 1, expected stream bit 49 = 0 with enable 1
   BENCH FAIL: cycle 15969: payload queue: EVENT bit 0 first read as 1 342 cycles after the ENGINE_RUN write's response, expected within 40
   BENCH FAIL: cycle 2351: desc_room[8] stayed 0 for 2000 cycles while engine 8 held frame 0; 1 of 4 frames on the lanes, 117 free transmit words in the model

The first mend of the expander failed four existing runs (``bench0``): after a stop the register of
the current word keeps its old bits, which the new chunk logic ORed into the first chunk after a
restart. The rest of the word is now masked to its count of bits.

The turnaround run also times the ``WAIT`` on ``RESPONSE`` followed by a ``JUMP`` on the flag, for
every flag, at exactly 9 cycles, so ``bench_max_reply_to_lane_cycles`` reads 9, the Interface
specification's figure. The route check lists a negative slack only under a row of
``signoff/pending`` that names its level, check, mode and corner (bad input
``route_pending_bad``).

Size and power
--------------

The lane queues and the words read ahead add registers and muxes. The first lane queue held a data bit
and a raw flag an entry. Stuffing as the bits arrive leaves one flop an entry, and the CRC word reads
the one advanced CRC value. The first expander kept the first two payload words of each frame in two
head-word registers for every ``PAYLOAD`` of it. Sign-off of run ``lanes_r3`` (run ``signoff_1_5a``)
gave 61.446 mW, within 0.054 mW of the goal of 61.5 mW: the field expanders drew 4.2 to 4.4 mW each
and the line encoders 2.8 to 2.9 mW, since every flop's clock pin toggles while an engine runs. The
words are now read into the expander's two-word read queue when the frame is taken, for the frame's
first ``PAYLOAD``, which takes out 512 flops.

=====================================  ===============  ===============  ===============  ===============
Synthesis at 4 engines                 release 1.4      first mend       head words       release 1.5
=====================================  ===============  ===============  ===============  ===============
Cells                                  90,364           112,949          107,756          105,217
Registers                              11,300           14,137           13,081           12,544
Area, cells and SRAMs (um2)            2,462,563        2,774,476        2,691,541        2,640,968
Utilization at the floorplan           62.05%           70.46%           68.13%           66.75%
=====================================  ===============  ===============  ===============  ===============

The outline is fixed and already as large as the specification's die area goal allows, so the planned
utilization of the floorplan stage follows the netlist: 67% for release 1.5 (run ``lanes_r1`` stopped
at the old 62%). With the larger logic area the spare rule gives 149 groups in place of 138 (run
``lanes_r2`` stopped on the plan's 138 when it gave 150). After the tree and the repairs the standard
cells fill 68.1% of the area left by the macros and halos, which the layout figures check now holds to
the placement density of 72% rather than to the planned 67%.

Layout
------

Run ``lanes_r3`` reached the GDS with no router violation. Its sign-off (run ``signoff_1_5a``) failed
the electrical group on six pins at the slow corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 6 pins over; worst load_slew2841/A 0.8849 ns (at most 0.8), _166601_/B1 0.8565 ns (at most 0.8)

Each is the input of a buffer that the final stage's repair had added, whose new route ran far longer
than its global route. The final stage now repairs slew and load a second time on the extracted wires
of the repaired nets and routes the changed ones again (run ``lanes_r4``). ``make signoff`` from a clean
checkout of ``04fe786`` (run ``signoff_1_5b``) rebuilt that layout byte for byte (DEF MD5 ``0e525cdb``)
and still failed electrical on one pin:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer14322/A 0.8098 ns (at most 0.8)

That run was stopped by hand during DRC. Its net, 861 um long, read 707 ohm in the flow's extraction and
2,784 ohm in the layout check's, from the same rules. The platform's RC settings, which the flow reads,
set every cut to 2 ohm, a tenth of the technology LEF's 20 ohm, which the layout check and sign-off
take. The flow now puts the LEF's cut resistances back after them, and its extraction of that net reads
2,784 ohm. The project's checks on ``lanes_r4`` also failed: the clock skew by the layout figures check
was 0.633 ns, a trunk net had segments off Metal4 and Metal5, and the worst clock transition was 0.448
ns. On the estimates of the corrected resistance the clock balance stage left 0.458 ns before its
second pass in run ``lanes_r5``, against 1.221 ns in ``lanes_r4``.

The sign-off of ``lanes_r5`` (run ``signoff_1_5c``, stopped by hand during DRC once every other group
had ended) passed electrical, slack, power (58.123 mW), mutants, LVS and IR drop, and failed two
groups:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 133138 loaded nets have no or partial parasitics (unrouted or open?): _001957_
   fail slew/func/typ_1p20V_25C: 191.76 ps (at most 150), u_host.u_registers.start_addr[19]$_SDFFE_PP0P_/CLK; 2 of 12545 pins over

Sign-off's parasitics of ``_001957_`` held its driver and three loads in one network and two loads in
another, with no resistor between them, while the flow's extraction of the same DEF joins all six pins.
``start_addr[17]`` and ``[19]`` hang on a leaf of the configuration gate whose other six sinks lie
about 200 um away. The final stage now gives those two sinks a buffer of their own beside them and
routes ``_001957_`` again whole, both listed in the flow's settings (run ``lanes_r6``, DEF MD5
``87a68e92``: 25 nets routed again, the net now on Metal2 alone).

First sign-off
--------------

Run ``signoff_1_5d``, the sign-off of ``lanes_r6`` at commit ``4809f5b`` with ``--record``, gave SIGNOFF
PASS with 29 checks passed, in about 56 minutes. The project's checks on the same layout (run ``checks_r6``) passed
but for two: the clock trunk check and the layout figures check's clock skew.

.. code-block:: text

   SIGNOFF PASS bse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL clock_trunk: outside the pin access, 0 segments off Metal4 and Metal5, 4 too narrow, 2 net pairs too close, 0 unrouted
   FAIL skew_clk_core: 12440 clock pins, insertion delay 1.958 to 2.412 ns (mean 2.161), skew 0.454 ns, at most 0.40

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``signoff_1_5d``, ``checks_r6``)
     - Release 1.4 (``signoff_1_4``)
   * - Power on the workload, typical corner
     - 58.123 mW (goal at most 61.5 mW)
     - 51.04 mW
   * - Setup, func slow / typ / fast
     - +0.140 / +1.846 / +2.588 ns
     - +0.019 / +1.835 / +2.625 ns
   * - Hold, func slow / typ / fast
     - +0.207 / +0.164 / +0.061 ns
     - +0.232 / +0.133 / +0.074 ns
   * - Setup, shift slow
     - +15.868 ns
     - +15.740 ns
   * - Worst clock transition, slow
     - 0.381 ns
     - 0.290 ns
   * - Clock skew, layout figures check
     - 0.454 ns (at most 0.40)
     - 0.316 ns
   * - Placed cells, of them spares
     - 133,412, 1,341
     - 114,155, 1,242
   * - Cell area, wire length
     - 1,897,291 um2, 7.73 m
     - 1,655,319 um2, 6.70 m
   * - DRC, LVS
     - 0, passed
     - 0, passed

The sign-off record ``runs/signoff.csv`` holds this run's figures. CI passed from a clean checkout of
``5a745c7``, which differs from ``4809f5b`` in records only, and rebuilt the DEF of ``lanes_r6`` byte for
byte (run ``ci_1_5a``, 922 s). No ``make signoff`` of the release commit from a clean checkout was run:
the clean-checkout run ``signoff_1_5b`` was of ``lanes_r4``.


Review of the read-ahead
------------------------

A review of the changed units after that sign-off worked cases through the payload read-ahead in a
simulation of the ports and showed two faults that the bench did not cover:

* With frames A and B of two words each, ``FRAME; FRAME; PAYLOAD`` ran the ``PAYLOAD`` in the cycle
  after B's take, while A's two prefetched words, which no ``PAYLOAD`` had claimed, still stood in the
  read queue. The ``PAYLOAD`` started on A's first word before the take dropped them, so the lanes
  sent A0 and then B0, and never B1.
* With A of two words, B of one and C of two, ``FRAME; PAYLOAD; FRAME; FRAME; PAYLOAD`` took and skipped
  B while A's last word still waited in the read queue, B's one prefetched word joined it, and C's take
  dropped both. The lanes sent A0, C0 and C1, and the RTL's ``drop_unclaimed_only`` assertion fired.

The unclaimed words are the newest in the queue, behind those of queued ``PAYLOAD`` words, so a take
now drops them from its tail, a ``PAYLOAD`` in the cycle of the take does not start on them, and the
take cycle counts as busy for ``RELEASE`` and ``FRAME`` until its prefetch reads are issued. The runs
``payload_take0`` and ``payload_take1`` (in the sequencer run's list) fail on the RTL before the mend
(run ``bench_pre``: the first on the lanes, the second on the assertion) and pass after it (run
``bench_post``), with every other run, the 9-engine runs and the assertion check.

Release layout
--------------

The mended netlist gives 150 spare groups (the first flow run stopped on the plan's 149) and fills
66.92% of the core. Run ``lanes_r7`` (DEF MD5 ``b07655b4``) reached the GDS with the same stages and
sign-off fixes. The flow's own extraction read -0.073 ns of setup at the slow corner on three paths into
the lane crossbar's vernier outputs, while sign-off's slack, electrical, parasitics and clocks groups
passed on it (run ``quick7``), with +0.035 ns.

Run ``signoff_1_5``, the sign-off of ``lanes_r7`` at commit ``e0e9c54`` with ``--record``, gave SIGNOFF
PASS with 29 checks passed in about 58 minutes. The project's checks on the same layout (run
``checks_r7``) passed but for the clock trunk check and the layout figures check's clock skew.

.. code-block:: text

   SIGNOFF PASS bse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL clock_trunk: outside the pin access, 1 segment off Metal4 and Metal5, 2 too narrow, 0 net pairs too close, 0 unrouted
   FAIL skew_clk_core: 12440 clock pins, insertion delay 1.993 to 2.490 ns (mean 2.137), skew 0.497 ns, at most 0.40

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``signoff_1_5``, ``checks_r7``)
     - ``lanes_r6`` (``signoff_1_5d``, ``checks_r6``)
     - Release 1.4 (``signoff_1_4``)
   * - Power on the workload, typical corner
     - 58.163 mW
     - 58.123 mW
     - 51.04 mW
   * - Setup, func slow / typ / fast
     - +0.035 / +1.987 / +2.603 ns
     - +0.140 / +1.846 / +2.588 ns
     - +0.019 / +1.835 / +2.625 ns
   * - Hold, func slow / typ / fast
     - +0.272 / +0.151 / +0.066 ns
     - +0.207 / +0.164 / +0.061 ns
     - +0.232 / +0.133 / +0.074 ns
   * - Worst clock transition, slow
     - 0.371 ns
     - 0.381 ns
     - 0.290 ns
   * - Clock skew, layout figures check
     - 0.497 ns
     - 0.454 ns
     - 0.316 ns
   * - Clock trunk check
     - 2 pieces off Metal4 and Metal5, 2 narrow
     - 6 narrow pieces
     - passed
   * - Mutants
     - 27 of 30
     - 26 of 30
     - 90%
   * - Placed cells, of them spares
     - 131,576, 1,350
     - 133,412, 1,341
     - 114,155, 1,242
   * - DRC, LVS
     - 0, passed
     - 0, passed
     - 0, passed

The sign-off record ``runs/signoff.csv`` holds this run's figures. CI passed from a clean checkout of
``e791fec``, which differs from ``e0e9c54`` in the expected output of the unpaired
list's bad input alone, and rebuilt the DEF of ``lanes_r7`` byte for byte (run ``ci_1_5``, 984 s). No
``make signoff`` of the release commit from a clean checkout was run.
