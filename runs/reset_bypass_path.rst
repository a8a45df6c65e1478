Reset pin to AXI4-Lite outputs
==============================

Runs ``route_h``, ``route_i`` and ``route_j``, on the RTL of 11:13.

Cause
-----

From the RTL of 10:47 on, the AXI4-Lite slave gates its ready and valid outputs with the synchronized
reset (``assign s_axi_arready = arready_q && rst_n``), so that no port takes a transfer while the logic
behind it is in reset. The reset synchronizer's bypass, ``reset_n = test_mode ? reset_pin_n :
stage_second``, is built by synthesis of gates, with the warning

.. code-block:: text

   Warning: [MAP-008] a choice before a set, a clear or the first register of what may be a synchronizer
   is built of gates, as no cell of three pairs may be used

and the gates hold the term ``reset_pin_n & stage_second``, which ``test_mode`` = 0 does not block.
The timer therefore sees a path from ``rst_axi_n`` through the bypass to five output ports. The
functional constraints give the reset pins 7.8125 ns (``set_max_delay -ignore_clock_latency``) and the
outputs 7.8 ns of external delay, which leaves 0.01 ns:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -1.0737 ns (at least 0), rst_axi_n to s_axi_wready;
        5 of 310 endpoints miss, by 4.982 ns in all

In function the path is false, because with ``test_mode`` at 0 the output of the bypass is
``stage_second`` whatever the pin does. Every other path of the layout meets setup (+0.41 ns at the
flow's own extraction).

Fix
---

None in the layout flow. The path is made by the netlist, not by the layout, and no timing exception is
set on a gate that synthesis names. The bypass needs a multiplexer cell of its own behind the synchronizer
wrapper (``sg13g2_mux2_1``, kept), whose select is then held by the case analysis on ``test_mode``, or the
outputs need a register after the gating. The miss stays open until the RTL changes.

========================  =====================  =======================  =======================
Figure                    ``route_g`` (old RTL)  ``route_h`` (RTL 11:13)  ``route_j`` (RTL 11:13)
========================  =====================  =======================  =======================
Worst setup, sign-off     passed                 -1.074 ns                -0.979 ns
Failing endpoints         0                      5                        5
Worst setup, other paths  passed                 passed                   passed
========================  =====================  =======================  =======================