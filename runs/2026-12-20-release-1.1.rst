Release run of release 1.1
==========================

Run ``release-1.1`` of the table. A clean clone of commit ``9647c37`` with an empty build folder ran ``make signoff
THREADS=4 SIGNOFF_FLAGS=--release``: the release 1.0 layout as the start of the frozen check, every stage of the patched
design to GDS with its ECO round, the hand-off views and their check, the project's own checks on the final layout,
and ``signoff run signoff/dfu_eco.toml -j 12 --release``. It took 55 minutes, beside the CI run ``ci-1.1b`` on another
clone of the same commit. The commit adds to ``14ba07d``, the commit of run ``signoff-1.1``, the recorded figures of
that run, its record and the documents; the final DEF is byte-equal to that of ``signoff-1.1``.

Result
------

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  macros       7 of 7 items passed, 92 s
   PASS  crossings    4 of 4 items passed, 131 s
   PASS  design       14 of 14 items passed, 163 s
   PASS  parasitics   3 of 3 items passed, 179 s
   PASS  electrical   13 of 13 items passed, 180 s
   PASS  slack        36 of 36 items passed, 182 s
   PASS  corners      11 of 11 items passed, 186 s
   PASS  frozen       4 of 4 items passed, 188 s
   PASS  lvs          7 of 7 items passed, 258 s
   PASS  exceptions   3 of 3 items passed, 517 s
   PASS  clocks       16 of 16 items passed, 518 s
   PASS  constrained  19 of 19 items passed, 518 s
   PASS  sdc          21 of 21 items passed, 518 s
   PASS  equiv        6 of 6 items passed, 1172 s
   PASS  rtl          7 of 7 items passed, 1304 s
   PASS  power        4 of 4 items passed, 1708 s
   PASS  bench        14 of 14 items passed, 2346 s
   PASS  routing      5 of 5 items passed, 2394 s
   PASS  coverage     3 of 3 items passed, 2473 s
   PASS  ir           2 of 2 items passed, 2487 s
   PASS  gatesim      20 of 20 items passed, 2497 s
   PASS  drc          3 of 3 items passed, 2499 s
   PASS  mutants      2 of 2 items passed, 2796 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       2 of 2 items passed, 23 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dfu_eco: 32 passed; not applicable: antenna, levels

The release bars found nothing open: ``signoff/pending`` is empty, the record check compared the 25 recorded figures
of ``signoff-1.1`` and found each within its bound, and the rebuilt check found the 10 committed hand-off views and
the committed pins of release 1.0 equal to the ones rebuilt from the clone. The frozen check passed its four items
against the release 1.0 layout rebuilt in the same run. The project's own checks passed as in ``signoff-1.1``.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of the same commit in 1,396 seconds, beside this run.
