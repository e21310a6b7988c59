Routed layout and the first sign-off
====================================

Runs ``route-1`` to ``route-3`` and ``signoff-full1`` to ``signoff-round3`` of the table, on commit ``5b50e56`` with the
layout scripts of these runs not yet committed. The layout was built with ``make clock-tree clock-check clock-repair
global-route detail-route eco final bumps timing-routed clock-check-routed handoff`` on 4 threads, and sign-off ran
with 8 jobs on a copy of the sign-off configuration whose ``include`` adds the bump feed points
(``flow/bump_sources.toml``).

First layout
------------

The clock tree of the clock-tree run was repaired at both corners with the functional constraints, routed globally
without overflow, routed in detail without a violation, and given one repair round on extracted wires. The whole
sign-off then passed every check that the layout decides:

::

   PASS  slack        36 of 36 items passed, 710 s
   PASS  clocks       16 of 16 items passed, 1511 s
   PASS  ir           2 of 2 items passed, 2065 s
           note: static, with ideal supplies: VDD at the 54 points of power.sources; VSS at the 54 points of power.sources
   PASS  routing      5 of 5 items passed, 2142 s
   PASS  drc          3 of 3 items passed, 2291 s
   SIGNOFF FAIL dfu (not signed off): 25 passed; failed: mutants, structure, crossings, record; not applicable: frozen, antenna, rebuilt, levels, faults

The four failures are not the layout's. ``structure`` lists 29 unread inputs (low AXI address bits and parts of the
write data) that have no ``unread_input`` entry under ``[[allow]]``. ``crossings`` lists 519 crossings between
``aclk`` and ``clk`` with no ``[[crossing]]`` entry, and notes that ``related_clocks = [["aclk", "clk"]]`` would
declare their fixed phase. ``mutants`` fails because nothing fails under the pending row ``dfu:mutants`` (four
mutants survive and are listed there). ``record`` wants a row in ``runs/signoff.csv``, which only a run with
``--record`` writes.

The slack passed by little: 2.1 ps of setup at the slow corner and 4.5 ps of hold at the fast one in shift.

Cause
-----

The AXI inputs are registered on ``clk`` while their budget counts from ``aclk`` (830 ps of the 2083 ps period), so
each such path has one ``clk`` period, 181.7 ps inside the block. At the fast corner its hold needs about 40 ps of
delay behind the port buffer, and the five ``BUFx2`` cells that give it take about 108 ps at the slow corner. The
worst setup path shows it:

::

   830.0 1049.1 v input external delay
    16.5 1067.9 v input2046/Y (BUFx6f_ASAP7_75t_SL)
    21.1 1089.0 v hold3388/Y (BUFx2_ASAP7_75t_L)     (and four more)
    ...
     0.5   slack (MET)

The shift-mode hold miss sat at the scan enable pins of the ``aclk`` registers, which the functional constraints hold
constant, so no repair had looked at them.

Fix
---

Two changes went into the second layout. The ``aclk`` tree now aims 15 ps after the core clock's mean arrival
(``CLOCK_ALIGN_OFFSET``), which takes about twice as much hold delay off those inputs at the slow corner as it costs
them in setup. Every repair after the tree (``flow/modes.tcl``) reads both modes, each at both corners, so hold in
shift is repaired with the functional paths. Both were tried first in a scratch build (0 ps and 15 ps of offset with
both modes) and then made the default.

Result
------

================================  ===========  ===========  ===========
Figure                            First        Second       Limit
================================  ===========  ===========  ===========
Setup, func, SS (ps)              +2.1         +8.8         0
Hold, func, FF (ps)               +9.6         +10.0        0
Hold, shift, FF (ps)              +4.5         +10.0        0
Setup, func, SS, own flow (ps)    +0.5         +8.2
Hold, shift, FF, own flow (ps)    +5.4         +10.5
Global route overflow             0            0            0
Router violations                 0            0            0
Hold buffers in the final DEF     not counted  3,340
================================  ===========  ===========  ===========

The sign-off figures of the first layout were: ``clk`` latency 205 ps, clock skew 23 ps, clock slew 29.7 ps, port
skew 7.7 ps, 22.4 mW, static drop 1.58% (11.1 mV), 6,263 um2 of cells, 43,343 placed cells, 53.7% utilization,
226,369 um of signal wire, 444,181 vias, DRC 0 (20,849 markers of the kit's own cells, which are counted apart), LVS
passed with the register file macros as black boxes.

Trunk rule
----------

The routed DEF of both layouts wrote every M6 and M7 segment of the clock trunk as ``TAPER``, and the router said why:

::

   [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written as taper, without the rule's spacing, ...
   [INFO DRT-9922] 114 um of the wire of nets with a non-default rule are written as TAPER.

Double width (0.064 um) is not in the width table of M6 and M7, which goes from 0.032 um to 0.16 um. The trunk had
therefore neither the rule's width nor its spacing. The third layout gives the trunk 0.16 um at 0.072 um, the spacing
of wide wires (more than twice the least spacing), and only 1 um at the pins stays taper. The faster trunk moved the
``clk`` tree earlier, and the ``aclk`` delay, which stopped once ``aclk`` was within 12 ps of its aim, then stopped one
cell short (3 ps after ``clk``, setup +1.7 ps in the flow's own timing). The delay now goes on until ``aclk`` is at
least 15 ps after ``clk`` on estimated wires, which gave six cells as in the second layout.

================================  ===========  ===========  ============  ======
Figure                            First        Second       Third         Limit
================================  ===========  ===========  ============  ======
Setup, func, SS (ps)              +2.1         +8.8         +8.6          0
Hold, func, FF (ps)               +9.6         +10.0        +10.6         0
Hold, shift, FF (ps)              +4.5         +10.0        +10.6         0
Setup, func, SS, own flow (ps)    +0.5         +8.2         +11.6
Trunk wire at the rule's width    none         none         all but 1 um
================================  ===========  ===========  ============  ======

The third layout was signed off with ``--only slack,electrical,clocks,placement,grid,macros,routing,drc,lvs,power,
ir,equiv``, and all twelve checks passed:

::

   PASS  routing      5 of 5 items passed, 569 s
   PASS  equiv        6 of 6 items passed, 654 s
   PASS  drc          3 of 3 items passed, 1027 s
   PASS  clocks       16 of 16 items passed, 1140 s
   PASS  ir           2 of 2 items passed, 1236 s
   SIGNOFF PARTIAL dfu (not signed off): 12 passed; not run: lock, design, bench, ...

Its figures: ``clk`` at 201 ps and ``aclk`` at 231 ps mean arrival (SS), clock skew 27 ps, clock slew 29.6 ps, port
skew 7.9 ps, 22.4 mW, static drop 1.54% (10.8 mV), 6,261 um2 of cells, 43,352 placed cells, 53.6% utilization,
227,361 um of signal wire on M2 to M7 and none on M8 or M9, 445,742 vias, router and DRC markers 0.

Not checked
-----------

The second layout was signed off with ``--only slack,electrical,clocks`` alone. The function checks (bench, coverage,
mutants, gate simulation), structure and crossings ran only on the first layout; the netlist changed after it by hold
buffers, sizes and the clock trunk alone. Timing of the register file macros rests on their typical-only view.
