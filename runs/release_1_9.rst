Release 1.9
===========

Release 1.9 mends two faults of the payload reads found at the ports, balances the routed clock tree
anew, and lays the block out again by the whole flow in the same outline, pins and pin order. The
chunk over every queued word stays open: its third design was laid out once more and does not fit
the fixed outline.

Faults
------

Each mended fault has a bench run that fails on release 1.8's RTL and passes on release 1.9's, with
the RTL assertions on, at the lanes and cycle for cycle.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Run
   * - At 9 engines, with eight engines sending frames of 64 words on eight lanes, a payload word
       came late inside a payload (engine lanes idle 1 to 27 cycles), also with AXI4-Lite payload
       window reads
     - Two words read ahead give a read 16 cycles at eight lanes, and the payload store took one read
       of an engine at a time, where a read waits up to 2(N - 1) cycles for its bank.
     - Above four engines the read queue holds four words, the store keeps one read of each engine
       at each bank and returns the words in grant order, reads beyond two ahead are paced to one in
       four cycles, and a port word that has waited three cycles on a full write buffer is written
       ahead of the reads, once for each wait. Four engines elaborate the store as before.
     - ``payload_nine`` (five rounds, one with window reads), now in ``make bench-nine``
   * - A held frame of one or two words sent by two ``PAYLOAD`` words in a row idled the lanes one to
       five cycles between the sendings while other engines read the same banks
     - The re-read of the first word had eight cycles at a free bank, exactly as long as a one-word
       frame lasts on eight lanes, and no room for a wait behind another engine's read.
     - A frame of at most ``D`` words whose words are all in the read queue puts each word back at the
       tail as the ``PAYLOAD`` takes it, so the next ``PAYLOAD`` needs no read.
     - ``payload_held_busy`` (one, two and three words, four and nine engines, contended banks
       counted by a probe build)

``payload_window`` (four engines at full load with back-to-back window reads aimed at the banks that
the engines read next) passes on both releases. It fails on a copy of the payload store that serves
window reads ahead of engine reads, and at four engines no window read was seen to make a word late;
by arithmetic one alignment of every engine's reads still can (Known limits). In the first form of the
nine-engine store the engines of the ``lines`` run filled every bank in the same cycle, and the
descriptor port was held 9 and 10 cycles against that run's 8; the port word written ahead of the
reads after three cycles of waiting mends it. With reads paced to one in eight cycles the queue never
held more than two words, so the pace is one in four.

An independent review of the read mends (design review, rows R9-1 to R9-3) found no fault at the
ports at 4, 5, 8 and 9 engines. A third ``PAYLOAD`` in a row of a short held frame reads its words from
the store, which the Interface specification now states, and the bench's reference model mishandles a
stop that meets a taken frame, which no committed run reaches.

The chunk over every queued word
--------------------------------

The third design (commit ``a943697``, the design of commits ``017af3a`` to ``64c9040``) was laid out again
on this release's flow (run ``lanes_m1``, the DEF equal to that of run ``lanes_c1``). Sign-off's timing
gave the same miss as before (run ``signoff_m1``)::

    fail setup/func/slow_1p08V_125C: -0.18463 ns (at least 0), gen_engine[1].u_engine.u_line_encoder.drive_enable[3]$_SDFFE_PP0P_/Q to u_lane_crossbar.lane_enable[50]$_SDFF_PP0_/D; 46 of 25946 endpoints miss, by 1.581 ns in all

and the layout figures check reads::

    FAIL utilization_layout: standard cells 2181293 um2 over 2786316 um2 left by macros and halos, 78.3%, at most 72%

The repairs add 343,000 um2 of cells to it (release 1.9: 248,000), 3,145 more ``sg13g2_buf_1`` and
1,300 more delay cells than release 1.8 among them, so the layout holds more cells than the placement
density of the plan. Its power on the workload is 63.79 mW (run ``queue_base``), of which the lane
queues' flops, clocked in every cycle, draw 6.79 mW. A clock gate for each engine's lane queues on that
design passed every bench, assertion and clock gating check, but its layout stopped at the global
route on congestion (run ``queue_g1``, on a branch kept out of the release), and on this
release's netlist it left setup at -0.097 ns and a skew of 0.439 ns in the flow (run ``gate_n1``). The
release's own power is within the goal without it, so it is not carried. The design is kept in the
history, reverted in the commit after it, and ``bench_chunks`` stays listed.

Clock balance
-------------

Release 1.8's routed clock missed the skew target at 0.430 ns. The tree builder estimates each tree
on placement parasitics; after the route the ungated ``clk_core`` registers spread 0.42 ns where it
estimated 0.21 ns (run ``lanes_m1``), weak buffers over long nets in the upper levels taking most of
the difference. A tree of ``sg13g2_buf_8`` and ``sg13g2_buf_16`` above the leaves (run ``tree_b1``)
narrowed the ungated spread to 0.31 ns but widened the gated groups, and a tree repair of the layout
tool on the routed layout was undone by its own legalizer in every round, so neither is used. The
clock balance stage now acts on the routed wires in three ways:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Skew, both clocks
     - Setup at sign-off
   * - ``lanes_n1``
     - release 1.9's netlist, ungated window of 0.30 ns
     - 0.497 ns (``clk_core`` 0.444)
     - +0.142 ns (``signoff_n1``)
   * - ``tree_w2``
     - launch slack margin 0.03 ns instead of 0.10
     - ``clk_core`` 0.388 ns (flow parasitics), ``clk_axi`` 0.2 ns ahead
     - +0.184 ns (``signoff_w2``)
   * - ``tree_w3``
     - a chain at the ``clk_axi`` root, centred on the same middle
     - 0.390 ns
     - +0.207 ns (``signoff_w3``)

