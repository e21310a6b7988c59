Sign-off of release 1.3
=======================

Runs ``signoff-1.3``, ``signoff-1.3b`` and ``signoff-1.3c`` of the table, each ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder and an empty HOME, one after the other on the
commits named below. The layouts are those of the run record "Release 1.3: clock gates split by format and class".

signoff-1.3: stopped at the floorplan check
-------------------------------------------

On commit ``9d77c38``, whose RTL dropped the redundant multiply term of the s4 sticky (layout ``r13-3``), ``make
layout`` stopped before sign-off::

   PASS synthesized area: 6333.8 um2 in 39004 cells of the netlist, 6333.8 um2 recorded by the floorplan
   FAIL starting utilization: 46.85% of a 142.24 x 95.04 um core, target 46%
   FAIL floorplan and scan: 1 checks failed

Synthesis had estimated a path of the rounder at -58 ps on its way and spent 1,000 cells on it. The term went back in
(review row R40), and synthesis again gave 6,280.1 um2, 46.46%. The layouts ``r13-3`` to ``r13-6`` had run only
some of the final checks, so every later candidate ran the whole ``make layout`` first.

signoff-1.3b: the hold goal missed by 0.2 ps
--------------------------------------------

On commit ``691bb5a`` (layout ``r13-7``), 58 minutes::

   FAIL  goals        13 of 14 items passed, 0 s
           fail hold_slack_ns: 0.0078 (at least 0.008)
   SIGNOFF FAIL dfu (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, levels, record

The worst hold paths at FF all started at inputs: ``scan_in[8]`` to ``u_regfile.decode_even_trailing[9]`` (7.8 ps),
``scan_in[10]`` to ``u_axi_regs.s_axi_arready`` (7.9 ps, from clk to aclk), ``scan_in[4]`` and ``iss_dst[6]``
(7.9 ps), where the flow had read 10.7 ps at worst. The ECO rounds had read the constraints before the routed
parasitics, so the inputs' budgets counted from a reference pin 2.4 ps later at FF than sign-off's, and sign-off's
extraction puts the aclk tree 3.5 ps later than the router's. The ECO rounds now read the constraints again on the
extracted wires and aim 4 ps more hold at the paths from clk to aclk (layout ``r13-8``); sign-off's slack check
alone on it read +9.4 ps of hold before the next run. Power was 21.426 mW and setup +73.5 ps.

signoff-1.3c: SIGNOFF PASS
--------------------------

On commit ``6a67693`` (layout ``r13-8``), 56 minutes::

   PASS  frozen       4 of 4 items passed, 163 s
   PASS  rebuilt      11 of 11 items passed, 3 s
   PASS  slack        36 of 36 items passed, 213 s
   PASS  equiv        6 of 6 items passed
   PASS  bench        14 of 14 items passed, 1557 s
   PASS  coverage     3 of 3 items passed, 2384 s
   PASS  mutants      2 of 2 items passed, 2543 s
           note: survivor 3 (all): rtl/dfu_mul_multiples.sv:162: reset stuck at 0 as the condition of
           's3_mul_valid <= 1'b0;', in the logic of u_mul_multiples.s3_mul_valid
           note: survivor 13 (all): rtl/dfu.sv:342: u_unpack.s2_op[0] stuck at 1 in 's2_op == OP_MUL', in the logic
           of u_mul_multiples.s2_mul_valid (Yosys's $eq, pin A, bit 0 of 2)
   PASS  power        4 of 4 items passed, 2896 s
   PASS  ir           2 of 2 items passed, 2985 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS dfu: 30 passed; not applicable: lock, antenna, levels, record

The record check is not applicable in a ``--record`` run, which writes the figures to ``runs/signoff.csv``, and lock
had no locked copy in the clean clone; ``signoff lock`` passes in the working tree. The equivalence check of the final
netlist against the RTL rested 5 of 19,650 compare points (``u_bcd_add.s5_drop_r9``) on 20,000 random cycles rather
than on a proof. The mutant check caught 28 of 30 (one more proved equivalent) and 20 of 20 in control logic, with
the two survivors of every release since 1.0. Its draw included the new logic: the s2 mask's format bit stuck at 1,
the stage-3 coefficient gate's enable and the stage-2 finite-multiply decode stuck at 1, and the enable of the
decode gate of even registers written alone stuck at 0, each caught. No mutant of
the sticky bit was drawn, so the redundant term's mutant, which no test can catch, did not come up.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (``signoff-1.3c``)
     - Release 1.2 (``signoff-1.2b``)
   * - Power, typical corner, workload
     - 21.426 mW
     - 21.882 mW
   * - Setup, func, SS, FF and TT
     - +73.5 ps, +346.2 ps, +315.7 ps
     - +77.3 ps, +342.7 ps, +312.0 ps
   * - Hold, func, FF and SS
     - +9.4 ps, +30.6 ps
     - +10.3 ps, +32.3 ps
   * - Static drop, VDD and VSS
     - 1.40% (9.78 mV) and 1.27%
     - 1.42% and 1.29%
   * - Cell area, wire length
     - 6,154.2 um2, 232,288 um
     - 6,117.3 um2, 231,903 um
   * - Synthesized cells (sign-off's count)
     - 37,977
     - 38,052
   * - Coverage, lines and branches
     - 1,127 of 1,127 and 424 of 424
     - 1,107 of 1,107 and 424 of 424
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The worst setup path is ``u_round.s10_fmt`` to ``u_checker.s11_high_r9[3]`` (+73.5 ps), the new mask of the result's
high digits into the regeneration, and the worst hold at FF ``wb_data_q[119]`` to the write data of
``u_regfile.u_a_even.u_macro`` (+9.4 ps). Sign-off's power split gives 3.11 mW of clock power, 5.56 mW sequential,
4.16 mW combinational and 8.59 mW macros (with the specification's 2 mW each). The power is 0.37 mW under the goal and
0.07 mW under release 1.3's aim of 21.5 mW. The bench figures are those of release 1.2: one add per cycle, multiply
latency 12, check delay 2, 224 injection positions and 0 missed, 192 port positions.
