Release 1.2: the folded tree, hold recovery and the power target
================================================================

Runs ``r12-fold-1``, ``r12-fold-2``, ``r12-int1`` to ``r12-intG``, ``r12-cand-1`` and ``r12-cand-2`` of the table, each built with
``make layout`` (``THREADS=4``) in a build folder of its own, on the commits named in the table or on the working tree
that became the next commit. Release 1.2 recovers power and area of release 1.1 without a change of function or
interface. The clock gate placement is recorded in "Clock gates at their registers" (run ``gates-1``) and the power
analysis in "Power breakdown of release 1.1" (run ``power-1.1``).

The folded tree is release 1.1
------------------------------

Release 1.1 stood as a patch that make applied to a copy of release 1.0. Commit ``dc6277b`` brings the patch into
``rtl/``, ``tb/``, ``model/``, ``tests/``, ``flow/``, the Makefile and ``design.json``, and removes the patch, the copy
and the second configuration. ``make layout`` on it (``r12-fold-1``) rebuilt release 1.1 byte for byte: the GDS, the
netlist and the SPEF have the size and SHA-256 of the release 1.1 manifest, and every committed text view (LEF, SDC,
Liberty, scan chains, flat slack) is equal to the rebuilt one. The bench ``tb/dfu_tb.sv`` is equal to the locked one.

Sign-off's frozen check read the committed pins file as a netlist and stopped on it (``start.v holds no cell in
dfu``), so ``flow/dfu_pins.def`` also holds the four macros of the frozen floorplan. ``r12-fold-2`` then passed lock
(3 of 3), design (14 of 14), frozen (4 of 4) and rebuilt (11 of 11), with no layout of release 1.0 in the run.

Hold cells
----------

``scripts/hold_cells.py`` counts the cells that hold repair put in (named ``hold``) and the port and repair buffers
that it made into delay cells, and classes each by the path it serves. Release 1.1 had 2,063 so counted, 1,911 by
name. Most of them had 15 to 30 ps of hold slack at FF in the flow's timing, 5 to 20 ps more than the repair aims
at, because hold repair inserts whole delay cells and each of the three repair rounds adds to the cells of the rounds
before. On the release 1.1 routed design, 1,263 cells could each have gone alone and left their ends at the 10 ps aim.

``flow/hold_recover.tcl`` is a scripted round that takes cells out of each chain of hold cells while the slack left
stays at the aim and a guard, tries one large cell in place of a chain, and tries every cell that stays one size
smaller. It runs at global route with a 3 ps guard and in the first of two ECO rounds on the extracted wires, where the
second round repairs the ends that the rerouting moved.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 12 16

   * - Run
     - Flow
     - Hold cells
     - Hold at FF
     - Setup at SS
   * - ``r12-fold-1``
     - release 1.1
     - 2,063
     - +12.3 ps
     - +46.6 ps
   * - ``r12-int1``
     - register file area, gates at their registers, recovery at global route
     - 1,373
     - +12.2 ps
     - +23.8 ps
   * - ``r12-int2``
     - as ``r12-int1``, scan stitched again by leaf net, repairs aim at 40 ps of setup
     - 1,330
     - +11.6 ps
     - +51.9 ps
   * - ``r12-int4``
     - as ``r12-int2`` with the tree's skew limit at 15 ps instead of 40 ps, figures at the detailed route
     - 1,590
     - +4.1 ps
     - +55.6 ps
   * - ``r12-int8``
     - recovery also in the ECO stage, 1 ps guard
     - 977
     - +6.5 ps
     - +50.9 ps
   * - ``r12-intA``
     - recovery also in the ECO stage, 3 ps guard
     - 1,202
     - +5.8 ps
     - +51.5 ps
   * - ``r12-intB``
     - recovery in the ECO stage alone, 3 ps guard
     - 1,268
     - +8.5 ps
     - +52.0 ps
   * - ``r12-intC``
     - recovery in the first of two ECO rounds, 1 ps guard
     - 1,015
     - +11.1 ps
     - +50.9 ps
   * - ``r12-intE``, ``r12-cand-1``
     - recovery in the first of two ECO rounds, no guard
     - 982
     - +10.7 ps
     - +51.6 ps
   * - ``r12-intG``, ``r12-cand-2``
     - as ``r12-intE``, with the gates of low enable duty left where placement puts them
     - 827
     - +9.7 ps
     - +70.9 ps

