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

The picture shows the placement of release 1.2 (sign-off run `signoff-1.2b`, `make pictures`), with the cells coloured
by unit. Operands enter at the west edge, where the issue and writeback ports feed the four register file macros in
two columns, and flow east through unpack, align and the BCD adder to the rounder and pack at the east edge, where the
result and check ports leave, with the port parity check beside pack. Multiplies branch north from the operand
decoders into the multiple generator and the carry-save tree across the north band, and rejoin the rounder through the
final adder, while the residue generators sit beside the wide registers that feed them. The clock tree, with its gates
at their registers, and the congestion map are `doc/images/dfu_clock_tree.png` and `doc/images/dfu_congestion.png`,
beside those of release 1.1 (`doc/images/dfu_1.1_*.png`).

**Release 1.1 is the last signed-off release.** It is commit `9647c37`, signed off in runs `signoff-1.1` and
`release-1.1`. Release 1.0 is commit `802f1b4` (runs `signoff-full7` and `release-1.0`). A past release is rebuilt by
checking out its commit and running `make signoff` in a clean build folder.

**Release 1.2 (this tree) recovers power and area of release 1.1** without a change of function or interface. The
tree holds release 1.1 itself, folded in from the patch that release 1.1 was (`make layout` on the folded tree rebuilt
release 1.1 byte for byte), and then:

- the register file stores its writeback decode once, which brings the starting utilization back to 46.44%;
- the clock gates of the add path, open in 98% of the workload's cycles, stand at their registers, with their gated
  clock nets weighted in placement, while the gates that are seldom open stay near their enables;
- the scan chains are stitched again by leaf clock net after the tree;
- a scripted round takes out or shrinks the hold cells that earlier repairs left with slack to spare, and a second ECO
  round repairs what its rerouting moved.

The pins, pin order and outline are those of release 1.0 and 1.1 (sign-off's frozen check, against the committed
`flow/dfu_pins.def`), and the abstract is byte-equal to release 1.1's.

**Release 1.2 is commit `8bbe4c4`, not signed off.** Its release run `release-1.2` (`make signoff
SIGNOFF_FLAGS=--release` from a clean clone) passed 30 checks, with the recorded figures repeated (25 of 25), and
failed only the power goal, which the release bars do not let stay open.

**Status: not signed off.** The whole sign-off run `signoff-1.2b` of commit `be51f74`, from a clean clone with an
empty build folder (`make signoff SIGNOFF_FLAGS=--record`), gave SIGNOFF OPEN: 29 checks passed and the one open item
is release 1.2's power goal, 21.88 mW against 21.8 mW, which stands in `tb/pending` after four attempts. The project's
own clock, floorplan, hold cell, scan shift, scan capture, hand-off, reset and SLVT checks passed on the same layout.
Release 1.2 therefore goes on from this layout with the power target open, and release 1.1 stays the last signed-off
release. The layout of `be51f74` is that of every later commit of this tree, whose changes are records and documents.

## Targets and measured results

