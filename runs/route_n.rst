Frozen RTL to GDS: clock gate feeds, reset constraints and routed margins
==========================================================================

Runs ``route_l``, ``route_m`` and ``route_n``: the whole flow from synthesis to GDS at ``ENGINES`` = 4
on the frozen RTL (commit ``53dbcce``), each judged by sign-off's timing groups and the project's
layout checks.

Clock trunk (``route_l``)
-------------------------

The trunk check of ``route_k`` failed on ``clknet_leaf_0_clk_core``, which ran 34 um on Metal2 and
13.3 um on Metal3 from its buffer to the clock gates of engines 1 and 2. The global router keeps the
clock layer range (Metal4 and Metal5) only for clock nets that drive buffers alone. A net that reaches
a clock gate's clock pin counts as a leaf and may take every signal layer, and this net had no register
on it, so the flow had given those two gates no buffer of their own.

Every engine clock gate now gets its own buffer beside it, of its driver's size and driven from its
driver's input, so its latency is kept (``flow/cts.tcl``). A driver that loses its last load is
removed. The nets into the gates are then 4.4 to 9.9 um long, within reach of their pins, and every
longer trunk net drives buffers only.

.. code-block:: text

   route_k  FAIL clock_trunk: clknet_leaf_0_clk_core, 34 um on Metal2 and 13.3 um on Metal3 beyond the pin zone
   route_l  PASS clock_trunk: 7 trunk nets to 4 clock gates on Metal4 and Metal5, at least the least width and spacing

The first netlist of ``route_l`` gave each feed buffer and its net one name, which the written netlist
could not hold, so sign-off's logic checks and the parasitics of those four nets failed. The nets are
now named ``clock_gate_clock_N``.

Reset pins (``route_m``)
------------------------

The route check found the first stage of both reset synchronizers unconstrained in functional mode.
The SDC bounded the reset pins with a maximum delay, but the pins had no input delay, so the timer
had no startpoint and the bound timed nothing. Each pin now has an input delay of zero on its own
clock. The hold exception on the pins was dropped at the same time. In shift mode the pins are timed
as synchronous inputs of the first stage, and the flow repairs only the functional constraints, so a
hold exception there hid the shift-mode hold paths from the repair.

The constraint change made synthesis run again, and the new netlist missed sign-off timing.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.11487 ns, u_host.u_registers.op_index_q[0] to u_host.u_registers.lane_word_q[3]
   fail hold/func/fast_1p32V_m40C: -0.011556 ns, u_queue.u_store_high.read_address_q[2] to u_queue.u_store_high.u_macro/B_ADDR[2]
   fail hold/shift/fast_1p32V_m40C: -0.046991 ns, rst_core_n to u_core_reset.stage_first/D

Routed margins (``route_n``)
----------------------------

The flow repairs on a nominal extraction, and sign-off reads the slow corner with 12% more
capacitance and the fast corner with 12% less. The lane map readback path has 7.3 ns of logic with
long wires, and there the difference came to 0.40 ns of setup. At the queue SRAM's address it came to
0.05 ns of hold. The repair after the detailed route now keeps 0.45 ns of setup and 0.10 ns of hold
on the nominal wires (``flow/route.tcl``, ``flow/settings.tcl``). It changed 4,675 nets, which were
routed again with no router violation.

=====================================  ============  ============  ============
Figure                                 route_l       route_m       route_n
=====================================  ============  ============  ============
Setup, func, slow (sign-off)           +0.208 ns     -0.115 ns     +0.429 ns
Hold, func, fast (sign-off)            +0.022 ns     -0.012 ns     +0.128 ns
Hold, shift, fast (sign-off)           +0.022 ns     -0.047 ns     +0.128 ns
Clock skew (sign-off)                  0.459 ns      not read      0.293 ns
Setup, flow's nominal extraction       +0.568 ns     +0.280 ns     +0.454 ns
Hold fast, flow's nominal extraction   +0.020 ns     +0.038 ns     +0.139 ns
Unconstrained endpoints (route check)  2             0             0
Router violations                      0             0             0
=====================================  ============  ============  ============

Not checked here: the whole sign-off run, which is recorded on its own (``signoff_route_n``).
