===============================
Longspur-DFU Integration Notes
===============================

Longspur-DFU is delivered as one flat ASAP7 hard macro, ``dfu``, for the core's top level. This document gives what
the top level needs to place, connect, time, power and test it. The ports and their behaviour are in the Interface
document, and the design targets in the Specification.

Hand-off views
==============

The views are those of release 2.2, release 2.1's layout with the latch that masks the AXI readies in a core reset
and two of its spare gates wired in, with the same pins, outline and abstract, one layout for both grades. ``make
layout`` writes them into ``build/dfu/handoff/`` from the final layout, and ``make handoff-update`` copies the text
views into ``handoff/``, where they are committed. The views of an earlier release are those of its commit (release
2.1: ``1ff9bf5``, release 2.0: ``096a048``, release 1.3: ``362a6fb``, release 1.2: ``8bbe4c4``, release 1.1: ``9647c37``, release 1.0: ``802f1b4``). Each committed view begins with a line that says it is
generated and by which target. Sign-off rebuilds every view and proves the committed ones equal to the rebuilt ones.
The GDS, the netlist and the SPEF are not committed: ``handoff/dfu.manifest`` gives their size and SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - dfu.gds (manifest)
     - layout, streamed with the platform's layer map, record dates cleared; the four register file macros are black
       boxes without layout
   * - dfu.lef
     - abstract: the die outline, the signal pins, VDD and VSS on their M9 straps, and obstructions over the whole die
       on M1 to M9
   * - dfu_func_slow.lib, dfu_func_fast.lib
     - timing models of the functional mode (``scan_en`` at 0) at SS (0.63 V, 100 C) and FF, for both speed grades
   * - dfu_shift_slow.lib, dfu_shift_fast.lib
     - timing models of scan shift (``scan_en`` free, both clocks at 100 MHz), so that the top can time its scan
       connections
   * - dfu_func_1080.sdc, dfu_func_960.sdc, dfu_shift.sdc
     - the constraints of each mode as the layout was closed against them, those of the functional mode at the core
       period of each speed grade (925.926 ps and 1,041.667 ps); they name internal register pins and so serve with
       the netlist only
   * - dfu.v (manifest)
     - the final netlist without fill and tap cells
   * - dfu.spef (manifest)
     - parasitics extracted from the final layout
   * - dfu_scan_chains.txt
     - the scan chains, see Scan below
   * - dfu_flat_slack.txt
     - the flat timing of the wrapper that the hand-off check compares the Liberty views with
   * - dfu_spare_cells.txt
     - the spare cells, see Spare cells below

Each timing view was written in a session with that corner alone, from constraints without a driving cell on the
inputs, so the top's own drivers are not counted twice. A timing model holds delays and checks, not the period, so one
functional view at each corner serves both speed grades. Written at either period from the layout of run ``r20-1``,
the views differed only in the rounding of the minimum period arc of ``clk``, by less than 0.0001 ps. The clock pins
carry the block's insertion delay as clock tree path arcs. The cell area is the die's, 14,035.291 um2, and the leakage is the block's own at that corner
(1,169 uW at SS, 562 uW at FF, from the layout of release 2.2, the same as release 2.1's to the uW; release 2.0
1,154 uW and 560 uW). Every pin is related
to VDD and VSS.

The arcs carry no on-chip variation. The block was signed off with 5% on every cell and net, and a top must derate the
block's cell as it derates its own: without that derate the output arcs read about 15 ps optimistic at SS, in setup
and in hold.

``make handoff-check`` (which ``make signoff`` runs) reads the views as the top would. It holds the abstract to the
die, to the pin edges and to the pin shapes of the DEF and the GDS, and times ``tests/handoff/dfu_wrapper.v``, a
register of the top at every port, through each Liberty view against the flat netlist with its SPEF, in the functional
mode at the core period of each speed grade. The budgets are those of the Specification, and the view must come within
15 ps of the flat setup slack and 5 ps of the flat hold slack for each port class. It also holds each grade's
functional constraints to that grade's period. The flat netlist is timed without the path through the open rst_n
latch, as the views are (section Resets), and the flat timer reads that latch's input at 0 while it borrows time, so the
setup of the reset class is not compared and its view must keep a margin of its own. On the final layout of release
2.2 every other class agrees within 2.2 ps at both grades, the largest being the scan outputs' setup at SS, where the
view is 2.2 ps more pessimistic, and the view gives the reset class 111.8 ps of setup at SS at 1.08 GHz (227.5 ps at
960 MHz), set by ``rst_n`` against the falling aclk edge that closes the latch.

