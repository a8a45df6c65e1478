Clock trunk record
==================

This page is written by ``scripts/check_clock_trunk.tcl`` from the final layout and is not edited by hand.
The trunk is every ``clk_core`` net from the clock pin to the clock pin of a root-driven clock gate, through
buffers and inverters. The ungated regions branch off these nets. The layout holds 28 trunk nets
to 7 root-driven clock gates. The other 12 gates, the branch gates, take their clock through buffers
from the output of a root-driven gate. Every net from that output down to the input of the buffer that
drives a branch gate is branch trunk, held to the rules of the trunk, and must carry the ``clock_trunk``
rule. The net from that buffer to the gate's clock pin is the gate's stub. The layout holds
17 branch trunk nets.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Clock from
   * - ``gen_engine[0].u_engine.u_clock_gate.u_cell``
     - trunk
   * - ``gen_engine[1].u_engine.u_clock_gate.u_cell``
     - trunk
   * - ``gen_engine[2].u_engine.u_clock_gate.u_cell``
     - trunk
   * - ``gen_engine[3].u_engine.u_clock_gate.u_cell``
     - trunk
   * - ``u_host.u_registers.u_config_gate.u_cell``
     - trunk
   * - ``u_payload.u_buffer_gate.u_cell``
     - trunk
   * - ``u_payload.u_hold_gate.u_cell``
     - trunk
   * - ``gen_engine[0].u_engine.u_response_monitor.u_capture_gate.u_cell``
     - ``gen_engine[0].u_engine.u_clock_gate.u_cell``
   * - ``gen_engine[0].u_engine.u_response_monitor.u_window_gate.u_cell``
     - ``gen_engine[0].u_engine.u_clock_gate.u_cell``
   * - ``gen_engine[0].u_engine.u_table_gate.u_cell``
     - ``gen_engine[0].u_engine.u_clock_gate.u_cell``
   * - ``gen_engine[1].u_engine.u_response_monitor.u_capture_gate.u_cell``
     - ``gen_engine[1].u_engine.u_clock_gate.u_cell``
   * - ``gen_engine[1].u_engine.u_response_monitor.u_window_gate.u_cell``
     - ``gen_engine[1].u_engine.u_clock_gate.u_cell``
   * - ``gen_engine[1].u_engine.u_table_gate.u_cell``
     - ``gen_engine[1].u_engine.u_clock_gate.u_cell``
   * - ``gen_engine[2].u_engine.u_response_monitor.u_capture_gate.u_cell``
     - ``gen_engine[2].u_engine.u_clock_gate.u_cell``
   * - ``gen_engine[2].u_engine.u_response_monitor.u_window_gate.u_cell``
     - ``gen_engine[2].u_engine.u_clock_gate.u_cell``
   * - ``gen_engine[2].u_engine.u_table_gate.u_cell``
     - ``gen_engine[2].u_engine.u_clock_gate.u_cell``
   * - ``gen_engine[3].u_engine.u_response_monitor.u_capture_gate.u_cell``
     - ``gen_engine[3].u_engine.u_clock_gate.u_cell``
   * - ``gen_engine[3].u_engine.u_response_monitor.u_window_gate.u_cell``
     - ``gen_engine[3].u_engine.u_clock_gate.u_cell``
   * - ``gen_engine[3].u_engine.u_table_gate.u_cell``
     - ``gen_engine[3].u_engine.u_clock_gate.u_cell``

