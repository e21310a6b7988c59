# Longspur-DFU

Longspur-DFU is the residue-checked decimal floating-point unit of the server core. It executes IEEE 754-2008
decimal64 and decimal128 addition, subtraction and comparison at one operation per cycle and decimal64
multiplication at one per cycle (16 multiplier digits per pass), on operands in DPD encoding, with a fixed latency
of 12 cycles. Every finite result is checked by mod-9 and mod-3 residues predicted from the operands, and the check
flag reaches the recovery unit 2 cycles after the result. The unit keeps its own copy of the 128 floating-point
registers in four 64 x 64 register file macros and is hardened flat as one ASAP7 macro at 960 MHz.

![Placed layout of dfu](doc/images/dfu_placed.png)

The picture shows the placed design of run `place-1` (commit `d33510f`): the four register file macros in two
columns near the west edge, issue and writeback pins on the west edge, result and check pins on the east edge, and
the AXI4-Lite and scan pins on the south edge.

**Status: not signed off.** The design has been synthesized and placed at full size. The clock tree, routing and the
whole sign-off run are still open, and so is RTL freeze.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 960 MHz (1041.667 ps), SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | placed setup WNS +53.6 ps, TNS 0, ideal clocks | `place-1`, `d33510f` |
| Setup and hold with extracted parasitics, SS and FF | no negative slack in func and shift | not run yet (no clock tree or routing) | open |
| Add, subtract, compare throughput | 1 per cycle | 1.0 (`add_per_cycle`) | bench `workload`, `607f484` |
| Multiply | D from 8 to 16, one every 16/D cycles | D = 16, one every cycle (`mul_interval_cycles` 1) | bench `mul_stream`, `607f484` |
| Multiply latency | at most 12 cycles | 12 | bench `mul_stream`, `607f484` |
| Check flag after its result | at most 4 cycles | 2 | bench `inject`, `607f484` |
| Injection | every coefficient and exponent bit flagged | 224 bit positions, 2,024 injections, 0 missed | bench `inject`, `607f484` |
| Synthesized cells | at most 150,000 (1.5 x 100,000) | 37,526 | `synth-1`, `d33510f` |
| Starting utilization and shape | 46%, 1.5:1 wide east-west | 46.0%, core 142.24 x 95.04 um (1.497:1) | `place-1`, `d33510f` |
| SLVT share | at most 35% of cells | 2.5% of placed cells | `place-1`, `d33510f` |
| Clock insertion delay and skew | at most 350 ps and 80 ps | not built yet | open |
| Static IR drop | at most 3% per rail | not measured yet | open |
| Signal layers | M1 to M7, M8 and M9 power | flow set to M2 to M7 for signals | `place-1`, `d33510f` |

The bench figures come from `signoff run signoff/dfu.toml --only lock,design,bench,coverage,mutants`, which passed
lock, design, bench (14 of 14 items) and coverage (3 of 3) and failed mutants with 24 of 30 caught (26 needed), and
from `make bench` under the simulator. Open items and their figures stand in `signoff/pending`.

## Building and testing

The test command is

    make ci

It runs the reference model's self-test, the testbench under the simulator, the function checks of sign-off (lock,
design, bench, coverage, mutants), synthesis and the flow through detailed placement, the check of constraints,
macros and supplies on the placed design, the equivalence proof of the synthesized netlist against the RTL, early
sign-off on the placed DEF, and the project's own checks of the floorplan and scan targets, scan shift, four-state
reset and SLVT share. `make place`, `make timing-placed` and `make picture` run the layout stages alone. Every stage
writes its database and DEF under `build/dfu/` and is redone only when the content of its inputs changes.

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the ASAP7
platform of the OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD for the pictures, Verilator, Python 3 and the team's
synthesis, place-and-route, simulation and equivalence tools. Which tool runs each step, and their versions, are in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the unit, one module per file; `rtl/sim/` the simulation models of the macro and the clock gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, its self-test and the vector generator |
| `tests/cases/` | vector files written by the model; `tests/unit/` the unit benches; `tests/scan/` the benches of the scan and reset checks |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | the layout stages in OpenROAD's commands |
| `scripts/` | the project's own checks and helpers of the flow |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface reference and design review |
| `runs/` | the table of runs and a record of each run that decided something |