Outline and pins
================

The die is 144.396 um x 97.200 um and the core 142.236 um x 95.040 um, placed on a 1.08 um margin. Signal pins lie on
M4 to M7, grouped by interface: the issue and writeback pins (166) on the west edge, the result and check pins (150)
on the east edge, the AXI4-Lite and scan pins (132) on the south edge, and ``clk``, ``aclk`` and ``rst_n`` at the
southwest corner, where the core's clock tap is. The scan pins stand in pairs on M5 along the south edge, one pair for
each chain. The top should route each interface from its edge, because the port registers sit in strips along them.

Clocks
======

``clk`` runs at 960 MHz and ``aclk`` at 480 MHz in the 960 MHz grade, and at 1.08 GHz and 540 MHz in the 1.08 GHz
grade. ``aclk`` must be the divide-by-two of ``clk`` made at the core's clock tap, with its rising edges aligned to
those of ``clk`` at the pins within the offsets given below, because every path between the two domains is an ordinary
timed path without a synchronizer. Inside the block a trunk takes ``clk`` from the corner to the core's
centre, and a balanced tree covers the core from there. The small ``aclk`` tree along the south edge is delayed at its
pin until its registers see the edge with the core's. The routed insertion delay and skew are given in the README. A
top that balances its own registers against the block's should read the Liberty views with propagated clocks.

The Liberty views carry no arc between the two clock pins, so the top cannot see how far the aclk edge may stand from
the clk edge. The block allows the offsets below, read from the worst setup and hold slack of the paths between the
two clocks in sign-off of release 2.2 (runs ``rec-2.2-1080`` and ``rec-2.2-960``), at both corners. A late aclk edge
takes time from the hold of the paths from clk to aclk and from the setup of those from aclk to clk, and an early one
the reverse. The allowance is the least of these slacks, so it leaves no margin of its own.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Worst slack between the clocks, mode func (ps)
     - 1.08 GHz, SS
     - 1.08 GHz, FF
     - 960 MHz, SS
     - 960 MHz, FF
   * - Hold, clk to aclk
     - 33.5
     - 16.3
     - 33.5
     - 16.3
   * - Setup, aclk to clk
     - 85.5
     - 465.2
     - 201.2
     - 580.9
   * - Setup, clk to aclk
     - 589.1
     - 714.0
     - 704.8
     - 829.7
   * - Hold, aclk to clk
     - 50.8
     - 12.0
     - 50.8
     - 12.0

The aclk edge may therefore stand at most 16.3 ps after the clk edge at the pins (hold from
``u_axi_regs.error_log[16]`` to ``u_axi_regs.s_axi_rdata[16]`` at FF) and at most 12.0 ps before it (hold from
``u_axi_regs.inject_index[4]`` to ``u_axi_regs.inj_index[4]`` at FF), at both grades. Mode shift gives the same hold
figures. The figures were read with sign-off's own timing sessions of those runs, run again with the paths between the
registers of the two clocks reported (run record "Release 2.2: the AXI readies masked through a core reset").
A top that uses the whole allowance leaves these paths 0 ps of hold slack over the 10 ps hold uncertainty, below the
block's own hold goal of 8 ps.

Resets
======

``rst_n`` (core domain, sampled by ``clk``) and ``s_axi_aresetn`` (AXI domain, sampled by ``aclk``) are synchronous
and active low. They need no order between them, and either can be asserted alone in mid-traffic with the outcome the
Interface document gives. Each must be held low for at least two edges of its own clock so that its registered copy is
seen.

``rst_n`` also reaches a latch on ``aclk`` that is open while aclk is high and masks the AXI readies, so that no
transfer is accepted at an aclk edge that ends a cycle of a core reset (Specification, section Resets). When a core
reset begins at the clk edge in mid aclk cycle, the readies at the next aclk edge follow ``rst_n`` through the open
latch, a path from the ``rst_n`` pin to the ready pins that must fit in one aclk period less both budgets, 521.9 ps at
1.08 GHz and 753.3 ps at 960 MHz. A Liberty view cannot hold that path, because its delay follows the arrival of
``rst_n``, so the views leave it out: they check ``rst_n`` against the falling aclk edge that closes the latch and give
the readies from the rising aclk edge. The block's sign-off times the path with ``rst_n`` at its 470 ps input budget and
the readies at their 830 ps output budget, so the top must keep both budgets to have it. A top that delivers ``rst_n``
later than its budget but still before the latch closes passes against the views and can see a ready fall too late at
the next aclk edge.

