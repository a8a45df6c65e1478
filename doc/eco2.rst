ECO 2: CAPTURE_LOST clear and ID revision 2
============================================

ECO 2 is the first change made on the metal masks alone. It is made on the routed database of
release 1.3 (run ``signoff_1_3``, DEF MD5 ``56e79cd1``) with the release's spare cells, and it changes
Metal1 to Metal5 and Via1 to Via4 only. The release's RTL, scripts and constraints stay as they are,
so that ``make`` still rebuilds release 1.3 byte for byte. The RTL, model, testbench and Interface
specification change is ``eco/eco2.patch``, which ``make eco ECO=eco2`` applies to a copy of the tree.

Request
-------

A test program polls ``STATUS`` once a frame. In release 1.3 ``CAPTURE_LOST`` (bit 10) falls only when
the engine is started again, so a program that wants to know whether words were lost in the last frame
has to stop the engine and end its session. ECO 2 lets the program clear the bit with a write to
``STATUS`` while the engine runs. The ``ID`` revision field becomes 0x02 so that software can tell the
revised block apart. Ports, pins, outline, constraints and modes stay those of release 1.3.

Behaviour
---------

``STATUS`` stays read-only but for bit 10. The Interface specification, section Register map, gives the
rules, which the patch adds to its Access rules:

.. list-table:: Writes to ``STATUS`` of engine ``e``
   :header-rows: 1

   * - ``WSTRB[1]``
     - ``WDATA[10]``
     - ``ENGINE_RUN[e]`` when the write is performed
     - Response
     - Effect
   * - 1
     - 1
     - 1
     - OKAY
     - ``CAPTURE_LOST`` is cleared, unless a word is lost in the cycle in which the clear takes effect
   * - 1
     - 1
     - 0
     - SLVERR
     - none
   * - 0
     - any
     - any
     - OKAY
     - none
   * - any
     - 0
     - any
     - OKAY
     - none

The clear takes effect in the core cycle after the one in which the write is performed, and
``CAPTURE_LOST`` reads 0 from the cycle after that. A read whose address is accepted after the B
response of the clear therefore returns bit 10 as 0 unless a word was lost in or after the clear's
cycle. A loss between a ``STATUS`` read and a later clear is cleared with the rest, so software clears
the bit only after a read that returned it as 1.

A clear of a stopped engine is refused because ``CAPTURE_LOST`` is clocked by the engine's gated clock
(Design plan, section Power and clock gating), whose gate is shut once the engine has stopped and
drained. Opening the gate for one edge would also clock the rest of the engine while it is stopped,
which the drain rule does not cover. A stopped engine keeps its ``STATUS`` until the next start, which
clears ``CAPTURE_LOST`` as before, so the refused clear loses nothing.

RTL change
----------

#. ``register_file`` decodes the clear in the executor's write cycle (state ``WRITE``, kind engine,
   ``op_engine_q`` = ``e``, ``op_offset_q`` = ``STATUS``, ``write_strobe_q[1]``, ``write_data_q[10]`` and
   ``engine_run[e]``) and registers it as ``status_clear[e]`` on ``clk_core``. The register has a
   synchronous reset in its input, like the block's other registers.
#. The same write with ``engine_run[e]`` = 0 finishes with SLVERR, as a microcode access to a running
   engine does.
#. The ``ID`` value in ``global_word_q`` becomes ``{16'h4253, 8'(ENGINES), 8'h02}``.
#. ``response_monitor`` clears ``capture_lost`` on ``status_clear`` when no word is lost in that cycle.
   The start and the core reset clear it as before.

``status_clear[e]`` is 1 in the cycle after the write, while the executor is idle, so ``ENGINE_RUN`` and
the engine's gate enable are still 1 and the clear meets an open gate. The assertion
``clear_meets_open_gate`` beside the engine's gate checks the gate's own enable.

The plan that was reviewed decoded the clear combinationally, in the cycle of the write. On the spares
its path from the executor to the engines, up to 1.4 mm, took more than the cycle (section Mapping
attempts), so the clear was registered at the executor. Its run to each engine then starts at a
register, and the behaviour above follows, one cycle later than in the plan.

Cones
-----

