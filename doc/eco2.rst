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
   final netlist, or to its complement, is read from the layout. Of several equal nets, one with at
   room under the fanout limit of 8 is read before one without, one with at least 1.5 ns of setup slack
   at its driver before a nearer one, and a net that arrives later than 6.5 ns at the slow corner is not
   read, since the patch's gates and wires need the rest of the cycle (``scripts/eco_net_slack.tcl``
   gives the release's slack and arrival at each cell output).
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
#. **Buffers.** A run of a spare gate longer than 200 um gets a spare ``buf_4`` beside the gate, within
   half the run, or else two inverters there, or else the buffer that best halves the run; a buffer's
   run is split again past 700 um. A release net that the patch reads more than 250 um from its nearest
   pin, or more than 40 um where its slack is under 0.3 ns, or whose loads with the patch's would pass
   the fanout limit of 8, is read through a buffer beside that pin.
   ECO 2 takes 45 such buffers, 2 of them inverter pairs.
#. **Connection.** Each used spare input leaves its tie net for its net, and every unused input stays
   tied. Each changed endpoint's D pin moves to the patch output, and the cells of its old cone stay,
   driving nothing. A spare register joins the nearest ``clk_core`` leaf net of a release register on
   the same clock whose fanout is under 8, and keeps its reset tied high, since the RTL register's reset
   is synchronous.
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

.. list-table:: ECO 2 layout (run ``eco2_a4``)
   :header-rows: 1

   * - Figure
     - Value
   * - Spares used
     - 114 in 52 groups: 4 registers, 63 logic gates, 43 ``buf_4`` and 2 inverter pairs as buffers
   * - Spares left
     - 852 logic and register spares, 86 groups untouched
   * - Nets rerouted
     - 284: 114 new nets, 104 tie nets of the 52 groups, 62 release nets read or left by an endpoint, 4
       clock leaves
   * - Other nets' wiring
     - unchanged (``eco_touched.txt``: 278 nets with new wiring, all of them listed, 0 moved)
   * - Cells added, removed, resized, moved
     - 0

The bound of ``nets_rerouted`` in the sign-off configuration, 284, is the stage's list of changed nets.

Timing
------

Slack of the paths through the changed nets, with the layout's extracted parasitics and the derate
(``scripts/eco_paths.tcl``, run ``eco2_a4``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Largest transition
   * - slow
     - -0.169 ns (``write_status[1]``)
     - +0.461 ns
     - 0.811 ns at ``spare_126_buffer/A``
   * - typical
     - +2.927 ns
     - +0.228 ns
     - 0.473 ns
   * - fast
     - +4.624 ns
     - +0.110 ns
     - 0.296 ns

The worst release path through a net that the patch reads has +0.020 ns (``read_drop_q``). The one
miss of setup is the SLVERR path of a clear to a stopped engine into ``write_status[1]``, which lies in
the AXI corner of the block. It starts at ``write_strobe_q[1]``, whose decode reaches the executor
region at 5.6 ns, and returns to the corner through six spare gates and seven spare buffers, each gate
in another group. The one transition over the specification's 0.8 ns is on the run of 190 um from
``spare_129_nor`` to the buffer beside it, which the router took round a crowded region at twice that
length. No free buffer or inverter pair lies nearer that gate, and in a trial (run ``eco2_a3``)
routing the net on Metal4 and Metal5 alone made it 4.9 ns, so both misses stand (section Open items).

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
     - the SLVERR path crosses the block and back (section Timing)

The clear was registered after ``eco2_a1``, which is the change from the reviewed plan. Routing the
detoured net of ``eco2_a3`` alone on Metal4 and Metal5 made its transition 4.9 ns, and a patch
synthesized for delay gave setup -0.91 ns, so neither was kept. ``eco2_a4`` is the layout of release 1.4.
ECO 2 was not made again with the stage that places cells, as a change that cannot meet timing on the
spares would be, because its misses, 0.169 ns of setup on one path and 11 ps of transition on one net,
are small beside that change's cost to the base layers, and the next attempt is a mapping that keeps a
path's gates in neighbouring groups.

Sign-off
--------

ECO 2's configuration is ``signoff/bse_eco2.toml`` (name ``bse-eco2``). It has the release's locked
limits, modes, ports, SRAMs and crossings, the patched tree's design file and synthesized netlist, and a
``[frozen]`` table from release 1.3's final DEF. The table keeps ``ports``, ``pins``, ``pin_order``,
``outline``, ``placement``, ``base_layers`` and ``clock_tree``, and the layers ``TopVia1``, ``TopMetal1``,
``TopVia2`` and ``TopMetal2``. It leaves out ``netlist`` and ``logic``, which the change alters, and lists
the four spare registers under ``except``, since they are new sinks of the clock tree. Its goals are the
release's power goal of 61.5 mW, ``FRAME_READY`` within 11 cycles, ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` of 0, and ``nets_rerouted`` of at most 274.

``make eco2-release``, part of ``make signoff``, runs that configuration, the project's checks on the
ECO layout, the base-layer comparison with release 1.3 and its bad input, the spare cell check's bad
inputs, the equivalence in the functional mode and in the capture cycle and its bad input, and the
hand-off views with their comparisons.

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
  pass (``make eco2-equiv-bad``): it ends undecided after 461 s, where the patched RTL is proved in 8 s.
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

* Setup at the slow corner misses by 0.169 ns on the SLVERR path into ``write_status[1]``, and one data
  transition is 0.811 ns against the specification's 0.8 ns, on a run that the router detoured
  (section Timing). Both stand in ``signoff/pending``, so ECO 2 is not signed off.
* The offset of ``clear_sweep`` is confirmed only with the probes of ``BENCH_PROBES``, which reach
  inside the block and which sign-off's bench does not compile. From the ports alone the sweep shows one
  clean step, not where it lies, so a clear that wins over a loss in its own cycle passes sign-off's
  bench. It fails the probe build.
* Only engine 3 can be made to lose a word from the ports, so ``clear_engines`` shows that a clear of
  engines 0 to 2 leaves engine 3's bit set, but not the reverse.
* After ECO 2 the registers farthest from an untouched spare group lie farther than the release's
  300 um, since 52 groups are in use (section Size and the spare cell check's record).