Power
=====

The block has one supply pair, VDD and VSS. Standard-cell rails are on M1 and M2, straps on M5 and M6 (and short M7
straps that join M6 to M8), and a mesh on M8 and M9, with M9 straps 1.6 um wide. The chip's bumps land on the block's
own M9 straps: VDD bumps on a 50 um square grid and VSS bumps on the same grid offset by 25 um in x and y, each a
16 um square pad, three straps of each net under every pad column. The sign-off drop was computed with feed points at
those sites (``signoff/dfu_bumps.toml``, generated by ``make bumps``), so the top must place its bumps there, or the
drop must be computed again. The block's own drop is given in the README, and the top's drop adds to it.
Each register file macro is taken at 2 mW at 960 MHz and 2.25 mW at 1.08 GHz, an estimate because the kit's view of
the macro is typical only. M9 is
covered by the abstract's obstruction apart from the supply straps, which are the pins.

Scan
====

The block has 12 scan chains between ``scan_in[i]`` and ``scan_out[i]``, of 529 or 530 flip-flops each, 6,358 in all:
the 6,294 flip-flops of the synthesized netlist and the 64 spare flip-flops.
They are shifted with ``scan_en`` high at up to 100 MHz with both clocks running in phase. After the clock tree the
``clk`` registers were shared out again among the chains, leaf clock net by leaf clock net, so that a leaf net lies in
one chain. Chains 10 and 11 begin with
``aclk`` registers and pass to ``clk`` registers through a lockup latch. ASAP7 scan flip-flops have only an inverted
output, so every hop inverts.

``handoff/dfu_scan_chains.txt``, written by ``make scan-chains`` from the final layout, lists each chain's ports,
length, spares and lockup latches, and every flip-flop in shift order with its register, clock, the inversion on load
and unload, and whether it is a spare. A spare flip-flop captures its tied 0 in every capture cycle, so a pattern
expects 0 in it after capture, inverted as the unload column says. The register file macros are in no chain. ``make scan-shift-final`` shifts a pattern through every chain of
the final layout, and ``make scan-capture`` loads, captures and unloads 32 random states and compares them with the
synthesized netlist. No ATPG patterns exist (see the Verification document).

Spare cells
===========

From release 2.1 the base layers hold 868 spare cells in 63 clusters (Longspur-DFU Specification, section Spare
cells): 678 gates, 64 scan flip-flops and 126 tie cells, every standard cell within 13.9 um of a cluster. A later fix of
the block can then change its metal and vias alone, and a top that has placed release 2.1 keeps its base layers.
``handoff/dfu_spare_cells.txt``, written by ``make spare-table`` from the final layout, gives each spare's instance,
cell, threshold voltage, clock, chain and position in it, cluster and place, and whether it is in use. The spares are
in the netlist, the SPEF and the views like any other cell. Their free gates have tied inputs and open outputs and
never switch, and the spare flip-flops load their clock nets and capture 0. Release 2.2 uses two of them,
``spare_c07_nor2`` and ``spare_c09_nor2``, to mask the AXI readies, so 866 spares remain free.

Timing budgets
==============

The port budgets of the Specification are met with the block's own constraints: issue inputs 470 ps and writeback
inputs 570 ps before the ``clk`` edge, result outputs 520 ps and check outputs 420 ps after it, and the AXI4-Lite
signals 830 ps each way against ``aclk``, the same in both speed grades. Every port is driven and loaded as the constraints state (a
``BUFx4_ASAP7_75t_L`` driver and a 5 fF load). Hold is met with a minimum input delay of 0 from the mean clock arrival
of the block's registers, so the top needs no hold delay on its side. The top must keep its side of each budget.

Known gaps of the check
=======================

The residue and parity checks do not cover everything, as the Specification's Known gaps section gives in full. An
operand read in the other format, an encoder error that changes an even number of bits of one parity group, the result
tag and flags at the port, NaN payloads, the datapath's sign, class and overflow
decisions, the flags and the compare outcome, and the shift counts are not checked. A finite operand turned into an
infinity or NaN in storage passes in about a third of cases, and two bit errors in the sign and class together can
keep r3. An issue within 2 cycles of a writeback to its source can be flagged although its result is correct, so the
core keeps a distance of 3 cycles.

