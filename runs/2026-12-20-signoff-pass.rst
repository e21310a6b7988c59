AXI inputs on aclk, RTL freeze and the passing sign-off
=======================================================

Runs ``route-4`` and ``signoff-full2`` of the table, on commit ``eaf81f3``, with ``make gds bumps handoff
timing-routed clock-check-routed check-floorplan`` on 4 threads and ``signoff run signoff/dfu.toml -j 12 --record``.

Cause
-----

The first whole sign-off (``signoff-full1``) failed four checks that were not the layout's, and its setup slack was
2.1 ps. The thin slack sat on the AXI4-Lite inputs, which the RTL registered on ``clk`` in the middle of each ``aclk``
cycle. That left one ``clk`` period less the 830 ps budget, 182 ps, inside the block, and it put ``clk``'s phase on a
port of the divided clock. The other failures were configuration: 29 unread inputs without an allowance, the
crossings between ``aclk`` and ``clk`` without their fixed phase declared, a stale pending row of the mutant check, and
no recorded figures.

Fix
---

The AXI inputs now go straight into ``aclk`` logic of the register block, whose handshake needs the present cycle's
valids and readies, and the raw ``s_axi_aresetn`` drops the readies and responses at the edge that starts an AXI reset
(commit ``8986449``, the RTL freeze). The ``aclk`` tree no longer needs the 15 ps offset that served the old inputs
and is aligned with ``clk`` (``eaf81f3``). The sign-off configuration declares ``aclk`` and ``clk`` related, allows
the 29 unread inputs with their reason, and feeds the drop at the bump sites. The outline was frozen at
142.236 um x 95.040 um before the rebuild.

Result
------

::

   PASS  slack        36 of 36 items passed, 310 s
   PASS  clocks       16 of 16 items passed, 1121 s
   PASS  drc          3 of 3 items passed, 1270 s
   PASS  gatesim      20 of 20 items passed, 1424 s
   PASS  mutants      2 of 2 items passed, 1479 s
   PASS  ir           2 of 2 items passed, 1822 s
   SIGNOFF PASS dfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ================  ================
Figure                          signoff-full1     signoff-full2
==============================  ================  ================
Setup, func, SS (ps)            +2.1              +47.5
Hold, worst, FF (ps)            +4.5              +9.4
Static drop (%)                 1.58              1.45
Power (mW)                      22.4              22.4
Cell area (um2)                 6,263             6,248
Failed checks                   4                 0
==============================  ================  ================

The project's own checks on the same layout: clock insertion 239.2 ps and skew 21.2 ps at SS (156.2 and 18.2 ps at
FF), port registers within 11.0 ps of the mean; scan shift through all 12 chains (523 and 524 flip-flops); reset
outputs known from cycle 3; 1.96% SLVT cells. The macro paths and the macro power rest on the kit's typical-only
view and are estimates.
