Power breakdown of release 1.1
==============================

Run ``power-1.1`` of the table, with the scripts of commit ``c869392`` on the routed layout of release 1.1 (the
``final.odb`` and ``final.def`` of its build folder), by ``make power-breakdown BUILD_DIR=build/release-1.1`` with
``POWER_LAYOUT_DIR`` set to that build folder, on 4 threads. The whole target took 28 s. Its two tables are committed beside
this record as ``2026-12-20-power-breakdown-1.1.txt`` and ``2026-12-20-power-gates-1.1.tsv``, both written by
``scripts/power_breakdown.py``.

Method
------

The netlist is written from the final DEF by ``scripts/def_netlist.tcl``. Its top is renamed and wrapped in a
module ``dfu`` that holds ``scan_en`` and ``scan_in`` at 0, so that the locked testbench drives it unchanged. The
simulator runs the bench's ``workload`` test on it at 1.041667 ns with the kit's cell models and a copy of the macro
model, and writes the activity of ``dfu_tb.dut.core`` as SAIF. The cell models of the project give every register's
output 20 ps after the clock, and the copy of the macro model gives its read data the same delay, so that logic fed by
both changes once in a cycle. The bench passed (4,191 results in 4,270 cycles, 0 errors).

``flow/power_breakdown.tcl`` reads the TT Liberty of the LVT, SLVT and RVT cells and the macro view without its
internal power, the final database and the func constraints, extracts the wires with the platform's rules, and reads
the SAIF. It writes the power of every cell, the capacitance, length and activity of every net, and the activity of
each clock gate's pins. ``scripts/power_breakdown.py`` then follows each clock from its port through buffers and
inverters, starts a subtree at every clock gate, and sorts the cells into groups:

* clock gates, clock buffers and inverters (the root path apart), each with its internal and leakage power;
* clock wire, the switching power of every clock net that a cell drives, gated or not;
* register clock pins and registers apart from their clock (see below);
* hold cells, named ``hold*`` by the repair or of master ``HB*`` (2,063 cells, of which 151 are port buffers that
  were sized to ``HB2``);
* macros, their view's leakage and output switching and the specification's 2 mW each (Longspur-DFU
  Specification, section Power grid);
* combinational logic, all other cells.

The groups must add up to the analysis' own total within 0.1%, every clock gate must lie on a traced tree, each
clock must have run at its constrained period within 1% in the simulation, and at most 1% of the pins may lack an
activity from the simulation. 187,999 of the 188,667 pins took the SAIF's activity and 668 pins of the free-running
trees took their clock's, which the reader does not replace. No pin was left without.

Register clock pins
~~~~~~~~~~~~~~~~~~~

The clock pin's share of a register's internal power comes from a second analysis in the same session. Every pin of
every register except its clock pin is set to zero transitions at the duty that the SAIF gave it, and the internal
power that remains is the part that the clock pin causes. The analysis is linear in each pin's activity, and the duty
only selects among the Liberty's ``when`` conditions, so the split is exact within its model. The 135 registers whose
data and output pins did not toggle in the workload give the same internal power in both analyses to 0.3 nW each, and
the registers' leakage is the same in both to 1 nW in all. The split cannot be better than the Liberty model, where
the energy of a capture that changes the output lies in the output pin's tables and so counts as data power.

Result
------

============================================  =========  ==========  ========  =======  ========  =======
Group                                         Internal   Switching   Leakage   Added    Total     Share
                                              (mW)       (mW)        (mW)      (mW)     (mW)      (%)
