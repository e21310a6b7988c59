Hand-off views and check at both speed grades
=============================================

Release 2.0 hands off one layout for the 1.08 GHz and the 960 MHz grade. The functional constraints of the hand-off
are now written once for each grade (``dfu_func_1080.sdc`` and ``dfu_func_960.sdc``), and the hand-off check times
its wrapper in mode func at both grades' core periods, 925.926 ps and 1,041.667 ps. Every figure below comes from a
copy of layout run ``r20-1``, the first flow run at 1.08 GHz on the synthesis netlist of release 1.3, with
``make handoff``, ``make handoff-check``, ``make handoff-update`` and ``make handoff-check-committed`` (``THREADS=4``)
on the commits of this change. The committed views are those of ``r20-1`` until the release layout is chosen.

Timing views at both periods
----------------------------

The four functional Liberty views were written twice, each in a session with one corner, from the functional
constraints at 925.926 ps and at 1,041.667 ps. They differ in one arc only, the minimum period of ``clk``, and there
in the rounding alone. Area and leakage are equal. One functional view at each corner therefore serves both grades,
written at the layout grade's period.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Minimum period arc of ``clk`` (ps)
     - 925.926 ps
     - 1,041.667 ps
     - Difference
   * - SS
     - 896.17401
     - 896.17395
     - 0.00006
   * - FF
     - 534.78052
     - 534.78058
     - 0.00006

The two functional SDCs differ in the two ``create_clock`` lines, because the port budgets are absolute and count
from the same mean clock arrival at both grades.

Port classes
------------

Worst slack of each port class through the timing views in the hand-off check's wrapper, in mode func (ps). Hold
does not depend on the period, and setup at 1.08 GHz is 115.7 ps (clk) or 231.5 ps (aclk) less than at 960 MHz.

.. list-table::
   :header-rows: 1
   :widths: 22 15 15 16 16 16

   * - Port class
     - Setup SS, 1.08 GHz
     - Setup SS, 960 MHz
     - Hold FF, both grades
     - Hold SS, both grades
     - Setup FF, 1.08 GHz
   * - issue
     - 220.5
     - 336.2
     - 37.9
     - 90.5
     - 323.3
   * - writeback
     - 122.2
     - 237.9
     - 37.7
     - 88.0
     - 223.5
   * - reset
     - 239.0
     - 354.8
     - 42.5
     - 104.2
     - 330.0
   * - AXI inputs
     - 606.5
     - 838.0
     - 34.4
     - 75.2
     - 787.5
   * - scan_in, scan_en
     - 236.6
     - 352.4
     - 37.7
     - 84.0
     - 325.6
   * - result
     - 208.2
     - 324.0
     - 24.1
     - 59.2
     - 288.7
   * - check
     - 318.7
     - 434.4
     - 23.5
     - 58.9
     - 392.9
   * - AXI outputs
     - 846.1
     - 1,077.6
     - 21.5
     - 50.8
     - 915.5
   * - scan_out
     - 221.1
     - 336.8
     - 36.5
     - 82.8
     - 344.6

Every class keeps its budget with the Specification's margins of 40 ps of setup at SS and 8 ps of hold at FF at both
grades. The least setup is 122.2 ps (writeback, 1.08 GHz) and the least hold 21.5 ps at FF (AXI outputs). The views
came within 2.1 ps of the flat netlist's setup slack and 1.3 ps of its hold slack in every mode, grade and corner.
``make handoff-check`` passed 51 checks in 97 s, of which each flat timing run took 45 to 59 s, and
``make handoff-check-committed`` passed 46 checks in 13 s.

Planted faults
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Fault
     - ``make handoff-check-committed`` on the damaged views
   * - ``lib-arc``
     - exit 2: ``iss_valid has no hold check``, and the issue class's hold at SS off the flat figures at both grades
   * - ``lef-pin``
     - exit 2: ``iss_valid at (1.080, 8.688) is off the west edge``
   * - ``sdc-period``
     - exit 2: ``dfu_func_1080.sdc: clocks at the 1080 grade's period, clk 1041.667 ps, aclk 2083.334 ps``

Sign-off's faults check, run alone on the 1.08 GHz configuration, passed all three (29 s).

Found on the way
----------------

The hand-off check had read the untimed ports from the top file of the sign-off configuration alone. Once the
``[[allow]]`` lists moved into the shared layout part, ``make handoff-check-committed`` failed on release 1.3's
committed views, four Liberty views with unread AXI address bits and constant responses. It now reads the included
files too.

``make scan-chains`` failed on ``r20-1``: timing repair had put a clock inverter (``CKINVDCx20``) into the
``scan_en`` tree ahead of 384 flip-flops, which the tracer did not pass through. It now takes ``CKINV`` cells as
inverters. The enable arrives uninverted, and the same net with that inverter made a buffer still fails.

Open
----

The committed views are those of ``r20-1`` and must be written again with ``make handoff-update`` on the release
layout. The release text of the Integration Notes still describes an earlier release's views. No standing check
compares the functional Liberty views written at the two periods, so the result above holds for ``r20-1`` only.
