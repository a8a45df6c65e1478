Slew, load and port buffers at sign-off
=======================================

Runs ``route_b`` to ``route_i``.

Cause
-----

The first sign-off timing run on a routed layout (``route_b``) passed setup and clocks and failed the
electrical group:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 126 pins over; worst u_payload.gen_bank[1].u_bank.write_data_q[45]$_DFF_P_/RESET_B 1.373 ns (at most 0.8)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_wstrb[0]

Hold passed by 0.4 ps only. Each miss had a different cause.

* The netlist has one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for all tied pins. Global placement
  buffered their nets like any other, into trees of inverters and buffers across the die (an ``inv_1``
  drove 0.205 pF over the payload rows). The flow's timer does not time a constant net, so no repair saw
  these slews, while sign-off reads every net.
* ``scan_en`` and ``test_mode`` are constant in both modes' constraints, and their buffer trees were left
  out of the repairs for the same reason (``route_g``: 101 scan enables at up to 1.33 ns).
* The SRAM Liberty of the platform gives the data outputs a limit of 6.4e-14 pF, 64 fF written in farads.
  The repairs could not meet it and left these nets alone, and sign-off, which holds the pins to 64 fF,
  found six of them at up to 73.8 fF.
* The port buffer of ``s_axi_wstrb[0]`` was taken out by timing repair after the clock tree.

Fix
---

* After global placement each pin on a tie tree gets a tie cell of its own, placed beside it, and the
  trees are taken out. Ties made before global placement changed the placement, whose global route then
  overflowed (``route_d``: 10% of the die, 57,187 detailed-route violations).
* The flow frees ``scan_en`` and ``test_mode`` from case analysis after reading the constraints, so their
  trees are repaired like other nets.
* The flow reads run-time copies of the SRAM Liberty with the data output limit at 0.064 pF.
* Every repair of slew and load keeps 20% of each limit in hand.
* The buffers on the ports are set dont_touch in each stage after placement. Doing so before global
  placement changed the placement and its global route overflowed (``route_e``: 9% of the die).
* The hold margin of the repairs went from 0.10 to 0.15 ns, after ``route_c`` missed hold by 4.8 ps at
  the fast corner into the microcode SRAM's data input.

Results
-------

Figures of sign-off's slack and electrical groups. ``route_h`` and ``route_i`` are built from the RTL of
11:13, whose AXI4-Lite slave gates its ready and valid outputs with the synchronized reset.

=============================  ============  ============  ============  ============  ============
Figure                         ``route_b``   ``route_c``   ``route_g``   ``route_h``   ``route_i``
=============================  ============  ============  ============  ============  ============
Slew, pins over (slow, func)   126           134           101           5             0
Capacitance, pins over (slow)  0             0             6             0             0
Port buffers missing           1             1             0             0             0
Electrical group               fail          fail          fail          fail          pass
Setup slack                    +0.483 ns     met           met           -1.074 ns     -1.064 ns
Hold slack                     +0.0004 ns    -0.0048 ns    met           +0.0007 ns    +0.018 ns
=============================  ============  ============  ============  ============  ============

``route_h`` still had the slews of the ``test_mode`` net (up to 1.24 ns) and hold left at 0.7 ps. The
setup misses of ``route_h`` and ``route_i`` are the reset bypass path of the Reset pin to AXI4-Lite
outputs record, and no other path misses.
