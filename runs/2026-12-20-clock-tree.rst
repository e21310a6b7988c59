Clock tree with a trunk to the centre
=====================================

Run ``cts-1`` of the table, on the placement of commit ``5b50e56`` with the layout scripts of this run not yet
committed, with ``make clock-tree clock-check`` on 4 threads, and ``make clock-check-routed`` on the routed layout.

Cause
-----

The plan asks for a trunk of strong buffers on M6 and M7 from the ``clk`` pin to the centre of the core, and a tree
from there that is balanced to the register clock pins through every clock gate. Three ways of building it were
tried on the same placement (173 clock gates with 6 to 548 registers each, 8 macro clock pins).

================================================  ==============  ===========  ======================================
Tree                                              Insertion (ps)  Skew (ps)    Outcome
================================================  ==============  ===========  ======================================
Hand-placed trunk, ``-clk_nets`` with its tap,    335.7           127.7        gated branches not balanced, 211
the gated nets and ``aclk``                                                    port registers out of the window
Hand-placed trunk, builder without ``-clk_nets``  325.0           13.2         trunk turned round: the clock ran to
                                                                               the centre and back to the pin
Builder's own tree, trunk drawn from its root     233.7           13.6         kept
path, ``aclk`` aligned to ``clk``
================================================  ==============  ===========  ======================================

Skew is the spread of the arrivals at the sinks, each taken midway between its early and late arrival, at the slow
corner. The builder's tree already had a root path of one buffer by the pin and one long wire to a branching buffer
at (70.4, 37.0) um. The clock script moves that buffer to the core's centre (72.2, 48.6) um, splits the wire with two
``BUFx16f`` buffers, gives the path its own rule and M6 to M7, and marks it untouchable.

The rule was first written at double width and spacing. Double width (0.064 um) is not in the width table of M6 and
M7 (0.032, 0.16, 0.288 um and up), so the router wrote all 112 um of the trunk at the least width and without the
rule's spacing, as taper (its warning DRT-9973). The routed trunk now takes 0.16 um at 0.072 um, the spacing of wide
wires, which is over twice the least spacing; 1 um of it is written as taper at the pins.

``aclk`` is a divided copy of ``clk`` at the block's pins, and its paths to and from ``clk`` are timed. Its tree
arrived about 100 ps ahead of the core's, which cost 117 ps of hold at the AXI input registers (clocked by ``clk``).
``BUFx4`` cells at the ``aclk`` pin delay it until its registers see the edge at least 15 ps after the core's mean
arrival on estimated wires: six cells, which put the ``aclk`` registers 27 ps after the ``clk`` registers at the slow
corner on estimated and on extracted wires, and 13 ps at the fast corner. The routed run gives the reason.

The check fails on a bad tree
-----------------------------

``scripts/clock_check.py`` was run on the arrivals of the first tree above (built with ``-clk_nets``) and on the slow
corner only. It exits 1:

::

   clock check: slow clk: 6273 registers, 8 macro pins; insertion 335.7 ps at u_mul_multiples.s3_times5[50]$_DFF_P_/CLK; skew 127.7 ps ...
   clock check MISS: slow clk: skew 127.7 ps over 80 ps
   clock check MISS: slow clk: port register iss_dst_q[0]$_DFF_P_/CLK ... from the mean, over 52 ps
   clock check MISS: no arrivals for the fast corner
   clock check FAIL: 212 misses

Result
------

==================================================  ===============  ===============  ===============  ===============  =====
Figure (kept tree)                                  Slow, estimated  Fast, estimated  Slow, extracted  Fast, extracted  Limit
==================================================  ===============  ===============  ===============  ===============  =====
``clk`` insertion, late (ps)                        233.7            156.1            228.8            148.7            350
``clk`` skew over registers and macro pins (ps)     13.6             12.1             15.1             12.6             80
``clk`` macro clock pins (ps)                       207.7-217.2      141.3-144.5      200.6-211.1      132.1-137.7
``clk`` registers (ps)                              203.6-215.8      132.8-144.9      196.0-211.0      125.3-137.9
Farthest ``clk`` port register from the mean (ps)   +4.8             +6.2             -6.7             +5.0             52
Farthest ``aclk`` port register from the mean (ps)  +0.7             +0.8             +0.9             +0.9             52
==================================================  ===============  ===============  ===============  ===============  =====

The extracted figures are those of ``make clock-check-routed`` on the final layout of the routed run. The
``scan_en`` tree from placement stands: 128 buffers in 12 levels to 6,496 enable pins, with a largest fanout of 67.
