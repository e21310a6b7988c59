The views' later clock arrival on clk at release 2.0
====================================================

The hand-off check gives the clock arrival of ``clk`` as midway between the ``min_clock_tree_path`` and the
``max_clock_tree_path`` arcs of the clock pin, read at an input slew of 0. At SS this is 190.26 ps in release 2.0's
functional view (layout ``r20-3``) and 177.65 ps in release 1.3's (``r13d``, the views of ``362a6fb``), 12.61 ps later.
The routed insertion delay of the flow's clock check fell by 3.0 ps over the same layouts. This run traces the
difference.

What the figure is
------------------

The view writer takes the two arcs from the earliest and the latest register clock pin of the clock, at the corner of
its session, with the constraints' derates taken out. The session has the hand-off SPEF and the functional
constraints without ``set_driving_cell``, so the clock pin is driven by an ideal edge. With the derates unset in the
same session, the clock latency report gives both arcs of both views to 0.005 ps:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - SS, ps
     - Release 1.3 (``r13d``)
     - Release 2.0 (``r20-3``)
     - Change
   * - earliest register
     - 160.33 (``u_mul_multiples.s3_times2[31]``)
     - 175.33 (``u_checker.s12_regen_r3[0]``)
     - +15.00
   * - latest register
     - 194.98 (``u_regfile.g_residue[17].r3[1]``)
     - 205.19 (``wb_data_q[4]``)
     - +10.22
   * - clock arrival
     - 177.65
     - 190.26
     - +12.61

The figure is therefore neither the mean arrival nor that of the port registers: it is the midpoint of the two
extreme registers. The 12.6 ps is correct as the views state it. The flow's clock check times the same trees with
the constraints' ``BUFx4_ASAP7_75t_L`` driving the pin and with the derates, and there the trees agree.

What was run
------------

* ``make clock-arrival`` (new, ``flow/clock_arrival.tcl`` and ``scripts/clock_arrival.py``, ``THREADS=4``) on copies of
  each layout's final database, hand-off SPEF and view constraints, release 2.0's with ``CLOCK_ARRIVAL_AGAINST`` naming
  release 1.3's result. It repeats the view writer's session, finds the earliest and latest register of each clock
  at each corner and splits the clock path to each into parts.
* The same script with the functional constraints in place of the view constraints, that is with the
  ``BUFx4_ASAP7_75t_L`` driver on the pin, and with that line naming ``BUFx8_ASAP7_75t_SL`` or ``BUFx16f_ASAP7_75t_SL``.
* The router's extraction in the session in place of the hand-off SPEF, with and without the derates.
* The tree builder alone, with the flow's settings, on the placed database of each layout at 925.926 ps and at
  1,041.667 ps, nothing written.
* The cell and place of every clock buffer and clock gate in the DEF of each stage from the clock tree on.

Decomposition
-------------

Each part holds its cells and the wires into them, and its value is the mean of the paths to the earliest and the
latest register (``make clock-arrival``, mode func, no derates, ps):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Part
     - 1.3 SS
     - 2.0 SS
     - Change SS
     - Change FF
     - Change SS, BUFx4 at the pin
   * - buffer at the clk pin (``clkbuf_0_clk``, BUFx16f)
     - none
     - 15.95
     - +15.95
     - +10.59
     - +24.03
   * - trunk (two BUFx16f and the trunk wire)
     - 38.65
     - 42.17
     - +3.52
     - +2.27
     - -17.69
   * - root, the first buffer that branches
     - 23.51
     - 20.59
     - -2.92
     - -2.29
     - -2.93
   * - tree below the root
     - 114.91
     - 110.94
     - -3.97
     - -1.85
     - -3.97
   * - leaf wire
     - 0.59
     - 0.61
     - +0.03
     - +0.66
     - +0.03
   * - clock arrival
     - 177.65
     - 190.26
     - +12.61
     - +9.39
     - -0.53

