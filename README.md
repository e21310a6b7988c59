# Longspur-DFU

Longspur-DFU is the residue-checked decimal floating-point unit of the server core. It executes IEEE 754-2008
decimal64 and decimal128 addition, subtraction and comparison at one operation per cycle and decimal64
multiplication at one per cycle (16 multiplier digits per pass), on operands in DPD encoding, with a fixed latency
of 12 cycles. Every result is checked by a mod-3 residue of its exponent, sign and class, and every finite result also
by a mod-9 residue of its coefficient, both predicted from the operands, and every encoded result by one parity bit
for each declet and field, predicted from the result before encoding. The check flag reaches the recovery unit
2 cycles after the result. The unit keeps its own copy of the 128 floating-point
registers in four 64 x 64 register file macros and is hardened flat as one ASAP7 macro at 960 MHz.

![Placement of dfu coloured by unit](doc/images/dfu_eco_units.png)

The picture shows the placement of sign-off run `signoff-1.1` (commit `14ba07d`), with the cells coloured by unit
and the port parity check of release 1.1 in cyan at the east edge, beside the pack stage (`make eco-pictures`; the
release 1.0 placement, clock tree and congestion map are beside it in `doc/images/`). Operands enter at the west
edge, where the issue and writeback ports feed the four register file macros in two columns, and flow east through
unpack, align and the BCD adder to the rounder and pack at the east edge, where the result and check ports leave.
Multiplies branch north from the operand decoders into the multiple generator and the carry-save tree across the
north band, and rejoin the rounder through the final adder, while the residue generators sit beside the wide
registers that feed them.

**Release 1.1 is commit `9647c37` (tag `v1.1`).** It is a functional ECO of release 1.0 that brings the DPD encoder
and the result port register into the check. Its RTL, model and test changes are the patch `eco/dfu-1.1.patch`, which
`make` applies to a copy of the release 1.0 sources, and `signoff/dfu_eco.toml` signs it off with the same limits and
a frozen check that keeps the ports, pins, pin order and outline of release 1.0. From a clean clone of that commit
with an empty build folder, `make signoff` with the release bars (`signoff run signoff/dfu_eco.toml --release`, run
`release-1.1`) gave SIGNOFF PASS with nothing open: 32 checks passed, among them the frozen check of the release 1.0
interface, the recorded figures (25 of 25) and the 10 committed hand-off views equal to the rebuilt ones. Its
contents, its changes for the top level and its open items are in `doc/release_notes.rst` and `doc/integration.rst`.

**Release 1.0 is the tag `v1.0` (commit `802f1b4`),** signed off in runs `signoff-full7` and `release-1.0`. Its RTL,
scripts and configuration (`signoff/dfu.toml`) are still those of this checkout, so `make final` rebuilds its layout,
which is the start of release 1.1's frozen check.

**Status: signed off.** The whole sign-off run `signoff-1.1` on commit `14ba07d`, from a clean clone with an empty
build folder, gave SIGNOFF PASS (31 checks passed; antenna and levels had nothing to judge, and record wrote the
figures), and the project's own clock, floorplan, scan shift, scan capture, hand-off, reset and SLVT checks passed on
the same layout. `signoff/pending` is empty.

**RTL freeze:** the outline was fixed at RTL freeze (commit `8986449`) at a core of 142.236 um x 95.040 um
(13,518 um2) in a die of 144.396 um x 97.200 um (14,035 um2), from the measured design at 46% utilization and 1.5:1.
Until release 1.0 the RTL changed only for the reviews of the plan (design review R12, R15 and R18) and by assertions
on the clock gate enables (R25), inside the same outline, which held the design at 46.47% starting utilization.
Release 1.1 adds the port parity check (R29) in the same outline, at 47.03%.

## Targets and measured results

