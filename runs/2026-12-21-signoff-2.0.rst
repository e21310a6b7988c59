Sign-off of release 2.0
=======================

Runs ``signoff-2.0-960`` and ``signoff-2.0-1080`` of the table, side by side on two clean clones of commit
``08fdb70``, each with an empty build folder and an empty HOME: ``make signoff SIGNOFF_NAMES=dfu
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`` and the same with ``SIGNOFF_NAMES=dfu_1080``. Each clone built the whole
layout (``make layout``, layout ``r20-3`` of the run record "Release 2.0: the layout at 1.08 GHz against release 1.3") and ran
one configuration, so that neither run wrote ``runs/signoff.csv`` while the other did. Both gave SIGNOFF PASS with
30 checks, in 94 minutes (960 MHz) and 86 minutes (1.08 GHz). ``runs/signoff.csv`` holds the figures of both, under
``dfu`` and ``dfu_1080``.

signoff-2.0-1080::

   PASS  rebuilt      12 of 12 items passed, 4 s
   PASS  frozen       4 of 4 items passed, 175 s
   PASS  slack        36 of 36 items passed, 294 s
   PASS  lvs          7 of 7 items passed, 391 s
   PASS  bench        14 of 14 items passed, 3193 s
   PASS  coverage     3 of 3 items passed, 4116 s
   PASS  power        4 of 4 items passed, 4145 s
   PASS  gatesim      20 of 20 items passed, 4157 s
   PASS  drc          3 of 3 items passed, 4190 s
   PASS  ir           2 of 2 items passed, 4232 s
   PASS  mutants      2 of 2 items passed, 4461 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       3 of 3 items passed, 35 s
   SIGNOFF PASS dfu_1080: 30 passed; not applicable: lock, antenna, levels, record

signoff-2.0-960::

   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       3 of 3 items passed, 37 s
   SIGNOFF PASS dfu: 30 passed; not applicable: lock, antenna, levels, record

The record check is not applicable in a ``--record`` run, lock has no locked copy in a clean clone (``signoff lock``
passes in the working tree), the kit has no antenna rules, and no macro is a hardened block of the project's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``signoff-2.0-1080``
     - ``signoff-2.0-960``
   * - Setup, func, SS / TT / FF
     - +34.2 / +195.9 / +227.0 ps
     - +150.0 / +311.7 / +342.7 ps
   * - Hold, func, SS / TT / FF
     - +28.7 / +16.6 / +10.0 ps
     - the same
   * - Setup and hold, shift, SS
     - +4,790.2 ps and +28.7 ps
     - the same
   * - Power, typical corner, workload at the grade's period
     - 24.09 mW (budget 24.4, aim 24.2), workload at 0.926 ns
     - 21.48 mW (budget 21.8), workload at 1.042 ns
   * - Clock network's power (sign-off's figure)
     - 3.44 mW
     - 3.06 mW
   * - Static drop, VDD and VSS
     - 1.68% and 1.43%
     - 1.49% and 1.28%
   * - Port registers from the mean arrival, clk at SS
     - 10.2 ps (limit 46.3 ps)
     - 10.2 ps (limit 52.1 ps)
   * - Clock slew at TT
     - 24.7 ps (limit 60)
     - the same
   * - Cells, sign-off's counts
     - 37,977 synthesized; 37,921 without buffers and ties
     - the same
   * - Cell area, wire length
     - 6,167.3 um2, 233,461 um
     - the same
   * - Coverage
     - 1,127 of 1,127 lines, 424 of 424 branches
     - the same
   * - Mutants
     - 28 of 30 and 20 of 20 caught
     - the same draw and verdicts

The bench passed its ten runs under each grade's design description, at 0.925926 ns and 1.041667 ns, with the same
figures (add 1.0 per cycle, 16 digits a pass, a multiply every cycle, multiply latency 12, check delay 2, 224 and 6
injection positions and 192 port positions, 0 missed). Gate-level simulation passed every run on the synthesized and
the final netlist from three random starts and from all ones.

The mutant draw is in ``runs/2026-12-21-signoff-2.0-mutants.csv``: 30 mutants over all modules and 20 in control
logic, each drawn one more time where sign-off proved a mutant equivalent (``wb_data_q[105]`` stuck at 1 in a digit
compare of the register file's decimal64 decode; the AXI slave's ``copy_follow`` stuck at 1) or set aside one by
its rules (the s5 finite-multiply decode stuck at 0).
The two survivors are those of every release since 1.0, both in the multiply valid chain: the reset term of
``u_mul_multiples.s3_mul_valid`` stuck at 0, and bit 0 of ``s2_op`` stuck at 1 in its multiply decode. The locked
bench cannot change, so no test was added for them.

In ``signoff-2.0-1080`` the DRC deck ran on 36 of the die's 150 windows, as sign-off draws them; 21,726 markers lie in 14 rules that stock
blocks break too and are not judged. Power is an estimate for the register file macros, taken at 2.25 mW and 2 mW
each.
