Surviving mutants 16 and 18
===========================

Run ``mutants_16_18``: sign-off's design, bench and mutants checks on the RTL of release 1.9 with the
testbench of commit ``53bfe49``, and ``make prove-mutant`` and ``make prove-mutant-bad`` with the proof
of commit ``718f13a``. Run ``signoff_1_9`` had left survivors 12, 16, 18 and 21. The draw is the same,
because the RTL is unchanged.

Receive CRC refit, engine 1 (mutant 18)
---------------------------------------

The mutant inverts bit 49 of the doubled value in ``crc_refit`` of engine 1's receive CRC, that is
bit 17 of the upper copy. It shows only where the refit shifts by at most 14, and then as bit
``17 + turn`` of the result, which the mask keeps at every widening of 18 bits or more. The case on
engine 1 in ``crc_width_change``, 12 to 32 bits, shifts by 12, so the refit sets bit 29 of the new
value. A probe bound into sign-off's mutated netlist shows it in the full run and in a run of
``crc_width_change`` alone:

.. code-block:: text

   realign from 12 to 32 turn 12 value 21b00000 next 2000021b crc cf600000

The CRC is therefore wrong in both runs and the final ``JUMP`` on ``CRC_OK`` is not taken, so the
engine sends the miss field ``0xC3`` in place of the hit field. The hit field is drawn at random and
the lane matcher lets idle cycles fall inside a field. In sign-off's full run, where the tests before
``crc_width_change`` use other draws, the miss field fits the hit field with idle cycles inside it on
both lanes, and the run passes. The run of ``crc_width_change`` alone draws another hit field and
fails. No run checked which ``HALT`` the engine stopped at.

The receive CRC cases of ``rx_crc`` and ``crc_width_change`` now read ``STATUS[7:0]`` after each case,
along with the flags that they read already, and expect the address of the ``HALT`` after the field
of the outcome. The mutant fails the full run:

.. code-block:: text

   BENCH FAIL: cycle 65787: read 016c receive CRC width change, engine 1, 12 to 32 bits after 9 groups,
   2 lanes, good, flags and HALT after the reply: 00010115, expected 00010019 (mask 0001f0ff)

Microcode SRAM read enable, engine 0 (mutant 16)
------------------------------------------------

The mutant ties ``A_REN`` of engine 0's microcode SRAM to 1. Reads are then also made in idle cycles,
which the macro ignores with ``A_MEN`` low, and at a microcode write, where the macro writes through
and gives the written word at its output in place of the last word read. The sequencer loads that
output into its microword register in the cycle after the write, but the register file answers a
write with no data, and a start fetches the first word again before the register is marked valid,
so no port can change. Sign-off's own proof of the mutant did not finish.

The project's mutant proof now reads the kit's functional SRAM model and changes the pin at the macro
instance before it flattens the wrapper. With ``read_data`` compared while the last access was a read,
the wrapper with the change is equal to the original:

.. code-block:: text

   netlist change: u_macro pin A_REN from \read to 1'b1
   source change matches the netlist change
   PASS mutant_proof: sram_1p_256x48 at ENGINES=4 equal to the original with the change, 12337 registers, 8 s

Without the observation the proof finds a difference, and the new bad input, ``A_WEN`` tied to 1,
fails with the observation as well. The statement that nothing reads the output after a write rests
on the sequencer and the register file, which the proof does not include.

Figures
-------

=============================  =====================  =====================
Figure                         signoff_1_9            mutants_16_18
=============================  =====================  =====================
Mutants caught, all            26 of 30 (86.7%)       27 of 30 (90.0%)
Mutants caught, control logic  20 of 20 (100%)        20 of 20 (100%)
Survivors                      12, 16, 18, 21         12 (clock gating
                                                      check), 16 and 21
                                                      (proved by the project)
Bench runs                     12 pass                12 pass, 56 s in all
Simulated cycles of the run    65,807                 65,807
with ``crc_width_change``
``make prove-mutant``          29 s (run ``ci_y``)    76 s, three proofs
``make prove-mutant-bad``      48 s (run ``ci_y``)    91 s, three bad inputs
=============================  =====================  =====================

Mutant 29, a hang in ``signoff_1_9``, is caught by a failure here, and both count as caught. Every
bench run also passes with the RTL assertions on in the four-state simulator (``make
check-assertions``). Not run here: coverage, the gate-level runs of the bench and CI from a clean
checkout. Survivor 12 keeps its answer by the clock gating check.
