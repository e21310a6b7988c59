Release run release-1.2
=======================

Run ``release-1.2`` on commit ``8bbe4c4``, from a clean clone with an empty build folder:
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release-1.2`` (``THREADS=4``, ``SIGNOFF_JOBS=12``),
58 minutes. The layout is that of ``be51f74`` (run ``signoff-1.2b``), since the commits between changed only records
and documents, and the recorded figures repeated.

::

    FAIL  goals        13 of 14 items passed, 0 s
            fail power_mw: 21.882 (at most 21.8) [open: release 1.2's 21.8 mW target is missed: ...]
    PASS  faults       2 of 2 items passed, 21 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dfu (not signed off): 30 passed; failed: goals; not applicable: lock, antenna, levels

The release bars allow nothing open, so the power goal that ``tb/pending`` lists fails here, as it was expected to.
Every other check passed, among them record (25 of 25 figures within 2% of ``runs/signoff.csv``), rebuilt (11 of 11),
frozen (4 of 4), bench, coverage, gatesim, mutants, equiv, drc, lvs, ir and slack. Release 1.2 is therefore released
from this layout with the power target open and is not signed off; release 1.1 stays the last signed-off release.