Slack is the flow's own (``make timing-routed``), which read 0.2 ps over sign-off's hold and 8 ps under its setup on
release 1.1; on ``r12-cand-1`` sign-off read +58.1 ps and +8.9 ps, and on ``r12-cand-2`` +77.3 ps and +10.3 ps. ``r12-int1`` lost setup to a path of the rounder (s9 to s10) without a repair aim. A recovery in the last
ECO round left hold at 5.8 to 8.7 ps, because rerouting the touched nets moves the delay of a loaded delay cell by
several ps: ``wb_data[63]`` to ``wb_data_q[63]`` was at the aim in the round and at 5.8 ps after it. The second round
repairs those ends (268 nets in ``r12-intE``). The skew limit of 15 ps (``r12-int4``) gave a tree with more leaf
nets and 771 scan hop cells. ``clock_tree_synthesis -useful_skew 20`` built the same tree as without it.

.. list-table:: Hold cells by class
   :header-rows: 1
   :widths: 28 18 18 36

   * - Class
     - Release 1.1 (``r12-fold-1``)
     - ``r12-cand-2``
     - Cause of what is left
   * - Scan hop between leaf clock nets
     - 552
     - 144
     - 320 hops between leaf nets after the chains were stitched again (553 before); each sees the skew and derate of
       two branches
   * - Input port
     - 479
     - 331
     - the input's minimum delay is 0 from the mean clock arrival, and the 5% derate of about 140 ps of clock at FF,
       the 10 ps uncertainty and the 10 ps aim need about 30 to 40 ps of delay on every input path
   * - Macro input
     - 180
     - 150
     - the register file view's 50 ps hold time
   * - Register to register
     - 848
     - 201
     - paths between stages whose gated branches are separate below the trunk, with a few ps of logic
   * - Scan enable
     - 4
     - 1
     -
   * - All
     - 2,063, 137.5 um2
     - 827, 57.3 um2
     -

Power
-----

``make power-breakdown`` on ``r12-cand-2`` gave 22.024 mW at the typical corner with the workload's activity, against
22.450 mW for release 1.1 by the same script (``power-1.1``). The script read 0.63% over sign-off on release 1.1, which
puts the candidate at about 21.88 mW in sign-off's terms, 0.08 mW over the 21.8 mW target.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group (mW)
     - Release 1.1
     - ``r12-cand-1``
     - ``r12-cand-2``
     - Change from 1.1
   * - Clock gates
     - 0.190
     - 0.191
     - 0.183
     - -0.007
   * - Clock root path
     - 0.047
     - 0.049
     - 0.046
     - -0.001
   * - Clock buffers
     - 1.056
     - 0.993
     - 0.931
     - -0.125
   * - Clock wire (on the wire / on the pins)
     - 1.777 (0.398 / 1.378)
     - 1.769 (0.428 / 1.341)
     - 1.729 (0.404 / 1.325)
     - -0.048
   * - Register clock pins
     - 4.280
     - 4.184
     - 4.208
     - -0.072
   * - Registers apart from their clock
     - 1.928
     - 1.879
     - 1.897
     - -0.031
   * - Combinational logic
     - 4.238
     - 4.220
     - 4.182
     - -0.056
   * - Hold cells
     - 0.341
     - 0.237
     - 0.235
     - -0.106
   * - Macros (four at 2 mW, and their leakage)
     - 8.594
     - 8.597
     - 8.594
     - 0.000
   * - Total
     - 22.450
     - 22.119
     - 22.024
     - -0.426

