Clock trunk record
==================

This page is written by ``scripts/check_clock_trunk.tcl`` from the final layout and is not edited by hand.
The trunk is every ``clk_core`` net from the clock pin to the clock pin of a root-driven clock gate, through
buffers and inverters. The ungated regions branch off these nets. The layout holds 21 trunk nets
to 7 root-driven clock gates. The other 12 gates, the branch gates, take their clock through buffers
from the output of a root-driven gate. Every net from that output down to the input of the buffer that
drives a branch gate is branch trunk, held to the rules of the trunk, and must carry the ``clock_trunk``
rule. The net from that buffer to the gate's clock pin is the gate's stub. The layout holds
15 branch trunk nets.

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
   * - ``clknet_1_0__f_clk_core``
     - root
     - 3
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
   * - ``clock_gate_clock_5``
     - root
     - 1
   * - ``clock_gate_clock_6``
     - root
     - 1
   * - ``clock_gate_delayed_b0``
     - root
     - 1
   * - ``clock_gate_delayed_b1``
     - root
     - 1
   * - ``clock_gate_delayed_b4``
     - root
     - 1
   * - ``clock_gate_delayed_b5``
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
   * - ``clock_gate_clock_17``
     - branch
     - 1
   * - ``clock_gate_clock_18``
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
     - 4029
     - 0.40
     - 0.40
     - 0.49
     - 0.42
   * - Metal5
     - 6187
     - 0.40
     - 0.40
     - 0.47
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
     - 45
     - 3.78
     - not measured
   * - Metal3
     - 44
     - 14.85
     - not measured
   * - Metal4
     - 3
     - 0.21
     - 0.53

These nets join their pins by pin access alone, with no run on Metal4 or Metal5:
``clock_gate_clock_0`` (14.8 um), ``clock_gate_clock_1`` (14.8 um), ``clock_gate_delayed_b0`` (6.8 um), ``clock_gate_clock_2`` (13.4 um), ``clock_gate_delayed_b1`` (6.9 um), ``clock_gate_clock_3`` (13.4 um), ``clock_gate_delayed_b4`` (7.2 um), ``clock_gate_clock_4`` (13.1 um), ``clock_gate_clock_5`` (14.8 um), ``clock_gate_delayed_b5`` (6.9 um) and ``clock_gate_clock_6`` (16.4 um).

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
     - 5273
     - 0.40
     - 0.40
     - 0.49
     - 0.42
   * - Metal5
     - 4580
     - 0.40
     - 0.40
     - 0.45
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
     - 8.78
     - not measured

These branch trunk nets join their pins by pin access alone, with no run on Metal4 or Metal5:
``_000581_`` (2.5 um), ``_000580_`` (2.5 um), ``_000579_`` (2.9 um), ``_000578_`` (2.9 um), ``clock_gate_clock_17`` (4.7 um) and ``clock_gate_clock_18`` (4.7 um).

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
     - ``clock_gate_clock_8``
     - ``clock_gate_feed_8``
     - 2.94
   * - ``gen_engine[0].u_engine.u_table_gate.u_cell``
     - ``clock_gate_clock_9``
     - ``clock_gate_feed_9``
     - 2.94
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
     - ``clock_gate_clock_14``
     - ``clock_gate_feed_14``
     - 2.94
   * - ``gen_engine[2].u_engine.u_table_gate.u_cell``
     - ``clock_gate_clock_15``
     - ``clock_gate_feed_15``
     - 2.94
   * - ``gen_engine[3].u_engine.u_response_monitor.u_capture_gate.u_cell``
     - ``clock_gate_clock_16``
     - ``clock_gate_feed_16``
     - 2.94
   * - ``gen_engine[3].u_engine.u_response_monitor.u_window_gate.u_cell``
     - ``clock_gate_delayed_b2``
     - ``clock_gate_delay_b2``
     - 1.99
   * - ``gen_engine[3].u_engine.u_table_gate.u_cell``
     - ``clock_gate_delayed_b3``
     - ``clock_gate_delay_b3``
     - 1.99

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
     - 18031
     - 0.322
     - ``clkbuf_2_1_0__000580_/A``
     - 0
   * - func
     - typ_1p20V_25C
     - 18031
     - 0.265
     - ``clkbuf_4_0__f__000583_/A``
     - 0
   * - func
     - fast_1p32V_m40C
     - 18031
     - 0.225
     - ``clkbuf_4_0__f__000583_/A``
     - 0
   * - shift
     - slow_1p08V_125C
     - 18031
     - 0.322
     - ``clkbuf_2_1_0__000580_/A``
     - 0
   * - shift
     - typ_1p20V_25C
     - 18031
     - 0.265
     - ``clkbuf_4_0__f__000583_/A``
     - 0
   * - shift
     - fast_1p32V_m40C
     - 18031
     - 0.225
     - ``clkbuf_4_0__f__000583_/A``
     - 0

The worst of the 6 readings is 0.322 ns at clkbuf_2_1_0__000580_/A in func at slow_1p08V_125C, with
0 readings over the limit.
