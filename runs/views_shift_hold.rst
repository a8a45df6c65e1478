Timing views: hold at long input wires, and scan shift views
============================================================

The hand-off views of run ``route_q`` were written again from its final layout (the results of the
release layout, unchanged) with ``make views`` and compared with ``make compare-views``. Two faults of
release 1.0 were worked on. Hold at four descriptor inputs read early in the functional views, and no
timing view covered scan shift.

Cause of the early hold
-----------------------

The worst input was ``desc_data[20]``, whose buffer ``rebuffer2701`` lies 577 um up the net. The net has
0.126 pF of wire and about 800 ohm from the pin to the buffer. The path to ``u_queue.port_data_q[20]`` was
followed stage by stage at the fast corner, where hold binds, with the ``sg13g2_buf_4`` driver that the
block's constraints assume (falling data edge, times in ns).

============================================  ====================  ====================  ==========
Stage                                         Flat block            View in the chip      View less
============================================  ====================  ====================  ==========
driver into the pin                           0.028, slew 0.069     0.054, slew 0.076     +0.027
wire to ``rebuffer2701/A``                    0.047, slew 0.119     0.035, slew 0.150     -0.011
``rebuffer2701``                              0.128                 0.136                 +0.007
rest of the path to D                         0.099                 0.099                 0.000
clock at the capture flop, hold check         0.929                 0.933                 +0.003
earliest input arrival that hold allows       0.677                 0.659                 -0.018
============================================  ====================  ====================  ==========

The flat figures of the first two stages are the layout tool's. OpenROAD books both on the driver
(0.074 ns) and agrees on their sum. The view gives the whole wire as pin capacitance (0.130 pF at the fast corner, 0.164 pF at the slow one),
so the chip's driver charges it as a lumped load, 27 ps slower than through the wire's resistance. The
view's table, written from an ideal source at the pin and checked against a flat session with the same
input slew, then adds the wire's delay again, and the slower edge costs the buffer 7 ps more. The input
looks 22 ps later than it is, less 3 ps on the clock side. The same holds at ``desc_data[5]``,
``desc_data[6]`` and ``desc_first``, whose buffers lie as far up their nets. Every other input differs by
2 ps at most.

The clock latency at the reference pin plays no part. The flat side starts the input at the latency of
``gen_engine[0].u_engine.u_response_monitor.delay[0]`` (0.874 ns early at the fast corner), and the view
side, which has no register, at the clock edge. The figure that is compared is the required time, and
the two slacks differ by that latency and the 18 ps alone. The layout with the buffers at the pins
(``route_p``) was not kept, so its result could not be looked at again.

Fix
---

The early side of every view is written from the data input nets lumped at their pins, with their whole
capacitance and no resistance (``scripts/write_timing_view.tcl``). The late side keeps the routed
wires. The far end of a wire never switches before a lumped load of the same capacitance would, so the
hold checks of the views can only err towards the safe side. Only the four long inputs change by more
than 0.5 ps.

Scan shift views
----------------

``make views`` now writes ``bse_shift_CORNER.lib`` from the scan shift constraints without the driving
cell, one corner a session, beside the unchanged functional views, and the sanity check expects 16 views.
``make compare-views`` times the flat block and the views in both modes. In scan shift ``rst_core_n``
reaches ``desc_ready`` and ``desc_room`` through gates alone, so the comparison measures paths from an
input to an output from the input and takes clock-to-output from the paths that a clock launches.

Results
-------

Worst differences, view less flat, in ps. A negative hold or late figure and a positive setup or early
figure are optimistic.

========  ========  ============================  ============================  =========================
Mode      Corner    Hold, before                  Hold, after                   Other figures, after
========  ========  ============================  ============================  =========================
func      slow      -25.8 ``desc_data[20]``,      +47.0 ``desc_data[20]``,      late output +52.3, setup
                    +45.6 ``desc_valid``          nothing optimistic            -35.5 and +7.9
func      typical   -20.6 ``desc_first``,         +43.4 ``desc_data[20]``,      late output +46.3, setup
                    +29.9 ``desc_valid``          nothing optimistic            -29.3 and +6.6
func      fast      -18.1 ``desc_data[20]``,      +37.2 ``desc_data[20]``,      late output +38.8, early
                    +18.7 ``desc_valid``          nothing optimistic            output +3.1
shift     slow      no view                       +47.0 ``desc_data[20]``,      late output -84.4 at
                                                  nothing optimistic            ``desc_room[2]`` (fails)
shift     typical   no view                       +43.4 ``desc_data[20]``,      early output +68.2 at
                                                  nothing optimistic            ``desc_room[2]`` (fails)
shift     fast      no view                       +37.2 ``desc_data[20]``,      late output +61.0, early
                                                  nothing optimistic            output +9.8
========  ========  ============================  ============================  =========================

The functional views pass at every corner. Setup, the late outputs and the clock latency did not change.