| Target | Specification | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| Core clock, setup | 960 MHz (1041.667 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, extracted parasitics; release 1.2 keeps 40 ps | +77.3 ps at SS in func (+342.7 ps at FF, +312.0 ps at TT) | +54.4 ps | `signoff-1.2b` |
| Hold | no negative slack at SS and FF, 10 ps uncertainty; release 1.2 keeps 8 ps at FF | +10.3 ps at FF, +32.3 ps at SS | +12.1 ps at FF | `signoff-1.2b` |
| Power | release 1.2: at most 21.8 mW at the typical corner with the workload's activity | **21.88 mW, missed** | 22.31 mW | `signoff-1.2b` |
| Hold cells | release 1.2: fewer than 1,000 (hold repair's cells and the port buffers it made into delay cells) | 827 | 2,063 | `hold-cells` in `signoff-1.2b` |
| Starting utilization and shape | 46%, 1.5:1 wide east-west | 46.44% (6,278.1 um2 in 142.236 x 95.040 um) | 47.03% | `check-floorplan` in `signoff-1.2b` |
| Port classes of the views | release 1.2: no worse than release 1.1 | **missed for some classes** (see below) | | `handoff-check` in `signoff-1.2b` |
| Clock insertion delay | at most 350 ps, every core clock sink | 220.7 ps at SS, 143.3 ps at FF | 228.2 / 149.9 ps | `clock-check-routed` in `signoff-1.2b` |
| Clock skew | at most 80 ps, every core clock sink | 15.6 ps at SS, 11.0 ps at FF | 17.7 / 16.1 ps | `clock-check-routed` in `signoff-1.2b` |
| Port registers from the mean clock arrival | at most 52 ps | 6.2 ps at SS, 5.0 ps at FF | 9.7 / 8.3 ps | `clock-check-routed` in `signoff-1.2b` |
| Add, subtract, compare throughput | 1 per cycle | 1.0 (`add_per_cycle`) | 1.0 | bench `workload` |
| Multiply | D from 8 to 16, one every 16/D cycles | D = 16, one every cycle | same | bench `mul_stream` |
| Multiply latency | at most 12 cycles | 12 | 12 | bench `mul_stream` |
| Check flag after its result | at most 4 cycles | 2 | 2 | bench `inject` |
| Injection | every coefficient and exponent bit flagged | 224 bit positions, 0 missed; also the sign and class bits (6) and every bit of the result port register (192 positions, 576 injections), 0 missed | same | bench `inject` |
| Static IR drop | at most 3% per rail, fed at the bump sites | 1.42% (9.9 mV) on VDD and 1.29% on VSS at 21.9 mW, fed at the 54 points of the bump pads of each net | 1.44% / 1.31% | `signoff-1.2b` |
| SLVT share | at most 35% of cells | 2.43% of the final cells | 2.02% | `slvt-share` in `signoff-1.2b` |
| Die area | the outline frozen at RTL freeze, 14,035.0 to 14,035.6 um2 | 14,035.3 um2, pins and outline of release 1.0 (frozen check) | same | `signoff-1.2b` |
| Signal layers | M1 to M7, M8 and M9 power | signals on M2 to M7 | same | `signoff-1.2b` |
| Routing and decks | no overflow, DRC and LVS clean | 0 router violations, drc and lvs passed (global routing left 1 track of overflow on 1 gcell edge after repair, which detailed routing cleared) | same | `signoff-1.2b` |
| Synthesized cells | at most 114,000 (1.5 x the locked 76,000) | 38,056 (sign-off counts 38,052) | 38,586 | `signoff-1.2b` |

The power target is missed: the clock network draws most of the cells' power in the pins that it drives (6,294
register clock pins take 4.21 mW of the 13.4 mW of the cells), and the add path's clock gates are open in 98% of the
workload's cycles, so a shorter gated wire saves little. Four attempts took 0.43 mW in the project's own breakdown;
the run record "Release 1.2: the folded tree, hold recovery and the power target" gives them. In the hand-off views,
the input classes gained up to 47 ps of setup at SS, while their hold fell by up to 24.5 ps (to at least 34.8 ps at FF)
because the over-delaying hold cells went; the result, check and scan output setup fell by 3.6, 17.5 and 15.8 ps at SS
(to over 329 ps), and the scan output hold by 21.5 ps (to 19.4 ps at FF), so that target is missed for those classes.
Both stand in `tb/pending` with their figures, and `doc/release_notes.rst` lists every open item.

The bench figures come from the whole sign-off run `signoff-1.2b`, which passed design, bench (10 runs), coverage
(1,107 of 1,107 lines and 424 of 424 branches), gatesim, mutants (28 of 30 and 20 of 20, the same two survivors as
release 1.0 and 1.1), rtl, equiv, frozen, rebuilt (the committed hand-off views and pins) and faults; lock had no
locked copy to compare with in the clean clone, and `signoff lock` passes in the working tree. The runs and their
records are in `runs/` (the sign-off runs in `runs/2026-12-20-signoff-1.2.rst`, the release run in
`runs/2026-12-20-release-1.2.rst`, the layout work and release 1.1 against 1.2 in
`runs/2026-12-20-release-1.2-layout.rst`), the verification in `doc/verification.rst`, and open items in
`doc/release_notes.rst`.

## Building and testing

The test command is

    make ci

It runs the documents' parse, the reference model's self-test, the unit benches and the testbench under the simulator,
synthesis and the flow through detailed placement, the check of constraints, macros and supplies on the placed design,
the equivalence proof of the synthesized netlist against the RTL, and the project's own checks of the floorplan and
scan targets, scan shift, scan capture, four-state reset, SLVT share and the hand-off views as committed. Beside the
flow it runs the function checks of sign-off (lock, design, bench, coverage, mutants), then early sign-off on the placed
DEF.

`make signoff` builds every stage from a clean checkout to GDS, with its two ECO rounds, the hand-off views and the
project's own clock, floorplan, hold cell, scan, hand-off, reset and SLVT checks on the final layout (`make layout`),
and then runs the whole sign-off (`signoff run signoff/dfu.toml`). `make handoff-update` copies the text views into
`handoff/`, where they are committed, and `make pins-update` writes `flow/dfu_pins.def`, the frozen pins and macros,
from the final layout. Every stage writes its database and DEF and is redone only when the content of its inputs
changes.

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
| `tests/cases/` | vector files written by the model; `tests/unit/` the unit benches; `tests/scan/` the benches of the scan and reset checks; `tests/handoff/` the wrapper of the hand-off check |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | the layout stages in OpenROAD's commands, and `dfu_pins.def`, the frozen pins and macros |
| `scripts/` | the project's own checks and the flow's supporting scripts |
| `tools/` | everything that names the team's tools |
| `handoff/` | the committed hand-off views (abstract, Liberty, constraints, scan chains) and the manifest of the GDS, netlist and SPEF |
| `signoff/` | the sign-off configuration (`dfu.toml`), the locked limits and the bump feed points |
| `doc/` | specification, interface reference, integration notes, verification, design review and release notes |
| `runs/` | the table of runs, sign-off's recorded figures and a record of each run that decided something |