.. list-table:: Trunk nets
   :header-rows: 1

   * - Net
     - Class
     - Clock gates fed
   * - ``clk_core``
     - root
     - 7
   * - ``clknet_0_clk_core``
     - root
     - 7
   * - ``clknet_1_0_0_clk_core``
     - root
     - 7
   * - ``clknet_2_0__f_clk_core``
     - root
     - 2
   * - ``clknet_leaf_1_clk_core``
     - root
     - 1
   * - ``clock_gate_clock_0``
     - root
     - 1
   * - ``clock_gate_clock_1``
     - root
     - 1
   * - ``clock_gate_clock_2``
     - root
     - 1
   * - ``clock_gate_clock_3``
     - root
     - 1
   * - ``clock_gate_clock_4``
     - root
     - 1
   * - ``clock_gate_clock_6``
     - root
     - 1
   * - ``clock_gate_delayed_34``
     - root
     - 1
   * - ``clock_gate_delayed_45``
     - root
     - 1
   * - ``clock_gate_delayed_56``
     - root
     - 1
   * - ``clock_gate_delayed_b0``
     - root
     - 1
   * - ``clock_gate_delayed_b3``
     - root
     - 1
   * - ``clock_gate_delayed_b5``
     - root
     - 1
   * - ``clock_gate_delayed_b8``
     - root
     - 1
   * - ``clock_gate_delayed_b9``
     - root
     - 1
   * - ``clock_gate_delayed_b10``
     - root
     - 1
   * - ``clock_gate_delayed_b11``
     - root
     - 1
   * - ``clock_gate_trunk_0``
     - root
     - 1
   * - ``clock_gate_trunk_1``
     - root
     - 1
   * - ``clock_gate_trunk_2``
     - root
     - 1
   * - ``clock_gate_trunk_3``
     - root
     - 1
   * - ``clock_gate_trunk_4``
     - root
     - 1
   * - ``clock_gate_trunk_5``
     - root
     - 1
   * - ``clock_gate_trunk_6``
     - root
     - 1
   * - ``_000578_``
     - branch
     - 3
   * - ``_000579_``
     - branch
     - 3
   * - ``_000580_``
     - branch
     - 3
   * - ``_000581_``
     - branch
     - 3
   * - ``clknet_0__000578_``
     - branch
     - 3
   * - ``clknet_0__000579_``
     - branch
     - 3
   * - ``clknet_0__000580_``
     - branch
     - 3
   * - ``clknet_0__000581_``
     - branch
     - 3
   * - ``clock_gate_branch_0``
     - branch
     - 1
   * - ``clock_gate_branch_1``
     - branch
     - 1
   * - ``clock_gate_branch_2``
     - branch
     - 1
   * - ``clock_gate_branch_3``
     - branch
     - 1
   * - ``clock_gate_branch_4``
     - branch
     - 1
   * - ``clock_gate_clock_14``
     - branch
     - 1
   * - ``clock_gate_clock_15``
     - branch
     - 1
   * - ``clock_gate_delayed_01``
     - branch
     - 1
   * - ``clock_gate_delayed_12``
     - branch
     - 1

.. list-table:: Trunk layers
   :header-rows: 1

   * - Layer
     - Length (um)
     - Width (um)
     - Least width (um)
     - Nearest other metal (um)
     - Least spacing (um)
   * - Metal4
     - 2485
     - 0.40
     - 0.40
     - 0.44
     - 0.42
   * - Metal5
     - 5873
     - 0.40
     - 0.40
     - 0.44
     - 0.42

The least width and spacing are twice those of the technology LEF. Vias are not counted as trunk
segments. The spacing is measured from every wire, via and strap of another net on the same layer,
within 10 um of the trunk.

A clock gate's clock pin is on Metal1, so every trunk net leaves Metal4 and Metal5 at its pins. Metal off
those layers or under the least width is taken as pin access, and not as trunk, where every part of it
lies within 5.0 um of a pin of its own net, as the Clock trunk section of the Project checks describes.

.. list-table:: Pin access
   :header-rows: 1

   * - Layer
     - Pieces
     - Longest (um)
     - Nearest other metal (um)
   * - Metal2
     - 42
     - 3.36
     - not measured
   * - Metal3
     - 63
     - 11.52
     - not measured
   * - Metal4
     - 1
     - 0.08
     - 0.49

These nets join their pins by pin access alone, with no run on Metal4 or Metal5:
``clock_gate_delayed_b0`` (8.1 um), ``clock_gate_clock_0`` (15.4 um), ``clock_gate_delayed_b3`` (8.9 um), ``clock_gate_clock_1`` (15.2 um), ``clock_gate_delayed_b5`` (7.2 um), ``clock_gate_clock_2`` (13.4 um), ``clock_gate_delayed_b9`` (3.1 um), ``clock_gate_delayed_b8`` (3.3 um), ``clock_gate_clock_3`` (13.4 um), ``clock_gate_clock_4`` (8.4 um), ``clock_gate_delayed_34`` (12.0 um), ``clock_gate_delayed_b11`` (6.9 um), ``clock_gate_delayed_b10`` (5.8 um), ``clock_gate_delayed_45`` (10.0 um), ``clock_gate_clock_6`` (8.4 um) and ``clock_gate_delayed_56`` (4.2 um).

Outside the pin access, every trunk segment lies on Metal4 or Metal5 at no less than the least width, and
no metal of another net comes closer than the least spacing.

The branch trunk is measured as the trunk is, with the same pin access.

.. list-table:: Branch trunk layers
   :header-rows: 1

   * - Layer
     - Length (um)
     - Width (um)
     - Least width (um)
     - Nearest other metal (um)
     - Least spacing (um)
   * - Metal4
     - 4760
     - 0.40
     - 0.40
     - 0.44
     - 0.42
   * - Metal5
     - 3960
     - 0.40
     - 0.40
     - 0.48
     - 0.42

.. list-table:: Branch trunk pin access
   :header-rows: 1

   * - Layer
     - Pieces
     - Longest (um)
     - Nearest other metal (um)
   * - Metal2
     - 24
     - 1.80
     - not measured
   * - Metal3
     - 51
     - 3.06
     - not measured

