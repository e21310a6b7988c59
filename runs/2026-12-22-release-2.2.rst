Release 2.2: the AXI readies masked through a core reset
=========================================================

Runs ``rm-1``, ``s22-1``, ``sig-s22-p1``, ``sig-s22-p2``, ``rec-2.2-1080``, ``rec-2.2-960``, ``sig-2.2``,
``whatif-reg`` and ``sig-2.2b`` of the table. Release 2.1 cleared the AXI ready registers from the registered core reset at aclk edges only. In the aclk cycle in which a
core reset began, the readies kept the value loaded before it, so one handshake completed at an aclk edge that ended a
cycle of the reset: at the second reset cycle when the reset began at an aclk edge, at the first when it began at the
clk edge in mid aclk cycle. The locked testbench's ``core_reset`` run now holds an arm off in that cycle, and failed on
release 2.1's RTL (6 errors, the first "arm write accepted in cycle 536, before the end of a core reset from cycle 535
to 543").

Every layout here starts from release 2.1's routed database, which the flow rebuilt on this machine byte for byte
(``6_2_eco.def`` SHA-256 ``d855b754...``, the manifest of the hand-off equal to the committed one) in 7 min 54 s.

A register at the mid edge
--------------------------

The first cut masked the readies with the registered core reset: ``s_axi_arready = read_ready && !reset``. In the
layout (run ``rm-1``) a copy of the core reset register on the nearest spare flip-flop of clk (``spare_c09_dff``,
9.0 um from the ready registers) sampled the core reset register's input, and two spare NOR2 gates took the place of
the inverters after the ready registers. The core reset register itself stands at the clk pin corner, 90 um away. A
reset that begins at the mid edge must reach the readies before the next aclk edge, one clk period later, less the
830 ps output budget and the 30 ps uncertainty: 65.9 ps at 1.08 GHz. The router's timing of the routed stage::

   925.9  925.9   clock clk (rise edge)
   214.6 1140.5   clock network delay (propagated)
    83.1 1223.6 ^ spare_c09_dff/QN (SDFHx1_ASAP7_75t_L)
    28.8 1252.4 v spare_c07_nor2/Y (NOR2x1_ASAP7_75t_L)
    28.7 1281.1 v _71322_/Y (BUFx2_ASAP7_75t_L)
    32.6 1313.8 v output3597/Y (BUFx2_ASAP7_75t_L)
         1180.2   data required time
         -134.0   slack (VIOLATED)

The path's cells take 173.2 ps against the 65.9 ps, and the port register window allows the register at most 46.3 ps
of early clock. The mask was therefore taken from ``rst_n`` before the mid edge.

The latch
---------

``rst_n`` launched at an aclk edge arrives within its 470 ps budget, before the mid edge, and is held there for at
least one more edge. A latch that is open while aclk is high passes it as soon as it arrives and closes at the mid
edge, so at the next aclk edge it holds ``rst_n`` as sampled at the edge that began the cycle which that aclk edge ends,
which is whether that cycle is in reset. A change of ``rst_n`` launched at the mid edge meets a closed latch, so the
readies never change at the mid edge. The patch ``eco/dfu-2.2.patch`` puts the kit's DHLx1 behind the wrapper
``dfu_latch`` in ``dfu_axi_regs``, and the unit bench checks every aclk edge of a core reset and the mid edge.