Changes from release 1.0
========================

Release 1.1 adds the port parity check and its injector field (Specification, sections Port parity check and Error
injector). The ports, the pin shapes, layers and places, the pin order, the die and the core are those of release 1.0,
as sign-off's frozen check proves against the release 1.0 layout, and ``handoff/dfu.lef`` is unchanged, byte for
byte. A top that has placed and routed release 1.0 needs no change of its floorplan.

For the top's logic, three things change. ``chk_err`` is also 1 when the parity of ``res_data`` differs from its
prediction, in the same cycle, 2 cycles after the result. ERROR_LOG gains bit 19 (residue) and bit 20 (parity), which
say which check differed. INJECT gains bit 11 (port), which inverts one bit of the result port register. Software that
wrote 0 to the unused bits of INJECT and ignored the unused bits of ERROR_LOG works unchanged. The scan chains hold 30
more flip-flops, and ``handoff/dfu_scan_chains.txt`` gives the new order.

The block was placed and routed again with the scripts of release 1.0, and its timing views were written again. The
worst slack of each port class through the views, in the hand-off check's wrapper, changed as follows in mode func (ps;
negative is less slack in release 1.1):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Port class
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Release 1.1 slack, setup SS / hold FF
   * - issue
     - -42.0
     - +24.7
     - -15.7
     - +15.9
     - 296.1 / 51.0
   * - writeback
     - -31.9
     - +27.5
     - -15.8
     - +11.9
     - 214.5 / 48.3
   * - reset
     - -3.9
     - +0.3
     - -3.9
     - 0.0
     - 351.9 / 43.4
   * - AXI inputs
     - -5.2
     - -1.1
     - -8.7
     - +2.0
     - 820.1 / 40.1
   * - scan_in, scan_en
     - -40.2
     - +20.1
     - -19.6
     - +12.0
     - 308.1 / 50.8
   * - result
     - -4.0
     - +2.8
     - -4.6
     - +1.4
     - 333.0 / 22.3
   * - check
     - -6.0
     - -12.2
     - -2.1
     - -6.7
     - 434.9 / 20.3
   * - AXI outputs
     - -6.7
     - +10.5
     - -3.6
     - +4.9
     - 1071.1 / 25.5
   * - scan_out
     - -27.9
     - +15.2
     - -7.6
     - +10.2
     - 361.7 / 31.4

The figures come from ``make handoff-check-committed`` on the committed views of each release, compared by
``scripts/handoff_compare.py``. The input classes lost setup slack and gained hold slack because hold repair put more
delay on the paths from the pins to the port registers: on ``wb_tag[1]``, the worst writeback input, the input
buffer became an HB2xp67 delay cell behind two HB3xp67, 164 ps of data path at SS against 130 ps in release 1.0. The
check outputs lost hold because ``chk_valid``'s register sits on a leaf of the tree that arrives 5.5 ps earlier than in
release 1.0, with a 2.7 ps shorter clock-to-output path. The mode shift changes alike. Every class keeps its budget
with room: the smallest slack is 20.3 ps of hold at FF on the check outputs.

Changes from release 2.0
========================

Release 2.1 is release 2.0's routed layout with 868 spare cells added to its base layers (section Spare cells), so that
a later fix can be made in metal alone. Function, RTL, synthesized netlist, ports, pins, pin order, outline, the LEF
(byte for byte) and every latency in cycles are those of release 2.0. Every cell of release 2.0 stands where it stood
with its cell, as sign-off's frozen check proves against release 2.0's routed database, and keeps its connections but
for the scan input of 64 registers, which now comes from the spare flip-flop cut into the chain in front of each.
Besides the spares, the spare stage added 13 clock buffers and 39 delay buffers on the spare flip-flops' clock pins
and 33 buffers that take a chain to a spare, and the ECO round after it added 98 hold buffers. A top that has placed
and routed release 2.0 needs no change of its floorplan or routing.

Clock
-----

