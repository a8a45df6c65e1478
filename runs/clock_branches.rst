Gated clock branches against the ungated registers
===================================================

The first layout with release 1.2's clock gates (run ``gates_r1``) met setup and hold in the flow
(setup +0.094 ns at the slow corner, hold +0.114 ns at the fast corner, on corner parasitics), but the
layout figures check failed on the clock skew.

::

    FAIL skew_clk_core: 11192 clock pins, insertion delay 1.828 to 2.319 ns (mean 2.110), skew 0.491 ns, at most 0.40

Release 1.1 read 2.031 to 2.339 ns there (skew 0.308 ns). Grouped by the gate that each clock pin
sits behind, the insertion delays at the slow corner were these.

.. list-table:: Mean insertion delay by gate (slow corner, no derate)
   :header-rows: 1

   * - Registers
     - ``gates_r1``
     - ``gates_r2``
   * - Ungated (2,884 clock pins)
     - 2.228 ns
     - 2.214 ns
   * - Engine 3, its own gate (890)
     - 1.957 ns
     - 2.075 ns
   * - Engines 0 to 2, their own gates (890 each)
     - 2.058 to 2.071 ns
     - 2.175 to 2.197 ns
   * - Configuration gate (1,624)
     - 2.051 ns
     - 2.165 ns
   * - Payload buffer and hold gates (584 and 356)
     - 2.241 and 2.228 ns
     - 2.221 and 2.210 ns
   * - Earliest and latest clock pin
     - 1.828 and 2.319 ns
     - 1.948 and 2.309 ns
   * - Skew
     - 0.491 ns
     - 0.361 ns

The tree builder takes a root-driven gate's clock pin as one sink among the registers and builds the
tree below the gate apart, so it does not see that gate's own insertion. Every branch behind a gate
on the engine tier, where the trunk arrives first, ended early, engine 3's by 0.27 ns. The payload
gates sit near the clock pin at the north edge and were not early.

The clock tree stage now times the mean insertion of each root-driven gate's registers, its branch
gates' registers included, against that of the ungated registers, on placement parasitics, and puts
``sg13g2_buf_4`` buffers between the gate and its feed buffer until the two are within half a buffer
(about 0.07 ns) of each other. Run ``gates_r2`` took one buffer for each engine gate and for the
configuration gate, and the skew fell to 0.361 ns, 0.039 ns inside the specification's 0.4 ns. The
flow's timing after the routed repair was setup +0.090 ns and hold +0.112 ns.

The placement estimate still puts engine 3 later than the routed layout does: its branch reads
2.205 ns against the ungated 2.234 ns at placement, but 2.075 ns against 2.214 ns after routing. The
remaining skew is engine 3's own spread (1.948 to 2.202 ns, its microcode SRAM clock pin first). A
finer balance would need the routed latencies and was not tried.