The clock network is 7.12 mW of the cells' 13.43 mW, and its cost is in the pins that it drives, not in its wire: the
6,294 register clock pins take 4.21 mW and the pin capacitance 1.33 mW of the 1.73 mW of clock wire. The add path's 37
gates are open in 98% of the workload's cycles, so gating saves little there. With every gate at its registers
(``r12-cand-1``) the drawn clock wire fell from 11,826 um to 9,376 um, but the wire's own capacitance drew 0.03 mW more,
because the ungated wire that reaches the gates, which switches in every cycle, grew from 1,795 um to 2,193 um while
the gated wire that went belonged mostly to gates that are seldom open (the multiply stages at 0.106, the residue rows
at 0.011 to 0.015). ``r12-cand-2`` therefore moves only the add path's gates: 10,910 um of drawn clock wire with
2,024 um ungated, 211 clock repeaters, and 0.095 mW less than ``r12-cand-1``.

Four attempts took 0.43 mW in all: the gates placed by their enable duty (-0.18 mW in the clock tree and gates), the
hold recovery (-0.11 mW), the register file's 74 fewer registers (-0.07 mW in clock pins) and what the smaller design
and repairs saved elsewhere. Two more gave nothing: LVT clock buffers in place of SLVT (``r12-intD``, 22.134 mW, with
1,091 hold cells for the slower tree) and a power recovery of the router after the setup repair on global routes
(``r12-intF``), which changed no cell because the setup repair already sizes every cell for slack and area together.
Without the 40 ps setup aim the layout drew 22.109 mW (``r12-int1``, against 22.119 mW for ``r12-cand-1``), so the aim
costs about 0.01 mW. The target stands in ``tb/pending`` with the figure of the sign-off run.

Release 1.1 against the candidate
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - ``r12-cand-2``
     - Made by
   * - Starting utilization
     - 47.03% (6,357.6 um2)
     - 46.44% (6,278.1 um2)
     - ``check-floorplan``
   * - Synthesized cells
     - 38,590
     - 38,056
     - synthesis
   * - Final standard cells, area
     - 43,013, 6,276.3 um2
     - 41,290, 6,117.3 um2
     - the final DEF, without fillers and taps
   * - Clock wire, drawn (both clocks; ungated part of clk)
     - 11,826 um (1,795 um)
     - 10,910 um (2,024 um)
     - ``clock-wire-final``, ``power-breakdown``
   * - Clock repeaters
     - 222
     - 211
     - ``clock-wire-final``
   * - Insertion, SS / FF
     - 228.2 / 149.9 ps
     - 220.7 / 143.3 ps
     - ``clock-check-routed``
   * - Skew, SS / FF
     - 17.7 / 16.1 ps
     - 15.6 / 11.0 ps
     - ``clock-check-routed``
   * - Port registers from the mean, SS / FF
     - 9.7 / 8.3 ps
     - 6.2 / 5.0 ps
     - ``clock-check-routed``
   * - Global route overflow, first routes / after repair
     - 10 / 3 tracks
     - 17 / 1 tracks
     - the global route log
   * - Wire length, detailed route
     - 230,699 um
     - 231,903 um
     - the detailed route and ECO logs
   * - Hold cells
     - 2,063
     - 827
     - ``hold-cells``
   * - Power, typical corner, workload
     - 22.450 mW
     - 22.024 mW
     - ``power-breakdown``

The first global routes overflow more because the weighted clock nets pull the registers of each add-path gate
together; both routed with no violation. Setup, hold and the view slack of each port class are in the sign-off record
of release 1.2.

The clock tree and congestion pictures of release 1.1 are ``doc/images/dfu_1.1_clock_tree.png`` and
``doc/images/dfu_1.1_congestion.png``, beside ``doc/images/dfu_clock_tree.png`` and ``doc/images/dfu_congestion.png``
of ``r12-cand-2`` (``make pictures``).

Not run
-------

A layout with gate copies past global route, and any placement draw but the flow's one. The figures of ``r12-int4`` are
those of its detailed route, since its ECO stage stopped on a variable that the Makefile of that working tree did not
yet export.