The patched RTL is synthesized with the release's settings and compared with the release's netlist by
``scripts/eco_cones.py``. Simulation on 1,024 random values found 2 changed endpoints. The solver then
proved 11,346 of the 11,351 other endpoints whose cones are built differently equal, and found 5 more
changed ones, which need one of 2^16 executor states (run ``eco2_r1``, before the clear was registered).
With the registered clear the comparison lists 11 endpoints, and ``eco/eco2.endpoints`` names exactly
these, so the stage stops on any other set:

.. list-table:: Changed endpoints
   :header-rows: 1

   * - Endpoint
     - Change
   * - ``capture_lost`` of engines 0 to 3
     - the clear, with a loss in the same cycle winning
   * - ``global_word_q[0]``, ``global_word_q[1]``
     - the revision, 0x01 to 0x02
   * - ``write_status[1]``
     - SLVERR for a clear of a stopped engine
   * - ``status_clear[0]`` to ``status_clear[3]``
     - four registers that the release lacks

Metal-only stage
----------------

The stage is ``flow/eco_metal.tcl`` with ``scripts/eco_spares.py``, and its make rules are in
``Makefile.eco``:

#. **Reuse.** Every net of the changed cones that the solver proves equal to a net of the release's
   final netlist, or to its complement, is read from the layout. Of several equal nets, one with
   room under the fanout limit of 8 is read before one without, one with at least 1.5 ns of setup slack
   at its driver before a nearer one, and a net that arrives later than 6.5 ns at the slow corner is not
   read, since the patch's gates and wires need the rest of the cycle (``scripts/eco_net_slack.tcl``
   gives the release's slack and arrival at each cell output). Nearness counts towards the first
   endpoint with a place in the release layout that the net feeds, since an added register has none;
   of nets that feed only added registers the earliest is read. A net driven by a logic cell of
   strength 1 counts as 140 um farther than it lies, since such a cell reaches the transition limit at
   0.06 to 0.09 pF and a long read from it slows the release's own paths.
   ECO 2 reads 57 release nets, and its patch keeps 33 cells of the patched netlist.
#. **Mapping.** The patch is synthesized again onto the spare roles (``tools/spare_map.tcl``), which gave
   63 gates: 24 inverters, 12 NAND2, 18 NOR2 and 9 AOI22, beside the 4 registers.
#. **Spare choice.** The spares are found by query of ``spare_*`` instances. Spares whose output lies
   under another net's Metal2 or Via1, so that the router finds no access point while every other wire
   is held, are not taken (``scripts/eco_spare_access.py``, 106 of 966). Each gate is placed at the mean
   of its pins, a release net pulling four times as hard towards its own pin nearest the gate, and
   takes the nearest free spare of its role or, 30 um farther, one that stands in for it: an AOI22 or a
   NAND2 or NOR2 with its inputs joined as an inverter, an AOI22 with pins tied as a NAND2 or NOR2.
   The stage writes the mapping (``eco_spares.tsv``: instance, role, group, pins and nets, and the role
   it serves), which the records and the spare cell check read.
