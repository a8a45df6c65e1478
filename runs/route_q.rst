Fixed outline, corner parasitics, decap and the SRAM read-data limit
====================================================================

Runs ``route_o``, ``route_p`` and ``route_q``: the flow from synthesis to GDS on the frozen RTL
(commit ``53dbcce``) at ``ENGINES`` = 4, after a read of the ``route_n`` layout found the outline,
the routed margins, the SRAM read-data limit and the missing decap to need work at their cause.
``route_o`` passed a whole sign-off run from a clean checkout except its record check, whose figures
were those of ``route_n``. ``route_q`` is ``route_o`` with one hold buffer resized, and is the layout
of the closure run (``signoff_route_q``).

Outline
-------

``flow/floorplan.tcl`` derived the die from the netlist's cell area on every run, so a new synthesis
moved the outline, the rows and every pin. The die (2601.12 x 1734.18 um) and core (2520.48 x
1678.32 um) are now fixed figures of ``flow/settings.tcl``, from the frozen RTL's netlist at 62% and
1.5:1. The floorplan stage reports the utilization that the netlist gives in them and stops when it is
more than one point over 62%. With the core cut to 2359.68 um wide, it stopped as intended:

.. code-block:: text

   floorplan: cells and SRAMs fill 66.28% of the fixed core, planned 62%
   FAIL floorplan: 66.28% of the core is more than one point over the planned 62%

On the frozen RTL the floorplan reads 62.05%, as before, and the outline is unchanged.

Routed timing and margins
-------------------------

The repair after the detailed route read a nominal extraction and kept 0.45 ns of setup and 0.10 ns
of hold in hand, because sign-off reads the same rules with 12% more capacitance at the slow corner
and 12% less at the fast one. That repair changed 4,675 nets in ``route_n``. The flow now reads, at
each corner, a copy of the extraction with sign-off's capacitance (``flow/route.tcl``), and the
margins are 0.10 ns and 0.05 ns. What is left between the two is the timers' own delay calculation.
Among the endpoints within 0.5 ns of failing setup at the slow corner, the flow read at most 0.078 ns
more slack than sign-off (0.104 ns over all 2,187 that both list), and at most 0.039 ns more hold slack
at the fast corner, so the margins cover both. The repair changed 187 nets.

``make correlation`` times the final layout at the slow and fast corners with each side's own
parasitics and timer (``scripts/endpoint_slack.tcl``) and writes the table
(``scripts/timing_correlation.py``). The flow's side of ``route_n`` read the flow's nominal
extraction at both corners, as that flow did, and gave 0.038 ns more setup slack than the flow's own
report of that run.

=========================================  ====================  ====================
Figure                                     route_n               route_q
=========================================  ====================  ====================
Routed margins, setup and hold             0.45 ns, 0.10 ns      0.10 ns, 0.05 ns
Nets changed by the last repair            4,675                 187
Setup, slow, flow / sign-off               +0.492 / +0.429 ns    +0.117 / +0.156 ns
Hold, fast, flow / sign-off                +0.139 / +0.128 ns    +0.053 / +0.065 ns
Most setup slack over sign-off, slow       0.495 ns              0.104 ns
Most hold slack over sign-off, fast        0.044 ns              0.039 ns
Placed cells (logic cells)                 113,397 (83,734)      111,644 (83,734)
Standard-cell area, fill and decap aside   1,632,967 um2         1,617,534 um2
Power on the workload (typical)            77.3 mW               77.1 mW
=========================================  ====================  ====================

The ten worst endpoints of each check and corner, both ways, are in ``runs/route_q_correlation.rst``.

SRAM read data
--------------

``signoff/bse.toml`` lists every SRAM ``A_DOUT`` and ``B_DOUT`` pin under ``[[timing.macro_pin]]``,
because the platform's Liberty writes their max_capacitance as 6.4e-14 in a file counted in pF.
Both mode constraints now set the kit's 0.064 pF on those pins. Sign-off reads the Liberty with the
kit's figure, and its capacitance items hold the read data to it. In ``signoff_route_o`` the worst
pin of every capacitance item was an SRAM read-data pin:

.. code-block:: text

   PASS capacitance/func/slow_1p08V_125C: 0 pins over; worst u_payload.gen_bank[3].u_bank.u_macro/A_DOUT[25] 50.15 fF (at most 64)

Decap
-----

The rows held fill cells alone, because decap cells placed beside routed wires had broken the kit's
rule M1.b. The flow now places 1,000 pF of decap cells after global routing and before the detailed
route (``flow/decap.tcl``): every gap first takes decap cells, and those within 10 um of a clock driver
are kept first, then those in the 50 um bins with the most registers. A first try with the placer's
IR-guided insertion put them no nearer the clock tree than the fill cells (13% within 10 um of a clock
driver, against 15% of the fill cells), so the cells are now ranked by the flow itself. In ``route_q``
9,910 of the 32,762 decap cells (30%) lie within 10 um of a clock driver, against 10% of the fill
cells. The whole sign-off run ``signoff_route_o`` found no DRC violation with them, and LVS
passed. The target and the figures per rail are in the Design plan, section Power grid.

Port buffers (``route_p``, not kept)
------------------------------------

The timing views gave four descriptor inputs up to 0.175 pF of pin capacitance, because timing-driven
global placement had left their one buffer up to 577 um up the net. ``route_p`` moved each port's
buffer to its pin. Sign-off's setup slack rose to +0.323 ns, but the tree builder then balanced the
engines' gated registers 0.44 ns before the rest at the slow corner, over the 0.40 ns skew limit,
and the hold difference at those inputs stayed (34 ps in the slow view). The change was reverted.
``route_p`` also showed a hold buffer placed at the driver of a 510 um net (1.17 ns of slew), which
sign-off's electrical check failed. The routed repair now repairs slew and load once more after the
hold repair, which resized one hold buffer of ``route_o`` and gave ``route_q``.

.. code-block:: text

   route_p  FAIL skew_clk_core: 11204 clock pins, insertion delay 1.614 to 2.058 ns (mean 1.828), skew 0.444 ns, at most 0.40
   route_p  fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer21944/A 1.194 ns (at most 0.8), hold3880/X 1.185 ns (at most 0.8)

Not checked here: the whole sign-off run of ``route_q``, which is recorded on its own
(``signoff_route_q``).
