==========================
Longspur-DFU Release Notes
==========================

Release 2.2
===========

Release 2.2 mends the AXI4-Lite port of release 2.1, which accepted a transfer in the aclk cycle in which a core reset
began, while the status registers and the injector behind it were in reset. No transfer is now accepted at an aclk edge
that ends a cycle of a core reset, whichever clk edge the reset begins at (Longspur-DFU Specification, section
Resets). The change is an ECO on release 2.1's routed database: one latch is added in the place of fill cells, two
spare NOR2 gates of release 2.1 are wired in, and no cell of release 2.1 moves or changes. Function otherwise, ports,
pins, pin order, outline, the LEF (byte for byte) and every latency and rate in cycles are those of release 2.1. The
README names the commit of the release and the runs that judged it.

Contents
--------

* ``eco/dfu-2.2.patch``, which make applies to a copy of the sources in ``build/dfu_eco``: in ``dfu_axi_regs`` a latch
  (``dfu_latch``, the kit's DHLx1 behind a wrapper) passes the inverted ``rst_n`` while aclk is high and holds it from
  the clk edge in mid aclk cycle, and masks the readies and the accept logic; the AXI register unit bench checks every
  aclk edge of a core reset and both phases of its start. ``make eco-TARGET`` runs a target on the copy, and ``make
  ci`` runs its unit benches, bench, equivalence proof and reset check, and ``make eco-release-lockstep``, which
  compares it with release 2.1's RTL in the release lockstep bench (Longspur-DFU Verification, section Release 2.2).
* The layout stage ``7_1_ready_mask`` (``flow/ready_mask.tcl``) on release 2.1's routed database, held to its checksum:
  the latch in a run of fill cells beside the ready registers, on their aclk net, ``spare_c07_nor2`` and
  ``spare_c09_nor2`` in the place of the inverters after the ready registers, and nine nets routed again.
* Sign-off reads the patched RTL and its synthesized netlist, and its frozen check starts from release 2.1's routed
  database, with no cell moved or resized as goals of the change. The spare table marks the spares in use.
* Timing views without the arc through the open latch, and a hand-off check that compares the classes alike.
* The review rows R52 to R56.

Changes for the top level
-------------------------

* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0 at every aclk edge that ends a cycle of a core reset.
  When the reset begins in mid aclk cycle they fall within the first half of that aclk cycle, as soon as ``rst_n`` is
  low at the pin, so they follow ``rst_n`` through the latch within one aclk period less the two budgets (521.9 ps at
  1.08 GHz). The views leave that path out, and the top must keep ``rst_n`` within its 470 ps input budget and the
  readies within their 830 ps output budget (Integration Notes, section Resets).
* The Integration Notes give the offset of the aclk edge from the clk edge at the pins that the block allows.
* Netlist, SPEF, views and GDS hold the latch. The LEF is unchanged.

Sign-off
--------

The whole sign-off runs ``rec-2.2-1080`` and ``rec-2.2-960`` on commit ``d4c3c9e``, each from a clean clone with an
empty build folder and ``--record``, gave SIGNOFF OPEN under each configuration: 29 checks passed, frozen among them
(one cell added, none moved, resized or removed), and the goals stayed open on ``setup_slack_ns`` alone, which the
latch input reads at 0 (run record "Release 2.2: the AXI readies masked through a core reset"). The run ``sig-2.2``
on commit ``d7155f3``, both configurations side by side from a clean clone, repeated the recorded figures (record 24
of 24 and 25 of 25) and gave SIGNOFF OPEN with 30 checks passed under each, the same goal open. On a replaced
machine, run ``sig-2.2b`` on commit ``6b7b20c`` rebuilt the layout from scratch and repeated them again under sign-off
1.6d (31 checks passed under each, lock among them). Release 2.2 is therefore not signed off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.2 at 1.08 GHz (``rec-2.2-1080``)
     - Release 2.2 at 960 MHz (``rec-2.2-960``)
     - Release 2.1 at 1.08 GHz (``rec-2.1-1080``)
   * - Setup, func, SS
     - 0 at the latch input (goal 20 ps), +34.4 ps at every other endpoint, +163.8 ps from the latch to the readies
     - 0 at the latch input (goal 40 ps), +150.2 ps at every other endpoint
     - +34.4 ps
   * - Hold, FF
     - +9.5 ps
     - +9.5 ps
     - +10.0 ps
   * - Power, typical corner, workload
     - 24.380 mW (budget 24.4 mW)
     - 21.735 mW (budget 21.8 mW)
     - 24.379 mW
   * - Static drop, VDD and VSS
     - 1.70% and 1.43%
     - 1.51% and 1.28%
     - 1.70% and 1.43%
   * - Clock insertion and skew, SS (project's clock check)
     - 254.3 ps and 46.0 ps
     - the same layout
     - 254.3 ps and 46.0 ps
   * - Cells without fill and taps, final utilization
     - 42,556, 53.8%
     - the same layout
     - 42,555, 53.8%
   * - SLVT share, hold cells
     - 5.22%, 898
     - the same layout
     - 5.22%, 898
   * - Wire length
     - 235,768 um
     - the same layout
     - 235,636 um

Open items
----------

* **Setup goal:** sign-off reads the latch input at slack 0 at every corner and in both modes, because ``rst_n``
  reaches it while it is open and the path borrows time through it, so ``setup_slack_ns`` misses its goals of 20 ps
  and 40 ps and stands in ``tb/pending``. No mask with a latch avoids this, and a register at the mid edge misses the
  AXI output budget (R52, R53). An SLVT register at the port buffer on an earlier clock leaf, timed in sign-off's
  sessions but not laid out, reads +19.7 ps of setup at SS and +10.6 ps of hold at FF at best and changes the readies
  at the mid edge (run record "Release 2.2: the AXI readies masked through a core reset"). The path's own margin is
  read at the readies, and every other endpoint keeps release 2.1's setup.
* **Views:** the timing views cannot hold the path through the open latch, whose delay follows the arrival of
  ``rst_n``; a top that breaks the ``rst_n`` or AXI budget can pass against the views and still miss that path (R54).
* **Sign-off not passed:** with the setup goal open, neither configuration gives SIGNOFF PASS, so release 2.2 is not
  signed off; release 2.1 stays the last release signed off at both grades.
* **Metal only:** the change adds one cell to the base layers, because the spares hold no latch. Two inverters of
  release 2.1 (``_40005_``, ``_40006_``) stay in place with their outputs open and their inputs tied.
* **CI time:** 1,233 s and 1,320 s in runs ``ci-22b`` and ``ci-22c``, each beside a sign-off run, and 1,043 s in run
  ``ci-22d`` with the comparison with release 2.1's RTL added, alone on the machine; sign-off's own compile of the
  bench still sets most of it.
* **Unchanged from release 2.1:** the power margin at 1.08 GHz (now 0.020 mW), the clock of the spares, the views'
  clock arrival, the use of a spare flip-flop, and the weaknesses of release 2.0 listed below.

Release 2.1
===========

Release 2.1 is release 2.0's layout with spare cells in its base layers, so that a fix after hand-off can be made in
metal and vias alone (Longspur-DFU Specification, section Spare cells). Function, RTL, synthesized netlist, ports, pins,
pin order, outline, the LEF (byte for byte) and every latency and rate in cycles are those of release 2.0, and every
cell of release 2.0 keeps its place, cell and connections but for the scan input of the 64 registers behind a spare
flip-flop. The README names the commit of the release and the runs that judged it.

Contents
--------

* The layout stage ``6_1_spares`` (``flow/spares.tcl``, with ``scripts/spare_plan.py`` for the cluster plan) on
  release 2.0's routed database, held to its checksum: 868 spares in 63 clusters on a staggered grid of 14.2 um,
  halved over the units where fixes are likeliest, every standard cell within 13.9 um of a cluster. Each cluster holds
  two-input NAND, NOR, AND and OR, an inverter, a buffer, XOR, XNOR, AOI21 and OAI21, one scan flip-flop and its own
  tie cells; 24 clusters over the checker, the rounder and the residue generators also hold an SLVT full adder and
  majority gate. 678 gates and 64 flip-flops are 1.95% of the synthesized netlist's cells.
* The spare flip-flops on ungated clock nets of their own domain, with their arrival held to the registers' window by
  delay and clock buffers, and cut into the chains so that the chains still differ by one at most.
* The ECO round ``6_2_eco``, which keeps every cell and only adds buffers, and a step after it that fails the build
  when a spare moved or changed cell.
* Sign-off's frozen check from release 2.0's database, with the spares and the 64 registers behind a spare flip-flop
  as its listed exceptions.
* ``handoff/dfu_spare_cells.txt``, the table of the spares (``make spare-table``), the chains' description with the
  spares marked, and ``doc/images/dfu_spares.png``.
* The scan checks count the spares apart and the capture check requires every spare to capture its tied 0. The
  project's clock check holds the port registers to 5% of each grade's period and counts the spares among the sinks.
* ``make clock-arrival``, which splits the views' clock arrival along the paths to the earliest and the latest
  register, and the trace of release 2.0's later arrival (run record "The views' later clock arrival on clk at
  release 2.0").
* ``make release-lockstep`` and ``make equivalence-release`` compare with release 2.0's RTL.
* CI runs the flow's targets four at a time beside sign-off's function checks, with the early check of both grades as
  soon as placement ends.
* The review rows S1 to S5 and R42 to R50 of the spare plan and its layout stage.

Changes for the top level
-------------------------

* None in function, pins, outline or LEF. The netlist, SPEF, views and GDS hold the spares.
* The views' clock arrival on ``clk`` is 14.5 ps later at SS and 7.0 ps later at FF than release 2.0's, because the
  latest sink is now a spare flip-flop; the port registers' mean arrival moved by 0.5 ps. A top that balances its clock
  to the views should take the port registers' arrival (Integration Notes, section Changes from release 2.0).
* The scan chains hold 529 or 530 flip-flops, 64 of them spares, which capture 0.

Sign-off
--------

The whole sign-off runs ``rec-2.1-1080`` and ``rec-2.1-960`` on commit ``909e469``, each from a clean clone with an
empty build folder and ``--record``, gave SIGNOFF PASS with 30 checks under each configuration, every goal met (run
record "Sign-off of release 2.1"). The release run ``release-2.1`` on commit ``1ff9bf5``, the release,
repeated the recorded figures (24 of 24 and 25 of 25) and passed 31 checks under each configuration with nothing
open, so release 2.1 is signed off at both grades (run record "Release run of release 2.1").

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.1 at 1.08 GHz (``rec-2.1-1080``)
     - Release 2.1 at 960 MHz (``rec-2.1-960``)
     - Release 2.0 at 1.08 GHz (``signoff-2.0-1080``)
   * - Setup, func, SS
     - +34.4 ps (goal 20 ps)
     - +150.2 ps (goal 40 ps)
     - +34.2 ps
   * - Hold, FF
     - +10.0 ps
     - +10.0 ps
     - +10.0 ps
   * - Power, typical corner, workload
     - 24.38 mW (budget 24.4 mW)
     - 21.73 mW (budget 21.8 mW)
     - 24.09 mW
   * - Static drop, VDD and VSS
     - 1.70% and 1.43%
     - 1.51% and 1.28%
     - 1.68% and 1.43%
   * - Clock insertion and skew, SS (project's clock check)
     - 254.3 ps and 46.0 ps
     - the same layout
     - 224.7 ps and 17.9 ps
   * - Cells without fill and taps, final utilization
     - 42,555, 53.8% (53.1% without the spares)
     - the same layout
     - 41,504, 53.0%
   * - SLVT share, hold cells
     - 5.22%, 898
     - the same layout
     - 5.20%, 800
   * - Wire length
     - 235,636 um
     - the same layout
     - 233,461 um

The first layout with spares (``s21-2``) failed sign-off's power goal at 1.08 GHz with 24.439 mW (run
``sig-s21-2-1080``). Its spare flip-flops took their clocks through 22 buffers of their own and 44 delay buffers; in
``s21-3`` far spares share buffers and a net that clocks registers is taken first, which saved 0.06 mW (run record
"Release 2.1: spare cells on release 2.0's routed layout").

Open items
----------

* **Clock of the spares:** the spare flip-flops set the block's insertion delay and skew (254.3 ps and 46.0 ps at SS,
  against release 2.0's 224.7 ps and 17.9 ps), within the limits of 350 ps and 80 ps. Spares over the multiplier take
  their clock through buffers over up to 90 um of wire, and spares on nets above the clock gates through up to three
  delay buffers.
* **Power:** the spares cost 0.290 mW at 1.08 GHz in the power breakdown, most of it the clock of the always-clocked
  spare flip-flops. At 1.08 GHz sign-off's 24.38 mW leaves 0.021 mW of the 24.4 mW budget, and the clock slew at TT grew from 24.7 ps to 34.1 ps, at a spare (limit 60 ps). No other saving was found: the 170 base
  flip-flops that could go back from SDFHx2 to x4 to SDFHx1 draw 4.5 uW in all, because their clock gates seldom open.
* **CI time:** CI took 1,735 s, 2,112 s and 1,877 s in runs ``ci-21a``, ``ci-21b`` and ``ci-21c``, each beside
  sign-off runs, against the aim of 20 minutes and the bar of 25. The project's own targets and both early checks now
  run beside sign-off's function checks and ended after 8 minutes in ``ci-21c``; sign-off's compile of the bench took
  25 to 32 minutes of each run and sets CI's length. Alone on the machine (``ci-21d``) CI took 1,761 s, 26.5 minutes
  of it in that compile, so the 25-minute bar is missed by the sign-off command's own bench build, which the project
  does not set.
* **Views' clock arrival:** the view writer takes the midpoint of the earliest and latest register, which the spares
  now set, so the views' arrival no longer stands for the port registers.
* **Use of a spare flip-flop:** a spare clocked from a net above the clock gates sits behind delay buffers, and a fix
  that uses it must keep them; the chains keep every spare, so a spare taken by a fix stays in its chain and its
  capture value changes from the tied 0 to the new logic's.
* **Unchanged from release 2.0:** the hold margin of about 2 ps over the goal, the worst path through 32 SLVT cells,
  the s4 sticky bit's redundant term, flow against sign-off extraction on the paths from clk to aclk, the undecided
  sequential equivalence of release 1.3 with release 1.2, typical-only macro views, the project's own bump positions,
  no on-chip variation in the Liberty views, no ATPG, the two surviving mutants of the locked bench, D = 8 not built,
  the trunk width, and the unchecked parts of the port parity check.

Release 2.0
===========

Release 2.0 is the block of release 1.3 closed again at the 1.08 GHz speed grade, for a core whose clock is locked 3:5
to the 1.8 GHz controller clock of DDR5-7200 (Longspur-DFU Specification, section Speed grades). One layout serves the
1.08 GHz grade and the 960 MHz grade, and sign-off judges it under both configurations. Function, ports, pins, pin
order, outline and every latency and rate in cycles are those of release 1.3, and the RTL is release 1.3's. The README
names the commit of the release and the runs that judged it.

Contents
--------

* ``signoff/dfu_1080.toml`` with the grade's locked limits and its own design description
  (``designs/dfu_1080.json``, clocks at 1.08 GHz), beside ``signoff/dfu.toml``; both include the shared layout part
  ``signoff/dfu_layout.toml``. One functional SDC takes the core period from the mode variable ``CLK_PERIOD_PS``, and
  ``make signoff`` runs both configurations.
* The measurement before any change (``measure-1.3-1080``): release 1.3's layout at 1.08 GHz missed setup by 42.25 ps
  at 112 endpoints. ``make path-classes`` sorts sign-off's failing endpoints by unit and path class, and ``make
  worst-paths`` gives the worst paths with their cells, wire and threshold voltage.
* The layout closed at 925.926 ps with synthesis kept at the 960 MHz target, which gives release 1.3's netlist and
  its 46.46% start; synthesis at 1.08 GHz gave 46.67%, outside the window. The repairs of the flow closed every
  failing class without an RTL change, and ``flow/vt_recover.tcl`` makes LVT again each SLVT cell with setup slack to
  spare, at global route and in the ECO rounds (SLVT 15.1% down to 5.2%).
* The hand-off constraints of mode func for each grade (``dfu_func_1080.sdc``, ``dfu_func_960.sdc``), the hand-off
  check at both grades, and the hand-off views of release 2.0.
* ``make release-lockstep`` and ``make equivalence-release`` compare with release 1.3's RTL; the equivalence proof
  passes in 16 s and CI runs it.
* The review rows G1 to G5 of the grade's plan with the check that holds each, and the Integration Notes' section on
  what changed for the top.

Changes for the top level
-------------------------

* None in function, pins, outline or LEF.
* The functional constraints come in one file for each grade. The port budgets are the same in ps at both grades.
* Each register file macro counts 2.25 mW at 1.08 GHz.
* The views' clock arrival on ``clk`` is 12.6 ps later at SS and 9.4 ps later at FF than release 1.3's, and the scan
  chains have a new order (Integration Notes, section Changes from release 1.3).

Sign-off
--------

The whole sign-off runs ``signoff-2.0-1080`` and ``signoff-2.0-960`` on commit ``08fdb70``, each from a clean clone
with an empty build folder and ``--record``, gave SIGNOFF PASS with 30 checks under each configuration, every goal
met (run record "Sign-off of release 2.0"). The release run ``release-2.0`` on commit ``096a048``, the release,
repeated the recorded figures (24 of 24 and 25 of 25) and passed 31 checks under each configuration with nothing
open, so release 2.0 is signed off at both grades (run record "Release run of release 2.0").

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0 at 1.08 GHz (``signoff-2.0-1080``)
     - Release 2.0 at 960 MHz (``signoff-2.0-960``)
     - Release 1.3 at 960 MHz (``signoff-1.3c``)
   * - Setup, func, SS
     - +34.2 ps (goal 20 ps)
     - +150.0 ps (goal 40 ps)
     - +73.5 ps
   * - Hold, FF
     - +10.0 ps
     - +10.0 ps
     - +9.4 ps
   * - Power, typical corner, workload
     - 24.09 mW (budget 24.4 mW)
     - 21.48 mW (budget 21.8 mW)
     - 21.43 mW
   * - Static drop, VDD and VSS
     - 1.68% and 1.43%
     - 1.49% and 1.28%
     - 1.40% and 1.27%
   * - Clock insertion and skew, SS (project's clock check)
     - 224.7 ps and 17.9 ps
     - the same layout
     - 227.7 ps and 23.7 ps
   * - Synthesized cells, starting and final utilization
     - 37,977 (sign-off's count), 46.46%, 52.9%
     - the same layout
     - 37,977, 46.46%, 52.9%
   * - SLVT share, hold cells
     - 5.20%, 800
     - the same layout
     - 2.73%, 775
   * - Wire length
     - 233,461 um
     - the same layout
     - 232,288 um

The release 1.3 layout timed at 1.08 GHz missed setup by 42.25 ps (run ``measure-1.3-1080``), and the flow's repairs
at the new period on the same netlist closed it (run record "Release 2.0: the layout at 1.08 GHz against release
1.3"). At 960 MHz the layout draws 0.053 mW more than release 1.3 in sign-off. In the power breakdown at 1.08 GHz
the register clock pins draw 0.083 mW more, because the repairs left 318 scan flip-flops at the strongest size against
164, and the hold cells 0.062 mW more, while the clock buffers draw 0.046 mW less. Threshold voltage recovery took
back 0.13 mW at 1.08 GHz of what the repairs had added (runs ``q-r20-1-1080`` and ``q-r20-3-1080``).

Open items
----------

* **Hold margin:** sign-off's hold slack at FF is +9.98 ps, 1.98 ps over the goal (release 1.3: 1.4 ps, release 1.2:
  2.3 ps).
* **Timing of the worst path:** the residue sum from ``u_align.s4_dropped`` into ``u_bcd_add.s5_drop_r9`` sets the
  worst setup slack of both grades (+34.24 ps at 1.08 GHz). On release 2.0's layout its 32 cells are all SLVT
  already, and on ``r20-1`` its worst path ran through 17 full adders in series, so a faster grade would need the sum
  restructured.
* **Redundant logic:** the multiply term of the s4 sticky bit stays: synthesized without it at this release's target,
  the netlist was 1,023 cells larger and started at 46.85%, outside the window (run ``nosticky-2.0``).
* **Flow against sign-off:** sign-off's extraction adds coupling to wires on other layers beside a wire, which the
  router's extraction leaves out, so the flow reads the aclk tree earlier at FF. On the paths from clk to aclk the
  flow read hold 3.6 to 5.1 ps better than on sign-off's extraction on release 1.3's layout and 0.8 to 2.6 ps better on
  ``r20-1``; release 2.0's own layout was not measured so (run record "The aclk tree in the router's extraction and in
  sign-off's"). The 4 ps aim on paths from clk to aclk stays; taking the
  ECO rounds' parasitics from sign-off's extractor would remove it, and was not done.
* **Sequential equivalence of release 1.3 with release 1.2** stays undecided, as release 1.3 lists.
* **Port registers:** the project's clock check holds the port registers to 52 ps from their mean clock arrival, while
  sign-off holds them to 46.3 ps at 1.08 GHz; both pass (sign-off 10.2 ps at SS). Release 2.1 takes the window from
  each grade's period.
* **Unchanged from release 1.3:** typical-only macro views, the project's own bump positions, no on-chip variation in
  the Liberty views, no ATPG, the two surviving mutants of the locked bench, D = 8 not built, the trunk width, and the
  unchecked parts of the port parity check that release 1.1 lists.

Release 1.3
===========

Release 1.3 takes release 1.2's open power target at the register level, without a change of function or interface.
The ports, pins, pin order and outline stay, which sign-off's frozen check proves against the committed pins of
release 1.0, and the abstract is byte-equal to release 1.1's. The README names the commit of the release and the runs
that judged it.

Contents
--------

* The register slices of release 1.2's 37 high-duty clock gates measured before the change (``make gate-slices``,
  run ``slices-1.2``): the operand and result digits 16 to 33 are read by decimal128 operations alone (0.562 of the
  workload's cycles), the add path's coefficients by every operation but a finite multiply (0.880), and the
  writeback decode fields by the writes of their half. The estimate was 0.61 mW.
* The clock gates of ``dfu_unpack``, ``dfu_align``, ``dfu_bcd_add``, ``dfu_round`` and the writeback decode of
  ``dfu_regfile`` split by format, class and half-enable: 13 more gates, each the project's gate cell with its test
  enable on ``scan_en``. A held bank is masked by its stage's format bit or never read, and three RTL assertions
  check that the masked digits were zero (Longspur-DFU Specification, section Clocks and modes).
* Unit-bench checks of every split gate's clock edges, a held-window check, and the release comparison
  ``make release-lockstep``, which runs release 1.2's RTL beside this one and compares every defined output in every
  cycle; ``make equivalence-release`` runs the equivalence checker's sequential check against release 1.2's RTL.
* Every input is buffered at its pin: ``s_axi_wdata[11]`` had a buffer 45 to 70 um away in every earlier layout, and
  the views read its hold up to 8.5 ps better than the flat netlist. The trunk script also handles a root buffer
  that branches at once.
* Review rows R39 to R41, the hand-off views of release 1.3 in ``handoff/``, and the Integration Notes' section on
  what changed for the top.

Changes for the top level
-------------------------

* None in function, pins or outline.
* The port classes are now held to their budgets with at least 40 ps of setup at SS and 8 ps of hold at FF, the
  margins of sign-off. Release 1.2's row ``view-slack``, which compared each class with release 1.1, is closed by
  this restatement and not by a change of the views: release 1.1's input hold was largely the over-delay that
  release 1.2 took out with its hold cells, so holding the inputs to it worked against the hold-cell target. Every
  class meets the restated target (Integration Notes, section Changes from release 1.2).
* The clock arrival on ``clk`` that the views carry is about 10 ps earlier, and the scan chains have a new order.

Sign-off
--------

The whole sign-off run ``signoff-1.3c`` on commit ``6a67693``, from a clean clone with an empty build folder, gave
SIGNOFF PASS with 30 checks, the power goal met. Two earlier runs did not pass: ``signoff-1.3`` stopped at the
floorplan check, where a netlist 1,000 cells larger missed the utilization window, and ``signoff-1.3b`` missed the
hold goal by 0.2 ps on input paths, which the ECO rounds now time as sign-off does (run record "Sign-off of release
1.3"). The release run ``release-1.3`` on commit ``362a6fb``, the release, repeated the recorded figures (25 of 25)
and passed 31 checks with nothing open, so release 1.3 is signed off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (``signoff-1.3c``)
     - Release 1.2 (``signoff-1.2b``)
   * - Power, typical corner, workload
     - 21.43 mW
     - 21.88 mW
   * - Setup, func, SS
     - +73.5 ps
     - +77.3 ps
   * - Hold, FF
     - +9.4 ps
     - +10.3 ps
   * - Clock insertion and skew, SS (project's clock check)
     - 227.7 ps and 23.7 ps
     - 220.7 ps and 15.6 ps
   * - Static drop, VDD and VSS
     - 1.40% and 1.27%
     - 1.42% and 1.29%
   * - Synthesized cells, starting utilization
     - 37,977 (sign-off's count), 46.46%
     - 38,052, 46.44%
   * - Hold cells
     - 775
     - 827
   * - Wire length
     - 232,288 um
     - 231,903 um

Open items
----------

* **Equivalence with release 1.2 undecided:** the equivalence checker's sequential check of the outputs ended without
  an answer (no relation found between the split banks and the released registers, and no way found to state it to
  the checker), so ``make equivalence-release`` fails and stays out of CI. The release comparison by simulation
  (``make release-lockstep``, 1.04 million results, no difference) and the review's own comparison stand in for it, and
  are evidence, not a proof (Longspur-DFU Verification, section Release 1.3).
* **Redundant logic:** the multiply term of the s4 sticky bit can never change it and stays, because the netlist
  synthesized without it was 1,000 cells larger and missed the utilization window; its mutant could not be caught.
* **Estimate against result:** the split saved 0.34 mW of the 0.61 mW that run ``slices-1.2`` estimated in the gates'
  subtrees, because each new gate needs its own clock buffers to the same spread of registers, and the clock buffers
  drew 0.20 mW more. The layouts differed by 0.23 mW with the tree builder's draw alone (runs ``r13-2`` and ``r13-8``).
* **Hold cells:** 775 remain (366 on input paths, 196 on scan hops, 122 at macro inputs, 89 between stages), and
  their number moved between 716 and 987 over the layouts of this release with the tree builder's draw.
* **Flow against sign-off:** the flow reads hold on routed parasitics of its own, which put the aclk tree 3.5 ps
  earlier at FF than sign-off's extraction, covered by a 4 ps aim on the paths from clk to aclk and not traced to its
  cause.
* **Unchanged from release 1.2:** typical-only macro views, the project's own bump positions, no on-chip variation in
  the Liberty views, no ATPG, the two surviving mutants (the locked bench cannot change in this release), D = 8 not
  built, the trunk width, and the unchecked parts of the port parity check that release 1.1 lists.

Release 1.2
===========

Release 1.2 recovers power and area of release 1.1 without a change of function or interface. The ports, pins, pin
order and outline stay, which sign-off's frozen check proves against the committed pins of release 1.0, and the
abstract is byte-equal to release 1.1's. The README names the commit of the release and the runs that judged it.

Contents
--------

* The tree holds release 1.1 itself: the patch of release 1.1 was folded into ``rtl/``, ``tb/``, ``model/``,
  ``tests/``, ``flow/``, the Makefile and ``design.json``, and ``signoff/dfu.toml`` is the block's one configuration.
  ``make layout`` on the folded tree rebuilt release 1.1 byte for byte. ``flow/dfu_pins.def`` holds the frozen pins and
  macros, which the floorplan takes and sign-off's frozen check starts from.
* ``tb/dfu_tb.sv`` is the locked top-level bench of release 1.1, and ``tb/pending`` the list of open items.
* ``rtl/dfu_regfile.sv`` stores its writeback decode once and reads each row's pair flags once: 74 flip-flops fewer,
  38,056 synthesized cells and 46.44% starting utilization (release 1.1: 47.03%).
* The clock gates of the add path stand at their registers, and those that are seldom open near their enables
  (``flow/clock_gates.tcl``), the scan chains are stitched again by leaf
  clock net (``flow/scan_reorder.tcl``), and ``flow/hold_recover.tcl`` takes out or shrinks hold cells at global route
  and in the first of two ECO rounds.
* ``make power-breakdown`` (the power by group and by clock gate subtree) and ``make hold-cells`` (the hold cells by
  class, with the target of fewer than 1,000).
* The hand-off views of release 1.2 in ``handoff/``, and the Integration Notes' section on what changed for the top.

Changes for the top level
-------------------------

* None in function, pins or outline. The timing views changed within the budgets: the input classes gained up to
  47 ps of setup and lost up to 24.5 ps of hold, the result, check and scan outputs lost up to 17.5 ps of setup and the
  scan outputs 21.5 ps of hold (Integration Notes, section Changes from release 1.1).
* The scan chains hold 6,294 flip-flops in a new order; scan patterns must be taken from the new chain description.

Sign-off
--------

The whole sign-off run ``signoff-1.2b`` on commit ``be51f74``, from a clean clone with an empty build folder, gave
SIGNOFF OPEN: 29 checks passed and release 1.2's power goal is open. The layout is byte-equal to the one from which the
views were committed. The earlier run ``signoff-1.2`` (commit ``0aaf6d2``, with every clock gate at its registers)
gave the same verdict at 21.98 mW. The release run ``release-1.2`` on commit ``8bbe4c4``, the release, repeated the
recorded figures (25 of 25) and passed 30 checks, and failed the power goal, which the release bars do not let stay
open, so release 1.2 is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (``signoff-1.2b``)
     - Release 1.1 (``signoff-1.1``)
   * - Setup, func, SS
     - +77.3 ps
     - +54.4 ps
   * - Hold, FF
     - +10.3 ps
     - +12.1 ps
   * - Power, typical corner, workload
     - 21.88 mW
     - 22.31 mW
   * - Clock insertion and skew, SS
     - 220.7 ps and 15.6 ps
     - 228.2 ps and 17.7 ps
   * - Static drop, VDD and VSS
     - 1.42% and 1.29%
     - 1.44% and 1.31%
   * - Synthesized cells, starting utilization
     - 38,052 (sign-off's count), 46.44%
     - 38,586, 47.03%
   * - Hold cells
     - 827
     - 2,063
   * - Wire length
     - 231,903 um
     - 230,700 um

The manifest of the views gives the GDS, netlist and SPEF of this layout.

Open items
----------

* **Power:** 21.88 mW (``signoff-1.2b``) at the typical corner with the workload's activity, against the target of 21.8 mW (release 1.1:
  22.31 mW). The clock network draws most of the cells' power in the pins that it drives, and the add path's gates are
  open in 98% of the workload's cycles. The gates placed by their enable duty, the hold recovery and the register file
  area took 0.43 mW in the project's own breakdown; LVT clock buffers and the router's power recovery gave nothing (run record
  "Release 1.2: the folded tree, hold recovery and the power target"). The row stands in ``tb/pending``.
* **View slack of some port classes:** the target that no class is worse than in release 1.1 is missed for the result,
  check and scan output setup (3.6, 17.5 and 15.8 ps less at SS), the scan output hold (21.5 ps less at SS, 19.4 ps at
  FF) and the input hold (up to 24.5 ps less), where the over-delaying hold cells went. Every class keeps its budget
  with room. The row stands in ``tb/pending``.
* **Hold cells:** 827 remain, of which 331 on input paths, whose minimum delay is 0 from the mean clock arrival, 201
  between pipeline stages on separate gated branches, 144 on scan hops between leaf nets and 150 at macro inputs with
  the view's 50 ps hold time.
* **Congestion:** the first global routes overflow on 17 gcell edges (release 1.1: 10), because the weighted clock nets
  pull each add-path gate's registers together; 1 after repair, none after detailed routing.
* **Unchanged from release 1.1:** typical-only macro views, the project's own bump positions, no on-chip variation in
  the Liberty views, no ATPG, the two surviving mutants (the locked bench cannot change in this release), D = 8 not
  built, the trunk width, and the unchecked parts of the port parity check that release 1.1 lists.

Release 1.1
===========

Release 1.1 is the first functional ECO of ``dfu`` after its hand-off: a parity check over the DPD encoder and the
result port register, which release 1.0 left outside the check, and an injector field that inverts one bit of the
result port register. The interface to the top level does not move: ports, pins, pin order and outline are those of
release 1.0, which sign-off's frozen check proves, and the abstract is byte-equal. The README names the commit of the
release and the run that passed the release bars on it.

Contents
--------

* Everything of release 1.0 below, unchanged: the RTL, scripts and tests of release 1.0 stay as they were, so that
  ``make`` still rebuilds its layout, the start of the frozen check.
* ``eco/dfu-1.1.patch``: the RTL of the port parity check (``dfu_parity_predict``, ``dfu_parity_check`` and the
  changes to ``dfu_round``, ``dfu_pack``, ``dfu_checker``, ``dfu_axi_regs`` and ``dfu``), the reference model and
  testbench for it, the unit bench ``port_check``, and the floorplan and scan reorder steps of the ECO layout. ``make``
  applies it to a copy of the sources in ``build/dfu_eco/src``.
* ``eco/dfu-1.0-pins.def``: the pins, rows and outline of the release 1.0 layout, which the patched floorplan keeps.
* ``signoff/dfu_eco.toml``: the sign-off configuration of release 1.1, with the same limits, the frozen check and the
  goal of 192 port register bits injected and flagged.
* The hand-off views of release 1.1 in ``handoff/``, and the Integration Notes' section on what changed for the top.

Changes for the top level
-------------------------

* ``chk_err`` is also 1 when the parity of ``res_data`` differs from its prediction, 2 cycles after the result as
  before.
* ERROR_LOG bit 19 (residue) and bit 20 (parity) say which check differed. INJECT bit 11 (port) names a bit of the
  result port register.
* The block was placed and routed again. The timing views changed by up to 42 ps of setup slack on the input classes,
  and every class keeps its budget (Integration Notes, section Changes from release 1.0). The scan chains hold 6,368
  flip-flops.

Sign-off
--------

The design of this release was signed off in run ``signoff-1.1`` (commit ``14ba07d``, SIGNOFF PASS, 31 checks) from a
clean clone, with the release 1.0 layout rebuilt beside it as the start of the frozen check. The layout is byte-equal
to the one from which the views were committed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (``signoff-1.1``)
     - Release 1.0 (``signoff-full7``)
   * - Setup, func, SS
     - +54.4 ps
     - +50.1 ps
   * - Hold, FF
     - +12.1 ps
     - +9.9 ps
   * - Clock insertion and skew, SS
     - 228.2 ps and 17.7 ps
     - 225.2 ps and 19.7 ps
   * - Static drop, VDD and VSS
     - 1.44% and 1.31% at 22.3 mW
     - 1.66% and 1.30% at 22.1 mW
   * - Size
     - 38,586 synthesized cells, 6,276 um2 of cells, 47.03% starting utilization
     - 38,100, 6,180 um2, 46.47%
   * - Frozen check
     - ports, pins, pin order and outline unchanged; 2,651 cells added, 2,020 removed, 40,356 moved
     - (the start)
   * - Function
     - 10 bench runs, 100% of 1,108 lines and 426 branches, gatesim on both netlists, mutants 28 of 30 and 20 of 20
     - the same, 1,076 lines and 419 branches
   * - Injection
     - 224 coefficient and exponent positions, 6 control positions and 192 port register positions, 0 missed
     - 224 and 6 positions, 0 missed

The GDS, the netlist and the SPEF are rebuilt by ``make eco-layout`` (SHA-256 in ``handoff/dfu.manifest``: dfu.gds
``17f0471e1718fc37``, 68,771,678 bytes; dfu.v ``3188ec53ac94d841``, 5,381,805 bytes; dfu.spef ``6f351cceb17b624c``,
44,106,353 bytes). The text views (first 16 digits of SHA-256): dfu.lef ``11edbfa11aa5d55b``, equal to release 1.0's;
dfu_func_slow.lib ``30acf35e4de8c214``; dfu_func_fast.lib ``74492255ae84aa49``; dfu_shift_slow.lib ``a0c0fd12d0aee982``;
dfu_shift_fast.lib ``e7237ea168dc6832``; dfu_func.sdc ``d89e8c01b742bc1b``; dfu_shift.sdc ``5644fd9b48d16eb6``;
dfu_scan_chains.txt ``e777ec2657cb2dc3``.

Open and weak items
-------------------

* Every item of release 1.0 below still stands, except that the DPD encoder and the result port register are now
  checked.
* An encoder error that changes an even number of bits of one parity group passes, and ``res_tag`` and ``res_flags``
  at the port are covered by neither check.
* The starting utilization is 47.03% in the outline frozen at 46% for release 1.0, 1.03 points over the
  Specification's target, because an ECO cannot grow the outline. The floorplan check holds release 1.1 to 47%.
* The ECO placed the unchanged logic again, so 40,356 cells moved and 1,911 hold cells stand against 1,741. Hold
  repair gave the input paths more delay than they need (up to 42 ps of setup slack given back at the input ports,
  hold at FF up to 51 ps), and no ECO round takes it back.
* The same two mutants as in release 1.0 survive sign-off's draw. The reset of the port flip register changes no
  port, so a mutant there would be caught only by the RTL assertion ``port_flip_only_with_result``.
* Encoder faults, the decimal64 upper-half group, a flip of the predicted parity register and both checks differing
  on one result are tested in the unit bench and the model only, because the single-bit injector cannot make them.

Release 1.0
===========


Release 1.0 is the first hand-off of ``dfu`` to the core's top level: the residue-checked decimal floating-point unit,
hardened flat as one ASAP7 macro at 960 MHz, signed off at the Specification's targets. The README names the commit
of the release and the run that passed the release bars on it.

Contents
--------

* The RTL (``rtl/``), the self-checking testbench (``tb/``), the reference model (``model/``), the unit benches and the
  benches of the scan and reset checks (``tests/``).
* The constraints of the modes func and shift (``constraints/``), the layout scripts (``flow/``) and the project's own
  checks (``scripts/``), from which ``make signoff`` rebuilds every result.
* The hand-off views in ``handoff/``, listed below, and the Integration Notes that describe them.
* The Specification, the Interface document, the Verification document, the Design Review and the run records.

Sign-off
--------

The design of this release was signed off in run ``signoff-full7`` (commit ``c566f91``, SIGNOFF PASS, 30 checks) from a
clean clone, and the later commits up to the release change documents, run records and pictures only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value (run ``signoff-full7``)
   * - Setup, func, SS
     - +50.1 ps at 960 MHz, 5% OCV, 30 ps uncertainty
   * - Hold, FF
     - +9.9 ps, 10 ps uncertainty
   * - Clock insertion and skew, SS
     - 225.2 ps and 19.7 ps
   * - Static drop
     - 1.66% on VDD and 1.30% on VSS at 22.1 mW (estimate, see below)
   * - Size
     - 38,100 synthesized cells, 6,180 um2 of cells in a 14,035 um2 die, 46.47% starting utilization
   * - Function
     - 10 bench runs, 100% of lines and branches, gatesim on both netlists, mutants 28 of 30 and 20 of 20
   * - Latencies
     - multiply 12 cycles, check flag 2 cycles after its result, every single-bit coefficient and exponent error of a
       finite result flagged (224 positions, 0 missed)

Hand-off views
--------------

The text views of release 1.0 are those of ``handoff/`` at commit ``802f1b4``, where sign-off proved each equal to the one
rebuilt from the release. The GDS, the netlist and the SPEF are rebuilt there by ``make handoff``, and
``handoff/dfu.manifest`` holds their size and SHA-256, shortened here to 16 digits.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - SHA-256 (first 16 digits)
     - Content
   * - dfu.gds
     - eacd7c0eaa06da32
     - layout, 68,249,524 bytes
   * - dfu.v
     - 373096373af3c274
     - final netlist, 5,308,929 bytes
   * - dfu.spef
     - e989e105eff35094
     - parasitics, 43,259,112 bytes
   * - dfu.lef
     - 11edbfa11aa5d55b
     - abstract
   * - dfu_func_slow.lib
     - b0b168b3fbdd6ac0
     - timing, func, SS
   * - dfu_func_fast.lib
     - e23a5327038c2aa3
     - timing, func, FF
   * - dfu_shift_slow.lib
     - 229b7c636f210b7e
     - timing, shift, SS
   * - dfu_shift_fast.lib
     - e633e9fcf42bff28
     - timing, shift, FF
   * - dfu_func.sdc
     - 5dd32fcee20efa6d
     - constraints, func
   * - dfu_shift.sdc
     - f3bc739f0a9c627c
     - constraints, shift
   * - dfu_scan_chains.txt
     - 4a49753b3b640ed3
     - the 12 scan chains in shift order

Open and weak items
-------------------

* The residue check has the gaps that the Specification's Known gaps section lists: an operand read in the other
  format, the DPD encoder and result register, NaN payloads, the datapath's sign, class and overflow decisions, the
  flags and compare outcome, and the shift counts are not checked. A finite operand turned special in storage passes in
  about a third of cases, and two bit errors in the sign and class can keep r3.
* The register file macros have a typical-only timing view, taken with a 10% derate, and no power view beyond the
  assumed 2 mW each, so paths through them, the power and the drop are estimates.
* The bump positions (VDD on a 50 um grid, VSS offset by 25 um, 16 um pads) are the project's choice, not the chip's.
  A top with other bump sites must compute the drop again, and the top's drop adds to the block's.
* The Liberty views carry no on-chip variation: the top must derate the block's cell. The AXI inputs' setup through the
  view is 12.6 ps more pessimistic than flat timing at SS, within the hand-off check's tolerance of 15 ps, and the cause
  was not found.
* Two mutants of sign-off's draw survive: the lost reset of ``u_mul_multiples.s3_mul_valid`` and the multiply valid
  widened to compares. They only open clock gates of the multiply path. RTL assertions see them, but sign-off's mutant
  runs remove assertions.
* No ATPG was run, so the fault coverage of the scan chains is not known. Scan is checked by a shift through every
  chain and a load, capture and unload of 32 random states, without cell delays.
* 1,741 hold cells remain, mostly on pipeline registers between gated branches of the clock tree and on port
  registers, whose minimum input delay of 0 leaves hold to the block.
* The clock trunk's rule is 0.16 um wide, the next width that the layer's table allows, not double width.
* The proof of the final netlist against the RTL leaves 4 of 19,782 compare points (``u_bcd_add.s5_drop_r9``) to
  20,000 random cycles; against the synthesized netlist it is a full proof.
* D = 8 of the multiply array was not built; the release has D = 16.