The spare flip-flops are clock sinks like the registers. Those over the multiplier, where no ungated clock net runs
near, take their clock through a buffer from the nearest ungated net, and the latest of them sets the block's clock
figures, while a spare on a net above the clock gates sets the earliest arrival. The project's clock check gives an
insertion delay of 254.3 ps at SS and 163.2 ps at FF (release 2.0: 224.7 ps and 146.9 ps) and a skew of 46.0 ps at SS
and 31.1 ps at FF (17.9 ps and 14.0 ps), from spare to spare at both corners. The registers of the design keep their
arrival: the port registers' mean arrival and spread are those of release 2.0 within 1 ps.

The clock arrival that the views carry on ``clk`` is the midpoint of the earliest and the latest register of the
clock, read without the constraints' driver on the pin. It is 204.7 ps at SS and 132.4 ps at FF, 14.5 ps and 7.0 ps
later than release 2.0's, because the latest sink is now ``spare_c59_dff`` (233.3 ps at SS, against 205.2 ps for
release 2.0's latest register), while the earliest, ``spare_c50_dff``, arrives within 0.9 ps of release 2.0's
earliest register. The port registers did not move, so the views' arrival no longer stands for them. A top that balances its clock to the views' arrival
should take the mean arrival of the port registers instead, which the flow's clock check gives as 198.7 ps at SS and
129.4 ps at FF with the constraints' BUFx4 driver on the pin (release 2.0: 198.2 ps and 129.1 ps). On ``aclk`` the
views give 198.1 ps at SS and 125.1 ps at FF.

Release 2.0's views carried an arrival 12.6 ps later at SS than release 1.3's, which release 2.0 left untraced. The
tree builder put a BUFx16f at the ``clk`` pin with one load, so the trunk starts behind it. The views, written without
the driver, keep that buffer's 15.9 ps, and its slower edge into the trunk costs 3.5 ps more, against a 2.9 ps faster
root and a tree below the root 4.0 ps shorter over the extreme registers. With the constraints' BUFx4 on the pin the
arrival is 0.5 ps earlier at SS than release 1.3's, and the views' clock pin capacitance fell from 9.41 fF to 2.96 fF,
which the top's own driver sees (run record "The views' later clock arrival on clk at release 2.0").

Scan
----

The chains keep their ports and lockup latches and now hold 529 or 530 flip-flops each, 64 of them spares, cut in
front of the chain element whose scan input was nearest. ``handoff/dfu_scan_chains.txt`` marks each spare, and a
spare captures 0 in every capture cycle. Scan patterns must be taken from the new file.

Power
-----

Every spare flip-flop is clocked in every cycle, so the spares cost clock power, while the spare gates never switch.
In the project's power breakdown at the typical corner with the workload's activity, the block draws 24.532 mW at
1.08 GHz and 21.870 mW at 960 MHz, 0.290 mW and 0.258 mW more than release 2.0 (24.242 mW and 21.612 mW). At 1.08 GHz
the spare flip-flops' clock pins take 0.086 mW, the clock and delay buffers in front of them 0.093 mW, and the clock
wire with its pins 0.096 mW more; the leakage grows by 2.1 uW. Sign-off's power figures of both grades are in the
README.

Port classes
------------

Each port class of the views keeps its budget with at least 20 ps of setup slack at SS at 1.08 GHz, 40 ps at 960 MHz,
and 8 ps of hold slack at FF. The worst slack of each class through the views, in the hand-off check's wrapper, in
mode func (ps):

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12

   * - Port class
     - Setup SS 2.0, 1.08 GHz
     - Setup SS 2.1, 1.08 GHz
     - Setup SS 2.0, 960 MHz
     - Setup SS 2.1, 960 MHz
     - Hold FF 2.0
     - Hold FF 2.1
   * - issue
     - 219.6
     - 205.6
     - 335.4
     - 321.3
     - 37.7
     - 44.7
   * - writeback
     - 116.5
     - 97.8
     - 232.2
     - 213.6
     - 37.4
     - 43.9
   * - reset
     - 239.3
     - 224.8
     - 355.0
     - 340.5
     - 42.4
     - 49.4
   * - AXI inputs
     - 607.6
     - 598.8
     - 839.1
     - 830.3
     - 34.2
     - 34.9
   * - scan_in, scan_en
     - 233.1
     - 218.9
     - 348.9
     - 334.6
     - 37.5
     - 44.0
   * - result
     - 208.2
     - 220.8
     - 324.0
     - 336.6
     - 24.3
     - 17.6
   * - check
     - 316.6
     - 326.9
     - 432.3
     - 442.7
     - 23.6
     - 17.6
   * - AXI outputs
     - 845.9
     - 845.1
     - 1077.4
     - 1076.5
     - 21.7
     - 21.7
   * - scan_out
     - 216.8
     - 231.2
     - 332.5
     - 347.0
     - 36.5
     - 29.5

