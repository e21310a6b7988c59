Release 1.3: clock gates split by format and class
==================================================

Runs ``r13-1`` to ``r13-3`` of the table, each built with ``make eco power-breakdown timing-routed clock-check-routed
hold-cells`` (``THREADS=4``) on the commits named below, against release 1.2's layout ``r12-cand-2`` (commit
``be51f74``), whose figures come from the same targets. Release 1.2 missed its power target because the 37 clock
gates of the add path open in 98% of the workload's cycles and clock every coefficient register of their stage. Run
``slices-1.2`` ("Register slices of the high-duty clock gates, release 1.2") split those registers by the operations
that read them and estimated a saving of 0.61 mW, of which 0.49 mW in nine gates of the add path and 0.14 mW in the
writeback decode. Release 1.3 makes that split in the RTL (Longspur-DFU Specification, section Clocks and modes).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 34 11 11 11 11 12

   * - Run
     - Change
     - Power (mW)
     - Setup SS
     - Hold FF
     - Hold cells
     - Cell area (um2)
   * - ``r12-cand-2``
     - release 1.2 (``be51f74``)
     - 22.024
     - +70.9 ps
     - +9.7 ps
     - 827
     - 6,117.3
   * - ``r13-1``
     - gates split by format, class and half-enable (``40699fd``)
     - 21.504
     - +79.1 ps
     - +10.6 ps
     - 790
     - 6,139.5
   * - ``r13-2``
     - as ``r13-1``, the decode gate of even registers written alone (duty 0.138) left near its enable
     - 21.320
     - +51.7 ps
     - +10.7 ps
     - 909
     - 6,137.4
   * - ``r13-3``
     - as ``r13-2``, the multiply term of the s4 sticky removed (``b85510e``); rejected
     - 21.312
     - +75.0 ps
     - +10.7 ps
     - 987
     - 6,184.2
   * - ``r13-4``
     - the term restored (``b18467d``), ``make layout``: equal to ``r13-2``; rejected
     - 21.320
     - +51.7 ps
     - +10.7 ps
     - 909
     - 6,137.4
   * - ``r13-5``
     - a buffer added at the pin of ``s_axi_wdata[11]`` (``b269079``); rejected
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``r13-6``
     - the far buffer of that input taken out, ``buffer_ports`` at its pin (``3b46f49``); stopped
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``r13-7``
     - the trunk drawn from the clk pin where the root branches at once (``1498349``); sign-off read 7.8 ps of hold
     - 21.554
     - +65.9 ps
     - +10.7 ps
     - 716
     - 6,152.8
   * - ``r13-8``
     - the ECO rounds' port budgets on the extracted wires, 4 ps more hold from clk to aclk (``c7e80ed``), the
       release 1.3 layout
     - 21.554
     - +65.9 ps
     - +10.7 ps
     - 775
     - 6,154.3

Power is the project's breakdown at the typical corner with the workload's activity (``make power-breakdown``), which
read 0.65% over sign-off on release 1.2, and slack the flow's own (``make timing-routed``). ``r13-1`` to ``r13-3``
ran the layout targets alone, ``r13-4`` to ``r13-8`` the whole ``make layout`` with every check of the final layout.

The runs differ by the placement's response to small changes. ``r13-2`` moved one gate of 60 registers, and the tree
builder then made the ungated tree with 80 buffers instead of 98, while a path of the rounder lost 27 ps of setup.
``r13-3`` removed one redundant term of logic (review row R40), and synthesis, which estimated the rounder's path at
-58 ps on its way, spent 1,000 cells and 54 um2 on it: 46.85% of starting utilization against the 46% window of
0.5%. The sign-off run ``signoff-1.3`` on that tree stopped at the floorplan check, so the term was restored, with
a comment, and synthesis again gave 6,280.1 um2 (46.46%).

