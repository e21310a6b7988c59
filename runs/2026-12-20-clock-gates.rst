Clock gates at their registers
==============================

Run ``gates-1`` on commit ``17d8d0f``, built from synthesis to the final layout with ``make THREADS=4
timing-placed clock-check global-route clock-wire check-floorplan scan-shift scan-capture final clock-check-routed
clock-wire-final``, then ``make timing-routed``, ``make scan-shift-final PLACED_DEF=build/dfu/final.def
CHECKS_DIR=build/checks-final`` and ``make doc/images/dfu_congestion.png doc/images/dfu_clock_tree.png``. The trial
layouts below were built the same way as far as global route, each in a build folder of its own.

Cause
-----

Of the 173 clock gates, 128 gate 7 residue registers each of the register file and sit beside them, under the
macros in the southwest. The other 45 gate the pipeline stages, with 16 to 548 registers each. The enable of each
pipeline gate is the inverted valid bit of its stage, and the 12 valid bits form a one-bit chain from the issue port
to the check port along the south edge. The gate, its enable inverter and the valid bit are held together by nets
of 2 to 5 pins, while the gated clock net has up to 548 pins. Every net had weight 1, and the placer's wire model
shares a large net's pull among its extreme pins, so the gate stayed by the valid chain at the south edge of its
register cloud (for example ``u_unpack.u_s2_gate.u_icg`` at y = 4 um under registers centred at y = 40 um). The
clock net itself has 466 pins and does not pull a gate towards the pin.

The gate's place is a small part of the clock wire. On the release 1.1 tree, the nets between the gates and the
buffers under them hold 1,548 um of the 10,035 um below the gates (spanning-tree estimate), and the leaf nets at
the registers hold the rest. The leaf nets are long because the registers of one gate are spread.

Fix
---

``flow/global_place.tcl`` gives every gated clock net weight 4 before the first global placement, so that the
registers under one gate stay together, and ``flow/clock_gates.tcl`` then moves each gate to the centroid of its
registers and places the rest again incrementally with the gates held, so that the enable logic follows. A gate
whose registers span more than ``CLOCK_GATE_SPAN`` is copied, one copy for each group of at least
``CLOCK_GATE_MIN_SINKS`` registers found by halving at the median, as ``ORIGINAL_clone_N`` on a net
``GCLKNET_clone_N``, with the clock, enable and test enable nets of its original. Copies cost buffers and ungated wire
here, so ``CLOCK_GATE_SPAN`` is 240 um (the core's width plus height), which makes none. The gates and copies of a
run are listed in ``build/dfu/clock_gates.txt``. The stock builder balanced the tree below the moved gates without
change to ``flow/clock_tree.tcl``.

Result
------

Release 1.1 is its layout as built by the patched copy of release 1.1, which the folded tree rebuilds byte for byte (its DEF files and logs). Its insertion and skew
at the tree come from the same scripts rebuilt in a build folder of this run before the change, whose tree matched
the release log (211 buffers, 11,130 um, 13.9 ps). Clock wire is the sum over the clock nets of ``clk`` and ``aclk``
(``make clock-wire``), as a spanning tree over the pins at the tree and as drawn wire on the final layout. Repeaters
are the buffers and inverters of both trees, the ``aclk`` delay cells included. Slack is at SS for setup and at FF
for hold, in func.

==============================================  ==============  ===========  ==========================
Figure                                          Release 1.1     ``gates-1``  Limit
==============================================  ==============  ===========  ==========================
clock gates and copies                          173 and 0       173 and 0
clock repeaters                                 222             215
clock wire at the tree, estimate                12,127 um       9,350 um
clock wire below the gates, estimate            10,066 um       6,860 um
clock wire by the builder (``clk``)             11,130 um       8,479 um
clock wire, final, drawn                        11,826 um       9,171 um
insertion at the tree, SS                       233.6 ps        234.2 ps     350 ps
skew at the tree, SS                            16.9 ps         18.6 ps      80 ps
port registers from the mean, tree, SS          9.2 ps          8.6 ps       52 ps
insertion, final, SS                            228.2 ps        228.9 ps     350 ps
skew, final, SS                                 17.7 ps         19.3 ps      80 ps
port registers from the mean, final, SS         9.7 ps          8.7 ps       52 ps
setup, placed (ideal clocks)                    73.6 ps         33.5 ps
setup and hold after the tree and its repair    43.8, 10.3 ps   62.6, 11.1
setup and hold at global route                  44.0, 12.2 ps   57.0, 10.3
setup and hold, final, extracted                46.6, 12.3 ps   60.3, 10.9
global route overflow, first routes             3,378 tracks    5,889
global route overflow, after rip-up             3 tracks        7 tracks
global route wire                               315,235 um      322,691 um
detailed route violations                       0               0
==============================================  ==============  ===========  ==========================

Weighted nets cost 40 ps of setup at placement, which the repair after the tree more than regained. The builder
kept skew and insertion at the release's level.

Trials
------

Each trial was run to global route from synthesis. Copies used ``CLOCK_GATE_SPAN`` 40 and
``CLOCK_GATE_MIN_SINKS`` 24. Buffers and wire are the builder's own figures for both clocks (its CTS-0018 and
CTS-0901 lines), and overflow is that after rip-up, before the repair round.

=====================  ======  =======  =========  ========  ===========  ============  ========
Trial                  Copies  Buffers  Wire (um)  Skew, SS  Setup, tree  Setup, route  Overflow
=====================  ======  =======  =========  ========  ===========  ============  ========
release 1.1            0       215      11,319     16.9 ps   43.8 ps      44.0 ps       3
weight 1, moved        0       208      11,532     20.3 ps   50.6 ps      40.4 ps       1
weight 1, copies       54      314      11,888     30.7 ps   65.8 ps      55.7 ps       4
weight 2, moved        0       215      9,285      18.7 ps   37.1 ps      23.9 ps       6
weight 4, copies       43      289      9,131      14.9 ps   45.8 ps      45.6 ps       2
weight 4, moved        0       208      8,664      18.6 ps   62.6 ps      57.0 ps       7
=====================  ======  =======  =========  ========  ===========  ============  ========

Moving the gates alone changed the clock wire by under 2%. Copies added 80 to 100 buffers and, by the spanning-tree
estimate, about 600 um of wire above the gates, which switches at every edge, for under 200 um less below them. Each trial is one placement
draw, so a few ps of setup between trials are not significant.

Pictures
--------

``doc/images/dfu_clock_tree.png`` and ``doc/images/dfu_congestion.png`` now show run ``gates-1``. The pipeline gates
sit among their registers, and the branches below them no longer run from the south edge. The congestion map still
has its hot spot in the southwest, under the register file macros, where the 896 residue registers and their
read logic lie. Their 128 gates each drive 7 registers, so their clock is leaf wire, and gate placement does not
change it. The 7 overflowing gcells of the global route lie over the macros.

Open and unchecked
------------------

* The equivalence of the final netlist with copies of a gate was not run, because no layout with copies was taken
  to the final stage. The kept configuration makes no copies.
* The enable duties of the gates were not at hand. With them, a gate of low duty can be left unweighted, or a
  pipeline gate copied, where the ungated wire it adds costs less than the gated wire it saves.
* Global route overflow rose from 3 to 7 tracks. Detailed routing cleared it.
* ``make layout`` and sign-off were not run. The hand-off views, the reset check and the SLVT share were not rebuilt
  on this layout.