In the layout (run ``s22-1``, stage ``7_1_ready_mask``) the latch took the place of eight fill cells at
(125.928, 3.510) um, with one FILLERxp5 for the site left over, on the aclk net of the ready registers. The D input of
the core reset register, the inverted ``rst_n``, runs 90 um east to it through the hold buffer ``hold6021`` that was
already on that net. ``spare_c07_nor2`` masks ``s_axi_awready`` and ``s_axi_wready``, 2.4 um from the inverter
``_40006_`` that it replaces, and ``spare_c09_nor2`` masks ``s_axi_arready``, 9.2 um from ``_40005_``. The two
inverters keep their places with their outputs open and their inputs on the gates' former tie nets. Nine nets were
routed again, with no router violation, in 5 s for the stage. The router's timing at 1.08 GHz, SS::

    470.0  686.9 v input external delay
     32.0  720.0 v input3222/Y (BUFx2_ASAP7_75t_L)
     19.3  739.3 ^ _70858_/Y (INVx1_ASAP7_75t_L)
    155.1  894.4 ^ hold6021/Y (HB4xp67_ASAP7_75t_L)
      8.8  903.3 ^ u_axi_regs.u_reset_latch.u_latch/D (DHLx1_ASAP7_75t_L)
    743.7  903.3   time borrowed from endpoint
             0.0   slack (MET)
   max time borrow 936.3, actual time borrow 743.7

   712.0  901.5   time given to startpoint
     66.3  967.9 v u_axi_regs.u_reset_latch.u_latch/Q (DHLx1_ASAP7_75t_L)
     24.5  992.4 ^ spare_c07_nor2/Y (NOR2x1_ASAP7_75t_L)
     25.8 1018.2 ^ _71322_/Y (BUFx2_ASAP7_75t_L)
     32.4 1050.6 ^ output3597/Y (BUFx2_ASAP7_75t_L)
          1180.2   data required time
           129.1   slack (MET)

The latch input closes 192.6 ps before it must (936.3 less 743.7), and the readies keep 129.1 ps. Every other endpoint
keeps its release 2.1 setup: the next worst is +29.5 ps, as in ``6_2_eco``. Hold at FF reads +10.7 ps.

The setup goal
--------------

The timer reports a latch input whose data arrives while the latch is open at slack 0, with the borrowed time passed
on to the paths from its output. ``rst_n`` is launched at the edge that opens the latch, so it always arrives while
the latch is open, at every corner, in both modes and at both grades. Sign-off's worst setup slack, and with it the
goals of 20 ps and 40 ps, therefore read 0 (run ``sig-s22-p1``: ``setup_slack_ns=0``, the item ``setup/func/SS`` "0 ns,
rst_n to u_axi_regs.u_reset_latch.u_latch/D", and ``output_setup/func/SS`` 163.8 ps from the latch to
``s_axi_wready``). A register at a later edge would meet the mid-edge path again, so the goal stays open in
``tb/pending`` under both configurations, with this cause.

The views
---------

Written with the arc through the open latch, the Liberty views carried the borrowed time into the aclk arcs of the
readies, and the hand-off check's wrapper read the AXI outputs at -133.4 ps of setup at SS at 1.08 GHz, where the flat
netlist gives +135.1 ps; the top would see a false violation. The views are now written without the latch's D to Q
arc: ``rst_n`` is checked against the falling aclk edge that closes the latch (+111.8 ps at SS at 1.08 GHz in the
wrapper) and the readies follow the rising edge. The flat side of the check leaves out the same arc, and the reset
class's setup is not compared, because the flat timer reads the latch input at 0. Every other class agrees within
2.2 ps. The top must keep both budgets for the path through the open latch, which the views do not show (design
review R54).

Before sign-off
---------------

Run ``sig-s22-p2``, ``signoff run signoff/dfu_1080.toml --only`` lock, rebuilt, placement, size, structure, grid,
macros, crossings, frozen, routing, exceptions, constrained and sdc on the working tree with layout ``s22-1``, passed
all 13. The frozen check against release 2.1's routed database passed its five items (ports, placement, pins, pin
order, outline), with the eight fill cells replaced. The patched RTL passed the project's bench (10 runs), unit
benches, equivalence proof and reset check.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on commit ``d4c3c9e``, one configuration in each of two clean clones with
empty build folders, side by side (runs ``rec-2.2-1080`` and ``rec-2.2-960``, 73 and 72 minutes from clone to verdict,
the layout rebuilt from scratch in 8 minutes of them)::

   PASS  frozen       5 of 5 items passed, 178 s
   PASS  slack        36 of 36 items passed, 175 s
   PASS  bench        14 of 14 items passed, 3469 s
   OPEN  goals        15 of 16 items passed, 0 s
           fail setup_slack_ns: 0 (at least 0.02) [open: ...]
   SIGNOFF OPEN dfu_1080 (not signed off): 29 passed; open: goals; not applicable: lock, antenna, levels, record

