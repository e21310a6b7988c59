Release 1.0
===========

Run ``release-1.0`` of the table. A clean clone of commit ``802f1b4`` with an empty build folder ran
``make signoff THREADS=4 SIGNOFF_OUT=build/signoff/release-1.0 SIGNOFF_FLAGS=--release``: every stage from synthesis to
GDS, the hand-off views and their check, the project's own checks, and then
``signoff run signoff/dfu.toml -j 12 --release``. It took 36 minutes, while CI ran beside it on another clean clone.

The commit holds the design of ``signoff-full7`` (``c566f91``), the figures that run recorded in ``runs/signoff.csv``,
and documents, run records and pictures. The rebuilt layout gave the same figures, so the record check compared all 24
of them within its 2% and passed, and the rebuilt check found the 10 committed hand-off views equal to the rebuilt ones.

Result
------

::

   PASS  rebuilt      10 of 10 items passed
   PASS  slack        36 of 36 items passed, 201 s
   PASS  bench        14 of 14 items passed, 1548 s
   PASS  mutants      2 of 2 items passed, 1726 s
   PASS  gatesim      20 of 20 items passed, 1805 s
   PASS  ir           2 of 2 items passed, 1849 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 18 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dfu: 31 passed; not applicable: frozen, antenna, levels

``report.json`` gives ``"release": true`` and no check left unrun. The figures equal those of ``signoff-full7``: setup
+50.1 ps at SS, hold +9.9 ps at FF, 6,180.3 um2 of cells, 229,498 um of wire, 22.1 mW, 38,100 synthesized cells.

CI (``.ci/run``, ``make ci``) passed on a clean clone of the same commit with an empty HOME in 1,092 s.

Not checked
-----------

The hand-off views have not been read into the core's top level. The open items of the release are in the Release Notes.
