Spare cells of release 1.3
==========================

Release 1.3 carries 138 groups of spare cells for metal-only changes (Design plan, section Spare
cells). The layout is that of run ``spares_r4``, which the release run rebuilt byte for byte. The
figures below are from the spare cell check, the flow's placement log, sign-off's power analysis of
run ``record_1_3`` and ``make power-report`` on that run.

Plan against placed
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Placed
   * - Groups
     - 138 (120 by area and control registers, 3 more where the reach caps a unit's pitch, 15 for reach)
     - 138, groups 0 to 137 complete
   * - Cells
     - 9 a group, 1,242
     - 1,242
   * - Area
     - 132.45 um2 a group, 18,278 um2, 1.15% of the logic area after global placement (1,589,550 um2)
     - 18,278 um2, 1.10% of the final cell area (1,655,319 um2)
   * - Inputs tied, outputs open
     - 16 and 8 a group
     - 2,208 tied and 1,104 open, 276 tie nets of 8 loads at most
   * - Group extent
     - one row of 35.04 um, at most 50 um
     - every group in one row, 35.04 um
   * - Largest distance from a register to a complete group
     - at most 300 um
     - 239.34 um (``u_lane_crossbar.lane_enable[36]`` to group 127)
   * - Spare registers in a scan chain
     - none, chains of 8 x 1,412
     - none, chains of 8 x 1,412

.. list-table:: Groups and reach by unit
   :header-rows: 1

   * - Unit
     - Registers
     - Groups on its grid, pitch
     - Largest distance
   * - Engines 0 to 3
     - 1,435 each
     - 23, 23, 23 and 22, 116 to 117 um
     - 198.06, 173.10, 235.80 and 160.08 um
   * - Host
     - 2,101
     - 11, 232 um
     - 236.28 um
   * - Payload store
     - 1,906
     - 10, 250 um
     - 227.76 um
   * - Header queue
     - 1,097
     - 9, 139 um
     - 214.02 um
   * - Lane and reply crossbars
     - 256 and 192
     - 1 each, 160 um
     - 239.34 and 222.54 um
   * - Reset synchronizers
     - 2 each
     - none
     - 46.98 and 132.84 um

The unit grids left 956 registers out of reach, registers that sit in bins where another unit has
more. The coverage grid added 15 groups for them, mostly along the north band and the crossbars.

Power and leakage
-----------------

.. list-table::
   :header-rows: 1

   * - Figure (typical corner, workload)
     - Release 1.2 (``signoff_1_2``)
     - Release 1.3 (``record_1_3``)
   * - Power
     - 50.40 mW
     - 50.98 mW
   * - Spare cells
     - none
     - 0.000 mW (1,242 cells)
   * - Clock tree
     - 11.78 mW
     - 12.20 mW
   * - Leakage, whole block
     - 0.0456 mW
     - 0.0460 mW

The spares switch nothing, since every input is tied. Their leakage in the kit's typical Liberty is
1.70 nW a group, 0.23 uW for all 138, which the power report rounds to zero. The rise of 0.58 mW
comes from the clock tree (0.42 mW: the feeds' own drivers, the branch feeds and chains) and from the
placement that the spares and the new clock cells moved.

Not checked
-----------

The reach derivation leaves out the driver's charge of the load pin and sign-off's 12% of extra
capacitance at the slow corner. With both, the reach would be about 256 um. The layout's largest
distance, 239.34 um, lies within that figure too. The distance is measured between cell centres and
ignores the detours round the SRAMs. No metal-only change has been made on the spares yet, so the
tie-off and the reach are checked only as drawn.
