# Longspur-DFU

Longspur-DFU is the residue-checked decimal floating-point unit of the server core. It executes IEEE 754-2008
decimal64 and decimal128 addition, subtraction and comparison at one operation per cycle and decimal64
multiplication at one per cycle (16 multiplier digits per pass), on operands in DPD encoding, with a fixed latency
of 12 cycles. Every result is checked by a mod-3 residue of its exponent, sign and class, and every finite result also
by a mod-9 residue of its coefficient, both predicted from the operands, and every encoded result by one parity bit
for each declet and field, predicted from the result before encoding. The check flag reaches the recovery unit
2 cycles after the result. The unit keeps its own copy of the 128 floating-point
registers in four 64 x 64 register file macros and is hardened flat as one ASAP7 macro at 960 MHz.

![Placement of dfu coloured by unit](doc/images/dfu_units.png)

The picture shows the placement of layout run `r20-3`, the candidate layout of release 2.0 at 1.08 GHz (`make
pictures`), with the cells coloured by unit. Operands enter at the west edge, where the issue and writeback ports feed
the four register file macros in two columns, and flow east through unpack, align and the BCD adder to the rounder and
pack at the east edge, where the result and check ports leave, with the port parity check beside pack. Multiplies branch
north from the operand decoders into the multiple generator and the carry-save tree across the north band, and rejoin
the rounder through the final adder, while the residue generators sit beside the wide registers that feed them. The
clock tree, with its gates in orange, and the congestion map are `doc/images/dfu_clock_tree.png` and
`doc/images/dfu_congestion.png`, beside those of releases 1.3, 1.2 and 1.1 (`doc/images/dfu_1.3_*.png`,
`doc/images/dfu_1.2_*.png`, `doc/images/dfu_1.1_*.png`).

**Release 1.3 is commit `362a6fb`, signed off.** Its whole sign-off run `signoff-1.3c` (commit `6a67693`, `make
signoff SIGNOFF_FLAGS=--record` from a clean clone with an empty build folder) gave SIGNOFF PASS with 30 checks, and
its release run `release-1.3` (`make signoff SIGNOFF_FLAGS=--release` on commit `362a6fb`, which adds the recorded
figures) gave SIGNOFF PASS with nothing open. The commits after `6a67693` change records and documents only, so every
one of them has that layout. Release 1.2 is commit `8bbe4c4` (not signed off: its power target was missed), release
1.1 is commit `9647c37` (runs `signoff-1.1`, `release-1.1`) and release 1.0 commit `802f1b4` (runs `signoff-full7`,
`release-1.0`). A past release is rebuilt by checking out its commit and running `make signoff` in a clean build
folder.

**Release 1.3 closes release 1.2's power target at the register level**, without a change of function or interface.
The clock gates of the add path, open in 98% of the workload's cycles, and of the writeback decode are split by the
operations that read each register bank: the operand and result digits 16 to 33 are clocked for decimal128 operations
alone and read as zero behind decimal64 ones, the add path's coefficients skip finite multiplies, and the decode
fields load only on writes of their half (Longspur-DFU Specification, section Clocks and modes). The power fell from 21.88 mW
to 21.43 mW in sign-off. Every input is now buffered at its pin, and the ECO rounds time the port budgets as sign-off
does. The pins, pin order and outline are those of releases 1.0 to 1.2 (sign-off's frozen check, against the
committed `flow/dfu_pins.def`), and the abstract is byte-equal to release 1.1's.

**Open:** the equivalence checker could not decide the sequential equivalence of the outputs with release 1.2's RTL,
so `make equivalence-release` fails; a comparison by simulation (`make release-lockstep`, 1.04 million results, no
difference) stands in for it. The Longspur-DFU Release Notes list this and every other open item.

## Targets and measured results

