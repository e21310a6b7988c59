# Longspur-DFU

Longspur-DFU is the residue-checked decimal floating-point unit of the server core. It executes IEEE 754-2008
decimal64 and decimal128 addition, subtraction and comparison at one operation per cycle and decimal64
multiplication at one per cycle (16 multiplier digits per pass), on operands in DPD encoding, with a fixed latency
of 12 cycles. Every result is checked by a mod-3 residue of its exponent, sign and class, and every finite result also
by a mod-9 residue of its coefficient, both predicted from the operands, and every encoded result by one parity bit
for each declet and field, predicted from the result before encoding. The check flag reaches the recovery unit
2 cycles after the result. The unit keeps its own copy of the 128 floating-point
registers in four 64 x 64 register file macros and is hardened flat as one ASAP7 macro, one layout for two speed
grades, 1.08 GHz and 960 MHz.

![Placement of dfu coloured by unit](doc/images/dfu_units.png)

The picture shows the placement of release 2.2 (layout run `s22-1`, closed at 1.08 GHz, `make pictures`), with the
cells coloured by unit. Operands enter at the west edge, where the issue and writeback ports feed
the four register file macros in two columns, and flow east through unpack, align and the BCD adder to the rounder and
pack at the east edge, where the result and check ports leave, with the port parity check beside pack. Multiplies branch
north from the operand decoders into the multiple generator and the carry-save tree across the north band, and rejoin
the rounder through the final adder, while the residue generators sit beside the wide registers that feed them. The
clock tree, with its gates in orange, the congestion map and the spare cells over the units are
`doc/images/dfu_clock_tree.png`, `doc/images/dfu_congestion.png` and `doc/images/dfu_spares.png`, beside those of
releases 2.0, 1.3, 1.2 and 1.1 (`doc/images/dfu_2.0_*.png`, `doc/images/dfu_1.3_*.png`, `doc/images/dfu_1.2_*.png`,
`doc/images/dfu_1.1_*.png`).

**Release 2.2 is not signed off.** Its whole sign-off runs `rec-2.2-1080` and `rec-2.2-960` (commit `d4c3c9e`,
`make signoff SIGNOFF_FLAGS=--record` from clean clones with empty build folders, one configuration each) gave SIGNOFF
OPEN under `signoff/dfu_1080.toml` and `signoff/dfu.toml`: 29 checks passed, and the goals stayed open on the setup
margin alone, which `tb/pending` lists. The whole sign-off run `sig-2.2` (commit `d7155f3`, `make signoff`, both
configurations side by side from a clean clone) repeated the recorded figures (record 24 of 24 and 25 of 25) and
ended the same way, SIGNOFF OPEN with 30 checks passed under each, and so did run `sig-2.2b` (commit `6b7b20c`) on a
replaced machine, with 31 checks passed under each. The commits after `d4c3c9e` change CI's make targets, the stamp
script, a comment of the view script, the simulation model of the latch, the lockstep bench and its targets, a what-if
script, records, documents, pictures and the tools notes only, so every one of them has that layout. Release 2.1 is commit
`1ff9bf5` (runs `rec-2.1-1080`, `rec-2.1-960`, `release-2.1`), the last release signed off at both grades; release
2.0 is commit `096a048` (runs `signoff-2.0-1080`, `signoff-2.0-960`, `release-2.0`, signed off at both grades), release
1.3 is commit `362a6fb` (runs `signoff-1.3c`, `release-1.3`, signed off at 960 MHz), release 1.2 is commit `8bbe4c4`
(not signed off: its power target was missed), release 1.1 is commit `9647c37` (runs `signoff-1.1`, `release-1.1`) and
release 1.0 commit `802f1b4` (runs `signoff-full7`, `release-1.0`). A past release is rebuilt by checking out its commit
and running `make signoff` in a clean build folder.

**Release 2.2 masks the AXI4-Lite readies through a core reset** (Longspur-DFU Specification, section Resets), so
that no transfer is accepted at an aclk edge that ends a cycle of a core reset, which release 2.1 allowed in the aclk
cycle in which the reset began. A latch passes `rst_n` while aclk is high and holds it from the clk edge in mid aclk
cycle, because a register loaded at that edge leaves too little of the 830 ps AXI output budget at 1.08 GHz (it missed
by 134 ps). The RTL change is the patch `eco/dfu-2.2.patch`, which make applies to a copy of the sources, and the
layout change is a stage on release 2.1's routed database: the latch goes into a run of fill cells, two spare NOR2
gates are wired in, nine nets are routed again, and sign-off's frozen check proves that no cell of release 2.1 moved,
changed or went. Pins, outline and LEF are release 2.1's. Release 2.1 is release 2.0's layout with 868 spare cells in
its base layers, and release 2.0 is release 1.3 closed at the 1.08 GHz grade (core clock 925.926 ps, locked 3:5 to the
1.8 GHz controller clock of DDR5-7200); the one layout serves both grades.

