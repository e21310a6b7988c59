Release 2.1: spare cells on release 2.0's routed layout
=======================================================

Release 2.1 adds spare cells to the base layers of release 2.0 (Longspur-DFU Specification, section Spare cells). The
stage ``6_1_spares`` places them on release 2.0's routed database (``5_4_eco``, rebuilt by make and held to its
checksum) with every existing cell locked, and the ECO round ``6_2_eco`` after it only adds buffers. Run ``s21-3`` is
the candidate release layout: 868 spares in 63 clusters, setup +29.5 ps at SS and hold +10.7 ps at FF at 1.08 GHz in the
flow's own timing, 898 hold cells, and 24.532 mW in the power breakdown at 1.08 GHz against release 2.0's 24.242 mW.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What was run
   * - ``s21-1``
     - ``make layout`` on commit ``aa354f7``, the first layout with spares that was kept
   * - ``s21-2``
     - ``make layout`` on commit ``3a3b1c8`` in an empty build folder on a new machine; every DEF from ``5_4_eco`` to
       ``6_2_eco`` has the checksum of ``s21-1``'s (``5_4_eco`` also that of release 2.0), in 12 min 41 s
   * - ``r20-4``
     - ``make layout`` on commit ``096a048`` (release 2.0) in a build folder of its own, for the figures of release 2.0
       below
   * - ``p21-hb``, ``p21-share4``, ``p21-share3``, ``p21-span``, ``p21-leaf3``, ``p21-late40``
     - the spare stage and the ECO round of ``s21-2``'s flow with one change each (below), in a build folder of their
       own whose base was built again to release 2.0's checksum
   * - ``s21-3``
     - ``make layout`` on commit ``1aea474``, which is ``p21-span`` with the register nets taken first
   * - ``pw-r20-4-*``, ``pw-s21-2-*``, ``pw-s21-3-*``, ``pw-p21-*``
     - ``make power-breakdown GRADE=1080`` and ``GRADE=960`` on each final layout
   * - ``gr-r20-4``, ``gr-s21-3``
     - a global route of each final DEF with every signal wire taken out, with the flow's layers and its layer
       adjustment of 0.3, to compare congestion; a probe, nothing written

Every run used ``THREADS=4``. Flow figures come from each layout's own reports (``make timing-routed``,
``clock-check-routed``, ``hold-cells``, ``slvt-share``) and logs.

Building the stage
------------------

Before ``s21-1``, five attempts stopped or were dropped:

* The stage set ``dont_touch`` on the spares before connecting their inputs, and the database refused the connection
  (ODB-0369). The ties are now connected first.
* Each spare flip-flop was to join an ungated leaf net within 15 um. Only 69 such nets exist, and 11 clusters over the
  multiplier, whose registers are all behind clock gates, had none within reach. The stage now takes every ungated
  net below the trunk (80 of ``clk``, 6 of ``aclk``) and puts a clock buffer beside the nearest pin where none is
  within reach.
* With those buffers the clock check found 101.1 ps of ``clk`` skew at SS: spares on nets above the clock gates
  arrived at 137 ps, and spares behind long clock wires at up to 238 ps. The stage now holds every spare's arrival,
  estimated on the placement, to a window round the registers' arrivals, with delay buffers for early spares and
  stronger buffers for late ones.
* A window from 15 ps before the earliest register to 20 ps after the latest left four spares late (259 to 267 ps,
  behind 64 to 75 um of wire) with the strongest buffer. The window became 5 ps before to 30 ps after.
* The first frozen check from release 2.0's database failed its logic part on the 64 registers in front of which a
  spare is cut into a chain, whose scan input now comes from the spare. They are listed by name among the frozen
  check's exceptions, with that reason.

Before its repair the ECO round after the spares found hold up to 21.8 ps short of the repair's aim in ``s21-2`` and
18.1 ps short in ``s21-3``, worst at the scan inputs of spares, whose clocks may arrive up to 30 ps after the latest
register. Its repair added 116 and 98 buffers and changed no other cell.

Power
-----