The 960 MHz configuration ended the same way (``fail setup_slack_ns: 0 (at least 0.04)``). Lock had no locked copy in
the clean clones, and ``signoff lock`` passes in the working tree. Run ``sig-2.2`` on commit ``d7155f3``, ``make
signoff`` with both configurations side by side from a clean clone, compared the figures with the recorded ones
(``PASS record 24 of 24 items`` and ``25 of 25``) and gave SIGNOFF OPEN with 30 checks passed under each and the same
goal open. CI passed on that commit in 1,320 s (run ``ci-22c``).

=========================================  ======================  ======================  ======================
Figure                                     Release 2.1, 1.08 GHz   Release 2.2, 1.08 GHz   Release 2.2, 960 MHz
=========================================  ======================  ======================  ======================
setup_slack_ns (goal 20 / 40 ps)           +34.4 ps                0 (latch input)         0 (latch input)
Worst setup of the other endpoints, SS     +34.4 ps                +34.4 ps                +150.2 ps
Latch to ``s_axi_wready``, SS              none                    +163.8 ps               not the worst output
Latch input before it closes, SS           none                    197.7 ps                313.5 ps
Hold, FF                                   +10.0 ps                +9.5 ps                 +9.5 ps
Power, typical corner, workload            24.379 mW               24.380 mW               21.735 mW
Static drop, VDD and VSS                   1.70%, 1.43%            1.70%, 1.43%            1.51%, 1.28%
Clock insertion and skew, SS (sign-off)    not recorded            206.1 ps, 46.1 ps       the same layout
Port registers from the mean, SS, func     10.5 ps                 10.5 ps                 the same layout
Wire length                                235,636 um              235,768 um              the same layout
Cells added, moved, resized, removed       (spares)                1, 0, 0, 0              the same layout
=========================================  ======================  ======================  ======================

The worst hold at FF is now the input ``wb_data[25]`` into its port register, +9.5 ps, 1.5 ps over the 8 ps goal;
which path set release 2.1's +10.0 ps was not looked up. Sign-off's ``port_skew_ns`` of 37.4 ps comes from mode shift,
where every register of a chain counts and a spare flip-flop is the farthest; in mode func the port registers stay
within 10.5 ps of the mean, as in release 2.1.


The offset of aclk from clk
---------------------------

The Liberty views carry no arc between the two clock pins, so the Integration Notes give the offset of the aclk edge
from the clk edge that the block allows. For each record run and corner, sign-off's own timing session of mode func
(its ``sta.tcl`` in ``build/signoff/NAME/timing/func/CORNER``) was read again in openroad with its libraries, database,
SPEF and constraints, and ``find_timing_paths -from [all_registers -clock A] -to [all_registers -clock B]`` gave the
worst setup and hold path between the registers of the two clocks (ps):

======================  ===========  ===========  ===========  ===========
Paths                   1080 SS      1080 FF      960 SS       960 FF
======================  ===========  ===========  ===========  ===========
clk to aclk, hold       33.53        16.28        33.53        16.28
aclk to clk, setup      85.48        465.20       201.22       580.94
clk to aclk, setup      589.07       713.95       704.81       829.70
aclk to clk, hold       50.77        12.00        50.77        12.00
======================  ===========  ===========  ===========  ===========

A late aclk edge takes from the first two rows, an early one from the last two, so the block allows aclk 16.3 ps late
(hold from ``u_axi_regs.error_log[16]`` to ``u_axi_regs.s_axi_rdata[16]`` at FF) and 12.0 ps early (hold from
``u_axi_regs.inject_index[4]`` to ``u_axi_regs.inj_index[4]`` at FF). Mode shift gave the same hold figures at 1.08 GHz.

