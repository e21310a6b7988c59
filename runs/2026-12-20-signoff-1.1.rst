Whole sign-off of release 1.1
=============================

Run ``signoff-1.1`` of the table. A clean clone of commit ``14ba07d`` with an empty build folder ran ``make signoff
THREADS=4 SIGNOFF_FLAGS=--record``: the release 1.0 layout to ``final.def`` as the start of the frozen check, the pins
drawn from it, the patched copy of the sources from synthesis to GDS with its ECO round, the hand-off views and their
check, the project's own clock, floorplan, scan shift, scan capture, reset and SLVT checks, and then ``signoff run
signoff/dfu_eco.toml -j 12 --record``. It took 58 minutes, beside a CI run on another clone. The final DEF is byte-equal
to that of ``eco-layout-4``, from which the hand-off views were committed, and the mutant draw equals that of
``eco-1``.

Result
------

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  slack        36 of 36 items passed, 204 s
   PASS  frozen       4 of 4 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 1306 s
   PASS  rtl          7 of 7 items passed, 1489 s
   PASS  bench        14 of 14 items passed, 1572 s
   PASS  gatesim      20 of 20 items passed, 2596 s
   PASS  drc          3 of 3 items passed, 2619 s
   PASS  mutants      2 of 2 items passed, 2716 s
   PASS  ir           2 of 2 items passed, 2989 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       2 of 2 items passed, 24 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfu_eco: 31 passed; not applicable: antenna, levels, record

The project's own checks on the same layout::

   handoff_check: PASS, 46 passed and 0 failed, 62 s
   clock check PASS: 0 misses
   CHECK reset-x PASS netlist known from cycle 3, rtl known from cycle 3, limit cycle 4
   CHECK scan-shift PASS 12 chains, lengths 530 to 531, 6368 scan flip-flops, 8 inverting
   CHECK scan-capture PASS 32 patterns on 12 chains of 6368 flip-flops, 203776 captured bits compared, 0 mismatches
   CHECK slvt-share PASS 2.02% SLVT (869 of 43013 standard cells, limit 35%)

The frozen check found the ports, the pin shapes, the pin order and the outline unchanged against the release 1.0
layout, with 2,651 cells added, 2,020 removed, 30,453 resized and 40,356 moved, and 45,818 nets routed again. The
rebuilt check found the 10 committed views and the committed pins of release 1.0 equal to the rebuilt ones. The
figures equal those of ``eco-1``, whose record gives release 1.1 against release 1.0 and the paths behind the changes.

The mutant check caught 28 of 30 (one more proved equivalent) and 20 of 20 in control logic, with the two survivors of
release 1.0; the draw's mutants of ``dfu_parity_predict`` and ``dfu_parity_check`` were caught by the bench. Coverage
reached 1,108 of 1,108 lines and 426 of 426 branches. The proof of the final netlist against the RTL leaves 5 of
19,872 compare points (``u_bcd_add.s5_drop_r9``) to 20,000 random cycles.