| Target | Specification | Release 1.3 | Release 1.2 | Run |
|---|---|---|---|---|
| Core clock, setup | 960 MHz (1041.667 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, extracted parasitics; kept with 40 ps | +73.5 ps at SS in func (+346.2 ps at FF, +315.7 ps at TT) | +77.3 ps | `signoff-1.3c` |
| Hold | no negative slack at SS and FF, 10 ps uncertainty; kept with 8 ps at FF | +9.4 ps at FF, +30.6 ps at SS | +10.3 ps at FF | `signoff-1.3c` |
| Power | at most 21.8 mW at the typical corner with the workload's activity; release 1.3 aims at 21.5 mW | 21.43 mW | 21.88 mW, missed | `signoff-1.3c` |
| Hold cells | fewer than 1,000 (hold repair's cells and the port buffers it made into delay cells) | 775 | 827 | `hold-cells` in `signoff-1.3c` |
| Starting utilization and shape | 46%, 1.5:1 wide east-west | 46.46% (6,280.1 um2 in 142.236 x 95.040 um) | 46.44% | `check-floorplan` in `signoff-1.3c` |
| Port classes of the views | every class keeps its budget with at least 40 ps of setup at SS and 8 ps of hold at FF | met: least setup 234.6 ps (writeback), least hold 21.4 ps at FF (AXI outputs) | | `handoff-check` in `signoff-1.3c` |
| Clock insertion delay | at most 350 ps, every core clock sink | 227.7 ps at SS, 145.8 ps at FF | 220.7 / 143.3 ps | `clock-check-routed` in `signoff-1.3c` |
| Clock skew | at most 80 ps, every core clock sink | 23.7 ps at SS, 19.6 ps at FF | 15.6 / 11.0 ps | `clock-check-routed` in `signoff-1.3c` |
| Port registers from the mean clock arrival | at most 52 ps | 12.9 ps at SS, 9.4 ps at FF | 6.2 / 5.0 ps | `clock-check-routed` in `signoff-1.3c` |
| Add, subtract, compare throughput | 1 per cycle | 1.0 (`add_per_cycle`) | 1.0 | bench `workload` |
| Multiply | D from 8 to 16, one every 16/D cycles | D = 16, one every cycle | same | bench `mul_stream` |
| Multiply latency | at most 12 cycles | 12 | 12 | bench `mul_stream` |
| Check flag after its result | at most 4 cycles | 2 | 2 | bench `inject` |
| Injection | every coefficient and exponent bit flagged | 224 bit positions, 0 missed; also the sign and class bits (6) and every bit of the result port register (192 positions), 0 missed | same | bench `inject` |
| Static IR drop | at most 3% per rail, fed at the bump sites | 1.40% (9.8 mV) on VDD and 1.27% on VSS at 21.4 mW, fed at the 54 points of the bump pads of each net | 1.42% / 1.29% | `signoff-1.3c` |
| SLVT share | at most 35% of cells | 2.73% of the final cells | 2.43% | `slvt-share` in `signoff-1.3c` |
| Die area | the outline frozen at RTL freeze, 14,035.0 to 14,035.6 um2 | 14,035.3 um2, pins and outline of release 1.0 (frozen check) | same | `signoff-1.3c` |
| Signal layers | M1 to M7, M8 and M9 power | signals on M2 to M7 | same | `signoff-1.3c` |
| Routing and decks | no overflow, DRC and LVS clean | 0 router violations, drc and lvs passed (global routing left 1 track of overflow on 1 gcell edge after repair, which detailed routing cleared) | same | `signoff-1.3c` |
| Synthesized cells | at most 114,000 (1.5 x the locked 76,000) | 37,981 (sign-off counts 37,977) | 38,056 | `signoff-1.3c` |

The clock gates of the split banks drew 0.34 mW less in their subtrees and the held registers' data 0.24 mW less,
while the new gates and the clock buffers below them cost 0.25 mW (run records "Register slices of the high-duty clock
gates, release 1.2" and "Release 1.3: clock gates split by format and class"). Release 1.2's target that no port class
be worse than in release 1.1 was replaced by budgets with the sign-off margins, which every class meets; the AXI inputs
and scan outputs lost 67.7 ps and 49.1 ps of setup against release 1.2 and keep 790.5 ps and 296.8 ps (the
Integration Notes' section Changes from release 1.2).

The bench figures come from the whole sign-off run `signoff-1.3c`, which passed design, bench (10 runs), coverage
(1,127 of 1,127 lines and 424 of 424 branches), gatesim, mutants (28 of 30 and 20 of 20, the same two survivors as
every release since 1.0), rtl, equiv, frozen, rebuilt (the committed hand-off views and pins) and faults; lock had no
locked copy to compare with in the clean clone, and `signoff lock` passes in the working tree. The runs and their
records are in `runs/` (the run records "Sign-off of release 1.3", "Release run of release 1.3" and, for the layout
work and release 1.2 against 1.3, "Release 1.3: clock gates split by format and class"), the verification in the
Longspur-DFU Verification document, and open items in the Longspur-DFU Release Notes.

## Building and testing

The test command is

    make ci

It runs the documents' parse, the reference model's self-test, the unit benches and the testbench under the simulator,
synthesis and the flow through detailed placement, the check of constraints, macros and supplies on the placed design,
the equivalence proof of the synthesized netlist against the RTL, and the project's own checks of the floorplan and
scan targets, scan shift, scan capture, four-state reset, SLVT share, the hand-off views as committed and the
comparison with release 1.2. Beside the
flow it runs the function checks of sign-off (lock, design, bench, coverage, mutants), then early sign-off on the placed
DEF.

`make signoff` builds every stage from a clean checkout to GDS, with its two ECO rounds, the hand-off views and the
project's own clock, floorplan, hold cell, scan, hand-off, reset and SLVT checks on the final layout (`make layout`),
and then runs the whole sign-off (`signoff run signoff/dfu.toml`). `make handoff-update` copies the text views into
`handoff/`, where they are committed, and `make pins-update` writes `flow/dfu_pins.def`, the frozen pins and macros,
from the final layout. Every stage writes its database and DEF and is redone only when the content of its inputs
changes.

`make release-lockstep` runs the RTL of release 1.2, taken from git, beside the working tree's on constrained-random
traffic and compares every defined output in every cycle (CI runs it), and `make equivalence-release` asks the
equivalence checker for the same comparison as a sequential proof, which it has not decided for release 1.3.
`make gate-slices` counts, on the RTL in the workload, how often each register slice of the add path's clock gates is
read, and estimates what clocking it alone would save from a power breakdown.

`make power-breakdown` runs the bench's workload on the netlist of the final layout, analyses its power at the typical
corner with extracted wires and writes the power by group (`reports/power_breakdown.txt`) and by clock gate subtree
(`reports/power_gates.tsv`) in the build folder. `POWER_LAYOUT_DIR` points it at the final layout of another build
folder. `make hold-cells` counts the hold cells of the final layout by class.

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the ASAP7
platform of the OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD for the pictures, KLayout's Python module for the GDS,
Verilator, Python 3 and the team's synthesis, place-and-route, simulation and equivalence tools. Which tool runs each
step, and their versions, are in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the unit, one module per file; `rtl/sim/` the simulation models of the macro and the clock gate cell |
| `tb/` | the self-checking top-level testbench, equal to the locked one, and `tb/pending`, the list of open items |
| `model/` | the reference model, its self-test and the vector generator |
| `tests/cases/` | vector files written by the model; `tests/unit/` the unit benches; `tests/scan/` the benches of the scan and reset checks; `tests/handoff/` the wrapper of the hand-off check; `tests/release/` the comparison with release 1.2; `tests/power/` the monitor of the gate slices |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | the layout stages in OpenROAD's commands, and `dfu_pins.def`, the frozen pins and macros |
| `scripts/` | the project's own checks and the flow's supporting scripts |
| `tools/` | everything that names the team's tools |
| `handoff/` | the committed hand-off views (abstract, Liberty, constraints, scan chains) and the manifest of the GDS, netlist and SPEF |
| `signoff/` | the sign-off configuration (`dfu.toml`), the locked limits and the bump feed points |
| `doc/` | specification, interface reference, integration notes, verification, design review and release notes |
| `runs/` | the table of runs, sign-off's recorded figures and a record of each run that decided something |