============================================  =========  ==========  ========  =======  ========  =======
Clock gates (173)                             0.1847     0           0.0056    0        0.1903    0.85
Clock root paths (trunk of ``clk``, delay     0.0464     0           0.0003    0        0.0467    0.21
cells of ``aclk``)
Clock tree buffers and inverters              1.0461     0           0.0101    0        1.0562    4.70
Clock wire (397 nets)                         0          1.7765      0         0        1.7765    7.91
Register clock pins (6,370 registers)         4.2804     0           0         0        4.2804    19.07
Registers apart from their clock              1.2798     0.6298      0.0178    0        1.9275    8.59
Combinational logic                           1.6417     2.5617      0.0341    0        4.2376    18.88
Hold cells (2,063)                            0.1110     0.2290      0.0007    0        0.3407    1.52
Macros (4)                                    0          0.0785      0.5156    8.0000   8.5941    38.28
Total                                         8.5901     5.2756      0.5843    8.0000   22.4500   100.00
============================================  =========  ==========  ========  =======  ========  =======

The four macros at the specification's 2 mW each are the largest item, 38% of the total. Of the 14.45 mW that the
cells draw, the clock network takes 7.35 mW (51%) and the register clock pins alone 4.28 mW, more than all
combinational logic (4.24 mW). Of the clock wire's 1.78 mW, 0.40 mW charges the wire and 1.38 mW the
pins on it, so the clock's cost lies in the clock pins that it drives and not in the routing. Leakage
is 0.58 mW, of which 0.52 mW is the macros' view and 0.07 mW the cells. The hold cells add 0.34 mW (1.5%).

Clock gates
-----------

The 173 gated subtrees carry 6,063 registers and 5.87 mW, and the ungated trees 307 registers, the 8 macro clock
pins and 1.48 mW (``clk`` 286 registers and 1.44 mW, ``aclk`` 21 registers and 0.04 mW). The enable duty of a gate
is the share of clock cycles in which it passed a pulse (the toggles of its output over those of its clock input).
It never differs from the time that the enable was high by more than 0.0005.

==================================  =====  =========  ======================  =========================================
Enable duty in the workload         Gates  Registers  Subtrees (mW)           Gates
==================================  =====  =========  ======================  =========================================
0.981                               37     3,280      5.421                   issue, unpack, align, BCD adder, round,
                                                                              pack, checker, register file decode and
                                                                              store
0.106 and 0.143                     7      1,854      0.353                   the six multiply stages, one checker gate
0.011 to 0.015                      128    896        0.095                   register file residue rows
0                                   1      33         0.0006                  the AXI read gate on ``aclk``
==================================  =====  =========  ======================  =========================================

The workload issues an addition, subtraction or compare in nearly every cycle, so the gates of the add path are open
98.1% of the time and save about 0.1 mW. The gates with low duty and many registers are the multiply pipeline's:
``u_mul_tree.u_clock_gate_s4`` (548 registers), ``u_mul_multiples.u_clock_gate`` (425), ``u_mul_tree`` stages 5 and 6
(336 and 256) and ``u_mul_final`` stages 7 and 8 (145 and 128), all at 0.106. Together they cost 0.35 mW. Scaled to
a duty of 1 (buffers, wire and register clock pins divided by the duty), the same subtrees would cost about 3.2 mW,
and the residue rows about 1.1 mW instead of 0.1 mW. That scaling is an estimate and was not run.

No gate is far from its registers. The largest distance from a gate to the centroid of its registers is 13.6 um
(``u_mul_tree.u_clock_gate_s4``, whose 548 registers span 102 x 43 um across the north band with 15 buffers and
895 um of wire, 0.10 mW at its duty), then 12.3 um (``u_pack.u_port_gate``, 155 registers in a column of 4 x 62 um
at the east edge, 0.26 mW). Nine gates lie more than 5 um away. The wire from a gate to the first buffers of its
subtree is not reported apart, so the cost of these distances was not separated from the rest of the subtree.

The largest subtrees are those of the add path at full duty: ``u_align.u_s4_gate`` (468 registers, 0.79 mW),
``u_align.u_s3_gate`` (347, 0.57 mW), ``u_bcd_add.u_s5_gate`` (346, 0.56 mW), ``u_unpack.u_s2_gate`` (312,
0.52 mW) and ``u_regfile.u_decode_gate`` (310, 0.49 mW). In each of them the register clock pins take about 70%.

Against sign-off
----------------