``r13-4`` then failed the hand-off check: the timing view read the AXI inputs' hold at SS 8.5 ps better than the flat
netlist (78.2 ps against 69.7 ps), over the check's 5 ps. The worst flat path starts at ``s_axi_wdata[11]``, the one
input whose first load stood far from its pin, in this and every earlier layout (63.6 um here, 45.3 um in ``r13-3``
and 70.2 um in release 1.2): timing-driven global placement had put a buffer on that net, and ``buffer_ports`` took it
for the port's buffer. The view lumps the wire's capacitance into the pin, so its driver read 37.8 ps against
29.3 ps in the flat netlist with the wire's resistance. A buffer added at the pin (``r13-5``) was removed again by the
repair after the clock tree, with the same miss (8.7 ps at SS, 5.1 ps at FF). Taking the far buffer out before
``buffer_ports`` (``r13-6``) gave the input a buffer at its pin like every other input, and the tree builder then
made a root buffer that branches at once, on which the trunk script stopped, because it expected the long wire to
start at a buffer. With the trunk drawn from the pin in that case, ``r13-7`` passed every check of ``make layout``,
and the views now read the AXI inputs' hold within 0.2 ps of the flat netlist.

The sign-off run ``signoff-1.3b`` on ``r13-7`` then read 7.8 ps of hold at FF against the goal of 8 ps, where the
flow had read 10.7 ps; every path under 8.2 ps started at an input (``scan_in[8]`` to
``u_regfile.decode_even_trailing[9]``, ``scan_in[4]``, ``iss_dst[6]``, ``scan_in[10]`` to
``u_axi_regs.s_axi_arready``). The ECO rounds read the constraints before the routed parasitics, so the inputs' budgets
counted from the mean clock arrival of the estimate, whose reference pin is 2.4 ps later at FF than sign-off's
(119.1 ps against 116.7 ps in a session that read them after the parasitics). The path into ``s_axi_arready`` also
goes from clk to aclk, and sign-off's own extraction puts the aclk tree 3.5 ps later at FF than the router's
(138.3 ps against 134.8 ps at that register). Two tries failed on the way. Reading the parasitics ahead of the
modes, with 4 ps more aimed at every path that aclk captures, made the views read the AXI inputs' hold 6.4 ps worse
than the flat netlist (view 82.1 ps, flat 88.4 ps at SS), over the hand-off check's 5 ps. With the 4 ps on the paths
from clk to aclk alone, the ECO round's scenes of mode shift read 14 ps less hold than those of mode func before the
repair (-8.8 ps against 5.3 ps), apparently timed without the parasitics, and hold repair added 555 cells (1,271, over
the hold-cell target). ``r13-8`` keeps the parasitics where they were, reads the constraints again after
them, and aims 4 ps more at the paths from clk to aclk alone: 775 hold cells, and sign-off's slack check on it read
+9.4 ps of hold and +73.5 ps of setup. No layout overflowed at global route beyond 2 tracks after its repair (1 in
``r13-8``), and none had a routing violation.

Power by group
--------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group (mW)
     - ``r12-cand-2``
     - ``r13-8``
     - Change
   * - Clock gates (173, then 186)
     - 0.201
     - 0.253
     - +0.052
   * - Clock root path
     - 0.046
     - 0.040
     - -0.006
   * - Clock tree buffers and inverters
     - 0.931
     - 1.134
     - +0.203
   * - Clock wire
     - 1.729
     - 1.721
     - -0.008
   * - Register clock pins
     - 4.208
     - 3.795
     - -0.413
   * - Registers apart from their clock
     - 1.897
     - 1.784
     - -0.113
   * - Combinational logic
     - 4.182
     - 4.058
     - -0.124
   * - Hold cells
     - 0.235
     - 0.175
     - -0.060
   * - Macros, at 2 mW each besides their view
     - 8.594
     - 8.594
     - 0
   * - Total
     - 22.024
     - 21.554
     - -0.470

