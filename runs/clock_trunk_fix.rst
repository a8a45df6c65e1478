Clock trunk repair and clock skew
=================================

The layout of release 1.6 (run ``lanes_f3``, DEF MD5 ``75eca626``) failed the clock trunk check on two
Metal3 pieces beyond a pin's reach, and its clock skew by the layout figures check was 0.368 ns, where
release 1.4 held 0.316 ns. The flow now repairs such trunk pieces after each detailed route, and the
clock balance may spend launch slack down to the setup margin of the repair on the routed wires. Both
act from the detailed route on, so synthesis, placement and the clock tree stage are those of release
1.6.

Trunk pieces on Metal3
----------------------

Both pieces have the same cause. Each load is a ``sg13g2_buf_16`` whose input pin ``A`` lies at the
east end of the cell, 2 um past its output pin ``X``, with the wide Metal4 wire of its own output trunk
rising at the west end of ``X``. The input trunk ended on Metal4 6 to 13 um from the pin, in one case
between the pin and that output trunk, and the detailed router joined it to the pin's Via2 along
Metal3, which the trunk rule does not cover:

.. code-block:: text

   clknet_0__000581_  Metal4 ends at x 839.61 um, 2.5 um east of the output trunk of clock_gate_repeater_0,
                      then 5.91 um of Metal3 at (839.5, 1298.1) um to clock_gate_repeater_0/A
   clknet_0_clk_core  Metal4 ends at x 1860.51 um,
                      then 12.75 um of Metal3 at (1847.7, 1317.4) um to clkbuf_1_0_0_clk_core/A

The column over each pin was free on Metal4, the nearest other wire being 1.2 um away or more, and the
global route guides of both nets ran on Metal5 into the pin's gcell. Nothing in the layout forced the
Metal3 run, which needs two vias fewer than a Metal5 run over the same span and which the rule leaves
free. The route stage of ``lanes_f3`` was run again with one change at a time:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Trunk pieces off the rule
   * - ``trunk_p1``
     - trunk nets routed first by the detailed router
     - the same two
   * - ``trunk_p2``
     - trunk nets held to Metal4 and Metal5 before the detailed route
     - none on Metal3, but a default-width Metal5 jog of 4.6 um on ``clock_gate_branch_6``, and three nets
       1,276 to 1,997 um longer (``clknet_0__000581_``, ``clock_gate_trunk_4``, ``clock_gate_trunk_5``)
   * - ``trunk_p3``
     - the two nets' wires taken out after the detailed route and routed again first, without timing
     - 52, on Metal2 and Metal3 for 385 um in all
   * - ``trunk_p4``
     - detailed route without timing
     - the same two
   * - ``trunk_p5``
     - the two Metal3 pieces and the vias at their far ends taken out of the routed layout, the two nets
       held to Metal4 and Metal5 and routed again
     - none
   * - ``trunk_p6``
     - as ``trunk_p5``, without the layer hold
     - the same two, on Metal3 again

Run ``trunk_p5`` kept every other trunk wire and moved five signal nets to make room. The route stage
and each clock balance pass now end with that repair, the balance passes for the nets of the chains
that they rebuild. The pieces off the rule that the stage's trunk record would list are taken out of
their nets' wires, with each via inside them that joins their layer beyond the pins' reach, and only
the missing joins are routed again, held to Metal4 and Metal5 but for the ways into the pins. A narrow piece that lies wholly inside
its net's own via landing stays, as the trunk check counts it. On the route stage of ``lanes_f3`` the
repair gave (run ``lanes_h1``):

.. code-block:: text

   round 1: clknet_0__000581_ on Metal3 at (839.51, 1298.12) to (845.62, 1298.32)
   round 1: clknet_0_clk_core on Metal3 at (1847.66, 1317.44) to (1860.61, 1317.64)
   round 1: 4 wire paths taken out of 2 nets and routed again
   pieces off the rule left: 0

Each pin now has a via stack up to Metal5 and a Metal5 run to the Metal4 trunk, of 5.81 um for
``clknet_0__000581_`` and 12.87 um for ``clknet_0_clk_core``. The trunk check passed on ``lanes_h1``,
but the skew stayed at 0.365 ns.

Clock skew
----------

On ``lanes_f3`` the latest clock pins, at 2.377 ns, are ``u_queue.header_data`` and
``u_host.u_registers.ucode_addr`` registers on one ungated branch, whose fourth and sixth levels are
``sg13g2_buf_2`` cells, and the earliest, at 2.009 ns, lie in the tree of engine 0's gate. The trunk
repair left both ends in place (2.009 to 2.375 ns on ``lanes_h1``). Every other group started at
2.099 ns or later, and the first balance pass of ``lanes_f3`` had left engine 0's gate without a chain:

