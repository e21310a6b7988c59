Release 1.1: the ECO layout of the port parity check
=====================================================

Runs ``eco-layout-1`` to ``eco-layout-4`` and ``eco-1`` of the table. Release 1.1 adds the port parity check to
release 1.0 as the patch ``eco/dfu-1.1.patch``. ``make eco-layout THREADS=4`` applied it to a copy of the sources in
``build/dfu_eco/src`` and ran the release 1.0 flow on the copy, from synthesis to GDS, the hand-off views and the
project's own checks. ``signoff run signoff/dfu_eco.toml -j 12`` (run ``eco-1``) then judged the layout against the
release 1.0 layout that ``make final`` builds from the same checkout. The runs were made on the working tree that
became commit ``6714b0a``.

Placed again, not patched
-------------------------

The unchanged logic was placed and routed again with the flow of release 1.0, and only the pins were taken from the
released layout. The change reaches into four modules across the east end of the pipeline and into the AXI
registers, and adds 30 flip-flops that must join the clock tree and the scan chains. The router has no functional ECO
command, so a patch of the routed database would have meant copying the changed cones of a new synthesis into it by
script, with new scan stitching and clock tree taps, none of which the flow has done before. The release 1.0 flow is
deterministic and closed that design with 50 ps of setup margin, so running it again on the patched netlist was the
shorter and safer way. The cost is that every cell may move, which the top level sees only through the timing views.
The frozen check holds what it must not move: the ports, the pin shapes, the pin order and the outline.

What failed on the way
----------------------

``eco-layout-1``: the scan reorder after the clock tree stopped with ``scan reorder: chain 3 does not end at
scan_out[3]``. Timing repair in the detailed placement had put a pair of inverters (``rebuffer2748``, INVx4) on the QN
output of ``u_mul_multiples.s3_select[13]``, which also feeds logic, so the shift hop to the next scan input ran through
two inverters, and the reorder followed buffers only. The patched ``flow/scan_reorder.tcl`` follows pairs of
inverters and removes them with the old hop. Release 1.0 had no such hop, so its flow was left as it was.

``eco-layout-2``: the layout closed (+61.9 ps of setup at the detailed route), but the project's floorplan check failed
on the starting utilization, 47.03% of the frozen core against the 46% target with its 0.5-point window. The patched
design synthesizes to 38,590 cells (486 more than release 1.0) and 6,357.6 um2 (75.6 um2 more), of which the port parity
check takes 49.2 um2 and the port flip in the pack stage 28.4 um2. The outline cannot grow without moving the pins, so
the target is missed by 1.03 points, as the Specification's Size section says, and the check of release 1.1 is given
47%. The placed utilization is 52.6%.

``eco-layout-3``: the layout closed and passed the own checks, but ``make eco-handoff-update`` showed 1,202 changed
lines in the abstract. The pin placer orders the pins of each edge by the netlist's connections, so the new netlist
moved most signal pins along their edges. The patched floorplan now places every signal pin with the layer, shapes and
status that it has in ``eco/dfu-1.0-pins.def``, the pins, rows and outline of the release 1.0 layout, which ``make
eco-pins-update`` draws from that layout and sign-off's rebuilt check proves equal to it. The pins of the patched
floorplan were then equal to those of release 1.0 line for line, and the committed abstract is byte-equal to release
1.0's.

``eco-1``: sign-off passed 30 checks and failed two. ``structure`` found ``s_axi_wdata[11]`` listed as an unread input,
which INJECT.port now reads; the entry of ``signoff/dfu_eco.toml`` was removed. ``record`` had no row for
``dfu_eco`` yet, which the first run with ``--record`` writes. ``frozen`` passed all four items against the release
1.0 layout::

   PASS  frozen       4 of 4 items passed, 210 s
   PASS  slack        36 of 36 items passed, 217 s
   PASS  bench        14 of 14 items passed, 1763 s
   PASS  drc          3 of 3 items passed, 2515 s
   PASS  coverage     3 of 3 items passed, 2529 s
   PASS  mutants      2 of 2 items passed, 2652 s
   PASS  ir           2 of 2 items passed, 2712 s
   PASS  gatesim      20 of 20 items passed, 3077 s
   SIGNOFF FAIL dfu_eco (not signed off): 30 passed; failed: structure, record; not applicable: antenna, levels

``eco-layout-4`` is the layout of that run and of the committed views.

Release 1.1 against release 1.0
-------------------------------

==================================  ==========================  ==========================
Figure                              Release 1.0, signoff-full7  Release 1.1, eco-1
==================================  ==========================  ==========================
Setup, func, SS                     +50.1 ps                    +54.4 ps
Hold, FF                            +9.9 ps                     +12.1 ps
Hold, SS                            +34.9 ps                    +33.1 ps
Clock insertion, SS / FF            225.2 / 147.2 ps            228.2 / 149.9 ps
Clock skew, SS / FF                 19.7 / 16.4 ps              17.7 / 16.1 ps
Port registers from the mean, SS    9.0 ps                      9.4 ps
Synthesized cells                   38,100                      38,586
Starting utilization                46.47%                      47.03%
Cell area                           6,180.3 um2                 6,276.3 um2
Hold cells                          1,741 (118 um2)             1,911 (127 um2)
Wire length                         229,498 um                  230,700 um
Power, workload at TT               22.14 mW                    22.31 mW
Static drop, VDD / VSS              1.66% / 1.30%               1.44% / 1.31%
Frozen: cells added, removed        (start)                     2,651, 2,020
Frozen: cells resized, moved        (start)                     30,453, 40,356
==================================  ==========================  ==========================

No setup or hold figure of the block moved by more than 5 ps. The worst setup path is now
``u_round.s9_window[1]`` to ``u_round.s10_chk_drop_r9[3]`` (+54.4 ps), in the rounding stage's dropped-digit residue,
where release 1.0's was ``u_unpack.s2_a_coef[1]`` to ``u_mul_multiples.s3_times3[63]`` (+50.1 ps); neither is in the
new logic, whose registers have more than 200 ps of slack. The worst hold at FF is a scan hop in the BCD adder
(``s5_sum_high[10]`` to ``s5_sum_high[9]``, +12.1 ps).

The hold cells rose by 170. By the unit of the cone that each one serves, they rose in the align stage (+58), the
multiply tree (+58), the register file (+48) and the issue and port registers (+45), and fell in the multiply final
add (-28) and the checker (-26); the port parity check has 5. The increase follows the new placement of unchanged
logic, not the new logic. Part of it is on the input paths: hold repair turned the input buffer of ``wb_tag[1]`` into
an HB2xp67 delay cell behind two HB3xp67, 164 ps of data path at SS against 130 ps in release 1.0, so the input
classes of the timing views lost up to 42 ps of setup slack and gained up to 28 ps of hold slack. The Integration
Notes give the change of every port class. The check outputs lost 12.2 ps of hold at SS in the views because
``chk_valid``'s register now sits on a leaf that arrives 5.5 ps earlier, with a 2.7 ps shorter clock-to-output path;
its hold through the views is +20.3 ps at FF.

Not done
--------

The extra hold cells were not removed: an ECO round that gives back over-repaired delay on the inputs was not written.
The new logic's figures come from the unit map, which assigns a cell to the unit of most registers in its fan-in cone,
so the port flip's decoder counts with the pack stage.