A register at the pins
----------------------

A third arrangement keeps a register, but the fastest the kit has, at the port buffer, on an earlier clock leaf.
``make ready-register-whatif`` reads the timing sessions of run ``sig-2.2b`` (mode func at 1.08 GHz, SS setup and FF
hold) again, puts an SLVT DFFHQNx1 loaded at every clk edge in the place of the mask gate in front of the
``s_axi_arready`` port buffer, on the net that now feeds the buffer, clocks it from a leaf at three depths of the tree,
and times it with the present LVT port buffer and with an SLVT one. The new clock pin gets no wire of its own (ps):

==========================  ===============  ============  =============  ===========  ============
Clock leaf                  Arrival SS / FF  Setup SS LVT  Setup SS SLVT  Hold FF LVT  Hold FF SLVT
==========================  ===============  ============  =============  ===========  ============
``clknet_leaf_72_clk``      220.5 / 123.2    -21.6         -15.5          +31.1        +29.3
``clknet_leaf_42_clk``      186.5 / 104.9    +13.7         +19.7          +12.4        +10.6
``clknet_leaf_8_clk``       160.3 / 90.8     +37.3         +43.4          -0.9         -2.7
==========================  ===============  ============  =============  ===========  ============

LVT and SLVT name the port buffer. The register's clock to output takes 49 to 52 ps and the port buffer 29.5 or 35.6 ps at SS. The clk budgets refer to
a register whose clock arrives at 215.4 ps at SS, so the third leaf is 55 ps early, beyond the 46.3 ps window of the
port registers. Each picosecond of early clock gains about 0.9 ps of setup at SS and costs about 0.5 ps of hold at FF.
With the SLVT buffer the 20 ps setup goal and the 8 ps hold goal hold together only for a clock between about 0.3 and
5 ps earlier than the second leaf, with the clock wire to the register still to pay. This register would also make the
readies change at the clk edge in mid aclk cycle, where the requirements give a port on a divided clock that clock or
its phase at the boundary, and loading it at the aclk edges as well needs the AXI valids in one clk period, against
their 830 ps budget, or a second gate in front of the buffer. It was therefore not laid out, and the latch stays.

Sign-off on a new machine
-------------------------

On a replaced machine the flow rebuilt release 2.1's routed database byte for byte again (``6_2_eco.def`` SHA-256
``d855b754...``) and release 2.2's layout from it. Run ``sig-2.2b``, ``make signoff SIGNOFF_JOBS=5`` in the working
tree at commit ``6b7b20c`` with the locked files copied in, both configurations side by side under sign-off 1.6d, gave
SIGNOFF OPEN with 31 checks passed under each (lock among them), record 24 of 24 and 25 of 25, and the same goal open
at 0: every figure of the record runs repeated.

Comparison with release 2.1's RTL
---------------------------------

``make eco-release-lockstep`` runs the release lockstep bench with the patched copy beside release 2.1's RTL. The
seven traffic settings ran without core resets and agreed at every output in every cycle; the two reset settings ran
with the readies allowed to be 0 in the aclk cycles that a core reset refuses, and nowhere else. On commit ``a2a1e7d``
it passed 36 of 36 runs with 1,074,727 results, and the allowance was used 9,532 times (Longspur-DFU Verification,
section Release 2.2). The work on it found the lockstep bench's aclk assigned nonblocking, which let release 2.1's
ready registers see the core reset one clk cycle early, and the latch's own simulation model assigned blocking, which
leaves the order of the latch and the aclk registers to the simulator; both are mended. The locked testbench (10 runs)
and the unit benches passed on the patched copy with the mended model.

Not checked
-----------

* A transfer presented in the first aclk cycle of a core reset is not compared with release 2.1, where the two differ
  by design; the locked testbench's ``core_reset`` run and the AXI register unit bench check it.
* The register at the pins was timed in sign-off's sessions with a clock pin that has no wire, and was not laid out.