.. code-block:: text

   before gen_engine\[0\].u_engine.u_clock_gate.u_cell 1199 clock pins 2.002 to 2.227 ns
   launch slack gen_engine\[0\].u_engine.u_clock_gate.u_cell 0.162 ns
   chain gen_engine\[0\].u_engine.u_clock_gate.u_cell 0.012 ns: none for none

Its registers launch paths into the field expander with 0.162 ns of setup slack at the balance, and the
balance margin of 0.15 ns left 0.012 ns of room, under half of the smallest chain cell (0.105 ns). The
margin is now 0.10 ns, the setup margin to which the final stage repairs the routed wires. The first
balance pass then puts a ``sg13g2_buf_1`` before engine 0's gate and the second a ``sg13g2_buf_2``
(run ``lanes_h3``):

.. code-block:: text

   before gen_engine\[0\].u_engine.u_clock_gate.u_cell 1199 clock pins 2.114 to 2.339 ns
   launch slack gen_engine\[0\].u_engine.u_clock_gate.u_cell 0.160 ns
   chain gen_engine\[0\].u_engine.u_clock_gate.u_cell 0.133 ns: sg13g2_buf_2 for sg13g2_buf_1
   before skew 0.272 ns

The path that had set the room, into the field expander's ``current[50]``, lost no more than 0.002 ns,
so it ends in registers that the chain moves as well, and the group's worst launch slack is now on a
path into the lane crossbar. The limiting paths of the final layout are still those from the ``VERNIER``
registers into the lane crossbar, at +0.018 ns.

Results
-------

Figures of the flow's own reports and of the project's checks on the final layout (runs
``checks_f3``, ``checks_h1`` and ``checks_h3``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lanes_f3``
     - ``lanes_h1`` (trunk repair)
     - ``lanes_h3`` (trunk repair, balance margin 0.10 ns)
   * - Clock trunk check
     - failed, 2 pieces on Metal3
     - passed
     - passed
   * - Skew, layout figures
     - 0.368 ns
     - 0.365 ns
     - 0.268 ns
   * - Worst clock transition, slow corner
     - 0.310 ns
     - 0.311 ns
     - 0.307 ns
   * - Setup, slow / fast
     - -0.015 / +2.492 ns
     - -0.011 / +2.489 ns
     - +0.018 / +2.481 ns
   * - Hold, slow / fast
     - +0.259 / +0.100 ns
     - +0.258 / +0.098 ns
     - +0.260 / +0.103 ns
   * - Router violations
     - 0
     - 0
     - 0
   * - DEF MD5
     - ``75eca626``
     - ``5ec4d16e``
     - ``32aa513b``

The setup miss of ``lanes_f3`` and ``lanes_h1`` is the port path from ``rst_core_n`` through the reset
bypass to ``desc_room[1]``, which the hold buffers of the same path hold against its 7.81 ns bound. On
``lanes_h3`` it has +0.090 ns. Run ``lanes_h2`` took the detailed route of ``lanes_f3`` through the
balance with the new margin, the repair then mending both pieces in the first balance pass, and read
+0.003 ns of setup, +0.244 and +0.106 ns of hold and a balance skew of 0.272 ns. Its layout was then
rebuilt over by a make call at 8 threads from the route stage, which gave ``lanes_h3``'s DEF byte for
byte, so the project's checks were not run on it. Run ``lanes_h4``, ``make gds`` from the route stage
at commit ``737a900`` and 4 threads, gave the same DEF again, and the trunk check wrote the Clock trunk
record anew from it (run ``checks_h4``). On that layout the route check, on its own extraction, reads:

.. code-block:: text

   PASS setup_func_slow: worst 0.085 ns at u_lane_crossbar.lane_vernier[18]$_SDFF_PP0_/D, total 0.000 ns
   PASS hold_func_slow: worst 0.260 ns at u_host.u_registers.lane_word_q[7]$_DFFE_PP_/SCD, total 0.000 ns
   PASS hold_func_fast: worst 0.090 ns at gen_engine[0].u_engine.u_response_monitor.capture_count[14]$_SDFFE_PP0P_/SCD, total 0.000 ns
   PASS router_drc: 0 violations in build/flow/reports/route_drc.rpt

and the spare cell check passes as well. Run ``lanes_h5``, from the route stage at commit ``7e82ea5``,
where the repair reads a wire shape by shape, gave the same DEF once more.

Not checked
-----------

Sign-off was not run on ``lanes_h3`` or ``lanes_h4``, so their sign-off slack and skew are not known,
and the scan shift check and the hand-off views were not made from them. The repair was run
on this netlist alone, and not on the netlist with the larger field expander. Without its layout tool
hook the repair routes the joins on any layer (run ``trunk_p6``), and the trunk record and the trunk
check then list what is left.