The register clock pins gave 0.41 mW, as the split intended, and the registers apart from their clock and the
combinational logic 0.24 mW together, mostly because held registers stop switching their outputs and the logic behind
them, which run ``slices-1.2`` did not estimate. The new gates and their subtrees cost most of the rest: the 13 gates
draw 0.05 mW, and the clock buffers 0.20 mW more, because a bank under a gate of its own needs its own buffers to the
same spread of registers (the gated side of ``clk`` has 169 repeaters against 119). The ungated tree of ``clk`` has 81
buffers and 2,105 um of wire against 77 and 2,028 um, 1.514 mW against 1.358 mW. The 52 fewer hold cells gave
0.06 mW. ``r13-2`` and ``r13-3`` came out 0.23 mW lower than ``r13-8``, mostly in the clock buffers (1.027 and
0.957 mW), which shows how much of the tree's cost the builder's draw decides.

By gate slice
-------------

Each gate of release 1.2 against the gates that replace it in ``r13-8`` (subtree power: the gate's buffers, wire and
register clock pins; duty: the share of clock cycles in which the gate passed a pulse).

.. list-table::
   :header-rows: 1
   :widths: 26 30 10 10 12 12

   * - Release 1.2 gate (subtree mW)
     - Release 1.3 gates
     - Duty
     - Registers
     - Subtrees (mW)
     - Estimate of ``slices-1.2`` (measured)
   * - ``u_unpack.u_s2_gate`` (0.541)
     - ``u_s2_gate``, ``u_s2_high_gate``
     - 0.981, 0.562
     - 168, 144
     - 0.320, 0.142
     - -0.106 (-0.080)
   * - ``u_align.u_s3_gate`` (0.557)
     - ``u_s3_gate``, ``u_s3_coef_gate``, ``u_s3_high_gate``
     - 0.981, 0.880, 0.562
     - 75, 128, 144
     - 0.143, 0.189, 0.140
     - -0.120 (-0.085)
   * - ``u_align.u_s4_gate`` (0.777)
     - ``u_s4_gate``, ``u_s4_coef_gate``
     - 0.981, 0.880
     - 52, 416
     - 0.101, 0.659
     - -0.071 (-0.018)
   * - ``u_bcd_add.u_s5_gate`` (0.549)
     - ``u_s5_gate``, ``u_s5_coef_gate``
     - 0.981, 0.880
     - 52, 294
     - 0.099, 0.423
     - -0.048 (-0.026)
   * - ``u_bcd_add.u_s6_gate`` (0.329)
     - ``u_s6_gate``, ``u_s6_coef_gate``
     - 0.981, 0.880
     - 54, 149
     - 0.095, 0.228
     - -0.025 (-0.006)
   * - ``u_bcd_add.u_s7_gate`` (0.338)
     - ``u_s7_gate``, ``u_s7_coef_gate``
     - 0.981, 0.880
     - 53, 150
     - 0.101, 0.231
     - -0.025 (-0.007)
   * - ``u_bcd_add.u_s8_gate`` (0.336)
     - ``u_s8_gate``, ``u_s8_coef_gate``
     - 0.981, 0.880
     - 53, 150
     - 0.106, 0.232
     - -0.025 (+0.001)
   * - ``u_round.u_gate_s10`` (0.298)
     - ``u_gate_s10``, ``u_gate_s10_high``
     - 0.981, 0.562
     - 109, 72
     - 0.187, 0.074
     - -0.050 (-0.037)
   * - ``u_regfile.u_decode_gate`` (0.387)
     - ``u_decode_gate``, ``u_decode_even_gate``, ``u_decode_odd_gate``, ``u_decode_pair_gate``,
       ``u_decode_even_only_gate``
     - 0.981, 0.843, 0.843, 0.705, 0.138
     - 6, 21, 77, 72, 60
     - 0.009, 0.030, 0.131, 0.101, 0.017
     - -0.139 (-0.098)
   * - All nine (4.012)
     -
     -
     - 3,130
     - 3.677
     - -0.609 (-0.335)

The subtrees gave 0.34 mW of the 0.61 mW estimated. The estimate divided each subtree's buffers and wire by its
registers, but a slice under a gate of its own needs its own buffers to the same spread of registers: the s4
coefficient gate alone drives 11 buffers for 416 registers, where the whole stage had 9 for 468. The slices of 0.88
duty (the add path without finite multiplies) saved least, because their 12% of skipped cycles is about what their own
buffers cost.

