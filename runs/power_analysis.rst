Power analysis of release 1.1
=============================

This analysis decided the design of release 1.2's clock gating. It reads the power of run
``signoff_1_1`` (release 1.1, ECO 1 layout, typical corner, workload, 76.97 mW) with
``make power-report`` and the register loads of the release 1.1 RTL on the workload with
``make register-loads``.

Where the power goes
--------------------

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Total
   * - Registers
     - 11,288
     - 50.69
     - 0.64
     - 51.33
   * - Clock tree (buffers and the gates' feed buffers)
     - 1,834
     - 6.05
     - 11.63
     - 17.68
   * - Combinational logic and repair buffers
     - 94,988
     - 1.83
     - 4.78
     - 6.63
   * - SRAMs
     - 10
     - 1.26
     - 0.02
     - 1.28
   * - Clock gates, latch, decap leakage
     - 32,709
     - 0.02
     - 0.01
     - 0.05
   * - Total
     -
     - 59.85
     - 17.08
     - 76.97

.. list-table:: Power by unit (mW), the four engines summed
   :header-rows: 1

   * - Unit
     - Flops
     - Total
   * - ``payload_store``
     - 1,906
     - 15.55
   * - ``register_file``
     - 1,987
     - 14.17
   * - ``field_expander`` (4)
     - 1,912
     - 13.35
   * - ``descriptor_queue``
     - 1,097
     - 7.43
   * - ``response_monitor`` (4)
     - 1,288
     - 7.12
   * - ``engine`` registers, the CRC tables among them (4)
     - 1,036
     - 5.46
   * - ``line_encoder`` (4)
     - 784
     - 5.04
   * - ``sequencer`` (4)
     - 712
     - 3.87
   * - ``lane_crossbar`` and ``reply_crossbar``
     - 448
     - 4.32
   * - AXI4-Lite slave, reset synchronizers, ports
     - 118
     - 0.67

A logic cell is counted with the unit whose registers it drives, and each clock tree cell's power
is shared among units by the clock pins that it reaches. The registers' internal power is almost
all clock power: a ``sg13g2_sdfrbpq_1`` whose data never changes draws 5.4 uW, against 4.5 uW on
average over all flops, and the engine registers, whose clock stops when the engine idles, 4.1 uW.
On the workload every engine runs, so the four engine gates save nothing in the measurement window
(6,000 of 6,000 edges each).

The SRAMs draw 0.005 mW for each microcode SRAM, read in nearly every cycle, 0.31 mW for each
payload bank and 0.003 mW for each queue SRAM, in the kit's Liberty views. No SRAM enable was
changed, since the whole SRAM share is 1.28 mW.

Register loads
--------------

The register load count gives, over the workload's window of 6,000 core cycles, the edges at which
each register group takes a new value. 10,017 of the 11,288 flops are in groups, most of them wide,
that change in fewer than 1% of their clock edges.

.. list-table:: Candidate groups (release 1.1, run ``signoff_1_1`` and ``make register-loads``)
   :header-rows: 1

   * - Group
     - Flops
     - Power (mW)
     - Edges with a change
     - Saving if gated (mW)
   * - Engine configuration, lane and reply maps
     - 1,624
     - 8.61
     - 0 (no write in the window)
     - 10.3
   * - CRC tables (4)
     - 1,024
     - 4.02
     - 0
     - 5.1
   * - Monitor capture word and finished words (4)
     - 768
     - 3.17
     - 0
     - 4.0
   * - Payload capture and AXI read holding registers
     - 356
     - 1.94
     - 0
     - 2.3
   * - Payload write buffers
     - 584
     - 2.58
     - 2,440 (40.7%)
     - 1.9
   * - Monitor window, history, counters, receive CRC (4)
     - 392
     - 1.54
     - window open in 22 to 24%
     - 1.5
   * - Field expander command buffers (4)
     - 704
     - 2.54
     - 89 to 98 (1.5%)
     - not gated
   * - Descriptor queue header registers
     - 484
     - 2.11
     - 46 to 47 (0.8%)
     - not gated
   * - Line encoder bit queues (4)
     - 448
     - 1.86
     - 0
     - not gated

The saving of a gated group is its flops' power and its share of the leaf tree (12.0 mW over
11,300 clock pins, about 1.06 uW a pin), times the share of edges at which its gate would be shut.
The six gated groups add up to 25.1 mW, which puts the block near 52 mW, 9.6 mW inside the goal of
61.5 mW, less the gates and their enable logic. The response monitor holds ``armed`` at 1 through the
whole window, because the workload arms each monitor once, so the window gate opens on the open
window rather than on ``armed``. The three groups not gated would save about 8 mW more, but each needs
an enable from a busy path: the command buffers from the sequencer's ``command_valid``, decoded from
the microword register beside its one-cycle loop, the header registers from the queue's frame
completion, and the bit queues from the line encoder's per-lane push and pop.

The first layout with the six gates (run ``gates_r1``) read 50.42 mW in a
sign-off power run, against the estimate of about 52 mW. The result of release 1.2 is in the power
recovery record.