The figures come from ``make handoff-check`` on the views of each release. The wrapper launches each input and
captures each output at the views' clock arrival, so the 14.5 ps later arrival at SS (7.0 ps at FF) moves every input
class's setup slack down and every output class's setup slack up by about that much, and the hold slack the other
way. The registers inside the block did not move. The least setup slack at 1.08 GHz is 97.8 ps (writeback, release
2.0 116.5 ps) and the least hold slack 17.6 ps at FF (result and check outputs, release 2.0 21.7 ps).

Changes from release 1.3
========================

Release 2.0 is the block of release 1.3 closed again at the 1.08 GHz speed grade (Longspur-DFU Specification, section
Speed grades), and the one layout serves both grades. Function, ports, pins, pin order, outline, the LEF (byte for
byte) and every latency in cycles are unchanged, and the RTL is release 1.3's.

Speed grades
------------

The core clock runs at 925.926 ps (1.08 GHz) and ``aclk`` at 1851.852 ps in the faster grade, and at 1041.667 ps and
2083.334 ps in the 960 MHz grade. The port budgets are the same number of ps in both grades, so the time left inside
the block for each interface is 115.7 ps shorter on ``clk`` and 231.5 ps shorter on ``aclk`` at 1.08 GHz. The
functional constraints are handed off once for each grade, as ``dfu_func_1080.sdc`` and ``dfu_func_960.sdc``, which
differ only in the two clock definitions. The Liberty views hold no period and serve both grades. The top must take the
constraints of the grade that it builds and leave the block's budgets in ps as they are.

Power
-----

Each register file macro is taken at 2.25 mW at 1.08 GHz (2 mW at 960 MHz). The block was closed with the faster
grade's repairs, which left more SLVT cells than release 1.3, so a scripted step at global route and in the ECO rounds
makes each SLVT cell with setup slack to spare LVT again (5.2% SLVT, release 1.3 2.7%). Sign-off's power figures of
both grades are in the README.

Clock
-----

The tree is built as in release 1.3. The insertion delay is 224.7 ps at SS and 146.9 ps at FF (release 1.3: 227.7 ps
and 145.8 ps), and the skew 17.9 ps at SS and 14.0 ps at FF (23.7 ps and 19.6 ps). The views' clock arrival on ``clk``
is 190.3 ps at SS and 125.4 ps at FF, 12.6 ps and 9.4 ps later than release 1.3's, while the routed insertion delay at
SS fell by 3.0 ps, for the cause that the next release's section Clock gives. A top that balanced its clock to release 1.3's views must take the new
arrival. The scan chains keep their ports, lengths and lockup latches, and their order changed, so scan patterns must
be taken from the new ``handoff/dfu_scan_chains.txt``.

Port classes
------------

Each port class of the views keeps its budget with at least 20 ps of setup slack at SS at 1.08 GHz, 40 ps at 960 MHz,
and 8 ps of hold slack at FF. Hold does not depend on the period, so one column serves both grades. The worst slack of
each class through the views, in the hand-off check's wrapper, in mode func (ps):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Port class
     - Setup SS 1.3, 960 MHz
     - Setup SS 2.0, 960 MHz
     - Setup SS 2.0, 1.08 GHz
     - Hold FF 1.3
     - Hold FF 2.0
     - Change of setup at 960 MHz, 2.0 against 1.3
   * - issue
     - 342.1
     - 335.4
     - 219.6
     - 36.1
     - 37.7
     - -6.7
   * - writeback
     - 234.6
     - 232.2
     - 116.5
     - 35.9
     - 37.4
     - -2.4
   * - reset
     - 364.6
     - 355.0
     - 239.3
     - 37.4
     - 42.4
     - -9.6
   * - AXI inputs
     - 790.5
     - 839.1
     - 607.6
     - 35.9
     - 34.2
     - +48.6
   * - scan_in, scan_en
     - 333.1
     - 348.9
     - 233.1
     - 36.8
     - 37.5
     - +15.8
   * - result
     - 338.5
     - 324.0
     - 208.2
     - 22.7
     - 24.3
     - -14.5
   * - check
     - 437.1
     - 432.3
     - 316.6
     - 24.4
     - 23.6
     - -4.8
   * - AXI outputs
     - 1079.0
     - 1077.4
     - 845.9
     - 21.4
     - 21.7
     - -1.6
   * - scan_out
     - 296.8
     - 332.5
     - 216.8
     - 45.0
     - 36.5
     - +35.7

