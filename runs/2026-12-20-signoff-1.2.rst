Sign-off run signoff-1.2
========================

Run ``signoff-1.2`` on commit ``0aaf6d2``, from a clean clone with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/signoff/signoff-1.2`` (``THREADS=4``, ``SIGNOFF_JOBS=12``),
55 minutes. It built every stage from synthesis to GDS with its two ECO rounds, the hand-off views and the project's
own checks, and then ran ``signoff run signoff/dfu.toml``. The figures were written to ``runs/signoff.csv``.

Verdict
-------

::

    OPEN  goals        13 of 14 items passed, 0 s
            fail power_mw: 21.976 (at most 21.8) [open: release 1.2's 21.8 mW target is missed: ...]
    PASS  faults       2 of 2 items passed, 23 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dfu (not signed off): 29 passed; open: goals; not applicable: lock, antenna, levels, record

Every check but the goals passed: design, bench (10 runs), coverage (1,107 of 1,107 lines, 424 of 424 branches),
gatesim (20 of 20), mutants (28 of 30 and 20 of 20 in control logic), rtl, equiv, crossings, structure, placement,
macros, grid, routing, drc, lvs, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, frozen (4 of 4, against the committed pins and macros), rebuilt (11 of 11) and faults. Lock was not
applicable in the clean clone, which has no locked copy beside it; ``signoff lock`` passed in the working tree. The
two surviving mutants are those of release 1.0 and 1.1 (the lost reset of ``u_mul_multiples.s3_mul_valid`` and
``s2_op[0]`` stuck at 1 in the multiply valid).

The one open item is release 1.2's power goal: 21.976 mW against 21.8 mW (release 1.1: 22.310 mW). The project's own
breakdown of the same layout read 22.119 mW, 0.65% over sign-off, as it read 0.63% over on release 1.1. Why the target
is missed is in the run record "Release 1.2: the folded tree, hold recovery and the power target".

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``signoff-1.2``
     - ``signoff-1.1``
   * - Setup, func, SS / TT / FF
     - +58.1 / +314.2 / +345.2 ps
     - +54.4 / +301.0 / +335.2 ps
   * - Hold, func, FF / TT / SS
     - +8.9 / +16.3 / +25.6 ps
     - +12.1 ps at FF
   * - Power, typical corner (clock, sequential, combinational, macros)
     - 21.98 mW (2.97, 6.03, 4.39, 8.59)
     - 22.31 mW (3.03, 6.18, 4.51, 8.59)
   * - Static drop, VDD / VSS
     - 1.43% (10.0 mV) / 1.36% (9.5 mV)
     - 1.44% / 1.31%
   * - Port registers from the mean arrival, SS
     - 6.3 ps
     - 9.4 ps
   * - Clock slew at the registers, TT
     - 30.4 ps
     -
   * - Synthesized cells (sign-off's count)
     - 38,052
     - 38,586
   * - Placed cell area
     - 6,120.1 um2
     - 6,276.3 um2
   * - Wire length
     - 235,523 um
     - 230,700 um

The worst hold path is the input ``wb_data[6]`` to its port register ``wb_data_q[6]`` at FF, +8.9 ps: the input's
minimum delay is 0 from the mean clock arrival (120.7 ps at the reference register), its port buffer became an
HB2xp67 delay cell with one more HB2xp67 behind it (50.8 ps), and the port register's clock arrives at 148.3 ps. The
flow's own timing read this path 1.8 ps better (+10.7 ps), because its extraction differs from sign-off's. The worst
setup path is in the rounder, from ``u_round.s9_drop_mask[14]`` to ``u_round.s10_chk_drop_r9[3]``, the residue of the
digits that rounding drops, at +58.1 ps. The worst paths of release 1.1 are in the record of ``signoff-1.1``. The hold
goal of 8 ps is met with 0.9 ps to spare.

The project's own checks on the final layout passed: clock insertion 224.8 ps and skew 14.6 ps at SS (146.4 ps and
14.1 ps at FF), 982 hold cells, starting utilization 46.44%, scan shift and scan capture through 12 chains of 524 and
525 flip-flops (6,294), the hand-off check (every port class within 1.4 ps of the flat timing), the four-state reset
and 1.94% SLVT cells.
