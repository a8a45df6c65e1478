Clock trunk record
==================

This page is written by ``scripts/check_clock_trunk.tcl`` from the final layout and is not edited by hand.
The trunk is every ``clk_core`` net from the clock pin to the clock pin of a root-driven clock gate, through
buffers and inverters. The ungated regions branch off these nets. The layout holds 17 trunk nets
to 7 root-driven clock gates. The other 12 gates take their clock from the output of a root-driven
gate, in its leaf tree, and have no trunk of their own.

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

.. list-table:: Trunk layers
   :header-rows: 1

   * - Layer
     - Length (um)
     - Width (um)
     - Least width (um)
     - Nearest other metal (um)
     - Least spacing (um)
   * - Metal4
     - 2939
     - 0.40
     - 0.40
     - 0.49
     - 0.42
   * - Metal5
     - 3878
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
     - 38
     - 1.80
     - not measured
   * - Metal3
     - 49
     - 10.80
     - not measured
   * - Metal4
     - 2
     - 0.21
     - 0.55

These nets join their pins by pin access alone, with no run on Metal4 or Metal5:
``clock_gate_clock_0`` (7.9 um), ``clock_gate_delayed_01`` (5.3 um), ``clock_gate_clock_1`` (6.9 um), ``clock_gate_delayed_12`` (6.2 um), ``clock_gate_clock_2`` (8.4 um), ``clock_gate_delayed_23`` (4.2 um), ``clock_gate_clock_3`` (6.5 um), ``clock_gate_delayed_34`` (6.7 um), ``clock_gate_clock_4`` (8.4 um), ``clock_gate_delayed_45`` (11.9 um), ``clock_gate_clock_5`` (3.4 um) and ``clock_gate_clock_6`` (3.3 um).

Outside the pin access, every trunk segment lies on Metal4 or Metal5 at no less than the least width, and
no metal of another net comes closer than the least spacing.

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
     - 15187
     - 0.364
     - ``clock_gate_feed_0/A``
     - 0
   * - func
     - typ_1p20V_25C
     - 15187
     - 0.302
     - ``clock_gate_feed_0/A``
     - 0
   * - func
     - fast_1p32V_m40C
     - 15187
     - 0.258
     - ``clock_gate_feed_0/A``
     - 0
   * - shift
     - slow_1p08V_125C
     - 15187
     - 0.364
     - ``clock_gate_feed_0/A``
     - 0
   * - shift
     - typ_1p20V_25C
     - 15187
     - 0.302
     - ``clock_gate_feed_0/A``
     - 0
   * - shift
     - fast_1p32V_m40C
     - 15187
     - 0.258
     - ``clock_gate_feed_0/A``
     - 0

The worst of the 6 readings is 0.364 ns at clock_gate_feed_0/A in func at slow_1p08V_125C, with
0 readings over the limit.
