Release 2.0: the layout at 1.08 GHz against release 1.3
=========================================================

Release 2.0 lays out release 1.3's synthesis netlist (37,977 cells, 6,280.08 um2 of cells and macros as the floorplan
counts them, 46.46% of the frozen core) at the 1.08 GHz grade's core period of 925.926 ps and signs the one layout off
at both grades (Longspur-DFU Specification, section Speed grades). The three closure runs below differ only in what
happens to the SLVT cells that the repairs leave behind. Run ``r20-3`` is the candidate release layout: in sign-off's
timing and power checks it has +34.24 ps of setup at 1.08 GHz and +149.98 ps at 960 MHz, +9.98 ps of hold at FF, and
draws 24.093 mW and 21.479 mW against the budgets of 24.4 mW and 21.8 mW.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What was run
   * - ``r20-1``
     - the flow of commit ``d407b28`` at 925.926 ps, synthesis at the 960 MHz target
   * - ``r20-2``
     - the flow of commit ``25455f1``: the repair's own power recovery (``repair_timing -recover_power 100
       -match_cell_footprint``, 40 ps margin) after the repairs at global route and in both ECO rounds; stopped, not
       finished
   * - ``probe-r20-2``
     - the same power recovery, with ``-verbose``, on ``r20-1``'s global-route database after one more global route,
       at margins of 40 ps and 10 ps; no database written
   * - ``r20-3``
     - the flow of commit ``d0a5e85``: threshold voltage recovery by script (``flow/vt_recover.tcl``) after the
       repairs at global route and in both ECO rounds
   * - ``q-r20-1-1080``, ``q-r20-3-1080``
     - sign-off's timing and power checks of ``signoff/dfu_1080.toml`` (``--only timing,power``)
   * - ``q-r20-1-960``, ``q-r20-3-960``
     - sign-off's slack and power checks of ``signoff/dfu.toml`` (``--only slack,power``)
   * - ``pw-r13d-*``, ``pw-r20-1-*``, ``pw-r20-3-*``
     - ``make power-breakdown GRADE=1080`` and ``GRADE=960`` (``THREADS=4``), each in a build folder of its own, with
       ``POWER_LAYOUT_DIR`` on release 1.3's layout (``r13-8``), ``r20-1`` and ``r20-3``
   * - ``measure-1.3-1080``, ``release-1.3``
     - release 1.3's layout timed by sign-off at 1.08 GHz ("Speed grade 1.08 GHz: timing and power before any
       change"), and its release sign-off at 960 MHz

Release 1.3's 960 MHz figures are those of ``release-1.3`` and of the record "Release 1.3: clock gates split by format
and class". Flow figures come from each layout's own reports (``make timing-routed``, ``clock-check-routed``,
``hold-cells``) and logs, and the SLVT counts from ``scripts/slvt_share.py`` on each stage's DEF.

Closure runs
------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``r20-1``
     - ``r20-2``
     - ``r20-3``
   * - Change
     - first flow run at 925.926 ps
     - repair's power recovery
     - recovery by script
   * - SLVT cells made LVT at global route, ECO 1, ECO 2
     - none
     - none at 40 ps; 34 fewer SLVT cells in a probe at 10 ps without the footprint match
     - 3,938, 205, 3
   * - SLVT cells, final layout
     - 6,284 (15.14%)
     - not finished
     - 2,160 (5.20%)
   * - Flow setup at SS, hold at FF
     - +29.8 ps, +10.8 ps
     - 4.7 ps less setup in the probe
     - +29.4 ps, +10.7 ps
   * - Sign-off setup at SS, 1.08 GHz and 960 MHz
     - +34.89 ps, +150.63 ps
     - not run
     - +34.24 ps, +149.98 ps
   * - Sign-off hold at FF
     - +9.96 ps
     - not run
     - +9.98 ps
   * - Sign-off power, 1.08 GHz and 960 MHz
     - 24.222 mW, 21.597 mW
     - not run
     - 24.093 mW, 21.479 mW
   * - Power breakdown, 1.08 GHz and 960 MHz
     - 24.3697 mW, 21.7290 mW
     - not run
     - 24.2423 mW, 21.6123 mW
   * - Leakage in the breakdown
     - 0.6278 mW
     - not run
     - 0.5965 mW
   * - Setup endpoints at SS under 50 ps and 60 ps, 1.08 GHz
     - 6, 33
     - not run
     - 23, 183
   * - Hold cells, cell area
     - 799, 6,167.28 um2
     - not run
     - 800, 6,167.30 um2