Registers and duty by gate class
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Enable duty
     - Gates 1.2
     - Registers 1.2
     - Subtrees 1.2 (mW)
     - Gates 1.3
     - Registers 1.3
     - Subtrees 1.3 (mW)
   * - above 0.9
     - 37
     - 3,206
     - 5.272
     - 37
     - 1,329
     - 2.332
   * - 0.5 to 0.9 (split gates)
     - 0
     - 0
     - 0
     - 12
     - 1,817
     - 2.580
   * - 0.1 to 0.5 (multiply, generated residues, even-only decode)
     - 7
     - 1,854
     - 0.347
     - 8
     - 1,914
     - 0.378
   * - below 0.1 (residue rows, AXI read)
     - 129
     - 929
     - 0.093
     - 129
     - 929
     - 0.093

Clock wire, tree and hold cells
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``r12-cand-2``
     - ``r13-8``
   * - Clock nets, repeaters, gates (``make clock-wire-final``)
     - 386, 211, 173
     - 453, 265, 186
   * - Routed clock wire, ungated and gated (``clk``)
     - 2,024 um and 8,694 um
     - 2,100 um and 8,530 um
   * - Insertion delay, SS and FF
     - 220.7 ps and 143.3 ps
     - 227.7 ps and 145.8 ps
   * - Skew, SS and FF
     - 15.6 ps and 11.0 ps
     - 23.7 ps and 19.6 ps
   * - Port registers from the mean arrival, farthest, SS and FF
     - 6.2 ps and 5.0 ps
     - 12.9 ps and 9.4 ps
   * - Hold cells: scan hop, input port, macro input, register paths, scan enable
     - 144, 331, 150, 201, 1 (827)
     - 196, 366, 122, 89, 2 (775)
   * - Synthesized area, starting utilization
     - 6,278.1 um2, 46.44%
     - 6,280.1 um2, 46.46%
   * - Cell area after routing, placement utilization
     - 6,117.3 um2, 52.6%
     - 6,154.3 um2, 52.9%
   * - Overflow at global route, after repair
     - 1 track on 1 edge
     - 1 track on 1 edge
   * - Wire length
     - 231,903 um
     - 232,287 um

The register-path hold cells fell from 201 to 89. Copies from one stage's window to the next, each under a gate of
its own, have no logic to absorb a few ps of skew between two gated branches: they took 130 cells before
``u_bcd_add.s7_window`` in ``r13-3`` and 21 in ``r13-7``, as the tree builder left those branches closer or farther
apart. The input hold cells grew from 314 in ``r13-7`` to 366 with the budgets timed as sign-off times them. The
13 new gates made the tree deeper by about 7 ps, and its skew grew to 23.7 ps, far inside 80 ps, with the
port registers inside 52 ps.

Worst paths
-----------

Setup at SS, func, flow timing (``timing_5_4_eco_func.log``):

* ``r12-cand-2``: ``u_regfile.decode_d128_coef[72]`` to ``u_regfile.store_even_r9[2]``, +70.9 ps, the writeback
  residue sum; then ``u_round.s9_right_shift[5]`` to ``u_round.s10_coef[123]``, +74.9 ps.
* ``r13-8``: ``u_round.s10_fmt`` to ``u_checker.s11_high_r9[3]``, +65.9 ps, through the mask of the result's digits 16
  to 33 into the first cycle of the regeneration, where the format bit drives 72 masks; then
  ``u_align.s4_dropped[87]`` to ``u_bcd_add.s5_drop_r9[1]``, +75.0 ps. The writeback residue path of release 1.2
  left the top of the list, because its decode fields now load only for the writes that read them.

Hold at FF in the flow: +9.7 ps (``r12-cand-2``) and +10.7 ps (``r13-8``), on AXI paths (``u_axi_regs.inject_index[0]``
to ``u_axi_regs.arm_toggle`` in ``r13-8``).

Not run
-------

Placements with other draws or seeds were not run, and the ungated tree's 9 extra buffers were not traced to the gates
that caused them. The enables' own gating checks are not in the flow's reports; a separate timing of ``r13-1`` gave
them at least 579 ps of setup at SS and 68.5 ps of hold at FF.
