Release run of release 2.1
==========================

Run ``release-2.1`` of the table: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` on a clean clone of commit
``1ff9bf5`` with an empty build folder and an empty HOME, 137 minutes, with CI run ``ci-21b`` beside it for its
first 35 minutes. It built the layout once (``make layout``, layout ``s21-3``) and ran both configurations side by
side. The commit adds the figures of the record runs ``rec-2.1-1080`` and ``rec-2.1-960`` to ``runs/signoff.csv``;
its layout, RTL and constraints are those of ``909e469``, and ``tb/pending`` holds no row, so the release bars allow
nothing open.

Under ``signoff/dfu_1080.toml``::

   PASS  rebuilt      13 of 13 items passed, 4 s
   PASS  frozen       7 of 7 items passed, 339 s
   PASS  slack        36 of 36 items passed, 534 s
   PASS  clocks       16 of 16 items passed, 2866 s
   PASS  bench        14 of 14 items passed, 3066 s
   PASS  power        4 of 4 items passed, 6306 s
   PASS  ir           2 of 2 items passed, 6423 s
   PASS  mutants      2 of 2 items passed, 7102 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       4 of 4 items passed, 42 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dfu_1080: 31 passed; not applicable: lock, antenna, levels

Under ``signoff/dfu.toml``::

   PASS  rebuilt      13 of 13 items passed, 4 s
   PASS  frozen       7 of 7 items passed, 335 s
   PASS  slack        36 of 36 items passed, 608 s
   PASS  bench        14 of 14 items passed, 4161 s
   PASS  clocks       16 of 16 items passed, 4719 s
   PASS  power        4 of 4 items passed, 6398 s
   PASS  ir           2 of 2 items passed, 6621 s
   PASS  mutants      2 of 2 items passed, 6764 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       4 of 4 items passed, 48 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dfu: 31 passed; not applicable: lock, antenna, levels

Every recorded figure repeated under both (record 24 of 24 and 25 of 25): 24.379 mW and 21.734 mW, setup +34.4 ps
and +150.2 ps at SS, hold +10.0 ps at FF, cell area 6,281.5 um2, wire length 235,636 um, 37,977 synthesized cells and
the bench figures. The frozen check again found 1,051 cells added and none removed, resized or moved against release
2.0's database, and the four fault entries failed as they must. The mutant check caught 28 of 30 and 20 of 20, as in the
record runs. Lock had no locked copy in the clean clone; ``signoff lock`` passed in the
working tree on the same day (3 locked files equal, no pending row off the locked list). Commit ``1ff9bf5`` is release
2.1, and the README names it.

Own checks seen to fail
-----------------------

The spare stage's base checksum, the spare table's comparison (the sign-off fault ``spare_moved``), the capture check's
three damages and the clock check's port window were each seen to fail on a bad input (Longspur-DFU Verification,
section Release 2.1).
