Register slices of the high-duty clock gates, release 1.2
=========================================================

Run ``slices-1.2`` measures what release 1.2 would save if the registers under each of its 37 high-duty clock gates
were split into slices, each clocked only when its stage holds an operation that reads it. The RTL is that of
release 1.2, unchanged. The run was made by ``make gate-slices`` with ``SLICE_POWER_DIR`` set to the build folder of
release 1.2 and ``SLICE_LAYOUT_NAME="release 1.2"``, on 4 threads, in about 2 s. The table is committed beside this
record as ``2026-12-21-gate-slices-1.2.tsv``, written by ``scripts/gate_slices.py``.

Method
------

The simulator runs the locked testbench's ``workload`` test on the RTL at 1.041667 ns with a second top module,
``tests/power/gate_slices_monitor.sv``. The monitor reads the valid, op, format and kind registers of
``dfu_tb.dut`` by hierarchical reference and counts, at every rising edge of ``clk`` in the run, the cycles in which
each enable is 1 (an unknown value counts as 0). A finite multiply in stage N is ``sN_op == 3`` with ``sN_kind ==
0``. Stage 2 has no kind register, so both operand classes must be finite there. The bench passed (4,191 results
in 4,270 cycles, 0 errors).

``scripts/gate_slices.py`` reads release 1.2's power tables, which ``make power-breakdown`` wrote for its final
layout (22.0235 mW in all). It takes every gate whose ``enable_duty`` exceeds 0.9 and traces the registers below it
with the tracing of the power breakdown. Each slice is given by register names of the netlist (for example
``u_align.s3_left[63:0]``), and the registers that no slice names form the slice ``every operation``. The script
reports for each slice:

* the register clock-pin power, the sum of ``internal_w`` over its registers in ``register_clock.tsv``;
* its share of the subtree's buffers and wire (``buffers_mw`` plus ``wire_mw``), pro rata by register count;
* the saving, (clock pins + share) x (1 - duty after / duty today).

The gate's own enable was high in 0.9815 of the cycles in the monitor's run. The power analysis gives 0.9812 on the
netlist run. The saving takes both duties from the monitor's counts, so that a slice clocked by every operation
saves exactly 0. The script stops when the two figures of a gate differ by more than 0.002.

The script stops when a register that a slice pattern names does not exist, when a pattern matches no register,
when a gate's registers are not all in its slices, when a register is in two slices or below another gate, or when
the monitor's output is missing, incomplete or not understood or the bench did not pass. Two registers of the adder feed
nothing, ``s7_window_digits`` and ``s8_coef_digits`` (6 bits each), so synthesis removed them, and they count 0
registers in their slices.

Workload
--------

=================================  ======  ===========
Cycles with                        Cycles  Share
=================================  ======  ===========
A valid operation in stage 1       4,191   0.9815
A decimal128 operation             2,400   0.5621
A decimal64 multiply               454     0.1063
A compare                          1,205   0.2822
A writeback with ``wb_en`` 01      591     0.1384
A writeback with ``wb_en`` 10      591     0.1384
A writeback with ``wb_en`` 11      3,009   0.7047
=================================  ======  ===========

The run has 4,270 cycles. The 432 finite multiplies are 22 fewer than the decimal64 multiplies, whose others have an
infinite or NaN operand, so the slices that no finite multiply reads are clocked in 3,759 cycles (0.8803).

Result
------

The 37 gates carry 3,206 registers, whose clock pins draw 3.6296 mW, and 1.5243 mW of buffers and wire. Splitting
nine of them would save an estimated 0.6086 mW, 14.9% of the 4.0723 mW that those nine subtrees draw in pins,
buffers and wire. The power of each gate itself is left out of both.

=============================  =========  ==========  ===========  ===========
Gate                           Registers  Clock pins  Buffers and  Saving
                                          (mW)        wire (mW)    (mW)
=============================  =========  ==========  ===========  ===========
``u_align.u_s4_gate``          468        0.5537      0.2191       0.0712
``u_align.u_s3_gate``          347        0.3943      0.1582       0.1200
``u_bcd_add.u_s5_gate``        346        0.3860      0.1578       0.0477
``u_unpack.u_s2_gate``         312        0.3644      0.1739       0.1055
``u_regfile.u_decode_gate``    236        0.2617      0.1202       0.1390
``u_bcd_add.u_s7_gate``        203        0.2254      0.1081       0.0254
``u_bcd_add.u_s8_gate``        203        0.2295      0.1022       0.0250
``u_bcd_add.u_s6_gate``        203        0.2256      0.0989       0.0246
``u_round.u_gate_s10``         181        0.2026      0.0907       0.0501
``u_round.u_gate_s9``          245        0.2767      0.1209       0, no split
``u_pack.u_port_gate``         155        0.1725      0.0857       0, no split
``u_regfile.u_store_gate``     19         0.0207      0.0071       0, no split
Checker (12 gates)             198        0.2195      0.0579       0, no split
Issue (13 gates)               90         0.0965      0.0236       0, no split
Total (37 gates)               3,206      3.6296      1.5243       0.6086
=============================  =========  ==========  ===========  ===========