``s21-2`` drew 24.592 mW at 1.08 GHz and 21.923 mW at 960 MHz in the power breakdown, 0.350 mW and 0.311 mW more than
release 2.0 (``r20-4``: 24.242 mW and 21.612 mW). Release 2.0 drew 24.093 mW and 21.479 mW in sign-off, so the same
increase would have left sign-off at about 24.44 mW at 1.08 GHz, over the 24.4 mW budget. By instance, the 22 clock
buffers of the far spares took 0.148 mW, the 44 delay buffers of the early spares 0.065 mW and the 64 spare
flip-flops 0.086 mW. The tries that followed, each on ``s21-2``'s base:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Run
     - Change
     - Result
     - Power at 1.08 GHz
   * - ``p21-hb``
     - the delay buffers as ``HB1xp67`` delay cells, which take less power for their delay
     - stopped: the stage traces clock nets through buffers, inverters and clock gates only, and the project's hold
       cell count and power groups count every ``HB`` cell as a hold cell; dropped
     - not measured
   * - ``p21-share4``
     - a far spare joins the branch of a spare clock buffer within 30 um, up to four spares on a branch; the buffers may
       grow to BUFx16f
     - stopped: four spares late, up to 269.6 ps against 266.8 ps
     - not measured
   * - ``p21-share3``
     - up to three spares on a branch
     - stopped: three spares late, up to 270.2 ps
     - not measured
   * - ``p21-span``
     - also at most 60 um of width plus height on a shared branch
     - 14 clock buffers, 44 delay buffers
     - 24.554 mW
   * - ``s21-3``
     - also a net that clocks registers itself is taken first within reach
     - 13 clock buffers, 39 delay buffers
     - 24.532 mW
   * - ``p21-leaf3``
     - also three spares on a net and a window from 12 ps before the earliest register
     - stopped: one spare late
     - not measured
   * - ``p21-late40``
     - ``s21-3`` with a window to 40 ps after the latest register
     - fewer strong buffers, skew 50.4 ps
     - 24.522 mW; dropped for 10 uW

A probe on ``s21-3``'s database also counted the base flip-flops that the setup repair had left at SDFHx2 to x4 and
that could go back to SDFHx1 with 40 ps of setup slack left at their D and QN pins: 170 of 571. Their clock pins draw
4.5 uW in all in the power breakdown, because their clock gates seldom open, while the SDFHx4 flip-flops that draw
1.7 uW each have no such slack. Going back would save almost nothing and change release 2.0's cells, so it was not
done.

Cost of the spares
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (``r20-4``)
     - Release 2.1 (``s21-3``)
   * - Standard cells without fill and taps
     - 41,504
     - 42,555: 868 spares, 13 clock and 39 delay buffers of the spare flip-flops, 33 chain buffers, 98 hold buffers
   * - Spare area
     - none
     - 101.2 um2, 0.75% of the core
   * - Placed utilization, final layout
     - 53.0%
     - 53.8% with the spares, 53.1% without them
   * - Leakage, typical corner
     - 0.5965 mW
     - 0.5986 mW
   * - Power breakdown, 1.08 GHz and 960 MHz
     - 24.242 mW, 21.612 mW
     - 24.532 mW, 21.870 mW
   * - Spare flip-flops' clock pins, 1.08 GHz and 960 MHz
     - none
     - 0.086 mW, 0.076 mW
   * - Their clock and delay buffers with their output wires, 1.08 GHz and 960 MHz
     - none
     - 0.159 mW, 0.141 mW
   * - Setup at SS and hold at FF, 1.08 GHz, flow
     - +29.4 ps, +10.7 ps
     - +29.5 ps, +10.7 ps
   * - Setup at FF and hold at SS, 1.08 GHz, flow
     - +226.5 ps, +29.0 ps
     - +224.5 ps, +29.0 ps
   * - Hold cells: scan hop, scan enable, input port, macro input, register copy, register logic
     - 174, 1, 382, 149, 2, 92 (800)
     - 236, 1, 391, 157, 2, 111 (898)
   * - ``clk`` insertion delay, SS and FF
     - 224.7 ps, 146.9 ps
     - 254.3 ps, 163.2 ps (``spare_c59_dff``, ``spare_c58_dff``)
   * - ``clk`` skew, SS and FF
     - 17.9 ps, 14.0 ps
     - 46.0 ps, 31.1 ps
   * - Port registers' mean ``clk`` arrival and farthest, SS
     - 198.2 ps, 9.4 ps
     - 198.7 ps, 10.0 ps
   * - ``aclk`` insertion delay and skew, SS
     - 217.2 ps, 1.6 ps
     - 218.0 ps, 3.2 ps
   * - Wire length after detailed routing
     - 233,460 um
     - 235,636 um
   * - Global route of the final placement: usage, overflow, tightest gcell
     - 22.96%, 0, 93%
     - 23.18%, 0, 92%
   * - DRC after detailed routing
     - 0
     - 0
   * - SLVT share
     - 5.20%
     - 5.22%

The setup and hold at 960 MHz and sign-off's own figures are in the sign-off record of release 2.1. The spares leave
the registers' clocks as they were: the port registers' mean arrival moved by 0.5 ps. Their own clocks widen the
insertion delay and skew, which count every spare, from a spare on a net above the clock gates (``spare_c50_dff``,
190.2 ps) to a spare behind a shared buffer over the multiplier (``spare_c59_dff``, 236.2 ps, middle of early and
late).

Not checked
-----------

* The incremental global route of the spare stage and the ECO round reports no congestion of its own; the figures
  above come from a fresh global route of each final placement, not from the router's state.
* The base flip-flop downsizing was counted on the router's wires, not laid out.
* The delay cell of the kit (``HB1xp67``) was not measured as a clock delay.
