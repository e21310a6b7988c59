Release run of release 2.0
==========================

Run ``release-2.0`` of the table: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` on a clean clone of commit
``096a048`` with an empty build folder and an empty HOME, 90 minutes. It built the layout once (``make layout``) and
ran both configurations side by side. The commit adds the figures of the record runs ``signoff-2.0-1080`` and
``signoff-2.0-960`` to ``runs/signoff.csv``; its layout, RTL and constraints are those of ``08fdb70``, and
``tb/pending`` holds no row, so the release bars allow nothing open.

Under ``signoff/dfu_1080.toml``::

   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dfu_1080: 31 passed; not applicable: lock, antenna, levels

Under ``signoff/dfu.toml``::

   PASS  rebuilt      12 of 12 items passed, 3 s
   PASS  frozen       4 of 4 items passed, 134 s
   PASS  slack        36 of 36 items passed, 374 s
   PASS  bench        14 of 14 items passed, 4016 s
   PASS  power        4 of 4 items passed, 4305 s
   PASS  ir           2 of 2 items passed, 4397 s
   PASS  mutants      2 of 2 items passed, 4470 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       3 of 3 items passed, 40 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dfu: 31 passed; not applicable: lock, antenna, levels

Every recorded figure repeated under both (record 24 of 24 and 25 of 25): 24.093 mW and 21.479 mW, setup +34.2 ps
and +150.0 ps at SS, hold +10.0 ps at FF, cell area 6,167.3 um2, wire length 233,461 um, 37,977 synthesized cells and
the bench figures. The mutant check drew the same 30 and 20 mutants as the record runs and left the same two
survivors. Lock had no locked copy in the clean clone; ``signoff lock`` passed in the working tree on the same day
(3 locked files equal, no pending row off the locked list). Commit ``096a048`` is release 2.0, and the README names it.

The CI run ``ci-2.0b`` on commit ``9343077``, whose changes after ``096a048`` are documents and the tools notes only,
passed ``.ci/run`` on a clean clone with an empty HOME in 1,637 s, beside this run.

Own checks seen to fail
-----------------------

The functional SDC was sourced in the static timer on its own with ``CLK_PERIOD_PS`` unset and set to ``abc``; both
times it stopped with ``func.sdc: the mode variable CLK_PERIOD_PS (core period in ps) is not set to a number``.
``scripts/path_classes.py`` failed on a missing table, an unparsed slack line and a table without setup rows (run
record "Speed grade 1.08 GHz: timing and power before any change"), and the hand-off check failed on its three
planted faults (run record "Hand-off views and check at both speed grades").