``r20-2`` was stopped after its global-route stage, whose log shows the recovery's table with no cell changed.

Why ``r20-1`` ended with 15% SLVT
---------------------------------

Synthesis leaves 2,384 SLVT cells (6.28%) in both layouts, because the netlist is the same. From there the two periods
part at every stage that repairs timing:

==========================  =================  ==================
Stage (SLVT cells)          Release 1.3        ``r20-1``
==========================  =================  ==================
synthesis                   2,384              2,384
global placement            1,460              4,213
detailed placement          380                4,736
clock tree                  730                5,069
clock repair                1,127              6,279
final layout                1,126              6,284
==========================  =================  ==================

Timing-driven global placement and the repair in detailed placement already work to the shorter period. The repairs
after the clock tree then aim at 40 ps of setup in the flow's own timing, which the flow never reaches at 925.926 ps:
its worst endpoint is the residue sum ``u_bcd_add.s5_drop_r9`` from ``u_align.s4_dropped`` at every stage, between 22
and 30 ps. Every repair from clock repair on therefore ends short and works on all endpoints under the margin, where a
change of threshold voltage costs no area. In ``r20-1``'s logs the clock repair starts with 204 endpoints under the
margin, and it and the repairs at global route and in both ECO rounds each end with the router's warning that not all of
them were repaired. The flow's own summary after the two stages::

   4_2_clock_repair  slow setup 22.6 ps, hold 28.7 ps
   5_1_global_route  slow setup 23.9 ps, hold 33.5 ps

Release 1.3's clock repair started with 34 endpoints under the margin, and none of its repairs ended with that warning.
After clock repair no step took a cell back to LVT where later sizing or buffering gave its path slack, and the count
stayed between 6,279 and 6,284 through global route and both ECO rounds. The leakage of the combinational logic went
from 0.0365 mW to 0.0766 mW (``pw-r13d-1080``, ``pw-r20-1-1080``), and ``r20-1`` drew 24.222 mW in sign-off at 1.08 GHz,
0.18 mW under the grade's budget of 24.4 mW, and 21.597 mW at 960 MHz, 0.20 mW under 21.8 mW.

The repair's power recovery did nothing
---------------------------------------

In ``r20-2`` the repair's own recovery, at the 40 ps margin, changed no cell at global route nor in either ECO round.
``probe-r20-2`` gave the same result. Its verbose table shows the recovery working as the setup repair does, from the
worst endpoint ``u_bcd_add.s5_drop_r9[1]`` with 23.56 ps and 7 endpoints under the margin, and taking back each of its
sizing, buffering and finishing steps. The probe's own counts before and after::

   before: SLVT 6284, slow setup 23.6 ps, fast hold 6.7 ps
   after margin 40: SLVT 6284, slow setup 23.6 ps, fast hold 6.7 ps

At the 10 ps margin this probe, with ``-match_cell_footprint`` as in the flow, started with no endpoint under the
margin and again changed no cell. An earlier probe on the same database without ``-match_cell_footprint`` (``repair_timing
-recover_power 100 -setup_margin 10``) took the SLVT cells from 6,284 to 6,250 and the setup slack at SS from 23.86 ps
to 19.12 ps, and at 40 ps changed nothing; without the footprint match it may also have resized cells, which the ECO
rounds would have to route again. The router's log gives no reason for the recovery's inaction with the footprint
match. Even those 34 cells at 10 ps, a margin the flow cannot spare, are 0.5% of the 6,284 SLVT cells, so the flow
recovers threshold voltage by a script of its own instead.

What the script did
-------------------