These branch trunk nets join their pins by pin access alone, with no run on Metal4 or Metal5:
``_000581_`` (2.9 um), ``clock_gate_delayed_01`` (1.4 um), ``clock_gate_delayed_12`` (1.4 um), ``_000580_`` (2.5 um), ``_000579_`` (2.5 um), ``clock_gate_clock_14`` (4.7 um), ``clock_gate_clock_15`` (4.7 um) and ``_000578_`` (2.9 um).

A stub is a leaf net and may take any layer and width, but every part of it must lie within
5.0 um of the output pin of its buffer or of the gate's clock pin, the reach of the pin access.

.. list-table:: Branch gate stubs
   :header-rows: 1

   * - Gate
     - Stub
     - Driven by
     - Reach (um)
   * - ``gen_engine[0].u_engine.u_response_monitor.u_capture_gate.u_cell``
     - ``clock_gate_clock_7``
     - ``clock_gate_feed_7``
     - 2.94
   * - ``gen_engine[0].u_engine.u_response_monitor.u_window_gate.u_cell``
     - ``clock_gate_delayed_b1``
     - ``clock_gate_delay_b1``
     - 3.91
   * - ``gen_engine[0].u_engine.u_table_gate.u_cell``
     - ``clock_gate_delayed_b2``
     - ``clock_gate_delay_b2``
     - 3.91
   * - ``gen_engine[1].u_engine.u_response_monitor.u_capture_gate.u_cell``
     - ``clock_gate_clock_10``
     - ``clock_gate_feed_10``
     - 2.94
   * - ``gen_engine[1].u_engine.u_response_monitor.u_window_gate.u_cell``
     - ``clock_gate_clock_11``
     - ``clock_gate_feed_11``
     - 2.94
   * - ``gen_engine[1].u_engine.u_table_gate.u_cell``
     - ``clock_gate_clock_12``
     - ``clock_gate_feed_12``
     - 2.94
   * - ``gen_engine[2].u_engine.u_response_monitor.u_capture_gate.u_cell``
     - ``clock_gate_clock_13``
     - ``clock_gate_feed_13``
     - 2.94
   * - ``gen_engine[2].u_engine.u_response_monitor.u_window_gate.u_cell``
     - ``clock_gate_delayed_b4``
     - ``clock_gate_delay_b4``
     - 2.38
   * - ``gen_engine[2].u_engine.u_table_gate.u_cell``
     - ``clock_gate_delayed_b6``
     - ``clock_gate_delay_b6``
     - 2.38
   * - ``gen_engine[3].u_engine.u_response_monitor.u_capture_gate.u_cell``
     - ``clock_gate_clock_16``
     - ``clock_gate_feed_16``
     - 2.94
   * - ``gen_engine[3].u_engine.u_response_monitor.u_window_gate.u_cell``
     - ``clock_gate_delayed_23``
     - ``clock_gate_feed_17``
     - 4.86
   * - ``gen_engine[3].u_engine.u_table_gate.u_cell``
     - ``clock_gate_clock_18``
     - ``clock_gate_feed_18``
     - 2.94

Outside the pin access, every branch trunk segment lies on Metal4 or Metal5 at no less than the least
width, no metal of another net comes closer than the least spacing, and every branch trunk net carries
the ``clock_trunk`` rule. Every stub lies within 5.0 um of its ends.

The clock transition check reads the slew at every clock-tree pin, from the clock ports through buffers,
inverters, muxes and clock gates to the clock pins of the registers, latches and SRAMs, in a session of its
own for each corner and mode. Its worst reading in each is given below, against the specification's 0.4 ns.

.. list-table:: Worst clock transition
   :header-rows: 1

   * - Mode
     - Corner
     - Clock-tree pins
     - Worst transition (ns)
     - At
     - Over the limit
   * - func
     - slow_1p08V_125C
     - 18161
     - 0.379
     - ``clkbuf_4_3_0_clk_core/A``
     - 0
   * - func
     - typ_1p20V_25C
     - 18161
     - 0.294
     - ``clkbuf_4_3_0_clk_core/A``
     - 0
   * - func
     - fast_1p32V_m40C
     - 18161
     - 0.236
     - ``clkbuf_4_3_0_clk_core/A``
     - 0
   * - shift
     - slow_1p08V_125C
     - 18161
     - 0.379
     - ``clkbuf_4_3_0_clk_core/A``
     - 0
   * - shift
     - typ_1p20V_25C
     - 18161
     - 0.294
     - ``clkbuf_4_3_0_clk_core/A``
     - 0
   * - shift
     - fast_1p32V_m40C
     - 18161
     - 0.236
     - ``clkbuf_4_3_0_clk_core/A``
     - 0

The worst of the 6 readings is 0.379 ns at clkbuf_4_3_0_clk_core/A in func at slow_1p08V_125C, with
0 readings over the limit.
