Sign-off of release 2.1
=======================

Runs ``rec-2.1-1080`` and ``rec-2.1-960`` of the table, side by side on two clean clones of commit ``909e469``, each
with an empty build folder and an empty HOME: ``make signoff SIGNOFF_NAMES=dfu_1080 SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=7`` and the same with ``SIGNOFF_NAMES=dfu``. Each clone built the whole layout (``make layout``, layout
``s21-3`` of the run record "Release 2.1: spare cells on release 2.0's routed layout") and ran one configuration. Both
gave SIGNOFF PASS with 30 checks, in 134 minutes (1.08 GHz) and 137 minutes (960 MHz), slower than release 2.0's runs
because other runs shared the machine for their first hour. ``runs/signoff.csv`` holds the figures of both.

rec-2.1-1080::

   PASS  rebuilt      13 of 13 items passed, 5 s
   PASS  frozen       7 of 7 items passed, 437 s
   PASS  slack        36 of 36 items passed, 527 s
   PASS  clocks       16 of 16 items passed, 1336 s
   PASS  bench        14 of 14 items passed, 4719 s
   PASS  power        4 of 4 items passed, 5008 s
   PASS  drc          3 of 3 items passed, 6673 s
   PASS  ir           2 of 2 items passed, 6695 s
   PASS  mutants      2 of 2 items passed, 6771 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       4 of 4 items passed, 52 s
   SIGNOFF PASS dfu_1080: 30 passed; not applicable: lock, antenna, levels, record

rec-2.1-960::

   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       4 of 4 items passed, 50 s
   SIGNOFF PASS dfu: 30 passed; not applicable: lock, antenna, levels, record

The record check is not applicable in a ``--record`` run, lock has no locked copy in a clean clone (``signoff lock``
passes in the working tree), the kit has no antenna rules, and no macro is a hardened block of the project's. The
fault entries are four from release 2.1 on: the three of the hand-off check and ``spare_moved``.

The frozen check, started from release 2.0's routed database (``5_4_eco``), found 1,051 cells added, none removed,
resized or moved, and 577 nets routed again. Its logic part passed with the 64 registers behind a spare flip-flop
among its listed exceptions, and no listed name matched nothing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``rec-2.1-1080``
     - ``rec-2.1-960``
     - Release 2.0 (``signoff-2.0-1080``, ``-960``)
   * - Setup, func, SS / TT / FF
     - +34.4 / +193.5 / +226.0 ps
     - +150.2 / +309.3 / +341.7 ps
     - +34.2 / +195.9 / +227.0 ps and +150.0 / +311.7 / +342.7 ps
   * - Hold, func, SS / TT / FF
     - +28.7 / +16.6 / +10.0 ps
     - the same
     - +28.7 / +16.6 / +10.0 ps
   * - Setup, shift, SS
     - +4,770.0 ps
     - the same
     - +4,790.2 ps
   * - Power, typical corner, workload at the grade's period
     - 24.38 mW (budget 24.4)
     - 21.73 mW (budget 21.8)
     - 24.09 mW and 21.48 mW
   * - Clock network's power (sign-off's figure)
     - 3.62 mW
     - 3.22 mW
     - 3.44 mW and 3.06 mW
   * - Static drop, VDD and VSS
     - 1.70% and 1.43%
     - 1.51% and 1.28%
     - 1.68% and 1.43%, 1.49% and 1.28%
   * - Port registers from the mean arrival, clk at SS
     - 10.5 ps (limit 46.3 ps)
     - 10.5 ps (limit 52.1 ps)
     - 10.2 ps
   * - Clock slew at TT
     - 34.1 ps at ``spare_c62_dff`` (limit 60)
     - the same
     - 24.7 ps
   * - Cell area, wire length
     - 6,281.5 um2, 235,636 um
     - the same
     - 6,167.3 um2, 233,461 um
   * - Timed endpoints
     - 33,140
     - the same
     - 32,948
   * - Coverage, mutants
     - 100% of lines and branches; 28 of 30 and 20 of 20 caught
     - the same
     - the same

The worst setup path is release 2.0's, the residue sum from ``u_align.s4_dropped`` into ``u_bcd_add.s5_drop_r9``, 0.2
ps better. The hold margin at FF is release 2.0's to 0.001 ps. The power of the 1.08 GHz grade is 0.021 mW under its
budget: the spares cost 0.286 mW against release 2.0 in sign-off, as the power breakdown foresaw (0.290 mW).

The first sign-off of a layout with spares, ``sig-s21-2-1080`` on commit ``9651009`` with layout ``s21-2``, failed
only its power goal::

   FAIL  goals        13 of 14 items passed, 0 s
           fail power_mw: 24.439 (at most 24.4)
   SIGNOFF FAIL dfu_1080 (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, levels, record

Its 960 MHz twin was stopped before its power check when the fix (``s21-3``) was ready. Neither run's figures were
kept. The clock of the spare flip-flops and its buffers took 0.06 mW less in ``s21-3`` (layout record, section
Power), which sign-off confirmed to the same 0.06 mW.