Every operation reads every register of the 28 gates without a split. The slices of the nine others are listed below,
with the duty of the gate today from the power analysis and the duty of the slice's enable from the monitor.

=============================  ====================  =========  =====  =====  ======  ======  ======
Gate                           Slice                 Registers  Duty   Duty   Pins    Share   Saving
                                                                today  after  (mW)    (mW)    (mW)
=============================  ====================  =========  =====  =====  ======  ======  ======
``u_unpack.u_s2_gate``         decimal128 digits     144        0.981  0.562  0.1666  0.0803  0.1055
\                              every operation       168        0.981  0.982  0.1978  0.0936  0
``u_align.u_s3_gate``          decimal128 digits     144        0.981  0.562  0.1666  0.0657  0.0993
\                              no finite multiply    128        0.981  0.880  0.1432  0.0584  0.0208
\                              every operation       75         0.981  0.982  0.0844  0.0342  0
``u_align.u_s4_gate``          no finite multiply    416        0.981  0.880  0.4959  0.1948  0.0712
\                              every operation       52         0.981  0.982  0.0579  0.0243  0
``u_bcd_add.u_s5_gate``        no finite multiply    294        0.981  0.880  0.3282  0.1341  0.0477
\                              every operation       52         0.981  0.982  0.0578  0.0237  0
``u_bcd_add.u_s6_gate``        no finite multiply    149        0.981  0.880  0.1659  0.0726  0.0246
\                              every operation       54         0.981  0.982  0.0598  0.0263  0
``u_bcd_add.u_s7_gate``        no finite multiply    150        0.981  0.880  0.1669  0.0799  0.0254
\                              every operation       53         0.981  0.982  0.0585  0.0282  0
``u_bcd_add.u_s8_gate``        no finite multiply    150        0.981  0.880  0.1671  0.0755  0.0250
\                              every operation       53         0.981  0.982  0.0623  0.0267  0
``u_round.u_gate_s10``         decimal128 digits     72         0.981  0.562  0.0811  0.0361  0.0501
\                              every operation       109        0.981  0.982  0.1215  0.0546  0
``u_regfile.u_decode_gate``    pair writes           72         0.981  0.705  0.0802  0.0367  0.0330
\                              even-only writes      60         0.981  0.138  0.0670  0.0306  0.0838
\                              even half written     21         0.981  0.843  0.0231  0.0107  0.0048
\                              odd half written      77         0.981  0.843  0.0849  0.0392  0.0175
\                              every write           6          0.981  0.982  0.0065  0.0031  0
=============================  ====================  =========  =====  =====  ======  ======  ======

The decimal128 digits save most, because the workload holds a decimal128 operation in only 56% of its cycles. The
register file's even-only slice saves most for its size, because its 60 registers are written in only 14% of the
cycles. The slices that no finite multiply reads gain 10.3% of their clock power each.

Not estimated
-------------

* The power of the new clock gates and their enable logic. Today's gates of the nine split subtrees draw 0.0025 to
  0.0048 mW each in the power analysis.
* The data-side power of the registers that a slice holds, and of the logic that they feed, which will switch less.
* The mask logic that keeps the held registers' old values out of the operations that do not read them.
* The buffers and wire of each new subtree. The share of today's is divided by register count, while a small slice
  spread over the same area needs more wire for each register.

Checks seen to fail
-------------------

Each check stopped the script with exit status 1 on a damaged copy of its input, with these messages. The damaged
tables were copies of release 1.2's with the register renamed in all of them, and the slice pattern was taken out of
the script's table in a one-off call that was not committed.

=====================================================  =====================================================
Damage                                                 Message
=====================================================  =====================================================
Monitor output that does not exist                     ``missing monitor output``
A count torn in the monitor output (``2400x``)         ``line 19 not understood: enable
                                                       u_align.s2_valid_d128 2400x 4270``
Monitor line of ``u_round.s9_valid_d128`` removed      ``lacks the enables ['u_round.s9_valid_d128']``
``BENCH PASS`` replaced by ``BENCH FAIL``              ``the bench did not pass``
``u_align.s3_left[5]`` renamed in every power table    ``register u_align.s3_left[5] of slice pattern
                                                       u_align.s3_left[63:0] does not exist``
``u_bcd_add.s6_drop_r9`` renamed in every power table  ``slice pattern u_bcd_add.s6_drop_r9 matches no
                                                       register``
Pattern of the slice ``every write`` taken out         ``6 registers of u_regfile.u_decode_gate are in no
                                                       slice, such as u_regfile.decode_row[4]$_DFF_P_``
=====================================================  =====================================================

A missing monitor source stopped ``make gate-slices`` in the simulator, and a ``SLICE_POWER_DIR`` without power
tables stopped it before the script. A failure at either point leaves the tables of the run before in place, while
make exits with an error.

Not checked
-----------

* A pattern without a bit range finds a missing bit only below the highest bit that remains. A missing top bit goes
  unnoticed.
* The monitor was run on release 1.2 only. It reads only the signals named above, which the split keeps, but it was
  not run on the split RTL.
* The monitor's gate duty is 0.0003 above the power analysis' for every measured gate. The netlist run, whose first
  30 ns are unknown, is the likely cause, which was not traced.
* Only the ``workload`` test was measured. Other operation mixes give other duties.