**Open:** the setup goal under both configurations. Sign-off reads the latch's input at slack 0, because `rst_n`
reaches it while it is open and the path borrows time through it, which every such latch reads; the path's margin is
read at the AXI readies instead. A register at the pins in its place, timed in sign-off's sessions
(`make ready-register-whatif`), meets the setup and hold goals together only within about 5 ps of clock and would
change the readies in mid aclk cycle, so it was not laid out. The timing views cannot hold the path through the open latch, so the top must keep the
`rst_n` and AXI budgets (Longspur-DFU Integration Notes, section Resets). The Longspur-DFU Release Notes list these and
the weaknesses that stay from release 2.1 and 2.0 (among them the 2 ps of hold margin over the goal, 0.02 mW of power
margin at 1.08 GHz, the worst path, a residue sum of 32 cells that are all SLVT already, and the undecided sequential
equivalence of release 1.3 with release 1.2).

## Targets and measured results

| Target | Specification | Release 2.2 at 1.08 GHz | Release 2.2 at 960 MHz | Release 2.1 at 1.08 GHz | Run |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup | 1.08 GHz (925.926 ps) or 960 MHz (1041.667 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, extracted parasitics; kept with 20 ps (1.08 GHz) and 40 ps (960 MHz) | **goal missed**: 0 at the input of the rst_n latch, which borrows time; +34.4 ps at SS at every other endpoint (+193.7 ps at TT, +224.9 ps at FF), +163.8 ps from the latch to the AXI readies | 0 at the latch input; +150.2 ps at SS at every other endpoint (+309.5 / +340.6 ps) | +34.4 ps | `rec-2.2-1080`, `rec-2.2-960` |
| Hold | no negative slack at SS and FF, 10 ps uncertainty; kept with 8 ps at FF | +9.5 ps at FF, +28.7 ps at SS | the same | +10.0 ps at FF | same |
| Power | at most 24.4 mW at 1.08 GHz and 21.8 mW at 960 MHz, typical corner, the workload at the grade's clock | 24.38 mW (24.380) | 21.73 mW | 24.38 mW (24.379) | same |
| No AXI transfer accepted at an aclk edge that ends a cycle of a core reset | the requirements; both phases of the reset against aclk, both grades, the 830 ps AXI budgets | held: the latch masks the readies, and the path from `rst_n` through it keeps the budgets | same | not held | bench `core_reset`, unit bench `axi_regs`, sign-off's slack |
| Hold cells | fewer than 1,000 (hold repair's cells and the port buffers it made into delay cells), spares apart | 898 | same layout | 898 | `hold-cells` |
| Spare cells | about 2% of the cells, every standard cell within 15 um of a cluster | 868 in 63 clusters (678 gates, 64 flip-flops, 126 tie cells), 2 gates in use by release 2.2; farthest cell 13.9 um | same layout | 868, none in use | `spare-table` |
| Starting and final utilization | 46% at the start, 1.5:1 wide east-west | 46.46% (6,280.1 um2 in 142.236 x 95.040 um), 53.8% final | same layout | 46.46%, 53.8% | `check-floorplan`, `check-floorplan-final` |
| Port classes of the views | every class keeps its budget with 20 ps (1.08 GHz) or 40 ps (960 MHz) of setup at SS and 8 ps of hold at FF | least setup 97.8 ps (writeback), `rst_n` 111.8 ps against the latch's closing edge, least hold 17.6 ps at FF (result and check outputs) | least setup 213.6 ps (writeback) | 97.8 ps, 17.6 ps | `handoff-check` |
| Clock insertion delay | at most 350 ps, every core clock sink | 254.3 ps at SS, 163.2 ps at FF, at spare flip-flops | same layout | the same | `clock-check-routed` |
| Clock skew | at most 80 ps, every core clock sink | 46.0 ps at SS, 31.1 ps at FF, from spare to spare | same layout | the same | `clock-check-routed` |
| Port registers from the mean clock arrival | at most 5% of the period (46.3 ps at 1.08 GHz, 52.1 ps at 960 MHz) | 10.5 ps at SS in sign-off, 10.0 ps in the project's clock check | same layout | the same | record runs, `clock-check-routed` |
| aclk against clk at the pins | aligned rising edges | allowed 16.3 ps late and 12.0 ps early, from the worst hold between the clocks at FF | same | not stated | Integration Notes, section Clocks |
| Add, subtract, compare throughput | 1 per cycle | 1.0 (`add_per_cycle`) | 1.0 | 1.0 | bench `workload` at each grade's period |
| Multiply | D from 8 to 16, one every 16/D cycles; D = 16 and one every cycle in the 1.08 GHz grade's limits | D = 16, one every cycle | same | same | bench `mul_stream` |
| Multiply latency | at most 12 cycles | 12 | 12 | 12 | bench `mul_stream` |
| Check flag after its result | at most 2 cycles in the 1.08 GHz grade's limits, 4 in the 960 MHz grade's | 2 | 2 | 2 | bench `inject` |
| Injection | every coefficient and exponent bit flagged | 224 bit positions, 0 missed; also the sign and class bits (6) and every bit of the result port register (192 positions), 0 missed | same | same | bench `inject` |
| Static IR drop | at most 3% per rail, fed at the bump sites | 1.70% (11.9 mV) on VDD and 1.43% on VSS | 1.51% / 1.28% | 1.70% / 1.43% | record runs |
| SLVT share | at most 35% of cells | 5.22% of the final cells | same layout | 5.22% | `slvt-share` |
| Die area | the outline frozen at RTL freeze, 14,035.0 to 14,035.6 um2 | 14,035.3 um2; pins, outline and every cell of release 2.1 kept, one latch added (frozen check), LEF unchanged | same layout | same | record runs |
| Signal layers | M1 to M7, M8 and M9 power | signals on M2 to M7 | same layout | same | record runs |
| Routing and decks | no overflow, DRC and LVS clean | 0 router violations after the change's routing, drc and lvs passed | same layout | same | record runs |
| Synthesized cells | at most 114,000 (1.5 x the locked 76,000) | 37,983 in the patched RTL's netlist (sign-off counts 37,979) | same netlist | 37,981 (37,977) | record runs |

The change costs 0.001 mW at 1.08 GHz in sign-off's power. The first cut masked the readies with a copy of the core
reset register beside the pins, and missed setup by 134 ps at 1.08 GHz, because a reset that begins at the clk edge in
mid aclk cycle leaves one clk period less the 830 ps budget for that path (run record "Release 2.2: the AXI readies
masked through a core reset").

The spares cost 0.29 mW at 1.08 GHz, nearly all of it the clock of the 64 spare flip-flops, which run in every
cycle. The first layout with spares (`s21-2`) failed sign-off's power goal with 24.439 mW (run `sig-s21-2-1080`);
sharing the far spares' clock buffers and taking nets that clock registers first brought it to 24.38 mW (run records
"Release 2.1: spare cells on release 2.0's routed layout" and "Sign-off of release 2.1"). The spares' own clocks set
the insertion delay and skew, while the registers' clocks stay within 1 ps of release 2.0's.

Release 1.3's layout at 1.08 GHz (run `measure-1.3-1080`) missed setup by 42.25 ps: 34 residue sums, 69 paths from
unit to unit and 9 from stage to stage, and no port or macro path (run record "Speed grade 1.08 GHz: timing and power
before any change"). The first layout at the new period (`r20-1`) met setup with +34.9 ps but left 15.1% of its cells
SLVT and drew 24.22 mW. Recovering threshold voltage by slack (`r20-3`) left 4,124 fewer SLVT cells for 0.13 mW and
0.6 ps of setup (run record "Release 2.0: the layout at 1.08 GHz against release 1.3"). Synthesis at the 1.08 GHz
target gave 46.67% at the start, outside the window, and the s4 sticky bit's redundant multiply term stays, because
the netlist without it starts at 46.85%.

The bench figures come from the whole sign-off runs `rec-2.1-1080` and `rec-2.1-960`, which passed design,
bench (10 runs each, at 0.925926 ns and 1.041667 ns), coverage (1,127 of 1,127 lines and 424 of 424 branches),
gatesim, mutants (28 of 30 and 20 of 20, the same two survivors as every release since 1.0), rtl, equiv, frozen,
rebuilt (the committed hand-off views and pins) and faults under each configuration; lock had no locked copy to compare
with in the clean clones, and `signoff lock` passes in the working tree. The runs and their records are in `runs/`
(the run records "Sign-off of release 2.1" and "Release run of release 2.1"), the verification in the Longspur-DFU
Verification document, and open items in the Longspur-DFU Release Notes.

## Building and testing

The test command is

    make ci

Release 2.2's RTL is release 2.1's with the patch `eco/dfu-2.2.patch`, which make applies to a copy of the sources in
`build/dfu_eco`, and `make eco-TARGET` runs a target on that copy (for example `eco-synth`, `eco-bench`, `eco-unit`
or `eco-equivalence`); `rtl/` stays release 2.1's, from which the flow rebuilds the routed database that the change is
made on. `make ci` runs the documents' parse, the reference model's self-test, the unit benches, the testbench, the
equivalence proof of the synthesized netlist against the RTL, the four-state reset check and the comparison with
release 2.1's RTL on the patched copy,
release 2.1's synthesis and flow through detailed placement, the check of constraints, macros and supplies on the
placed design, its equivalence proof, and the project's own checks of the floorplan and scan targets, scan shift,
scan capture, SLVT share, the hand-off views as committed at both speed grades, and the comparison and sequential
equivalence proof of release 2.1's RTL with release 2.0's. The function checks of sign-off (lock,
design, bench, coverage, mutants) start first, and the flow's targets run beside them four at a time, with early
sign-off on the placed DEF under both grades' configurations as soon as placement ends. The layout that CI builds
through placement is the 1.08 GHz one.

`make signoff` builds every stage from a clean checkout to GDS, with its ECO rounds, the spare stage and release 2.2's
stage `7_1_ready_mask` on release 2.1's routed database, the patched RTL's synthesis, the hand-off views and the
project's own clock, floorplan, hold cell, scan, hand-off, reset and SLVT checks on the final layout (`make layout`),
and then runs the whole sign-off under both configurations side by side, `signoff/dfu_1080.toml` and
`signoff/dfu.toml` (`SIGNOFF_NAMES` picks one; a `--record` run takes them one after the other). `make handoff-update` copies the text views into
`handoff/`, where they are committed, and `make pins-update` writes `flow/dfu_pins.def`, the frozen pins and macros,
from the final layout. Every stage writes its database and DEF and is redone only when the content of its inputs
changes.

`make release-lockstep` runs the RTL of release 2.0, taken from git, beside the working tree's on constrained-random
traffic and compares every defined output in every cycle, and `make equivalence-release` proves the same comparison
with the equivalence checker (CI runs both; `RELEASE_GOLDEN` names another release, and against release 1.2 the
proof for release 1.3 stays undecided). `make eco-release-lockstep` runs the same bench on the patched copy beside
release 2.1's RTL, copied from the checkout's `rtl/`, where the readies may differ only in the aclk cycles that a core
reset refuses (CI runs it as well).
`make gate-slices` counts, on the RTL in the workload, how often each register slice of the add path's clock gates is
read, and estimates what clocking it alone would save from a power breakdown.

`make power-breakdown` runs the bench's workload on the netlist of the final layout, analyses its power at the typical
corner with extracted wires and writes the power by group (`reports/power_breakdown.txt`) and by clock gate subtree
(`reports/power_gates.tsv`) in the build folder. `POWER_LAYOUT_DIR` points it at the final layout of another build
folder, and `GRADE=960` analyses it at the 960 MHz grade's clock, into `power_960/` and
`reports/power_breakdown_960.txt`. `make hold-cells` counts the hold cells of the final
layout by class, and `make path-classes` and `make worst-paths` sort a sign-off run's setup endpoints by unit and path
class and give the worst paths with their cells, wire and threshold voltage. `make spare-table` writes the table of the
spare cells, and `make clock-arrival` splits the views' clock arrival along the paths to the earliest and the latest
register.

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the ASAP7
platform of the OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD for the pictures, KLayout's Python module for the GDS,
Verilator, Python 3 and the team's synthesis, place-and-route, simulation and equivalence tools. Which tool runs each
step, and their versions, are in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 2.1, one module per file; `rtl/sim/` the simulation models of the macro, the clock gate cell and the latch cell |
| `eco/` | `dfu-2.2.patch`, release 2.2's change of the RTL, the design descriptions and the AXI register unit bench |
| `tb/` | the self-checking top-level testbench, equal to the locked one, and `tb/pending`, the list of open items |
| `model/` | the reference model, its self-test and the vector generator |
| `tests/cases/` | vector files written by the model; `tests/unit/` the unit benches; `tests/scan/` the benches of the scan and reset checks; `tests/handoff/` the wrapper of the hand-off check; `tests/release/` the comparison with an earlier release; `tests/power/` the monitor of the gate slices |
| `constraints/` | SDC of the modes func and shift; the functional one takes the core period from the mode variable `CLK_PERIOD_PS` |
| `flow/` | the layout stages in OpenROAD's commands, and `dfu_pins.def`, the frozen pins and macros |
| `scripts/` | the project's own checks and the flow's supporting scripts |
| `tools/` | everything that names the team's tools |
| `handoff/` | the committed hand-off views (abstract, Liberty, constraints, scan chains) and the manifest of the GDS, netlist and SPEF |
| `signoff/` | the sign-off configurations of the two grades (`dfu.toml`, `dfu_1080.toml`) with the layout part they share (`dfu_layout.toml`), the locked limits and the bump feed points |
| `designs/` | the design description of the 1.08 GHz grade (`design.json` at the top is the 960 MHz grade's); sign-off reads the patched copies that make writes into `build/dfu_eco` |
| `doc/` | specification, interface reference, integration notes, verification, design review and release notes |
| `runs/` | the table of runs, sign-off's recorded figures and a record of each run that decided something |
