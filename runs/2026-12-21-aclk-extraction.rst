The aclk tree in the router's extraction and in sign-off's
===========================================================

The aclk tree starts at the aclk pin with the four delay buffers ``aclk_delay_3`` to ``aclk_delay_0`` along the south
edge. The last of them drives the root buffer ``clkbuf_0_aclk``, whose net ``clknet_0_aclk`` runs 105 um east on M6 at
y = 1.232 um, inside the first row, to ``clkbuf_1_0__f_aclk``. The tree builder's rule for that net leaves the M6
tracks beside it empty. The ECO rounds time hold on the router's own extraction of the routed design, and sign-off
extracts with OpenROAD's OpenRCX from the same rules file. On the release 1.3 layout (``r13-8``) the flow read the aclk
registers about 3.5 ps earlier at FF than sign-off, which ``HOLD_CROSSING_EXTRA`` (4 ps) covers in the ECO rounds
(Longspur-DFU Specification, section Timing budget). This run traces that difference.

What was run
------------

All figures are at FF in mode func with ``CLK_PERIOD_PS=925.926``, on the layout ``r13-8`` and the sign-off run
``measure-1.3-1080`` made on it at 1.08 GHz, unless a row names the first 1.08 GHz layout ``r20-1`` and its sign-off run
``q-r20-1-1080``.

* Sign-off's FF timing session was run again from its own script in a scratch folder. It gave the same sink rows and
  worst slacks as the run (hold +9.437 ps, setup +230.446 ps).
* Sign-off's extraction was run again from its own settings and gave its SPEF again, byte for byte after the header.
* The flow's session was set up as in the ECO rounds (``corners.tcl``, ``layers.tcl``, the final database, the flow's
  SPEF ``5_4_eco.spef``, the constraints read after the parasitics, propagated clocks), once with both corners as
  ``eco.tcl`` has them and once with the fast corner alone. Both read the same path delays.
* The router's timer then read sign-off's SPEF in place of its own, and the router's extraction ran with other options
  and on parts of the layout.

Where the two part
------------------

Capture clock of the hold path from ``u_axi_regs.inject_index[0]`` to ``u_axi_regs.arm_toggle`` (late, ps). Sign-off's
report gives 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pin
     - Flow
     - Sign-off
     - Difference
   * - ``aclk`` (port)
     - 0.70
     - 0.8
     - +0.1
   * - ``aclk_delay_02991/Y`` (last delay buffer)
     - 62.26
     - 62.1
     - -0.2
   * - ``clkbuf_0_aclk/Y``
     - 75.07
     - 75.2
     - +0.1
   * - ``clkbuf_1_0__f_aclk/A``
     - 87.03
     - 90.4
     - +3.4
   * - ``clkbuf_1_0__f_aclk/Y``
     - 100.11
     - 104.0
     - +3.9
   * - ``clkbuf_2_0__f_aclk/Y``
     - 115.55
     - 119.5
     - +3.9
   * - ``clkbuf_leaf_2_aclk/Y``
     - 133.69
     - 137.4
     - +3.7
   * - ``u_axi_regs.arm_toggle/CLK``
     - 134.13
     - 137.9
     - +3.8

The port's driving cell, the delay chain and the root buffer agree within 0.2 ps. The two part on the wire of
``clknet_0_aclk`` (+3.0 to +3.3 ps) and on the slower edge that it gives the next buffer (+0.5 ps). Over all
registers the mean arrivals are:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mean arrival (ps)
     - Flow
     - Sign-off
     - Difference
     - Router's timer on sign-off's SPEF
   * - clk, late (6,246 registers)
     - 135.78
     - 136.49
     - +0.71
     - -0.01
   * - clk, early
     - 116.57
     - 116.68
     - +0.11
     - 0.00
   * - aclk, late (54 registers)
     - 135.08
     - 138.87
     - +3.79
     - +0.02
   * - aclk, early
     - 118.61
     - 122.08
     - +3.47
     - +0.02

The last column is sign-off's arrival less that of the router's timer on sign-off's SPEF; no register differs by more
than 0.13 ps, and that session reads hold +9.43 ps against sign-off's +9.437 ps. The constraints, the derates, the
driving cell, the loads and the way the SPEF is read therefore agree, and the whole difference lies in the
parasitics. The shift is the aclk tree's alone: the clk tree reads 0.1 ps (early) to 0.7 ps (late) later in sign-off.

Cause
-----

The two extractions of ``clknet_0_aclk`` (fF, ohm):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Extraction
     - Wire cap
     - Coupling
     - Resistance
     - Resistors
   * - Router (``5_4_eco.spef``)
     - 13.63
     - 2.92
     - 1,578
     - 34
   * - Sign-off
     - 15.99
     - 3.21
     - 1,585
     - 8
   * - Sign-off, the rules' diagonal tables set to 0
     - 12.61
     - 3.21
     - 1,585
     - 8
   * - Router, the rules' diagonal tables set to 0
     - 13.55
     - 2.92
     - 1,578
     - 34

