Equivalence in the capture cycle
================================

Runs ``capture_1_2``, on the final layout of release 1.2, and ``capture_1_3``, on that of release 1.3.

In test mode (``test_mode`` = 1) both reset synchronizers pass their reset pin straight to the registers
through their bypass multiplexers (Interface specification, section Scan and test ports). Up to release
1.2 the equivalence check held ``test_mode`` at 0, so the capture cycle and the bypass were proved by no
check. This run proves the netlist of the final layout equal to the RTL in the capture cycle.

Method
------

``make equiv-capture`` runs the functional proof of ``make equiv`` with one constant changed. The
reference, the netlist written from the final DEF, the removal of ``scan_out`` on both sides, the two
clocks and the free registers (every power-up state of the netlist must act as one of the RTL) are those
of the functional proof. Its folder is ``build/equiv/capture``.

==============  =====  ========================================================================
Input           Value  Effect
==============  =====  ========================================================================
``scan_en``     0      flip-flops take their functional data, clock gates follow their enables
``test_mode``   1      the reset pins reach the registers directly
==============  =====  ========================================================================

The netlist is that of ``build/flow/results/6_final.def`` (SHA-256 ``084c08be0573f82c...``), the same
file as the final layout of run ``signoff_1_2``, against the RTL of release 1.2 at 4 engines. The run
used 4 threads, a budget of 300 s and a time-out of 360 s:

.. code-block:: text

   make equiv-capture equiv-capture-bad -o build/flow/results/6_final.def

``-o`` keeps make from rebuilding a layout whose scripts are newer than it. Another layout is checked
by giving its flow folder as ``FLOW_DIR``, as for ``make equiv``.

Results
-------

.. code-block:: text

   PASS unpaired: 55 RTL register bits and 3 netlist registers without a partner, as listed (history_top 4, header_fields 36, header_read 9, older_self 4, scan_lockup 1, core_synchronizer 4)
   PASS equiv-capture: equivalent in 10 s, 2991 points compared
   PASS equiv-capture-bad: the changed netlist is not equivalent (47 s), registers not paired
   PASS equiv: the changed netlist is equivalent in 9 s, 2991 points compared
   PASS equiv-capture-bad: the broken bypass shows in the capture cycle alone

=====================================  =================  ===================  ==========
Figure                                 Functional         Capture cycle        Bad case
=====================================  =================  ===================  ==========
Result                                 pass               pass                 difference
Points compared                        2,991              2,991                2,991
Output bits, SRAM pins                 302, 2,632         302, 2,632           302, 2,632
Stores, RTL and netlist                11,368, 11,316     11,368, 11,316       11,368, 11,316
Without a partner, RTL and netlist     53, 1              55, 3                not paired
Proof                                  11 s               10 s                 47 s
Whole target                           28 s               27 s                 81 s
=====================================  =================  ===================  ==========

The proof passed with the tool's exit 0. Both stages of the core reset synchronizer
(``u_core_reset.stage_first`` and ``stage_second``) lose their partner in the capture cycle, on both
sides. The core's synchronized reset has no load but the bypass, so with ``test_mode`` at 1 the two stages
reach only the unselected bypass input and the scan path. They are listed in
``tools/equiv_capture_unpaired.txt``. The stages of the AXI4-Lite synchronizer stay paired, because its
synchronized reset also masks the port handshakes.

Bad case
--------

``make equiv-capture-bad`` moves input A1 of ``u_core_reset.u_bypass`` in a copy of the netlist to the net
on A0, so test mode selects the synchronized reset as well. The core registers then leave reset two
``clk_core`` edges late in test mode, and nothing changes in functional mode. The capture proof found the
difference at ``desc_ready`` and named the bypass and the second synchronizer stage as suspects. The
functional proof of the same copy passed, so ``make equiv`` alone would not see this fault.

A capture proof of the release 1.2 netlist with a budget of 3 s failed as it should, with exit 2 and 11,759
points undecided.

Spare cells
-----------

Release 1.3 adds 138 spare groups (``spare_N_ROLE``), each with a register ``sg13g2_dfrbp_1`` whose
outputs are open. The proof does not pair registers, so a register that drives nothing changes nothing
there. The list check, however, would have failed on each spare register as an unlisted netlist register.
It now reads the outputs of every unlisted netlist register in the netlist and accepts the register, in
the group ``no_fanout``, only where no other pin or port names the net that it drives. With one spare
register's output on a spare gate, the list check failed on that register.

On the release 1.3 layout (run ``capture_1_3``, layout of run ``spares_r4``, 31 s):

.. code-block:: text

   PASS unpaired: 55 RTL register bits and 141 netlist registers without a partner, as listed (history_top 4, header_fields 36, header_read 9, older_self 4, scan_lockup 1, core_synchronizer 4, no_fanout 138)
   PASS equiv-capture: equivalent in 11 s, 2991 points compared

Not proved
----------

* Scan shift (``scan_en`` = 1) is left to the scan shift check, and ``scan_out`` is compared in neither
  mode, because the RTL ties it low.
* Glitches on clocks and resets and the crossings between ``clk_core`` and ``clk_axi`` are not looked for.
  In test mode the reset pins act on the registers without synchronization, and their timing against
  the clocks is not checked here.
* The proof shows the netlist equal to the RTL in test mode, not that the RTL's test-mode handshakes meet
  the port rules, which hold in functional operation only.
* The bad case is judged by its proof alone, without the pairing run.