#. **Buffers.** A run of a spare gate longer than its reach gets a spare ``buf_4`` beside the gate,
   within its reach and half the run, or else two inverters there, or else the buffer that best halves
   the run; a buffer's run is split again past 700 um. The reach is 200 um, and 140 um for a NOR2 or
   AOI22 spare: at the slow corner ``nor2_1`` and ``a22oi_1`` reach 0.8 ns at 0.061 to 0.062 pF, and
   ``nand2_1`` at 0.087 pF (the cells' Liberty). A NOR2 or AOI22 whose run is longer than its reach,
   with no free buffer or inverter within it, first moves to the nearest free spare of its role whose
   own group's buffer is free (one NOR2 in ECO 2, 189 um). A release net that the patch reads more than
   250 um from its nearest pin, or more than 40 um where its slack is under 0.5 ns, or whose loads with
   the patch's would pass the fanout limit of 8, is read through a buffer beside that pin.
   ECO 2 takes 44 such buffers, 2 of them inverter pairs, 10 of them on release nets.
#. **Connection.** Each used spare input leaves its tie net for its net, and every unused input stays
   tied. Each changed endpoint's D pin moves to the patch output, and the cells of its old cone stay,
   driving nothing. A spare register is taken only within 100 um of the buffer of a ``clk_core`` leaf
   net, of a release register on the same clock, whose fanout is under 8, the nearer the better. It
   joins the leaf whose buffer is nearest, and keeps its reset tied high, since the RTL register's reset
   is synchronous. At the typical corner such leaves reached 102 ps of clock transition with the
   register 97 um from the buffer, 147 ps at 128 um and 186 ps at 228 um, against sign-off's 150 ps.
#. **Routing.** The nets whose pins changed, both tie nets of each group used, and the clock leaves that
   the spare registers join lose their wires. In a scratch DEF every other net becomes special wiring
   of the same shapes (``scripts/eco_hold_wires.py``), the trunks widened by their rule's extra spacing,
   and the router routes the changed nets alone on Metal2 to Metal5 (``flow/eco_route.tcl``). Their
   wiring is then spliced into the patched DEF. The router's violations between held shapes beside a
   widened trunk exist in the scratch DEF alone and are left out of the layout's report.
#. **Antennas** are repaired by raising a violating net's lowest layer to Metal3, then Metal4, never by
   a diode. ECO 2 had none.

The stage's record is ``build/eco2/flow/reports/eco_metal.txt``, and ``runs/eco2_spares.tsv`` is the
mapping of the signed layout.

Size
----

.. list-table:: ECO 2 layout (run ``eco2_a11``)
   :header-rows: 1

   * - Figure
     - Value
   * - Spares used
     - 113 in 48 groups: 4 registers, 63 logic gates, 42 ``buf_4`` and 2 inverter pairs as buffers
   * - Spares left
     - 853 logic and register spares, 90 groups untouched
   * - Nets rerouted
     - 275: 113 new nets, 96 tie nets of the 48 groups, 62 release nets read or left by an endpoint, 4
       clock leaves
   * - Other nets' wiring
     - unchanged (``eco_touched.txt``: 269 nets with new wiring, all of them listed, 0 moved)
   * - Cells added, removed, resized, moved
     - 0

The bound of ``nets_rerouted`` in the sign-off configuration, 275, is the stage's list of changed nets.

Timing
------

Slack of the paths through the changed nets, with the layout's extracted parasitics and the derate
(``scripts/eco_paths.tcl``, run ``eco2_a11``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Largest transition
   * - slow
     - +0.019 ns (``read_drop_q``)
     - +0.404 ns
     - 0.755 ns at ``spare_114_and_or/A2``
   * - typical
     - +2.986 ns
     - +0.229 ns
     - 0.459 ns
   * - fast
     - +4.699 ns
     - +0.111 ns
     - 0.352 ns

The worst path through the changed nets is a release path, into ``read_drop_q``, with +0.019 ns. It
passes two nets that the patch reads: one 63 um from its ``a21oi_1`` driver, with no free buffer
nearer, and one through a spare buffer beside its pin. Release 1.3's sign-off gave that path's end
+0.180 ns. Of the new paths at the slow corner, the SLVERR path of a clear to a stopped engine into
``write_status[1]`` has +0.461 ns, since it now reads the strobe decode near the AXI corner, which
arrives at 4.05 ns, where run ``eco2_a4`` read a copy beside the executor at 5.37 ns and missed by
0.169 ns. The inputs of the four clear registers have +0.505 to +1.781 ns, the four ``CAPTURE_LOST``
inputs +0.523 to +1.153 ns, and the revision bits +2.992 and +3.738 ns. The clock transition at the
four spare registers is 90 to 104 ps at the typical corner and 144 to 163 ps at the slow corner.

Mapping attempts
----------------

Each attempt was built to the routed DEF and judged with extracted parasitics at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Run
     - Mapping
     - Result
     - Cause
   * - ``eco2_a1``
     - combinational clear; the nearest equal net read; buffers on runs over 250 um, a multiplexer
       standing in where no buffer was free
     - setup -0.181 ns on a release path through ``op_offset_q[0]``, read 320 um from its driver;
       -0.141 ns on ``capture_lost`` of engine 0; transition 1.55 ns
     - a read far from a release net's pins slows that net's own paths; the clear's path from the
       executor crossed the block after 4.7 ns of release logic; a multiplexer is too weak a buffer
   * - ``eco2_a2``
     - as ``eco2_a1``, with every release net under 1.2 ns of slack read through a buffer beside its
       driver
     - setup -2.70 ns at ``crc_init[31]``
     - each group holds one buffer, so those beside the executor ran out and later reads took buffers
       up to 500 um away
   * - ``eco2_a3``
     - registered clear; release nets read by slack and arrival, at their pins nearest the patch; two
       inverters where no buffer is near; the spare registers on the nearest leaf with room
     - setup +0.013 ns; transition 0.916 ns on one run; three release nets left with 9 loads, over the
       fanout limit of 8 (sign-off's ``electrical``)
     - a router detour on one short run; nets read that already had 8 loads
   * - ``eco2_a4``
     - as ``eco2_a3``, with nets that have room under the fanout limit read first, and a full net read
       through one buffer (without it, one net had 10 loads in a sign-off run that was then stopped)
     - setup -0.169 ns at ``write_status[1]``; transition 0.811 ns on the same run; fanout within the
       limit
     - the SLVERR path crosses the block and back: the nets that the clear registers' cones share with
       it took no place from the registers, which have none in the release layout, and read an
       arbitrary equal copy, beside the executor, 1.3 ns later than the one near the AXI corner
   * - ``eco2_a5``
     - as ``eco2_a4``, with each net read towards the first endpoint with a place that it feeds, and the
       earliest copy read where none has a place
     - setup +0.021 ns (``read_drop_q``), ``write_status[1]`` no longer among the 20 worst endpoints;
       transition 0.918 ns on the run of the same NOR2 from group 129
     - the NOR2's group has its buffer and inverter shut in by other wiring, and the buffer of group 126,
       190 um away, is reached through a crowded region
   * - ``eco2_a6``
     - as ``eco2_a5``, with the runs of NOR2 and AOI22 spares held to 140 um
     - setup +0.016 ns; transition 1.417 ns on that NOR2's run
     - with no buffer or inverter within 140 um, the buffer that best halves the run was farther still
   * - ``eco2_a7``
     - as ``eco2_a6``, with a NOR2 or AOI22 that has no buffer within its reach moved beside a free
       buffer
     - transition 0.777 ns; setup -0.302 ns at ``stored[0][21]`` of engine 2
     - the moved NOR2 read a release net driven by an ``a22oi_1`` about 140 um away, which slowed that
       net's own paths
   * - ``eco2_a8``
     - as ``eco2_a7``, with a release net driven by a logic cell of strength 1 counted 140 um farther,
       so that the ``inv_2`` copy of that net was read
     - transition 0.763 ns; setup -0.022 ns at ``read_drop_q``
     - two direct reads on that release path, 63 and about 250 um long, where its drivers had 0.38 ns,
       above the 0.3 ns under which a read past 40 um took a buffer
   * - ``eco2_a9``
     - as ``eco2_a8``, with a release net under 0.5 ns of slack read through a buffer past 40 um
     - setup +0.006 ns (``read_drop_q``), hold +0.390 ns, transition 0.763 ns; sign-off (run
       ``signoff_eco2_a9``, stopped before DRC) passed slack and electrical but failed ``clocks``: 186
       ps at the typical corner, over 150 ps, on the 8 pins of the leaf that one spare register joined
     - that register lay 222 um from the buffer of the nearest leaf with room, since the register was
       chosen by its logic alone and the leaf by its nearest release register
   * - ``eco2_a10``
     - as ``eco2_a9``, with the leaf chosen by the distance to its buffer
     - the same leaf, 228 um from its buffer; setup -0.006 ns
     - no leaf with room lies nearer that register
   * - ``eco2_a11``
     - as ``eco2_a10``, with a spare register taken only within 100 um of such a buffer
     - setup +0.019 ns (``read_drop_q``), hold +0.404 ns, transition 0.755 ns, clock transition at
       most 104 ps (typical) and 163 ps (slow); 113 spares, 275 nets
     - the layout of release 1.4

The clear was registered after ``eco2_a1``, which is the change from the reviewed plan. Routing the
detoured net of ``eco2_a3`` alone on Metal4 and Metal5 made its transition 4.9 ns, and a patch
synthesized for delay gave setup -0.91 ns, so neither was kept. Runs ``eco2_a5`` to ``eco2_a11`` each
mended the cause that the one before showed in its worst path, its worst transition or its sign-off
run, read from the path report, the routed wires and the clock leaves. ``eco2_a11`` is the layout of
release 1.4, and meets setup, hold and transition on the metal masks, so ECO 2 was not made with the
stage that places cells. Its setup margin at the slow corner, 19 ps, is thin (section Open items).

Sign-off
--------

ECO 2's configuration is ``signoff/bse_eco2.toml`` (name ``bse-eco2``). It has the release's locked
limits, modes, ports, SRAMs and crossings, the patched tree's design file and synthesized netlist, and a
``[frozen]`` table from release 1.3's final DEF. The table keeps ``ports``, ``pins``, ``pin_order``,
``outline``, ``placement``, ``base_layers`` and ``clock_tree``, and the layers ``TopVia1``, ``TopMetal1``,
``TopVia2`` and ``TopMetal2``. It leaves out ``netlist`` and ``logic``, which the change alters, and lists
the four spare registers under ``except``, since they are new sinks of the clock tree. Its goals are the
release's power goal of 61.5 mW, ``FRAME_READY`` within 11 cycles, ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` of 0, and ``nets_rerouted`` of at most 275.

``make eco2-release``, part of ``make signoff``, runs that configuration, the project's checks on the
ECO layout, the base-layer comparison with release 1.3 and its bad input, the spare cell check's bad
inputs, the equivalence in the functional mode and in the capture cycle and its bad input, and the
hand-off views with their comparisons.

In run ``signoff_1_4``, ``make signoff`` from a clean checkout of ``6fc3832``, ECO 2's sign-off failed on
its ``record`` check alone, since ``runs/signoff.csv`` still held the setup slack of run ``eco2_a4``;
its other 30 checks passed. With the record renewed from the same layout (run ``record_eco2``), the
sign-off run again on that build from a checkout of ``fae2a12`` gave SIGNOFF PASS with 31 checks passed
(run ``signoff_1_4_eco2``), and every other step of ``make eco2-release`` passed in ``signoff_1_4``
(``runs/release_1_4.rst``).

Checks
------

* **Base layers.** ``make eco2-base-layers`` finds the ten base layers of release 1.3's GDS and ECO 2's
  equal. With ``spare_0_nand`` swapped for a ``nor2_1`` of the same width (``make
  eco2-base-layers-bad``), Activ, GatPoly and Cont differ.
* **Spare cells.** Given the mapping, the spare cell check holds each used spare to its role's cell,
  every input on its mapped driven net and no output open, and every unused spare to its ties. It
  prints the spares left in each group. A used input put back on its tie net, and a used output left
  open, each fail (``make eco2-spare-cells-bad``).
* **Equivalence.** ECO 2's final netlist is proved equal to the patched RTL with ``test_mode`` 0 and 1
  (``make eco2-equiv``, ``make eco2-equiv-capture``). Against release 1.3's RTL the proof does not
  pass (``make eco2-equiv-bad``): it finds a difference after 78 s (run ``signoff_1_4``), where the
  patched RTL is proved in 14 s. On the layout of run ``eco2_a4`` it ended undecided after 461 s.
* **Scan.** The chains stay 8 x 1,412. The four spare registers in use are in no chain, and the scan
  chain check lists them as unscanned.

Testbench
---------

The patch adds one bench run to the design file, ``capture_clear``, which runs seven runs one after
another, each of which can also be run alone: ``id_revision``, ``clear_writes``, ``clear_stopped``,
``clear_engines``, ``clear_traffic``, ``clear_resets`` and ``clear_sweep``. Sign-off allows twelve runs,
and the release had eleven. ``clear_sweep`` moves a loss over offsets -3 to +3 from the cycle in which
the clear takes effect and expects ``CAPTURE_LOST`` to read 0, 0, 0, 1, 1, 1, 1. Every new run fails on
release 1.3's RTL (34 failures in ``capture_clear``), and every run passes on the patched RTL in the
simulator and in Verilator.

Open items
----------

* The setup margin at the slow corner is 19 ps, on a release path into ``read_drop_q`` that passes two
  nets the patch reads (section Timing). Sign-off passes it; a later change that reads the same nets
  has no room left there.
* The offset of ``clear_sweep`` is confirmed only with the probes of ``BENCH_PROBES``, which reach
  inside the block and which sign-off's bench does not compile. From the ports alone the sweep shows one
  clean step, not where it lies, so a clear that wins over a loss in its own cycle passes sign-off's
  bench. It fails the probe build.
* Only engine 3 can be made to lose a word from the ports, so ``clear_engines`` shows that a clear of
  engines 0 to 2 leaves engine 3's bit set, but not the reverse.
* After ECO 2 the registers farthest from an untouched spare group lie 437 um away, farther than the
  release's 300 um, since 48 groups are in use (section Size and the spare cell check's record). A
  spare register is of use only within about 100 um of a clock leaf with room (section Metal-only
  stage), which leaves fewer register spares than groups.
