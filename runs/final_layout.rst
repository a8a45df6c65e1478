Layout to GDS on the RTL of 11:13
=================================

Run ``route_j``: the whole flow from synthesis to GDS at ``ENGINES`` = 4, with the floorplan of the
Layout flow page and the AXI4-Lite slave held under its pins. Its sign-off run took the groups slack,
electrical and clocks only.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 181 s
   FAIL  slack        27 of 30 items passed, 181 s
           fail output_setup/func/slow_1p08V_125C: -0.97856 ns (at least 0), rst_axi_n to s_axi_arready; 5 of 310 endpoints miss, by 4.786 ns in all
           fail output_setup/func/typ_1p20V_25C: -0.60369 ns (at least 0), rst_axi_n to s_axi_arready; 5 of 310 endpoints miss, by 2.96 ns in all
           fail output_setup/func/fast_1p32V_m40C: -0.39685 ns (at least 0), rst_axi_n to s_axi_bvalid; 5 of 310 endpoints miss, by 1.941 ns in all
   PASS  clocks       16 of 16 items passed, 426 s
   figures: period_ns=7.8125 setup_slack_ns=-0.97856 hold_slack_ns=0.031859
   SIGNOFF FAIL bse (not signed off): 2 passed; failed: slack

The five failing endpoints are the reset bypass path of the Reset pin to AXI4-Lite outputs record,
which the netlist makes. No other path misses setup.

Figures
-------

==============================  ======================================================================
Figure                          Value
==============================  ======================================================================
Die                             2602.56 x 1735.02 um, 4.516 mm2
Utilization at the floorplan    61.95% (1,442,746 um2 of cells with scan twins, 1,185,110 um2 of SRAMs)
Cells after routing             109,707, 1,604,516 um2 (fill cells aside)
Setup, slow / typical / fast    -0.979 / -0.604 / -0.397 ns (func), the reset bypass path alone
Hold, slow / fast               +0.204 / +0.032 ns (func), +0.090 / +0.032 ns (shift)
Global route                    no overflow (99 tracks over the adjusted capacity, all on free tracks)
Detailed route                  0 violations, 6.46 m of wire, no antenna violation
Clock latency, skew             1.96 ns, 0.239 ns (sign-off), port registers within 0.109 ns
Clock slew                      worst 0.266 ns at the slow corner, 0.209 typical, 0.178 fast
``clk_axi`` at the bridge       10 buffers after the pin, 1.653 ns against 1.648 ns for ``clk_core``
Hold buffers                    2,085 after the clock tree, 826 after global routing
==============================  ======================================================================

The clock slews are from the project's clock transition check, which passed in both modes at all three
corners. ``scan_en`` reaches all 11,379 scan enables through 2,209 buffered nets of fanout 8 at most.

Open
----

* The reset bypass path fails setup by 0.98 ns until the RTL changes.
* The project's trunk check fails. The trunk is 1174 um on Metal4 and 2729 um on Metal5 at 0.40 um,
  but where no Metal4 track is free above a pin the detailed router reaches it with short pieces of
  Metal2 and Metal3 (16 pieces, the longest 4.08 um), and near the queue SRAM's clock pins it tapers the
  root net to the least width, where another net passes 0.22 um away:

  .. code-block:: text

     off_layer: clknet_leaf_0_clk_core on Metal2, 4.08 um at (647.9, 997.1)
     close: clknet_0_clk_core and _027232_ 0.220 um apart on Metal5 at (1879.5, 1538.8)
     FAIL clock_trunk: 16 segments off Metal4 and Metal5, 2 too narrow, 1 net pairs too close, 0 nets unrouted

  A padding of four sites beside the trunk's cells (tried on ``route_i``) left as many pieces, and was
  dropped.
* Hold is met by 32 ps at sign-off with 0.15 ns in hand in the flow, at the cost of 2,911 hold buffers.
* Not run here: the layout, decks, logic and function groups of sign-off, and KLayout's DRC and LVS on
  the GDS.
