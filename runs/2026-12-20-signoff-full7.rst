Whole sign-off of the closed design
===================================

Run ``signoff-full7`` of the table. A clean clone of commit ``c566f91`` with an empty build folder ran
``make signoff THREADS=4 SIGNOFF_OUT=build/signoff/signoff-full7 SIGNOFF_FLAGS=--record``: every stage from synthesis to
GDS, the ECO round, the hand-off views and their check, the project's own clock, floorplan, scan shift, scan capture,
reset and SLVT checks, and then ``signoff run signoff/dfu.toml -j 12 --record``. It took 43 minutes. The commit holds the
new locked limits (76,000 cells, the die-area goal), the scan order by leaf clock net and the hold repair of run
``hold-3``, the committed hand-off views with their rebuilt and fault entries, and the gate-enable assertions and the
one-cycle core reset of the bench.

The rebuilt layout equals the one from which the hand-off views were committed: ``final.def`` is byte-equal, and
sign-off's rebuilt check found all 10 committed views equal to the rebuilt ones.

Result
------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  slack        36 of 36 items passed, 220 s
   PASS  bench        14 of 14 items passed, 1802 s
   PASS  coverage     3 of 3 items passed, 1868 s
   PASS  gatesim      20 of 20 items passed, 1869 s
   PASS  drc          3 of 3 items passed, 1893 s
   PASS  ir           2 of 2 items passed, 2081 s
   PASS  mutants      2 of 2 items passed, 2207 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 18 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfu: 30 passed; not applicable: frozen, antenna, levels, record

Worst paths of each mode (the slack check's items)::

   setup/func/SS         0.050125 ns   u_unpack.s2_a_coef[1]$_DFF_P_/QN to u_mul_multiples.s3_times3[63]$_DFF_P_/D
   hold/func/SS          0.034919 ns   u_axi_regs.s_axi_rdata[27]$_DFF_P_/QN to u_axi_regs.s_axi_rdata[19]$_DFF_P_/SI
   setup/func/FF         0.35007 ns    wb_data[16] to wb_data_q[16]$_DFF_P_/D
   hold/func/FF          0.009864 ns   iss_src_b[5] to iss_src_b_q[5]$_DFF_P_/D
   output_setup/func/SS  0.3433 ns     u_pack.res_data[43]$_DFF_P_/QN to res_data[43]
   output_hold/func/FF   0.03364 ns    u_axi_regs.s_axi_rdata[31]$_DFF_P_/QN to s_axi_rdata[31]
   setup/shift/SS        4.7442 ns     scan_lockup_11_0/Q to u_axi_regs.error_count[2]$_DFF_P_/SI
   hold/shift/SS         0.026476 ns   scan_en to u_axi_regs.u_read_gate.u_icg/SE
   hold/shift/FF         0.009864 ns   iss_src_b[5] to iss_src_b_q[5]$_DFF_P_/D
   output_setup/shift/SS 5.7734 ns     u_mul_tree.s6_sum_row[88]$_DFF_P_/QN to scan_out[4]

Goals, size and drop::

   goal die_area_um2/min 14035 (at least 14035)
   goal die_area_um2/max 14035 (at most 14036)
   goal bench_max_mul_latency_cycles 12 (at most 12)
   goal bench_max_check_delay_cycles 2 (at most 4)
   goal bench_inject_cases 224 (at least 224)
   size cells : 38052 cells (at most 1.14e+05), buffers and ties aside; 76000 planned
   ir drop/VDD : 1.6623 % (at most 3), 11.6 mV at clkbuf_leaf_49_clk (46.656, 45.09)
   ir drop/VSS : 1.297 % (at most 3), 9.08 mV at u_regfile.u_b_even.u_macro (37.876, 33.36)

The mutants check caught 28 of 30 (one more proved equivalent) and 20 of 20 in control logic, with the two survivors
that the Verification document explains: the lost reset of ``u_mul_multiples.s3_mul_valid`` and ``s2_op[0]`` stuck at 1
in the multiply valid. Coverage reached 1,076 of 1,076 lines and 419 of 419 branches.

=====================================  ================  ================
Figure                                 signoff-full6     signoff-full7
=====================================  ================  ================
Setup, func, SS (ps)                   +40.7             +50.1
Hold, func, FF (ps)                    +5.9              +9.9
Cell area (um2)                        6,349.7           6,180.3
Routed wire (um)                       231,100           229,498
Power, workload, TT (mW)               22.5              22.1
Static drop VDD / VSS (%)              1.66 / 1.30       1.66 / 1.30
Mutants caught, all / control          27 of 30, 20/20   28 of 30, 20/20
Hold cells                             3,478             1,741
Locked size setting (cells)            100,000           76,000
=====================================  ================  ================

The project's own checks on the same layout passed: clock insertion 225.2 ps and skew 19.7 ps at SS (147.2 ps and
16.4 ps at FF), port registers within 8.5 ps of the mean arrival, 46.47% starting utilization, scan shift through
12 chains of 528 and 529 on the final layout, scan capture of 32 patterns with 0 mismatches, the hand-off check (46 of
46), outputs known from cycle 3 after reset, and 2.03% SLVT cells.

Not checked
-----------

The macro's timing and power rest on its typical-only view, so paths through it, the power and the drop are
estimates. The equivalence of the final netlist rests for 4 of 19,782 compare points on 20,000 random cycles
(``u_bcd_add.s5_drop_r9``), as sign-off's note says.
