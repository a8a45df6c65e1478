Power recovery, release 1.1 to release 1.2
==========================================

Release 1.2 adds 15 clock gates to release 1.1's function (Design plan, section Power and clock
gating). The power on the workload at the typical corner fell from 76.97 mW (run ``signoff_1_1``)
to 50.40 mW (run ``signoff_1_2``), 34.5% less, against the goal of at most 61.5 mW. Both figures are
sign-off's power analysis of its own gate-level workload simulation on the routed layout, with the
same bench, plusargs and power settings. The tables are from ``make power-report`` on each run.

.. list-table:: Power by group (mW, typical corner, workload)
   :header-rows: 1

   * - Group
     - Release 1.1 (``signoff_1_1``)
     - Release 1.2 (``signoff_1_2``)
     - Change
   * - Clock tree (buffers, gate feeds and branch delays)
     - 17.68
     - 11.73
     - -5.95
   * - Registers
     - 51.33
     - 30.78
     - -20.55
   * - Clock gates
     - 0.02 (4)
     - 0.05 (19)
     - +0.03
   * - SRAMs
     - 1.28
     - 1.28
     - 0.00
   * - Combinational logic and repair buffers
     - 6.63
     - 6.53
     - -0.10
   * - Decap leakage, latch
     - 0.03
     - 0.03
     - 0.00
   * - Total
     - 76.97
     - 50.40
     - -26.57

.. list-table:: Flops behind the new gates (mW)
   :header-rows: 1

   * - Group
     - Flops
     - Release 1.1
     - Release 1.2
   * - Engine configuration, lane and reply maps
     - 1,624
     - 8.61
     - 0.18
   * - CRC tables (4)
     - 1,024
     - 4.02
     - 0.01
   * - Monitor capture words (4)
     - 768
     - 3.17
     - 0.01
   * - Payload write buffers
     - 584
     - 2.58
     - 0.76
   * - Payload capture and AXI read holding registers
     - 356
     - 1.94
     - 0.01
   * - Monitor window, counters and receive CRC (4)
     - 392
     - 1.54
     - 0.36
   * - Other flops
     - 6,540 (6,548 in release 1.2)
     - 29.47
     - 29.44

.. list-table:: Power by unit (mW), the four engines summed
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
   * - ``payload_store``
     - 15.54
     - 10.88
   * - ``register_file``
     - 14.17
     - 3.06
   * - ``field_expander`` (4)
     - 13.34
     - 13.28
   * - ``descriptor_queue``
     - 7.43
     - 7.53
   * - ``response_monitor`` (4)
     - 7.12
     - 1.48
   * - ``engine`` registers, the CRC tables among them (4)
     - 5.46
     - 0.25
   * - ``line_encoder`` (4)
     - 5.04
     - 5.06
   * - ``sequencer`` (4)
     - 3.87
     - 3.87
   * - ``lane_crossbar`` and ``reply_crossbar``
     - 4.32
     - 4.36
   * - AXI4-Lite slave, reset synchronizers, ports
     - 0.66
     - 0.60

The gated flops lost 20.53 mW of their 21.86 mW. On the workload the configuration, CRC table, capture
and payload hold gates stay shut outside reset and the few configuration writes. The payload buffer
gate opens once for each payload word (2,440 of 6,000 cycles of the measurement window) and the window
gate while a sample-mode window counts down (22 to 24% of the engine cycles), as ``make register-loads``
counts on the release 1.2 RTL. The clock tree lost a third of its power, mostly the leaf buffers
below the shut gates, although the gates' feed buffers and the five branch delay buffers were added.

The analysis before the change (``runs/power_analysis.rst``) estimated about 25 mW of saving from the
six groups, and 26.6 mW was measured. The first layout with the gates (run ``gates_r1``) read 50.42 mW;
the branch delays of run ``gates_r2`` changed it by 0.03 mW.

What was not changed: the SRAM enables, since the SRAMs draw 1.28 mW in all, and three more groups (the
field expanders' command buffers, the queue's header registers and the line encoders' bit queues, about
8 mW together) whose enables would come from busy paths. The power figure rests on the workload's
activity from a gate-level simulation without cell delays, so glitch power is left out, as sign-off
notes, and on the kit's typical Liberty views, whose SRAM figures are far below the SRAM data sheets'.
