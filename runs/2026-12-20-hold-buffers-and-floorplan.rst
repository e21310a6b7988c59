Hold buffers, scan order and the placement against the data flow
================================================================

Runs ``route-7``, ``hold-1``, ``hold-2``, ``hold-3``, ``macro-rows`` and ``slack-hold1`` of the table. Each layout run
started from the same placement (stage ``3_3_detail_place`` of commit ``e62cecb``, whose design equals that of
``8e4215b``) and ran the flow to GDS with ``make THREADS=4 gds timing-routed``, except ``macro-rows``, which started at
the floorplan. The hold cells were counted and classified from each run's ``5_3_eco.def`` by following every cell that
hold repair added forward to the pins it feeds and back, through buffers and inverters, to the cell that drives it.
Their power comes from ``report_power -corner slow`` on the routed database with the SPEF of the ECO stage and the
default activity, so it compares runs and is not the sign-off figure.

Cause
-----

``route-7`` (the flow of ``9561111``, which made the signed-off layout) left 3,478 hold buffers, 2,644 BUFx2 and 834
BUFx4, in 278 um2:

==========================================  ======  ==========================================================
Cells feed                                  Cells   From
==========================================  ======  ==========================================================
SI of a scan flop (shift only)              1,806   the QN of the flop before it in the chain
SI and a functional load                      123   the QN of the flop before it in the chain
D of a port register                          473   ``wb_data``, ``iss_*`` and ``wb_tag`` inputs
D of a pipeline register                      368   another register, through no logic or one inverter
D through logic, macro write pins and rest    708
==========================================  ======  ==========================================================

Three causes stood out in the paths.

* The chains were stitched after global placement by location alone, before the clock tree existed. A QN to SI hop has
  no logic: at FF the flop gives 28 ps from clock to QN, and SI needs 7 ps of hold plus the 10 ps hold uncertainty. A
  hop between two leaves of the tree sees their skew and the 5% derate on their separate branches, together more than
  the 11 ps left, so nearly every hop that changed leaf needed a buffer. 2,810 of the 6,337 hops changed leaf net.
* Hold repair drew only BUFx2 and BUFx4, because the platform's bar on ``*xp*`` cells also bars the kit's delay cells
  HB1xp67 to HB4xp67. A path short by 15 ps took two or three buffers.
* Each of the three repair rounds (after the tree, at global route and in the ECO) padded every end that met hold by a
  narrow margin against coupling and variation, a default of the router that pads such ends even when none misses.
  With ``-verbose`` the round at global route reported 619 such ends and added 542 cells while its worst end stayed
  above the margin; the ECO round added 570 cells for 14 ends below the margin. Sign-off has no coupling analysis, and the
  constraints already derate every cell and net by 5%.

The port registers' hold comes from the input budget: ``-min 0`` from the mean clock arrival, while a port register's
clock arrives up to 8 ps after that mean at FF. That budget belongs to the top level and was kept.

Fix
---

Commit ``db7bde1``:

* After the tree, each chain is ordered again so that it visits the registers of one leaf clock net in a row, entering
  each leaf at the register nearest the one before (``flow/scan_reorder.tcl``). The chains keep their registers, ports,
  lengths and lockup latches. The hops that change leaf fell from 2,810 to 549. The scan shift check passes on the
  final layout with the new order (``make scan-shift-final``: 12 chains of 528 and 529, every chain returns its pattern
  after exactly its length).
* Hold repair may take HB1xp67 to HB4xp67, and only hold repair (``HOLD_DELAY_CELLS``).
* Hold repair aims 10 ps past the constraints through a hold uncertainty of 20 ps during the repair, with the router's
  own margin just under 0, which ends the padding of narrowly met ends. The 10 ps margin stays, as before.

Result
------

=========================  ==========  ==========  ==========  ==========
Figure                     route-7     hold-1      hold-2      hold-3
=========================  ==========  ==========  ==========  ==========
Scan order by leaf net     no          yes         yes         yes
Delay cells for hold       no          no          yes         yes
Narrow-end padding         yes         yes         yes         no
Hold cells                 3,478       2,283       2,160       1,741
Hold cell area (um2)       278         n/m         135         118
Hold cell power (uW)       709         n/m         n/m         253
Setup, flow, SS (ps)       +33.3       +39.8       +41.2       +39.4
Hold, flow, FF (ps)        +10.3       +11.4       +12.1       +12.3
Router violations          0           0           0           0
=========================  ==========  ==========  ==========  ==========

