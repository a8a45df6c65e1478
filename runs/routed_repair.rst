Supply pins and slew after the detailed route
=============================================

Run ``route_k``: the whole flow from synthesis to GDS at ``ENGINES`` = 4 on the RTL of the last commit,
and sign-off's layout and timing groups on it. It is compared below with the layout of 13:13, built from
the same RTL without these fixes.

Cause
-----

.. code-block:: text

   fail grid: 262,360 supply pins of FILLER cells on no net
   fail slew/func/slow_1p08V_125C: 3 pins over; rebuffer2953/A 1.083 ns, max_cap9/X 1.007 ns (at most 0.8)

* The global connection rules were set only in the power grid stage. The DEF between stages does not
  carry them, so the fill cells placed in the route stage were left off ``VDD`` and ``VSS``.
* ``net9`` joins ``max_cap9`` (``sg13g2_buf_2``), which the repair on the global routes put at the read
  data pin ``A_DOUT[58]`` of payload bank 2, to ``rebuffer2953`` 181 um south of it in the same
  channel. Its global route was priced at 0.183 pF, a slew of 0.58 ns, within the 0.64 ns that the
  repairs aim at. The detailed router then took it north into the north band, west along Metal5 to the
  die margin, past the west end of payload row B and back east, about 2 mm in all and 0.28 pF extracted.
  No repair ran after the detailed route, so the slew stood at 0.93 ns in the flow's extraction and
  1.08 ns in sign-off's, 12% over nominal. Right after the last timing repair no estimated slew was over
  0.64 ns, so another repair before the detailed route would not have seen it.

Fix
---

* ``flow/supply.tcl`` holds the connection rules and is sourced in the power grid stage and before the
  last ``global_connect`` of the route stage.
* After the detailed route the wires are extracted, slew and load are repaired once more with the
  flow's margins (20%), the cells are legalized, and the nets whose cells were added, resized or moved
  are routed again (``flow/route.tcl``, repair on the routed wires). In this run the repair resized 3
  cells, among them ``max_cap9`` to ``sg13g2_buf_4``, added 3 buffers and routed 16 nets again, with no
  violation left by the detailed router.

Sign-off
--------

.. code-block:: text

   PASS  grid         7 of 7 items passed, 54 s
   PASS  electrical   19 of 19 items passed, 258 s
   PASS  slack        30 of 30 items passed, 260 s
   PASS  routing      6 of 6 items passed, 303 s
   SIGNOFF PARTIAL bse (not signed off): 12 passed

All twelve groups run passed: placement, macros, grid, routing, antenna, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions.
The worst slew is now 0.764 ns at ``remap895/B2`` (func, slow corner), the worst SRAM data output load
49.8 fF of 64. ``6_final.def`` lists ``( * VDD )`` and ``( * VSS )`` among the supply nets' connections.

Results
-------

=============================  ======================  ======================
Figure                         13:13                   ``route_k``
=============================  ======================  ======================
Grid group                     fail (262,360 pins)     pass
Slew over 0.8 ns (sign-off)    3 pins, worst 1.083 ns  0, worst 0.764 ns
Slew over 0.8 ns (flow)        2 pins, worst 0.93 ns   0
Electrical group               fail                    pass
Setup, flow extraction (slow)  +0.637 ns               +0.637 ns
Setup, sign-off (func, slow)   +0.64 ns                +0.338 ns
Hold, sign-off (fast)          +0.09 ns                +0.059 ns
Cells after routing            110,734                 110,737, 1,610,113 um2
Wire                           6.851 m                 6.846 m
Clock trunk check              fail, 1 net             fail, 1 net
=============================  ======================  ======================

The sign-off setup path, ``gen_engine[0].u_engine.u_line_encoder.lane_data[6]`` to
``u_lane_crossbar.lane_data[13]``, runs through none of the 38 nets whose wires differ between the two
layouts. Both layouts, extracted with sign-off's rules at nominal capacitance and timed in one session,
give the same slack (setup +0.680 ns slow, hold +0.091 ns fast), so the layouts time alike. Sign-off
was not run again on the layout of 13:13, and its +0.64 ns there is not explained here.

Open
----

* The project's trunk check fails on one net. ``clknet_leaf_0_clk_core`` drives the clock gates of
  engines 1 and 2 and the next buffer of the trunk, all within 50 um, and the router joins them on Metal2
  and Metal3 (a Metal2 piece of 23.8 um, reaching 16.3 um from the pins). Every other piece off Metal4
  and Metal5 is pin access (33 pieces, the longest 2.22 um).

  .. code-block:: text

     off_layer: clknet_leaf_0_clk_core on Metal2, 23.82 um at (826.0, 850.5), reaching 16.34 um from the pins
     FAIL clock_trunk: outside the pin access, 4 segments off Metal4 and Metal5, 0 too narrow, 0 net pairs too close, 0 unrouted

* Sign-off setup of +0.338 ns against the +0.64 ns of 13:13, above.
* Not run here: the logic, function and deck groups of sign-off.