.. code-block:: text

   func fast_1p32V_m40C hold, earliest input arrival: 273 compared, largest +0.037 ns at desc_data[20] (view 0.714, flat 0.677), 0 over the tolerance
   FAIL compare_views: shift slow_1p08V_125C clock-to-output, late at desc_room[2]: view 4.055 ns, flat 4.139 ns, -0.084 ns optimistic, over 0.020

Clock-to-output where ``rst_core_n`` reaches the output
-------------------------------------------------------

The shift views did not lose the slew of the clock pin. The comparison took a different output edge
on the two sides. Where the worst path to an output starts at an input, ``scripts/compare_views.tcl``
took the clock-to-output from a search for unique paths to that output. Such a search keeps one path
for each set of pins, whatever its edges, and it reaches the clock paths by branching off the worst
path from ``rst_core_n``. The path it kept therefore ended in the edge of that reset path. In a view
the clock arc to an output joins the same two pins for both edges, so the view gave the clock-to-output
of whichever edge the reset path ended in, not the worse one. In the flat block the clock path joins
the reset path at an inner gate, and the edge it kept was sometimes the worse one.

At ``desc_room[2]`` at the slow corner the worst reset path falls at the output. The view side gave
the falling clock arc (4.055 ns) and the flat side the rising path from ``u_queue.room_q[2]``
(4.139 ns). The rising arc of the view, looked up at the 0.074 ns slew that the driver gives its clock
pin, is 4.171 ns. The 4.057 ns of the flat path with an ideal clock pin was close to the falling arc by
chance. At ``desc_room[3]`` the early search gave the rising arc of the view (3.284 ns) against the
falling flat path (3.209 ns), where the falling arc of the view is 3.213 ns. The view side of
``desc_room[2]`` at the slow corner, searched with both edges and with the rising edge alone (times
in ns):

.. code-block:: text

   both edges:   rst_core_n v  arrival 19.8193   clk_core -> desc_room[2] v  arrival 4.0546
   rising only:  rst_core_n ^  arrival 19.8186   clk_core -> desc_room[2] ^  arrival 4.1712

The clock paths to such an output are now searched for a rising and a falling output apart, on both
sides, and the worse of the two is compared. The views were not changed. Of the flat figures,
``desc_room[3]`` late at the slow corner (3.793 to 3.879 ns), ``desc_room[2]`` late at the typical
(2.476 to 2.551 ns) and fast (1.611 to 1.649 ns) corners and a few others at these outputs moved by
up to 86 ps, so the flat side had taken the better edge as well. Every other figure of both modes is
the same as before. A worst path taken from the register clock pins alone confirms the new flat
figures of the slow corner. The drifted shift view of ``make compare-views-bad`` now also scales both
clock-to-output arcs of ``desc_ready`` by 0.92, which the compare fails at -0.159 ns.

Worst difference at ``desc_ready`` and ``desc_room``, view less flat, in ps. A negative late or
positive early figure is optimistic.

========  ==========================  ==========================  ==========================  ==========================
Corner    Late, before                Late, after                 Early, before               Early, after
========  ==========================  ==========================  ==========================  ==========================
slow      -84.4 ``desc_room[2]``      +41.1 ``desc_ready``        +75.3 ``desc_room[3]``      +5.1 ``desc_room[1]``
          (fails)                                                 (fails)
typical   +32.2 ``desc_ready``        +32.2 ``desc_ready``        +68.2 ``desc_room[2]``      +4.8 ``desc_room[3]``
                                                                  (fails)
fast      +61.0 ``desc_room[2]``      +27.2 ``desc_ready``        +9.8 ``desc_ready``         +2.6 ``desc_room[3]``
========  ==========================  ==========================  ==========================  ==========================

Every view of both modes now passes ``make compare-views``. In scan shift the worst figures of each
corner are those of the functional mode (late output +52.3, +46.5 and +38.8, hold +47.0, +43.4 and
+37.2 at ``desc_data[20]``, nothing optimistic over 9 ps).

.. code-block:: text

   shift slow_1p08V_125C clock-to-output, late: 310 compared, largest +0.052 ns at scan_out[5] (view 4.781, flat 4.729), 0 over the tolerance
   PASS compare_views: shift slow_1p08V_125C, bse_shift_slow_1p08V_125C.lib within the tolerance of the flat layout (optimistic 0.020 ns where the check binds, 0.040 ns elsewhere, pessimistic 0.100 ns)

Not done
--------

In the shift views, scaling only the plain timing group of a scan output's clock-to-output arc moved
the early figure, not the late one. The timer reads the two groups of an arc as two arcs between the
same pins and takes the larger delay as late and the smaller as early (both show in the path lists
above, 4.171 and 4.165 ns), so a plain group scaled below its early group gives the early figure. The
drifted shift view therefore still scales both groups of its output arcs.

``make compare-views-bad`` fails the drifted view of each mode on every drifted arc, and ``make views``
and ``make views-bad`` pass. The stage-by-stage figures above were taken at the fast corner only, and
the flat clock-to-output at the five outputs was checked against the register clock pins at the slow
corner only. ``make ci`` was not run.