(n/m: not measured.) The flow figures come from the routed timing report after the ECO stage. Setup did not lose
margin. Of the 1,741 hold cells of ``hold-3``, 960 are HB1xp67, 486 HB2xp67, 207 HB3xp67, 38 HB4xp67 and 50 buffers.
Sign-off's timing on the layout of ``hold-3`` (``slack-hold1``, ``signoff run --only slack,electrical``) improved on both
ends against the signed-off layout of ``signoff-full6``::

   PASS  electrical   13 of 13 items passed, 183 s
   PASS  slack        36 of 36 items passed, 184 s
   figures: period_ns=1.0417 setup_slack_ns=0.050125 hold_slack_ns=0.009864

Setup went from +40.7 to +50.1 ps and hold from +5.9 to +9.9 ps.

Where the units landed
----------------------

``make pictures`` draws the placement by unit (``doc/images/dfu_units.png``), the clock tree
(``doc/images/dfu_clock_tree.png``) and the congestion at global route (``doc/images/dfu_congestion.png``), and
``make unit-report`` gives the figures below, from the layout of ``hold-3``.

=============================  ======  ==============  ====================================
Unit                           Cells   Centroid (um)   Box of 90% of the cells (um)
=============================  ======  ==============  ====================================
Register file (with macros)    3,653   23.7, 24.7      3.8, 3.1 to 50.9, 79.5
Unpack                         1,283   51.8, 39.1      46.7, 20.7 to 65.0, 54.9
Align                          4,496   74.7, 30.0      62.5, 9.3 to 88.5, 49.0
BCD add                        3,777   97.8, 30.6      80.1, 11.2 to 110.2, 52.8
Multiply multiples             1,843   70.4, 61.5      54.7, 48.8 to 90.5, 74.4
Multiply tree                  10,905  82.9, 79.2      39.2, 62.5 to 120.4, 93.6
Multiply final add             1,291   101.6, 72.0     41.1, 52.2 to 128.4, 94.1
Round                          3,687   125.6, 38.2     112.5, 18.5 to 134.6, 58.6
Pack                           748     141.2, 44.6     138.2, 20.7 to 143.1, 68.2
Residue generators             6,579   four sites      see below
Checker                        834     99.2, 9.2       59.2, 4.2 to 137.5, 16.9
AXI registers                  490     132.4, 5.4      126.9, 1.2 to 137.5, 12.2
=============================  ======  ==============  ====================================

The units follow the data flow from west to east: the port strip, the two macro columns at x 17 and 34 um, unpack,
align, BCD add, round and pack at the east edge. The multiply path runs north of the add path, through the multiples,
the carry-save tree across the north band from x 39 to 120 um, and the final add, and comes back south into round. The
residue generators sit beside the wide registers that feed them: the register file's writeback generator in the west
strip, the checker's operand generators beside unpack, the result generators beside pack and the dropped-digit
generators inside round. Every unit is one piece but two. The multiply final add lies in three pieces under the tree
columns whose digits it adds, and the issue tag chain sits at the checker, where its tags are read.

The longest wires between units are the register file's read nets to unpack (259 nets, 7.8 mm routed, 50 of them over
48 um), the multiply tree to the final add (4 nets over 48 um, up to 91 um) and the final add to round (128 nets, 2.0 mm,
at most 51 um). No read net of a macro takes a detour: routed length equals the half-perimeter on each of them. The
longest signal net, 157 um, carries the issue tag to the checker's 21 loads along the south edge. The global route
left 2 gcells over capacity on M6 beside the east macro column, which detailed routing cleared.

The macros' read pins sit at their south ends, so the south row reads from farther away: port A's even macro has a
median read net of 53 um against 22 um for its odd macro, and the even macros carry 384 of the 521 read loads. Run
``macro-rows`` put the macro with more read loads in the upper row of each column:

==========================  ==========  ==========
Figure                      hold-3      macro-rows
==========================  ==========  ==========
Routed wire (um)            229,498     227,913
Setup, flow, SS (ps)        +39.4       +41.6
Hold, flow, FF (ps)         +12.3       +11.9
Hold cells                  1,741       2,010
Global-route overflow       3           5
==========================  ==========  ==========

It saved 0.7% of the wire and 2 ps of setup, but added 269 hold cells and overflow, and the worst setup paths are in
the adder and rounder, not on the macro reads. The rows were kept as they were.

Not checked
-----------

The hold cell power uses the default activity, not the bench's. ``hold-1`` and ``hold-2`` were not measured for area
or power. The unit of a logic cell follows the registers in whose fan-in it lies, so a cell shared by two units is
counted once, for the one with more registers.