``flow/vt_recover.tcl`` makes each SLVT cell off the clock network LVT when its output keeps more than the 40 ps margin
and a 5 ps guard, the largest slack first, and takes the swap back when the slack at that output falls under 45 ps. An
SLVT cell and its LVT twin share footprint and pins, so the ECO rounds keep their wires. From ``r20-3``'s logs::

   5_1_global_route  threshold voltage recovery: 5627 SLVT cells with more than 45.0 ps at their outputs, 3938 made LVT, 1689 kept SLVT, 333 on clocks left
   5_3_eco           threshold voltage recovery: 1273 SLVT cells with more than 45.0 ps at their outputs, 205 made LVT, 1068 kept SLVT, 333 on clocks left
   5_4_eco           threshold voltage recovery: 961 SLVT cells with more than 45.0 ps at their outputs, 3 made LVT, 958 kept SLVT, 333 on clocks left

The layout is ``r20-1``'s up to the recovery at global route (the same placement, tree and global routes, 315,423 um),
so the differences below are the script's. It took the combinational logic's leakage from 0.0766 mW to 0.0454 mW and its
dynamic power from 4.6008 mW to 4.5092 mW at 1.08 GHz, 0.127 mW in all (``pw-r20-1-1080``, ``pw-r20-3-1080``).
Sign-off's power figure fell by 0.129 mW at 1.08 GHz (24.222 to 24.093 mW) and by 0.118 mW at 960 MHz (21.597 to 21.479
mW). Setup at SS moved by 0.64 ps in sign-off at both grades, and hold at FF by 0.02 ps. The slack that the swapped
cells had beyond 45 ps went into power: 183 setup endpoints at SS now stand under 60 ps against 33, none under 34 ps. Of
the 2,160 SLVT cells left, 333 are clock buffers and gates, which the script leaves alone.

Release 1.3 against release 2.0
-------------------------------

Timing in mode func from sign-off's tables (``timing/func/CORNER/sta.tsv``, worst rows). Every run timed SS, TT and FF.
Hold does not depend on the period and reads the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Worst slack (ps)
     - Release 1.3, 1.08 GHz (``measure-1.3-1080``)
     - ``r20-3``, 1.08 GHz (``q-r20-3-1080``)
     - Release 1.3, 960 MHz (``release-1.3``)
     - ``r20-3``, 960 MHz (``q-r20-3-960``)
   * - Setup at SS
     - -42.25
     - +34.24
     - +73.49
     - +149.98
   * - Setup at TT
     - +199.98
     - +195.91
     - +315.72
     - +311.65
   * - Setup at FF
     - +230.45
     - +226.97
     - +346.19
     - +342.71
   * - Hold at SS
     - +30.56
     - +28.74
     - +30.56
     - +28.74
   * - Hold at TT
     - +17.25
     - +16.62
     - +17.25
     - +16.62
   * - Hold at FF
     - +9.44
     - +9.98
     - +9.44
     - +9.98
   * - Goals (setup at SS, hold at FF)
     - 20 ps, 8 ps
     - 20 ps, 8 ps
     - 40 ps, 8 ps
     - 40 ps, 8 ps

Power at the typical corner with the workload at each grade's clock, from ``make power-breakdown`` (internal, switching
and the macros' added power together as dynamic power, leakage apart), each register file macro at 2.25 mW at 1.08 GHz
and 2 mW at 960 MHz:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group, dynamic (mW)
     - Release 1.3, 1.08 GHz (``pw-r13d-1080``)
     - ``r20-3``, 1.08 GHz (``pw-r20-3-1080``)
     - Release 1.3, 960 MHz (``pw-r13d-960``)
     - ``r20-3``, 960 MHz (``pw-r20-3-960``)
   * - Clock gates
     - 0.2784
     - 0.2664
     - 0.2474
     - 0.2368
   * - Clock root path
     - 0.0446
     - 0.0514
     - 0.0397
     - 0.0457
   * - Clock tree buffers and inverters
     - 1.2625
     - 1.2172
     - 1.1221
     - 1.0818
   * - Clock wire
     - 1.9369
     - 1.9275
     - 1.7214
     - 1.7131
   * - Register clock pins
     - 4.2708
     - 4.3533
     - 3.7954
     - 3.8688
   * - Registers apart from their clock
     - 1.9867
     - 1.9755
     - 1.7655
     - 1.7556
   * - Combinational logic
     - 4.5254
     - 4.5092
     - 4.0216
     - 4.0073
   * - Hold cells
     - 0.1961
     - 0.2582
     - 0.1744
     - 0.2295
   * - Macros
     - 9.0882
     - 9.0870
     - 8.0783
     - 8.0773
   * - Leakage, all groups
     - 0.5884
     - 0.5965
     - 0.5884
     - 0.5965
   * - Total
     - 24.1781
     - 24.2423
     - 21.5543
     - 21.6123
   * - Sign-off's power figure
     - not run
     - 24.093
     - 21.426
     - 21.479
   * - Goal
     - 24.4
     - 24.4
     - 21.8
     - 21.8

