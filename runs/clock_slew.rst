Clock slew at the slow corner
=============================

Runs ``route_a`` and ``route_b``.

Cause
-----

The first routed layout (``route_a``) was built with the tree builder's leaf aim of 0.30 ns and the
specification's 0.4 ns on every other clock net. The project's clock transition check, on parasitics
extracted from the final layout, found 47 clock-tree pins over the limit at the slow corner, all at the
inputs of the level-7 buffers of ``clk_core``:

.. code-block:: text

   func slow_1p08V_125C: 15116 clock-tree pins, worst 0.461 ns at clkbuf_7_27__f_clk_core/A, 47 over 0.4 ns
       over: 0.4608 clk_core through clkbuf_7_27__f_clk_core/A
       over: 0.4587 clk_core through clkbuf_7_26__f_clk_core/A
   func typ_1p20V_25C: 15116 clock-tree pins, worst 0.296 ns at clkbuf_7_27__f_clk_core/A, 0 over 0.4 ns

These are the long nets of the upper levels, routed on Metal4 and Metal5, whose wires come out longer
and slower than the placement estimate.

Fix
---

The clock stage sets ``set_max_transition -clock_path 0.30`` before the tree is built and again after
the SDC is read with propagated clocks, and the routing stage does the same before its repairs. The
tree is built to 0.30 ns at every level, which leaves a quarter of the limit for routing.

Results
-------

=================================  ==============  ==============
Figure                             ``route_a``     ``route_b``
=================================  ==============  ==============
Worst clock slew, slow corner      0.461 ns        0.347 ns
Pins over 0.4 ns                   47              0
Worst clock slew, fast corner      not read        0.135 ns
``clk_core`` latency (tree)        2.13-2.28 ns    1.61-1.77 ns
=================================  ==============  ==============

The check read both modes at all three corners in ``route_b``. The sharper tree also has less latency,
because its buffers are larger.