The rules file has ``DIAGMODEL ON`` and diagonal tables (``Metal 4 DIAGUNDER 6`` and the like) for wires on other
layers that lie beside a wire rather than under it. OpenRCX applies them, and ``clknet_0_aclk`` gets 3.38 fF from
them, because M4 signal wires run beside and under its M6 run over most of its length (43 um on the track at
y = 1.164 um, 67 um at 1.212 um and 19 um at 1.260 um) and M5 between them is empty there. The router's extraction
takes 0.08 fF from the same tables. Both tools refuse ``DIAGMODEL OFF``, so the diagonal coupling values were set to 0 in
a copy of the rules file kept outside the project. With that copy, no net of the design reads more than 0.11 fF more in
OpenRCX than in the router, where 2.36 fF on ``clknet_0_aclk`` was the largest excess before.

The same follows from the layout cut down to a few nets (``clknet_0_aclk`` with the wires of the nets named, every
other signal wire removed, fF):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Nets kept besides ``clknet_0_aclk``
     - Sign-off
     - Router
   * - none
     - 11.20
     - 11.33
   * - ``_04837_`` (M6 beside it, no M4 near)
     - 11.77
     - 11.93
   * - ``net2276`` (M6 beside it, 26 um of M4 at y = 1.164 um)
     - 12.19
     - 11.59
   * - ``net2276`` without that M4 wire
     - 11.44
     - 11.59
   * - the 28 nets with M4 wire within 0.23 um of its M6 run
     - 16.63
     - 12.87

Timed with the router's timer, the diagonal coupling accounts for +3.0 ps of the 3.8 ps at the aclk registers (late).
The other 0.8 ps comes from the rest of the net's model, which has 1 fF less capacitance in OpenRCX but another network:
OpenRCX gives the 105 um M6 run as one resistor of 1,248 ohm with half of its capacitance at each end, the router as
about 25 resistors of 50 ohm. That part was not split further. In the clk tree the diagonal coupling (+2.1 ps at the
registers, early) and OpenRCX's otherwise smaller capacitance (a median of 0.86 of the router's per net, -2.0 ps)
cancel.

None of these changed ``clknet_0_aclk`` by more than 0.1 fF in the router's extraction: the cut resistances and
``define_process_corner -ext_model_index 0`` as sign-off sets them (the router's database already holds the same cut
values from V1 to V8), ``-cc_model 10 -context_depth 5``, ``-exact``, each of the extraction versions, a widenings file, the DEF read
in place of the database, and the nets' non-default rules taken off. The SPEF is read for every corner on both sides,
and sign-off's FF, SS and TT files are the same file.

The clock trunk
---------------

The rules file gives M6 and M7 one width (0.032 um), and OpenRCX takes its resistance per length for the trunk's
0.16 um wires too. It reads the net of the clk pin at 610 ohm and 4.32 fF against the router's 219 ohm and 7.07 fF, and
the two trunk nets at 630 and 654 ohm against 258 and 276 ohm. On ``r13-8`` this leaves the clk tree within 0.7 ps of
the flow. On ``r20-1`` the clk registers read 1.7 ps (early) to 2.4 ps (late) later in sign-off's extraction, and on
one path 1.2 ps of that arises along the trunk. The router's extraction is the one that follows the drawn width here.

Effect on the paths from clk to aclk
-------------------------------------

Hold slack of each endpoint from clk to aclk, the router's timer on its own SPEF less the same timer on sign-off's
(``r20-1``'s sign-off run kept no FF timing of its own):

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Layout
     - Ends
     - Flow less sign-off (ps)
     - Worst, flow
     - Worst, sign-off's extraction
   * - ``r13-8``
     - 25
     - 3.6 to 5.1, mean 4.4
     - +18.84
     - +14.58
   * - ``r20-1``
     - 25
     - 0.8 to 2.6, mean 1.6
     - +16.44
     - +15.09

The difference depends on how much M4 wire the router happens to lay beside the aclk root wire, so it moves between
layouts. On ``r13-8`` the 4 ps aim covers the mean but not the worst end (5.1 ps). No end from clk to aclk came near the
8 ps hold goal in sign-off's extraction.

Fix
---

No setting of the flow was found that closes the gap. None of the router's extraction options tried above moves
``clknet_0_aclk`` by more than 0.1 fF, and its help names none for diagonal coupling. The difference lies in the tools
and is recorded here, so ``HOLD_CROSSING_EXTRA`` keeps its 4 ps. On ``r13-8`` it would take 5.1 ps to cover the worst
end from clk to aclk.

One way to close it in the flow is to take the ECO rounds' parasitics from OpenRCX on the stage's DEF, with the cut
resistances of the platform's RC settings. The router's timer on sign-off's SPEF reads every register within 0.13 ps
of sign-off, so the aim from clk to aclk could then be 0. That was not made here. It would change the parasitics of
every net in the ECO rounds (34.94 pF of wire in sign-off's extraction against 38.62 pF in the router's), on which
the setup margin and the hold aim were set, and it needs a layout run and a sign-off run to judge.

Not checked
-----------

* Which of the two extractions is nearer the silicon. There is no field solver here.
* The slow corner was read only with the router's timer: on sign-off's SS SPEF the aclk registers read 3.6 to 3.9 ps
  later and the clk registers 4.4 to 4.7 ps earlier than on the flow's SPEF. Sign-off's own SS session was not run
  again.
* Mode shift, and layouts other than ``r13-8`` and ``r20-1``.
