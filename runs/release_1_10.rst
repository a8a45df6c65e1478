Release 1.10
============

Release 1.10 keeps release 1.9's RTL and netlist and changes the route stage's trunk repair, so that
the clock trunk check passes again. The rest of the change is in the bench, the mutant proof and the
register load count.

Clock trunk join
----------------

Release 1.9's clock trunk check failed on one join of ``clock_gate_trunk_0``::

    narrow: clock_gate_trunk_0 0.20 um wide on Metal5, 0.90 um at (1762.5, 1088.5), reaching 253.97 um from the pins
    close: clock_gate_trunk_0 and VDD 0.260 um apart on Metal5 at (1762.5, 1088.5)

The trunk runs 1,130 um east on Metal5 at y = 1089.90 um and then 30 um on at y = 1088.64 um, the height
of a row rail, to its Metal4 riser at x = 1792.87 um. At x = 1758.2 to 1762.2 um the rail carries the
Metal5 pad of a grid via stack. The straight track at 1089.90 um is held east of the pad by
``net13587``, a signal wire from x = 1767.97 to 1776.27 um, so the router changes track just past the
pad and draws the change at the default width, 0.26 um from the pad. The trunk repair took out only the
narrow pieces, and the router drew the same jog again in every round.

From the second round on, a narrow piece that comes back is now taken out with the shorter wide wire
along the layer's direction that meets it (here the 30 um wire at the rail's height, with its via),
the wide stubs across it, and every other net's wire on that layer within 0.82 um of the jog's tracks
along that wire (here ``net13587``'s Metal5 wire). Tried alone on the release's routed layout, the
trunk came back straight at 1089.90 um and ``net13587`` moved to the rail's height between the pads. In
the whole flow (run ``trunk_a1``) the route stage reads::

    round 2: jog of clock_gate_trunk_0, its wire on Metal5 at (1762.63, 1088.44) to (1793.07, 1088.84) taken out
    round 2: 5 wire paths taken out of 1 nets and routed again
    round 2: 3 wire paths of 1 other nets beside jogs (net13587) routed again
    pieces off the rule left: 0

and the trunk check passes::

    Metal5: 6187 um of trunk, 0.40 um wide (at least 0.40), other metal 0.47 um away (at least 0.42)
    PASS clock_trunk: 21 trunk nets to 7 root-driven clock gates (12 branch gates) on Metal4 and Metal5, at least the least width and spacing, 92 pin-access pieces within 5.0 um of a pin

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tree_w3`` (release 1.9)
     - ``trunk_a1`` (release 1.10)
   * - Clock trunk check
     - failed, 2 narrow pieces, 1 pair too close
     - passed
   * - Skew over both clocks
     - 0.390 ns
     - 0.385 ns (``clk_core`` 1.942 to 2.328 ns)
   * - Worst clock transition, slow corner
     - 0.327 ns at ``clkbuf_4_0__f__000583_/A``
     - 0.322 ns at ``clkbuf_2_1_0__000580_/A``
   * - Standard-cell utilization after the repairs
     - 70.0%
     - 70.1%
   * - Setup, hold at sign-off
     - +0.207 ns, +0.064 ns
     - +0.195 ns, +0.065 ns (``signoff_1_10``)

Clock transition
----------------

The route around the payload bank of ``clknet_3_0_0__000583_`` changed with the new trunk routes, and
its far buffer's input went from 0.327 to 0.315 ns. The worst pin is now ``clkbuf_2_1_0__000580_/A`` at
0.322 ns, 2 ps over the 0.32 ns target. It hangs on ``clknet_0__000580_``, the root net of engine 1's
gated tree, which a ``sg13g2_buf_16`` drives over about 1,480 um of route to its farthest load. The next
pin, ``clock_gate_repeater_1/A`` at 0.320 ns, lies on the same net and feeds engine 1's capture gate.

A repeater halfway along the route to each load over a slew limit was tried in the clock balance stage
(branch kept out of the release):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``repeat_r1``
     - ``sg13g2_buf_8`` repeaters for loads over 0.31 ns, the nets routed again whole
     - worst clock transition 0.314 ns, but engine 1's capture group 0.25 ns later and a skew of
       0.615 ns (layout figures check failed); the repeater nets went down to Metal2 and Metal3 (trunk
       check failed)
   * - ``repeat_r2``
     - the same, the repeater nets held to Metal4 and Metal5
     - the root net of engine 1, routed again whole, came out slower: its loads at 0.340 to 0.354 ns in
       the second pass, engine 1's capture group at 2.593 to 2.606 ns and the balance's own skew
       0.671 ns; the checks were not run
   * - ``repeat_r3``
     - loads over 0.315 ns, the net's wires kept and only the route beyond the repeater taken out;
       loads with a clock gate below left alone
     - no repeater placed: the route beyond the middle of ``clkbuf_2_1_0__000580_``'s route also
       leads to ``clock_gate_repeater_1``, which feeds a clock gate

Splitting the shared part of that route would delay engine 1's capture gate, whose group the balance
can delay but not bring forward, so the repeater is not in the release and the 2 ps stay open.

Sign-off
--------

``make signoff`` from a clean checkout of ``53d0b53`` (run ``signoff_1_10``) rebuilt the layout of
``trunk_a1`` byte for byte (DEF MD5 ``44450a50``) after the record had been renewed on it (run
``record_t1``)::

    SIGNOFF PASS bse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

DRC 0, LVS passed, setup +0.195 / +1.827 / +2.612 ns and hold +0.188 / +0.140 / +0.065 ns at the slow,
typical and fast corners, power 60.997 mW, IR drop 0.167%, mutants 27 of 30 (control 20 of 20), coverage
99.34% of lines and 98.77% of branches, and sign-off's ``clock_skew_ns`` 0.378 ns. Every project check
passed in the same run, the clock trunk, clock transition (0.322 ns, within 0.4 ns) and layout figures
checks among them, and capture-cycle equivalence (2,991 points).

CI from a clean checkout of ``53d0b53`` with an empty ``HOME`` (run ``ci_1_10``) passed every stage in
1,450 s beside the sign-off run and rebuilt the same DEF, the register load count among the stages; a
run of ``7ed41ae`` (run ``ci_t1``) had passed in 1,151 s.

Register load count
-------------------

Since release 1.9 the payload store and the field expander keep registers inside conditional generate
blocks, which a bind at module scope cannot name, so ``make register-loads`` no longer compiled. Its
binds step now reads the netlist and binds a register declared in a generate block by its scoped name
(``gen_bank_reads.slot_busy_q``) where the netlist holds its flip-flops. At four engines the eight
scoped registers are not built, 250 register variables are bound, and all 12,592 flip-flops of the
netlist map to them.
