Clock margins, release 1.2 to release 1.3
=========================================

Release 1.2 (run ``signoff_1_2``) gave away part of release 1.1's clock margins. The worst clock
transition rose to 0.364 ns at the slow corner and the skew by the layout figures check to 0.361 ns.
Release 1.3 changes the clock tree stage and adds a clock balance stage on the routed layout (Design
plan, section Clock tree). The figures of release 1.3 are from run ``spares_r4``, whose layout the
release run rebuilt byte for byte (Release 1.3 record).

.. list-table:: Clock figures
   :header-rows: 1

   * - Figure
     - Release 1.2 (``signoff_1_2``)
     - Release 1.3 (``spares_r4``)
     - Target
   * - Worst clock transition, slow / typical / fast, both modes
     - 0.364 / 0.302 / 0.258 ns at ``clock_gate_feed_0/A``
     - 0.290 / 0.245 / 0.212 ns at ``clock_gate_feed_0/A``
     - at most 0.32 ns at the slow corner
   * - ``clk_core`` skew by the layout figures check (slow corner, no derate)
     - 0.361 ns (1.948 to 2.309 ns)
     - 0.316 ns (1.964 to 2.280 ns)
     - at most 0.31 ns
   * - The same spread at the typical and fast corners
     - not measured
     - 0.252 and 0.217 ns
     -
   * - Gates whose path from the pin lies on the trunk layers
     - 7 of 19
     - 19 of 19
     - all
   * - Trunk on Metal4 and Metal5 at 0.40 um, root and branch
     - 2,939 and 3,878 um, none
     - 4,312 and 5,875 um, 4,494 and 3,429 um
     -

Clock transition
----------------

In release 1.2 the tree builder hung the feed buffers of the four engine gates on one net of 2,177 um
from a level-one buffer, with a level-two buffer as its fifth load. The far end, engine 0's feed,
reached 0.364 ns. Each feed of a root-driven gate farther than 300 um from the driver of its net now
gets a copy of that driver of its own, beside it and driven from its input, so each long run carries
one load. Run ``spares_r4`` made 7 such copies, and its worst transition is 0.290 ns, again at engine
0's feed, now at the end of a run of its own. The gates below the engine gates take their feed from
the output of their engine tree's root buffer.

Repeaters on the long runs were tried first, one for each 500 um or 800 um of run. They made every
engine branch 0.1 to 0.5 ns later than the ungated registers on placement parasitics, which no delay
chain can take back, and were dropped.

Trunk below the engine gates
----------------------------

Each of the twelve gates below the engine gates has its own feed, so the nets from an engine gate down
to the three feeds drive buffers only and carry the ``clock_trunk`` rule. The clock trunk check now
holds these nets to the trunk rules and each gate's stub to 5 um of its pins (Project checks, section
Clock trunk). On the first layouts the check failed on nets between cells that the legalizer had put
10 to 15 um apart, which the router joined on Metal2 and Metal3:

::

    branch off_layer: _000580_ on Metal3, 10.80 um at (1563.0, 931.9), reaching 5.20 um from the pins
    off_layer: clock_gate_delayed_34 on Metal3, 13.92 um at (1358.3, 1530.0), reaching 6.04 um from the pins
    stub: clock_gate_delayed_b0 to gen_engine\[0\]...u_window_gate.u_cell reaches 6.69 um from clock_gate_delay_b0/X

The clock tree stage now fixes each gate's feed and chain beside it, and each engine's root buffer over
the gate's output pin, before the last legalization. In ``spares_r4`` the check passed with 25 trunk
nets and 12 branch trunks, all on Metal4 and Metal5.

Skew
----

The tree builder sees each gate's clock pin as one sink, so each group of registers behind a gate ends
earlier or later than the ungated registers. Release 1.2 balanced the groups on placement estimates
alone. Release 1.3 also resets the delay chains on the routed layout, in two passes, from the
latencies on the layout check's own parasitics. The stage's first version read the flow's extraction,
whose latencies differ from the check's by up to 0.1 ns for a group: it reported 0.288 ns while the
check read 0.390 ns on the same layout (run ``spares_r1``).

.. list-table:: Skew by attempt (layout figures check, slow corner)
   :header-rows: 1

   * - Run
     - Change
     - Skew
     - Result
   * - ``spares_r1``
     - balance on the flow's extraction
     - 0.390 ns
     - check and stage disagree
   * - ``spares_r2``
     - balance on the check's extraction, one pass
     - 0.320 ns
     - a delay cell in a trunk path failed the trunk check
   * - ``spares_r3``
     - buffers only, cells held beside their gates
     - 0.306 ns
     - four root-buffer nets and one mid-run jog off the trunk layers
   * - ``spares_r4``
     - root buffer over the gate's pin, room for chain cells, setup bound
     - 0.316 ns
     - every other check passes
   * - ``skew_r1``
     - ``spares_r4`` with the tree builder's skew bound at 0.10 ns in place of 0.15 ns
     - 0.306 ns
     - seven trunk segments off Metal4 and Metal5; not taken

The target of 0.31 ns is missed by 6 ps. The ungated registers alone spread from 1.964 to 2.251 ns, so
no balance of the gated groups can go below 0.287 ns. Engine 0's own registers end at 2.280 ns, 0.029 ns
after the latest ungated register, and engine 0 has no chain to take out. Versions that pushed the
groups harder reached 0.293 and 0.306 ns, but left setup at -0.151 ns on a path from engine 1 to the
lane crossbar, which is why the stage now delays a group by no more than the setup slack of the paths
that it launches, less 0.15 ns. Below 0.29 ns the ungated tree itself would need rebuilding.

Run ``skew_r1`` rebuilt the ungated tree with the tree builder's skew bound at 0.10 ns, from
``spares_r4``'s placement. The ungated registers then spread over 0.247 ns (1.961 to 2.208 ns), and the
layout figures check read 0.306 ns for ``clk_core`` and 0.310 ns over both clocks. Sign-off's timing
checks on that layout (``--only timing``) passed with setup slack +0.216 ns, hold slack +0.086 ns,
``clock_skew_ns`` 0.320 and ``clock_latency_ns`` 2.140, each better than release 1.3's. But the clock
trunk check failed on six root trunk segments and one branch trunk segment off Metal4 and Metal5.
The trunk net ``clock_gate_trunk_6`` ran on Metal5 along the lower edge of payload bank 1, whose pins
lie on that edge, 1 um below it, and dropped to Metal3 four times on that stretch, once for 32 um. The
chain net ``clock_gate_delayed_12`` took 17 um of Metal3, the trunk net ``clock_gate_trunk_5`` 5 um and
the branch trunk net ``clknet_0__000580_`` 9 um. The worst clock transition rose to 0.310 ns at engine
0's feed, against 0.290 ns. The trunk paths are the global router's choice, and the flow has no step
that keeps a trunk off the SRAMs' pin edges, so the release keeps ``spares_r4``'s layout and the skew
target stays missed by 6 ps. Such a step, for example a source placed so that its run to the feed
crosses the SRAM rows in a channel, is not written.

Two variants were dropped on the way. Chains ahead of the feed drove the feed's large input and
changed the rerouted trunk nets, which moved untouched groups by up to 0.26 ns. Small feeds made the
tree chains of the engines' own registers drive whole trees, at 0.58 ns a buffer.

Not checked
-----------

The stage's chain delays are estimates from the cells in place, and its second pass only corrects
them. Hold at the fast corner after the balance rests on the routed repair and on sign-off. The
balance is set at the slow corner. At the fast corner the spread is 0.217 ns.
