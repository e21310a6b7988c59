Release run of release 1.3
==========================

Run ``release-1.3`` of the table: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ``362a6fb``
with an empty build folder and an empty HOME, 59 minutes. The commit adds the figures of the record run
``signoff-1.3c`` to ``runs/signoff.csv``; its layout, RTL and constraints are those of ``6a67693``, and ``tb/pending``
holds no row, so the release bars allow nothing open::

   PASS  frozen       4 of 4 items passed, 146 s
   PASS  slack        36 of 36 items passed, 193 s
   PASS  bench        14 of 14 items passed, 2768 s
   PASS  mutants      2 of 2 items passed, 2923 s
   PASS  power        4 of 4 items passed, 3052 s
   PASS  ir           2 of 2 items passed, 3134 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dfu: 31 passed; not applicable: lock, antenna, levels

Every recorded figure repeated (record 25 of 25): power 21.426 mW, setup +73.5 ps at SS, hold +9.4 ps at FF, cell area
6,154.2 um2, wire length 232,288 um, 37,977 synthesized cells and the bench figures. Lock had no locked copy in the
clean clone, and ``signoff lock`` passes in the working tree. The mutant check drew the same 30 and 20 mutants as
``signoff-1.3c`` and left the same two survivors. Commit ``362a6fb`` is release 1.3, and the README names it.

The CI run ``ci-1.3b`` on commit ``797893f``, whose changes after ``362a6fb`` are documents only, passed ``.ci/run`` on
a clean clone with an empty HOME in 1,507 s, beside this run.