With the ideal edge at the pin, release 1.3's pin drives the trunk wire itself: the first trunk buffer sees a 2.4 ps
edge and the pin's net (9.41 fF, 7.1 fF of it wire) costs 0.74 ps. Release 2.0 puts a BUFx16f at the pin (2.96 fF),
which takes 15.9 ps and hands the trunk a 13.5 ps edge. The first trunk buffer is 2.7 ps slower for it and the wire
into it 0.9 ps slower. The two roots stand at the same place at the core's centre. Release 1.3's (BUFx16f, four loads,
24.5 fF) takes 22.1 ps, release 2.0's (``clkbuf_1_0__f_clk``, BUFx12f, three loads, 19.6 fF) takes 19.2 ps. Below the
root each of the four paths has four cells, a clock gate on three of them, and the extreme registers are other ones in
each layout. Over all 6,242 registers the mean late arrival below the root is 2.55 ps shorter in release 2.0.

With the constraints' driver at the pin the difference all but goes. The BUFx4 adds 21.3 ps in release 1.3, where it
drives 9.4 fF of trunk wire, and 8.2 ps in release 2.0. Driven so, the clock arrival taken the same way is 0.53 ps
earlier at SS than in release 1.3 and 3.6 ps later at FF. A stronger driver gains less from the smaller pin (SS):
with BUFx8_ASAP7_75t_SL release 2.0 is 6.73 ps later, with BUFx16f_ASAP7_75t_SL 9.59 ps. The views' clock pin
capacitance fell from 9.41 to 2.96 fF at SS and from 9.91 to 3.45 fF at FF, which a top that reads the views takes
into its own driver's delay.

Cause
-----

The tree builder, with the same settings, netlist and tool, made one more level on release 2.0's placement (path depth
6 to 7 against 5 to 6). Its first buffer ``clkbuf_0_clk`` stands at the clk pin and drives one buffer in the core. The
flow's trunk step takes the first buffer that branches as the root, moves it to the core's centre and lays the trunk
in front of it. In release 2.0 that root is ``clkbuf_1_0__f_clk``, so the trunk starts at ``clkbuf_0_clk`` and that
buffer stays at the pin. In release 1.3 the builder's first buffer branched at once, and the trunk started at the
pin. The builder reads the functional constraints, with the BUFx4 at the pin, and gave latencies of 174.1 to 186.9 ps
for release 1.3 and 172.4 to 185.2 ps for release 2.0, so the flow's clock check reads nearly the same tree. The
views, written without the driver, keep the pin buffer's delay and lose the driver's.

Run alone on the placed databases, the builder placed its first buffer near the pin with one load on release 1.3's
placement at 925.926 ps, and on release 2.0's at both 925.926 ps and 1,041.667 ps. It branched at once only on release
1.3's placement at 1,041.667 ps, as in the release 1.3 flow. The buffer at the pin thus comes with the 1.08 GHz period
or with release 2.0's placement. Why the builder buffers the pin in these cases was not traced.

None of the other candidates contributes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Candidate
     - Finding
   * - threshold voltage recovery, repair, ECO rounds
     - no clock buffer or clock gate changed cell from the clock tree stage to the final layout in either layout, and
       none moved by more than 0.16 um; the recovery leaves clock cells alone and the registers are LVT already
   * - extraction
     - the router's extraction in the session gives the same arcs as the hand-off SPEF to 0.001 ps in both layouts
   * - constraints at the other period
     - release 2.0's view session at 1,041.667 ps gives the same arcs to 0.001 ps; the arcs hold no latency or
       uncertainty
   * - view writer
     - the same tool build wrote both views; both sets of arcs follow from the same rule above

Not checked
-----------

* The reason inside the tree builder for the buffer at the pin, and whether a setting makes it branch at once.
* The tree below the root was compared path by path and by the mean over all registers, not branch by branch. Its
  -3.97 ps comes from other registers setting the extremes in each layout, not from one changed stage.
* Sign-off's own extraction and timer were not run for this. Release 1.3's layout was taken as ``r13d``, whose clock
  arcs equal those of the committed views of ``362a6fb``.
* Mode shift.