The figures come from ``make handoff-check`` on the views of each release. The least setup slack at 1.08 GHz is
116.5 ps (writeback) and the least hold slack 21.7 ps at FF (AXI outputs). At 960 MHz the result outputs lost 14.5 ps
of setup against release 1.3 and the AXI inputs gained 48.6 ps, with the placement at the shorter period.

Changes from release 1.2
========================

Release 1.3 keeps the function, the ports, the pin shapes, layers and places, the pin order, the die and the core of
release 1.2, as sign-off's frozen check proves against the committed pins of release 1.0, and ``handoff/dfu.lef`` is
unchanged, byte for byte. The register map and the behaviour at the ports are those of release 1.2, which the
release comparison of the verification plan runs cycle by cycle. A top that has placed, connected and routed release
1.2 needs no change.

Power
-----

The clock gates of the add path and the writeback decode were split by the operations that read each register bank
(Longspur-DFU Specification, section Clocks and modes), so that the operand and result digits that only decimal128
reads, the add path's coefficients that a finite multiply skips, and the decode fields of each half are clocked only
when they are read. The block draws 21.55 mW in the project's power breakdown at the typical corner with the
workload's activity, against 22.02 mW for release 1.2; the README gives sign-off's figure. The register clock pins gave
0.41 mW and the data that held registers no longer switch 0.23 mW, while the new gates and the buffers below them cost
0.25 mW.

Clock
-----

The block has 186 clock gates (release 1.2: 173) and 265 clock buffers and inverters (211). The insertion delay is
227.7 ps at SS and 145.8 ps at FF (release 1.2: 220.7 ps and 143.3 ps), and the skew 23.7 ps at SS (15.6 ps). The
clock arrival that the timing views carry on the clock pins changed with it (next section), so a top that balanced its
clock to release 1.2's views must take the new arrival. The scan chains keep their ports, lengths and lockup latches,
and their order changed, so scan patterns must be taken from the new ``handoff/dfu_scan_chains.txt``.

Port classes
------------

From this release each port class of the views must keep its budget with at least 40 ps of setup slack at SS and 8 ps
of hold slack at FF, the margins that sign-off holds for the block. Release 1.2 compared each class with release 1.1
instead, but release 1.1's input hold slack was largely the over-delay of hold cells that release 1.2 took out, so the
hold half of that comparison worked against the hold-cell target. The worst slack of each class through the views, in
the hand-off check's wrapper, in mode func (ps):

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Port class
     - Setup SS 1.1
     - Setup SS 1.2
     - Setup SS 1.3
     - Hold FF 1.1
     - Hold FF 1.2
     - Hold FF 1.3
     - Change of setup, 1.3 against 1.2
   * - issue
     - 296.1
     - 343.1
     - 342.1
     - 51.0
     - 40.5
     - 36.1
     - -1.0
   * - writeback
     - 214.5
     - 234.4
     - 234.6
     - 48.3
     - 37.6
     - 35.9
     - +0.2
   * - reset
     - 351.9
     - 368.1
     - 364.6
     - 43.4
     - 39.8
     - 37.4
     - -3.5
   * - AXI inputs
     - 820.1
     - 858.2
     - 790.5
     - 40.1
     - 34.8
     - 35.9
     - -67.7
   * - scan_in, scan_en
     - 308.1
     - 329.4
     - 333.1
     - 50.8
     - 40.3
     - 36.8
     - +3.7
   * - result
     - 333.0
     - 329.4
     - 338.5
     - 22.3
     - 26.9
     - 22.7
     - +9.1
   * - check
     - 434.9
     - 417.4
     - 437.1
     - 20.3
     - 24.8
     - 24.4
     - +19.7
   * - AXI outputs
     - 1071.1
     - 1068.9
     - 1079.0
     - 25.5
     - 25.7
     - 21.4
     - +10.1
   * - scan_out
     - 361.7
     - 345.9
     - 296.8
     - 31.4
     - 19.4
     - 45.0
     - -49.1