Sign-off gives 22.3097 mW for release 1.1 (run ``signoff-1.1``, ``runs/signoff.csv``). This run gives 22.4500 mW,
0.1403 mW or 0.63% more. Runs by hand placed the difference. They read sign-off's own extracted parasitics of the
release 1.1 layout in place of the router's, with this run's activity and with that of a first run whose macro model
changed its read data at the clock edge, 20 ps before the register models' outputs. Neither change of parasitics is
in the committed scripts.

======================================================  ==========  ==============  ========
Run                                                     Total (mW)  Over sign-off   Share
                                                                    (mW)
======================================================  ==========  ==============  ========
``power-1.1``: router's parasitics                      22.4500     +0.1403         +0.63%
Sign-off's parasitics                                   22.3186     +0.0089         +0.04%
Router's parasitics, macro read data at the edge        22.5300     +0.2203         +0.99%
Sign-off's parasitics, macro read data at the edge      22.3972     +0.0875         +0.39%
Sign-off                                                22.3097
======================================================  ==========  ==============  ========

The router's extraction gives 38.67 pF on the 45,143 nets and sign-off's own 34.95 pF on 45,116, which raises the
switching power by 2.6% (5.2756 against 5.1425 mW) and accounts for 0.131 mW of the difference, while the activity of
the register outputs equals sign-off's to 0.01%. The macro read data at the clock edge made the operand decoders of
the unpack stage (such as the driver of ``u_unpack.s2_a_exp[2]``), which combine read data with register outputs,
switch twice in some cycles. That added 0.08 mW, which sign-off, whose simulation counts one settled value per
instant, does not see, and the committed scripts now delay the read data. The 0.009 mW left was not traced further.
The two simulations differ in length (4,270 cycles here, 4,274 in sign-off's run) and in their start, from X here
and from random values in sign-off's run.

Checks seen to fail
-------------------

An activity file that does not exist stops the target at its stamp, before any analysis
(``make power-breakdown BUILD_DIR=build/release-1.1 POWER_ACTIVITY=build/release-1.1/power/missing.saif``)::

   content_stamp: missing input build/release-1.1/power/missing.saif

and the table step, run alone on it, stops with ``missing activity file``. A SAIF with the netlist's own nets but none
of its cells (the instance sections cut from the run's file), given as ``POWER_ACTIVITY``, annotated 451 pins, and
the target stopped::

   power breakdown FAIL: 187999 of 188667 pins (99.6%) have no activity from the simulation, more than 1.0%, such as ['_40466_/A', '_40466_/Y', '_40467_/A']

The workload at ``POWER_PERIOD_NS=1.2`` passed the bench and then stopped the target::

   power breakdown FAIL: clk ran at 1200.0 ps in the simulation, the constraints give 1041.7 ps

Copies of the analysis tables, each damaged once, stopped the table step. A tenth of the logic cells removed gave
``the groups add up to 14.1795 mW and the analysis to 14.4500 mW``, the second analysis cut to 99 registers gave
``the second analysis misses registers``, a leaf clock net removed gave ``7 clock gates are not on a clock tree``,
the total removed from the analysis' report gave ``no total``, a torn line gave ``line 5 has 7 fields, not 8``, and
an unknown line in the activity summary gave ``line not understood``. A scope that is not in the SAIF gave ``the
activity file has no toggles of clk``. A failure in the analysis or in the table step removes both tables. A failure
at a stamp leaves the tables of the run before in place, while make exits with an error.

Not checked
-----------

* The run covers one layout. ``make power-breakdown`` was not run on a layout built from this tree, whose build
  folder had no final layout.
* The router's extraction puts 10.6% more capacitance on the nets than sign-off's own, so the breakdown is 0.6% above
  sign-off. The scripts keep the router's extraction, as the flow's timing does.
* The simulation starts from X, and the first 30 ns count as neither 0 nor 1 in the SAIF. The two clock port nets
  are driven from outside the block and have no power in the analysis.
* The savings of the clock gates at full duty are scaled, not simulated, and the macros' power is the
  specification's figure and not the kit's.