In ``lanes_n1`` the host's configuration group, with 0.115 ns of launch slack, took no chain at a
margin of 0.10 ns and stayed 0.07 ns ahead of the ungated registers, and the ``clk_axi`` tree, which the
clock tree stage aligns with the bridge registers on placement estimates, came out at 1.83 ns against
a ``clk_core`` mean of 2.05 ns. The final stage's repair recovers the setup that the smaller margin
spends. A last try gave each clock net over the 0.30 ns slew aim the trunk rule and routed it again
(run ``tree_w4``); the one such net, ``clknet_3_0_0__000583_``, came back with metal that reached no
pin, and the extraction stopped, so it is not used. The worst clock transition stays 0.327 ns at the
slow corner, at ``clkbuf_4_0__f__000583_/A`` behind the payload buffer gate.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``lanes_m1``
     - whole flow on ``a943697``
     - DEF equal to ``lanes_c1``; setup -0.292 ns in the flow, skew 0.465 ns, layout utilization 78.3%
   * - ``signoff_m1``
     - sign-off's slack and electrical groups on ``lanes_m1``
     - setup -0.18463 ns, 46 endpoints; hold +0.062 ns
   * - ``tree_b1``
     - ``lanes_m1`` with ``sg13g2_buf_8`` and ``sg13g2_buf_16`` above the leaves
     - ungated 0.31 ns, all pins 0.556 ns
   * - ``tree_w1``
     - ``lanes_m1`` with the ungated window
     - ungated 0.295 ns before the final stage, all pins 0.484 ns, setup -0.174 ns in the flow
   * - ``gate_n1``
     - release 1.9's netlist with the lane queue gates
     - routed; setup -0.097 ns in the flow, skew 0.439 ns
   * - ``lanes_n1``
     - whole flow on release 1.9's netlist, 153 spare groups
     - setup +0.074 ns in the flow; floorplan 68.0%
   * - ``signoff_n1``
     - slack, electrical and power on ``lanes_n1``
     - setup +0.142 ns, hold +0.089 ns, power 60.851 mW; clock trunk check failed on one join
       (``clock_gate_trunk_0``, two pieces too narrow and one too close to ``VDD`` on Metal5)
   * - ``tree_w2``, ``signoff_w2``
     - clock balance margin 0.03 ns
     - setup +0.184 ns, hold +0.066 ns at sign-off
   * - ``tree_w3``, ``signoff_w3``
     - ``clk_axi`` root chain
     - skew 0.390 ns, setup +0.207 ns, hold +0.064 ns, clock transition 0.327 ns
   * - ``tree_w4``
     - trunk rule on clock nets over the slew aim
     - stopped at the final stage's extraction (RCX-0577)
   * - ``record_1_9``
     - sign-off's groups that write the record, with ``--record``, on the layout of ``tree_w3``
     - see Sign-off

Sign-off
--------

Run ``signoff_1_9`` is ``make signoff`` from a clean checkout of commit ``3572810``. The flow rebuilt
the DEF of run ``tree_w3`` byte for byte (MD5 ``17b5f2ac``), and the sign-off command reads::

    SIGNOFF PASS bse: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.9
     - Release 1.8
   * - Setup, slow / typical / fast (ns)
     - +0.207 / +1.797 / +2.575
     - +0.211 / +1.822 / +2.608
   * - Hold, slow / typical / fast (ns)
     - +0.182 / +0.137 / +0.064
     - +0.231 / +0.108 / +0.044
   * - ``power_mw``
     - 60.98
     - 61.29
   * - ``clock_skew_ns``; layout figures check over both clocks
     - 0.382; 0.390 ns
     - 0.446; 0.430 ns (``clk_core``)
   * - Worst clock transition, slow corner
     - 0.327 ns
     - 0.379 ns
   * - ``ir_drop_pct``
     - 0.174
     - 0.130
   * - Placed cells (logic cells), registers
     - 138,460 (103,577), 12,592
     - 136,627 (102,359), 12,588
   * - Mutants, control; coverage of lines, branches
     - 26 of 30, 20 of 20; 99.34%, 98.77%
     - 27 of 30, 20 of 20; 99.34%, 98.63%

Of the project's checks in the same run, every one passed but the clock trunk check, which failed on the one join of ``clock_gate_trunk_0`` described above, so ``make signoff`` exited 1. The layout figures check passed (skew 0.390 ns over both clocks), the clock transition check passed at 0.4 ns with 0.327 ns at the slow corner, and the capture-cycle equivalence was proved with 2,991 points.

The register load count of CI fails on this RTL: the registers that the payload store and the field expander now keep inside generate blocks are not in their modules' scope, where its binds look. CI was not run from a clean checkout this session.