| Target | Specification | Measured (release 1.1) | Run, commit |
|---|---|---|---|
| Core clock, setup | 960 MHz (1041.667 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, extracted parasitics | +54.4 ps at SS in func (+301.0 ps at TT, +335.2 ps at FF); +4,757 ps in shift (release 1.0: +50.1 ps) | `signoff-1.1`, `14ba07d` |
| Hold | no negative slack at SS and FF, 10 ps uncertainty | +12.1 ps at FF and +33.1 ps at SS in func (release 1.0: +9.9 ps at FF) | `signoff-1.1`, `14ba07d` |
| Modes | func and scan shift at 100 MHz | both timed at SS, TT and FF, slack, clocks and electrical checks passed | `signoff-1.1`, `14ba07d` |
| Clock insertion delay | at most 350 ps, every core clock sink | 228.2 ps at SS, 149.9 ps at FF | `clock-check-routed`, `14ba07d` |
| Clock skew | at most 80 ps, every core clock sink | 17.7 ps at SS, 16.1 ps at FF | `clock-check-routed`, `14ba07d` |
| Port registers from the mean clock arrival | at most 52 ps | 9.7 ps at SS, 8.3 ps at FF (sign-off: 9.4 ps and 8.1 ps) | `clock-check-routed`, `14ba07d` |
| Add, subtract, compare throughput | 1 per cycle | 1.0 (`add_per_cycle`) | bench `workload` in `signoff-1.1`, `14ba07d` |
| Multiply | D from 8 to 16, one every 16/D cycles | D = 16, one every cycle | bench `mul_stream` in `signoff-1.1`, `14ba07d` |
| Multiply latency | at most 12 cycles | 12 | bench `mul_stream` in `signoff-1.1`, `14ba07d` |
| Check flag after its result | at most 4 cycles | 2 | bench `inject` in `signoff-1.1`, `14ba07d` |
| Injection | every coefficient and exponent bit flagged | 224 bit positions, 0 missed; also the sign and class bits (6 positions) and every bit of the result port register (192 positions, 576 injections on finite, infinite and NaN results), 0 missed | bench `inject` in `signoff-1.1`, `14ba07d` |
| Static IR drop | at most 3% per rail, fed at the bump sites | 1.44% (10.1 mV) on VDD and 1.31% (9.1 mV) on VSS at 22.3 mW, fed at 54 points on the 6 bump pads of each net | `signoff-1.1`, `14ba07d` |
| SLVT share | at most 35% of cells | 2.02% of the final cells | `slvt-share`, `14ba07d` |
| Starting utilization and shape | 46%, 1.5:1 wide east-west | **47.03%, 1.03 points over** (release 1.0: 46.47%): release 1.1 adds 75.6 um2 inside the outline frozen at RTL freeze, which an ECO cannot grow; core 142.236 x 95.040 um (1.497:1) | `check-floorplan`, `14ba07d` |
| Die area | the outline frozen at RTL freeze, 14,035.0 to 14,035.6 um2 | 144.396 x 97.200 um = 14,035.3 um2, pins and outline equal to release 1.0 (frozen check) | `signoff-1.1`, `14ba07d` |
| Signal layers | M1 to M7, M8 and M9 power | signals on M2 to M7, no signal wire on M8 or M9 | `signoff-1.1`, `14ba07d` |
| Routing and decks | no overflow, DRC and LVS clean | 0 router violations, drc and lvs passed (global routing left 3 tracks of overflow on 3 gcell edges, which detailed routing cleared) | `signoff-1.1`, `14ba07d` |
| Synthesized cells | at most 114,000 (1.5 x 76,000, the locked setting of twice the 38,100 cells measured at D = 16) | 38,586 (release 1.0: 38,100) | `signoff-1.1`, `14ba07d` |

The bench figures come from the whole sign-off run, which passed lock, design, bench (10 runs), coverage (100% of
1,108 lines and 426 branches), gatesim, mutants (28 of 30 and 20 of 20), frozen, rebuilt (the 10 committed hand-off
views and the committed pins of release 1.0) and faults. The runs and their records are in `runs/` (this run in
`runs/2026-12-20-signoff-1.1.rst`, the ECO layout and its comparison with release 1.0 in
`runs/2026-12-20-release-1.1-eco.rst`), the verification in `doc/verification.rst`, and open items in
`doc/release_notes.rst`.

## Building and testing

The test command is

    make ci

It applies the release 1.1 patch to a copy of the sources and runs, on that copy, the reference model's self-test,
the unit benches and the testbench under the simulator, synthesis and the flow through detailed placement, the check
of constraints, macros and supplies on the placed design, the equivalence proof of the synthesized netlist against
the RTL, and the project's own checks of the floorplan and scan targets, scan shift, scan capture, four-state reset,
SLVT share and the hand-off views as committed. Beside the flow it runs the function checks of sign-off (lock, design,
bench, coverage, mutants), then early sign-off on the placed DEF, and the lock of the release 1.0 configuration.

`make signoff` rebuilds the release 1.0 layout from this checkout, whose pins and outline the frozen check compares
with, and every stage of the patched design from a clean checkout to GDS, with the ECO round and the hand-off views. It
runs the project's own clock, floorplan, scan, hand-off, reset and SLVT checks on the final layout and then the whole
sign-off (`signoff run signoff/dfu_eco.toml`). `make eco-TARGET` runs any target of the patched copy (`make
eco-final`, `make eco-bench`), with its results in `build/dfu_eco/`; `make eco-handoff-update` copies its text views
into `handoff/`, where they are committed, and `make eco-pins-update` writes `eco/dfu-1.0-pins.def` from the release
1.0 layout. The plain targets (`make final`, `make handoff`) build release 1.0 into `build/dfu/`. Every stage writes
its database and DEF and is redone only when the content of its inputs changes.

`make power-breakdown` runs the bench's workload on the netlist of the final layout, analyses its power at the typical
corner with extracted wires and writes the power by group (`reports/power_breakdown.txt`) and by clock gate subtree
(`reports/power_gates.tsv`) in the build folder. `POWER_LAYOUT_DIR` points it at the final layout of another build
folder. Release 1.1's breakdown and its comparison with sign-off are in the run record "Power breakdown of release 1.1" in
`runs/`.

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the ASAP7
platform of the OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD for the pictures, KLayout's Python module for the GDS,
Verilator, Python 3, `patch` and the team's synthesis, place-and-route, simulation and equivalence tools. Which tool
runs each step, and their versions, are in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the unit, one module per file; `rtl/sim/` the simulation models of the macro and the clock gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, its self-test and the vector generator |
| `tests/cases/` | vector files written by the model; `tests/unit/` the unit benches; `tests/scan/` the benches of the scan and reset checks; `tests/handoff/` the wrapper of the hand-off check |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | the layout stages in OpenROAD's commands |
| `scripts/` | the project's own checks and the flow's supporting scripts |
| `tools/` | everything that names the team's tools |
| `eco/` | the release 1.1 patch of release 1.0, and the pins and outline of the release 1.0 layout that it keeps |
| `handoff/` | the committed hand-off views of release 1.1 (abstract, Liberty, constraints, scan chains) and the manifest of the GDS, netlist and SPEF |
| `signoff/` | sign-off configurations of release 1.0 (`dfu.toml`) and release 1.1 (`dfu_eco.toml`), the locked limits, the bump feed points and the list of open items |
| `doc/` | specification, interface reference, integration notes, verification and design review |
| `runs/` | the table of runs, sign-off's recorded figures and a record of each run that decided something |