Of the leakage, the combinational logic draws 0.0365 mW in release 1.3 and 0.0454 mW in ``r20-3``, and the macros 0.5156
mW in both. ``r20-3`` draws 0.064 mW more than release 1.3 at 1.08 GHz and 0.058 mW more at 960 MHz in the breakdown,
and 0.053 mW more at 960 MHz in sign-off. The register clock pins draw 0.083 mW more at 1.08 GHz, because the repairs at
the shorter period left 318 scan flip-flops at SDFHx4 (1.51 uW each in ``pw-r20-3-1080``, against 0.63 uW for SDFHx1)
where release 1.3 has 164, and the hold cells 0.062 mW more (800 against 775), while the clock tree buffers draw 0.046
mW less.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout figure
     - Release 1.3 (``r13-8``)
     - ``r20-3``
   * - SLVT cells, final layout
     - 1,126 of 41,225 (2.73%)
     - 2,160 of 41,504 (5.20%)
   * - Synthesized area, starting utilization (``floorplan.txt``)
     - 6,280.08 um2, 46.46%
     - 6,280.08 um2, 46.46%
   * - Cell area after routing, placement utilization
     - 6,154.25 um2, 52.9%
     - 6,167.30 um2, 53.0%
   * - Hold cells: scan hop, scan enable, input port, macro input, register copy, register logic
     - 196, 2, 366, 122, 0, 89 (775)
     - 174, 1, 382, 149, 2, 92 (800)
   * - ``clk`` insertion delay, SS and FF
     - 227.7 ps, 145.8 ps
     - 224.7 ps, 146.9 ps
   * - ``clk`` skew, SS and FF
     - 23.7 ps, 19.6 ps
     - 17.9 ps, 14.0 ps
   * - ``aclk`` insertion delay and skew, SS and FF
     - 216.0 and 1.5 ps, 136.0 and 1.2 ps
     - 217.2 and 1.6 ps, 136.6 and 1.7 ps
   * - Port registers from the mean arrival, farthest, SS and FF
     - 12.9 ps, 9.4 ps
     - 9.4 ps, 7.4 ps
   * - Overflow at global route: first routes, after the extra passes, after repair
     - 5,392 tracks, 1 track on 1 edge, 1 track on 1 edge
     - 3,553 tracks, none, none
   * - Tightest global-route area (x 22.8 to 25.1 um, y 37.6 to 39.9 um)
     - 94% of what detailed routing can fill
     - 95%
   * - Wire length, global route and final
     - 316,892 um, 232,287 um
     - 315,423 um, 233,460 um
   * - Routing violations, final
     - 0
     - 0

Cell area and utilization are the detailed placement's in the last ECO round, and the wire length the router's at global
route and after the last detailed route. The router wrote no congestion report file for ``r20-1`` or ``r20-3``, and
their logs show no overflow after the extra passes, where release 1.3's report names one M6 edge at x 24.5 um, y 59.3 um
with 7 tracks used of 6. ``make pictures`` draws the congestion map of ``r20-3`` with its worst gcell at 1.00 of
capacity and no overflow, against 1.03 (10 of 9 tracks on M6 beside the west macro column) in release 1.3. The pictures
``doc/images/dfu_units.png``, ``dfu_clock_tree.png`` and ``dfu_congestion.png`` now show ``r20-3``.

Worst paths of ``r20-3``
------------------------

