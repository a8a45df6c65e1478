Clock trunk record
==================

This page is written by ``scripts/check_clock_trunk.tcl`` from the final layout and is not edited by hand.
The trunk is every ``clk_core`` net from the clock pin to the clock pin of an engine clock gate, through
buffers and inverters. The ungated regions branch off these nets. The layout holds 9 trunk nets
to 4 clock gates.

.. list-table:: Trunk layers
   :header-rows: 1

   * - Layer
     - Length (um)
     - Width (um)
     - Least width (um)
     - Nearest other metal (um)
     - Least spacing (um)
   * - Metal4
     - 1961
     - 0.40
     - 0.40
     - 0.49
     - 0.42
   * - Metal5
     - 2879
     - 0.40
     - 0.40
     - 0.48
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
     - 9
     - 0.74
     - not measured
   * - Metal3
     - 31
     - 4.08
     - not measured
   * - Metal4
     - 3
     - 2.31
     - 0.59

These nets join their pins by pin access alone, with no run on Metal4 or Metal5:
``clock_gate_clock_0`` (4.4 um), ``clock_gate_clock_1`` (6.3 um), ``clock_gate_clock_2`` (4.4 um) and ``clock_gate_clock_3`` (5.5 um).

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
     - 14979
     - 0.307
     - ``clkbuf_5_10_0_clk_core/A``
     - 0
   * - func
     - typ_1p20V_25C
     - 14979
     - 0.200
     - ``clkbuf_5_10_0_clk_core/A``
     - 0
   * - func
     - fast_1p32V_m40C
     - 14979
     - 0.140
     - ``clkbuf_5_10_0_clk_core/A``
     - 0
   * - shift
     - slow_1p08V_125C
     - 14979
     - 0.307
     - ``clkbuf_5_10_0_clk_core/A``
     - 0
   * - shift
     - typ_1p20V_25C
     - 14979
     - 0.200
     - ``clkbuf_5_10_0_clk_core/A``
     - 0
   * - shift
     - fast_1p32V_m40C
     - 14979
     - 0.140
     - ``clkbuf_5_10_0_clk_core/A``
     - 0

The worst of the 6 readings is 0.307 ns at clkbuf_5_10_0_clk_core/A in func at slow_1p08V_125C, with
0 readings over the limit.
