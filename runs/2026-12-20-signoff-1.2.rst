Sign-off runs signoff-1.2 and signoff-1.2b
==========================================

Both runs started from a clean clone with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record`` (``THREADS=4``, ``SIGNOFF_JOBS=12``). Each built every stage from synthesis
to GDS with its two ECO rounds, the hand-off views and the project's own checks, and then ran
``signoff run signoff/dfu.toml``. ``signoff-1.2`` ran on commit ``0aaf6d2`` (every clock gate at its registers, run
``r12-cand-1``) in 53 minutes. ``signoff-1.2b`` ran on commit ``be51f74`` (the gates of low enable duty left near
their enables, run ``r12-cand-2``) in 55 minutes, and its figures replaced the first run's in ``runs/signoff.csv``.

Verdict
-------

``signoff-1.2b``::

    OPEN  goals        13 of 14 items passed, 0 s
            fail power_mw: 21.882 (at most 21.8) [open: release 1.2's 21.8 mW target is missed: ...]
    PASS  faults       2 of 2 items passed, 18 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dfu (not signed off): 29 passed; open: goals; not applicable: lock, antenna, levels, record

Every check but the goals passed in both runs: design, bench (10 runs), coverage (1,107 of 1,107 lines, 424 of 424
branches), gatesim (20 of 20), mutants (28 of 30 and 20 of 20 in control logic), rtl, equiv, crossings, structure,
placement, macros, grid, routing, drc, lvs, power, ir, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, frozen (4 of 4, against the committed pins and macros), rebuilt (11 of 11) and faults. Lock
was not applicable in the clean clone, which has no locked copy beside it; ``signoff lock`` passed in the working
tree. The two surviving mutants are those of release 1.0 and 1.1 (the lost reset of
``u_mul_multiples.s3_mul_valid`` and ``s2_op[0]`` stuck at 1 in the multiply valid).

The one open item is release 1.2's power goal: 21.882 mW against 21.8 mW (release 1.1: 22.310 mW; ``signoff-1.2``:
21.976 mW). The project's own breakdown of the same layouts read 22.024 and 22.119 mW, 0.65% over sign-off, as it read
0.63% over on release 1.1. Why the target is missed is in the run record "Release 1.2: the folded tree, hold recovery
and the power target".

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``signoff-1.2b``
     - ``signoff-1.2``
     - ``signoff-1.1``
   * - Setup, func, SS / TT / FF
     - +77.3 / +312.0 / +342.7 ps
     - +58.1 / +314.2 / +345.2 ps
     - +54.4 / +301.0 / +335.2 ps
   * - Hold, func, FF / SS
     - +10.3 / +32.3 ps
     - +8.9 / +25.6 ps
     - +12.1 / +33.1 ps
   * - Power, typical corner (clock, sequential, combinational, macros)
     - 21.88 mW (2.87, 6.08, 4.35, 8.59)
     - 21.98 mW (2.97, 6.03, 4.39, 8.59)
     - 22.31 mW (3.03, 6.18, 4.51, 8.59)
   * - Static drop, VDD / VSS
     - 1.42% (9.9 mV) / 1.29%
     - 1.43% (10.0 mV) / 1.36%
     - 1.44% / 1.31%
   * - Port registers from the mean arrival
     - 7.2 ps
     - 8.5 ps
     - 9.4 ps
   * - Clock slew at the registers, TT
     - 29.7 ps
     - 30.4 ps
     -
   * - Synthesized cells (sign-off's count)
     - 38,052
     - 38,052
     - 38,586
   * - Placed cell area
     - 6,117.3 um2
     - 6,120.1 um2
     - 6,276.3 um2
   * - Wire length
     - 231,903 um
     - 235,523 um
     - 230,700 um

In ``signoff-1.2b`` the worst setup path runs from the register file's decimal128 decode register
``u_regfile.decode_d128_coef[72]`` to the residue it stores, ``u_regfile.store_even_r9[2]``, at +77.3 ps: since the
register file stores its decode once, the even half's residue is generated from the decimal128 decode. The worst hold
path runs between two AXI registers, ``u_axi_regs.inject_fmt`` to ``u_axi_regs.ctrl_check_enable``, at +10.3 ps at FF.

In ``signoff-1.2`` the worst setup path ran in the rounder, from ``u_round.s9_drop_mask[14]`` to
``u_round.s10_chk_drop_r9[3]`` (+58.1 ps), and the worst hold path from the input ``wb_data[6]`` to its port register
``wb_data_q[6]`` at FF (+8.9 ps): the input's minimum delay is 0 from the mean clock arrival, and its port buffer had
become an HB2xp67 delay cell with one more behind it. The flow's own timing read that path 1.8 ps better (+10.7 ps),
because its extraction differs from sign-off's. The worst paths of release 1.1 are in the record of ``signoff-1.1``.

The project's own checks on the final layout of ``signoff-1.2b`` passed: clock insertion 220.7 ps and skew 15.6 ps at
SS (143.3 ps and 11.0 ps at FF), 827 hold cells, starting utilization 46.44%, scan shift and scan capture through 12
chains of 524 and 525 flip-flops (6,294), the hand-off check (every port class within 3.3 ps of the flat timing), the
four-state reset and 2.43% SLVT cells.