``make path-classes`` on ``q-r20-3-1080`` gives a worst setup slack of +34.24 ps at SS, no failing endpoint and none
under the 30 ps aim. With ``PATH_CLASSES_MARGIN=60`` there are 183 endpoints under 60 ps: 36 residue sums (worst +34.24
ps), 124 unit to unit (+45.74 ps) and 23 stage to stage (+50.94 ps), none a port or macro path. By unit, ``u_round`` has
43 of them, ``u_bcd_add`` 38, ``u_align`` 31, ``u_mul_tree`` 24 and ``u_checker`` 20.

``make worst-paths`` on the same run, ten worst setup endpoints at SS (ps; cells and their delay leave out the launching
register):

==  ========  ======  ======================================  ================================  =====  =======  ========  =======  ====  ===  ======
#   Sign-off  Router  Start                                   End                               Cells  Clock-Q  Cells ps  Wire ps  SLVT  LVT  Fanout
==  ========  ======  ======================================  ================================  =====  =======  ========  =======  ====  ===  ======
1   34.24     33.83   ``u_align.s4_dropped[17]``              ``u_bcd_add.s5_drop_r9[0]``       32     60.8     756.5     2.5      32    0    8
2   38.84     34.05   ``u_align.s4_dropped[17]``              ``u_bcd_add.s5_drop_r9[1]``       30     60.8     748.7     2.6      30    0    4
3   44.29     44.17   ``u_round.s9_window[56]``               ``u_round.s10_chk_drop_r9[3]``    28     75.3     741.1     2.7      23    5    4
4   45.71     45.59   ``u_round.s9_window[56]``               ``u_round.s10_chk_drop_r9[1]``    28     75.3     732.6     2.7      22    6    4
5   45.74     45.55   ``reset``                               ``u_axi_regs.error_count[13]``    24     64.5     704.9     29.1     3     21   24
6   46.52     45.84   ``u_round.s9_window[120]``              ``u_round.s10_chk_drop_r9[0]``    25     83.1     723.3     3.4      19    6    6
7   46.81     46.49   ``u_regfile.decode_odd_trailing[17]``   ``u_regfile.store_even_r9[3]``    23     85.6     726.2     3.9      18    5    8
8   47.06     46.57   ``u_align.s4_right[8]``                 ``u_bcd_add.s5_sum_low[140]``     27     59.3     736.2     4.1      25    2    7
9   48.54     48.07   ``u_align.s4_right[8]``                 ``u_bcd_add.s5_sum_low[143]``     27     59.3     734.8     4.2      25    2    7
10  48.55     48.25   ``u_regfile.decode_odd_trailing[17]``   ``u_regfile.store_even_r9[1]``    24     85.6     718.7     3.7      19    5    8
==  ========  ======  ======================================  ================================  =====  =======  ========  =======  ====  ===  ======

The two worst paths are ``r20-1``'s, the residue sum through 17 full adders in series, all SLVT. The script left every
cell of them SLVT, because their outputs keep under 45 ps. Rows 3 and 4 are paths that the router starts elsewhere than
sign-off's table. Row 5, from the ``reset`` register to the AXI error counter, is the one path in the table with much
wire (29.1 ps, fanout 24). It had +135.90 ps in ``q-r20-1-1080``, and the script gave 90 ps of it to power, down to its
floor of 45 ps in the flow's timing. Rows 11 to 20 (+48.84 to +49.66 ps in sign-off) are more residue sums and
unit-to-unit paths, among them ``u_bcd_add.s8_pref_exp[0]`` to ``u_round.s9_drop_mask`` and the error counter's bit 12.

Not measured
------------

Only sign-off's timing and power checks ran on ``r20-3`` at 1.08 GHz, and its slack and power checks at 960 MHz. The
rest of sign-off (the bench, equivalence, DRC, LVS, IR drop, antenna, goals and record checks among them) has not run on
it, so the goals in the tables above are compared by hand and not checked. Path classes and worst paths were sorted for
setup at SS at 1.08 GHz only, and the clock report covers SS and FF only. ``r20-2``'s layout was not finished, so it has
no sign-off, power or layout figures, and the difference between its probe at 10 ps and ``probe-r20-2`` is open. No
other seed or placement was tried for any run.