The figures of releases 1.2 and 1.3 come from ``make handoff-check`` on the views of each release, compared by
``scripts/handoff_compare.py``; those of release 1.1 are release 1.2's less the changes in the next section. Every
class keeps its budget with the margins: the least setup slack is 234.6 ps (writeback) and the least hold slack
21.4 ps at FF (AXI outputs). Two classes lost more than 10 ps of setup against release 1.2. The AXI inputs' worst
path is the read address into the read-data register, where the address decode ends in an inverter that drives the
read multiplexer's select to every data bit (84 ps at SS) behind an AND3 of 74 ps; the RTL of the AXI slave did not
change, and the path keeps 790.5 ps. The scan outputs lost 49.0 ps because the chains, stitched again by leaf clock
net, now end on other flip-flops: chain 7 ends on a register file decode flip-flop on the west side, whose path to its
pin on the south edge takes three inverters and the port buffer (269 ps); it keeps 296.8 ps. The views' clock arrival
on ``clk`` is 177.7 ps at SS and 116.0 ps at FF, about 10 ps earlier than release 1.2's, because the tree builder's
root now branches at the trunk's end.

Changes from release 1.1
========================

Release 1.2 keeps the function, the ports, the pin shapes, layers and places, the pin order, the die and the core of
release 1.1, as sign-off's frozen check proves against the committed pins of release 1.0, and ``handoff/dfu.lef`` is
unchanged, byte for byte. The register map and the behaviour at the ports are those of release 1.1. A top that has
placed, connected and routed release 1.1 needs no change.

The block was placed and routed again: the clock gates now stand at their registers, the scan chains were stitched
again by leaf clock net, and about half of the hold cells went. The scan chains keep their ports, lengths (524 or 525
flip-flops) and lockup latches, but their order changed and 74 flip-flops of the register file went, 6,294 in all, so
a top must take its scan patterns from the new ``handoff/dfu_scan_chains.txt``. The worst slack of each port class
through the views, in the hand-off check's wrapper, changed as follows in mode func (ps; negative is less slack in
release 1.2):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Port class
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Release 1.2 slack, setup SS / hold FF
   * - issue
     - +47.0
     - -20.7
     - +18.6
     - -10.5
     - 343.1 / 40.5
   * - writeback
     - +19.9
     - -21.5
     - +9.0
     - -10.7
     - 234.4 / 37.6
   * - reset
     - +16.2
     - -12.5
     - +10.0
     - -3.6
     - 368.1 / 39.8
   * - AXI inputs
     - +38.1
     - -4.6
     - +24.3
     - -5.3
     - 858.2 / 34.8
   * - scan_in, scan_en
     - +21.3
     - -24.5
     - +6.2
     - -10.5
     - 329.4 / 40.3
   * - result
     - -3.6
     - +7.4
     - -1.2
     - +4.6
     - 329.4 / 26.9
   * - check
     - -17.5
     - +9.5
     - -9.7
     - +4.5
     - 417.4 / 24.8
   * - AXI outputs
     - -2.2
     - -0.6
     - +0.9
     - +0.2
     - 1068.9 / 25.7
   * - scan_out
     - -15.8
     - -21.5
     - -19.2
     - -12.0
     - 345.9 / 19.4

The figures come from ``make handoff-check`` on the views of each release, compared by ``scripts/handoff_compare.py``.
The input classes gave back the setup slack that release 1.1 had lost, because the hold recovery took out the delay
cells that over-delayed the paths from the pins to the port registers, and their hold slack fell by as much. The
result, check and scan outputs lost setup, and the scan outputs hold, where their registers' leaves now arrive at
other times; the release's target that no class is worse than in release 1.1 is missed for those classes and for the
input hold (the release notes list it). Every class keeps its budget with room: the smallest slack is 19.4 ps of hold
at FF on the scan outputs.

The block's power at the typical corner with the workload's activity is given in the README's targets table. The
clock insertion delay is 220.7 ps at SS and 143.3 ps at FF (release 1.1: 228.2 ps and 149.9 ps), and the clock arrival
that the views carry on the clock pins changed by the same few ps.

Limits of this release
======================

Paths through the register file macros rest on the kit's typical-only view with a 10% derate, and the power of the
macros is an estimate. The bump positions are the project's choice, not the chip's. The README gives the sign-off state.
