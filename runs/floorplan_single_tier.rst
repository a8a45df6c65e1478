Floorplan for four engines
==========================

Runs ``r4_two_tier_rows``, ``fp1_single_tier`` and ``fp2_open_channels``.

Cause
-----

The macro rows of the last placement were drawn for two tiers of engines. At ``ENGINES`` = 4 the north
tier held no engines, and the engines shared the tier below the payload rows with the logic that the
placer spread into the empty north part. Global routing of that placement, with the routing settings of
this flow, did not close:

.. code-block:: text

   [WARNING GRT-9012] 15% of the die asks for more than detailed routing can fill, up to 312% near
   (1684.8, 792.0) um. With 30151 tracks over 115% and 21700 gcell edges short of free tracks ...

The first single-tier arrangement (``fp1_single_tier``) put the payload rows back to back above one
engine tier, with the rows' spare width shared equally between channels and core edges. Placement timing
improved, but global routing still overflowed:

.. code-block:: text

   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 213% near
   (2116.8, 316.8) um.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 1609.

The congestion report put nearly all of it in the channels of the microcode row and of the payload
rows. The four microcode SRAMs fill 95% of the core width. A trace of the nets that cross the row gave
657 wires against about 410 tracks in its channels: 154 of them were the reply bits, because the reply
crossbar's mux trees had followed their select registers up to the engines, and the channels also held
rails whose via stacks to TopMetal1 blocked their Metal2 and Metal4 tracks. Over the SRAMs only a few
Metal4 gaps are free.

Fix
---

* Rows left in a channel (row pieces under 60 um) are removed, so the channels hold no rails.
* Each macro row is flush with the core edges, and the die margin at the sides is 40.32 um, so wires
  pass the ends of the rows outside the core. The die keeps 1.5:1.
* The reply crossbar's 64 select registers are held at the mouths of the microcode channels during
  global placement. The crossing wires of the reply crossbar fell from 154 to 60.
* The east channel of each row takes more of the spare width (weights 1.0, 1.0, 1.3 on the microcode
  row, 1.0, 1.7 on the payload rows), as the descriptor port and the header queue cross there.
* Global routing leaves 30% of Metal2 and Metal3 and 15% of Metal4 and Metal5 for detailed routing, in
  place of 65%, 50%, 15% and 15%. Detailed routing of the whole block still takes under a minute.

Two other arrangements were tried at global route and dropped: three banks in row A with the fourth
bank and both queue SRAMs in row B (channels of 42 um, 7% of the die overflowed), and inclusive regions
that held the crossbars to the south band (the placer treated the region as closed to other cells, and
18% of the die overflowed).

Results
-------

All three runs place the netlist of the size decision. ``fp2_open_channels`` is placed by the final
flow. The placement figures are after setup repair on ideal clocks. Global routing is of the placed DEF,
with this flow's routing settings.

=======================  ====================  ====================  =====================
Figure                   ``r4_two_tier_rows``  ``fp1_single_tier``   ``fp2_open_channels``
=======================  ====================  ====================  =====================
Die (um)                 2541.1 x 1704.8       2541.1 x 1704.8       2601.6 x 1734.2
WNS, legal placement     -0.522 ns             +0.305 ns             +0.096 ns
WNS after setup repair   +0.461 ns             +0.608 ns             +0.834 ns
TNS                      0                     0                     0
Wire length (HPWL)       6.61 m                6.13 m                5.92 m
Buffers added by repair  1,481                 725                   1,176
Cells placed             105,854               104,601               103,588
Global route             15% of die short      4% of die short       no overflow
WNS at global route      -0.130 ns             not reached           +0.711 ns
=======================  ====================  ====================  =====================

The arrangement of ``fp2_open_channels`` is the one in the Layout flow page. Its channel widths and
weights were set against global routing of this netlist, and the crossing counts are held by the
microcode channels with little to spare (60 to 130 tracks over the adjusted capacity, all within the
free tracks). A netlist whose crossbars or configuration registers place differently may need the
weights set again.
