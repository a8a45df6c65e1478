Clock trunk record
==================

This page is written by ``scripts/check_clock_trunk.tcl`` from the final layout and is not edited by hand.
The trunk is every ``clk_core`` net from the clock pin to the clock pin of an engine clock gate, through
buffers and inverters. The ungated regions branch off these nets. The layout holds 7 trunk nets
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
     - 1167
     - 0.40
     - 0.40
     - 0.49
     - 0.42
   * - Metal5
     - 2527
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
     - 2.22
     - not measured
   * - Metal3
     - 24
     - 1.81
     - not measured
   * - Metal4
     - 3
     - 2.31
     - 0.21

Outside the pin access, the trunk has 4 segments off Metal4 and Metal5,
0 segments under the least width, 0 pairs of nets closer than the
least spacing and 0 unrouted nets. The first of each kind are:

- ``clknet_leaf_0_clk_core`` on Metal2, 23.82 um at (826.0, 850.5), reaching 16.34 um from the pins.
- ``clknet_leaf_0_clk_core`` on Metal3, 13.32 um at (810.9, 848.3), reaching 6.92 um from the pins.
- ``clknet_leaf_0_clk_core`` on Metal2, 7.02 um at (826.5, 874.3), reaching 8.18 um from the pins.
- ``clknet_leaf_0_clk_core`` on Metal2, 0.48 um at (826.0, 874.3), reaching 8.18 um from the pins.

The worst clock transition at any clock-tree pin, over 6 corners and modes, is
0.265 ns at clkbuf_3_1_0__000579_/A in func at slow_1p08V_125C, against the specification's 0.4 ns, with
0 readings over the limit.
