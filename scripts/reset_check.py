#!/usr/bin/env python3
"""Runs the reset bench from an all-unknown state on the synthesized netlist and on the RTL.

Every control output must be known from the given cycle on (res_flags and chk_err only while their valid is high),
and no valid or write ready may rise, because nothing is presented.
"""
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import write_models  # noqa: E402

OUTPUT_LINE = re.compile(r"^RESET output (\w+) last_unknown (\d+) last_high (\d+)$")
WINDOW_LINE = re.compile(r"^RESET window reset_cycles (\d+) run_cycles (\d+)$")
CONTROLS = ["res_valid", "chk_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
            "s_axi_rvalid", "res_flags", "chk_err"]

# outputs that must stay low after the reset while no transfer or issue is presented
QUIET = ["res_valid", "chk_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_rvalid"]


class CheckFailed(Exception):
    pass


def simulate(command, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError as error:
        raise CheckFailed(f"cannot start {command[0]}: {error}")
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{command[0]} ran out of its {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckFailed(f"{command[0]} exited with {result.returncode}, see {log}")

    outputs = {}
    window = None
    for line in Path(log).read_text().splitlines():
        match = OUTPUT_LINE.match(line.strip())
        if match:
            outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        match = WINDOW_LINE.match(line.strip())
        if match:
            window = (int(match.group(1)), int(match.group(2)))
    if sorted(outputs) != sorted(CONTROLS) or window is None:
        raise CheckFailed(f"the bench reported {sorted(outputs)} and window {window}, see {log}")
    return outputs, window


def judge(name, outputs, window, limit):
    reset_cycles, run_cycles = window
    known_from = max(last_unknown for last_unknown, _ in outputs.values()) + 1
    faults = []
    for output in CONTROLS:
        last_unknown, last_high = outputs[output]
        print(f"{name}: {output} known from cycle {last_unknown + 1}"
              + (f", high last in cycle {last_high}" if last_high else ""))
        if last_unknown >= limit:
            faults.append(f"{output} unknown in cycle {last_unknown}")
        if output in QUIET and last_high >= limit:
            faults.append(f"{output} high in cycle {last_high}")
    if known_from > run_cycles:
        faults.append("outputs still unknown at the end of the run")
    return known_from, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files with their simulation models, in order")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macro-model", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True, help="build folder of this check")
    parser.add_argument("--limit", type=int, required=True, help="first cycle from which every output is known")
    parser.add_argument("--netlist-filelist", required=True)
    parser.add_argument("--simulate-netlist", required=True, help="simulate command that reads the netlist file list")
    parser.add_argument("--rtl-filelist", required=True)
    parser.add_argument("--simulate-rtl", required=True, help="simulate command that reads the RTL file list")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    figures = []
    try:
        work.mkdir(parents=True, exist_ok=True)
        for path in [args.netlist, args.bench, *args.rtl, *args.macro_model]:
            if not Path(path).is_file():
                raise CheckFailed(f"missing input {path}")

        message, passed = write_models(args.kit, [args.netlist], work / "cell_models.v", work / "cell_models.f")
        if not passed:
            raise CheckFailed(f"cell models: {message}")
        netlist_files = (work / "cell_models.f").read_text().split()
        netlist_files += [str(Path(path).absolute()) for path in [args.netlist, *args.macro_model, args.bench]]
        Path(args.netlist_filelist).write_text("\n".join(netlist_files) + "\n")
        rtl_files = [str(Path(path).absolute()) for path in [*args.rtl, args.bench]]
        Path(args.rtl_filelist).write_text("\n".join(rtl_files) + "\n")

        faults = []
        window = None
        for name, command in [("netlist", args.simulate_netlist), ("rtl", args.simulate_rtl)]:
            outputs, window = simulate(shlex.split(command), work / f"{name}.log", args.timeout)
            known_from, run_faults = judge(name, outputs, window, args.limit)
            if known_from > window[1]:
                figures.append(f"{name} unknown to the end")
            else:
                figures.append(f"{name} known from cycle {known_from}")
            faults += [f"{name} {fault}" for fault in run_faults]
        figures.append(f"limit cycle {args.limit}, resets low at edges 1 to {window[0]}, run to cycle {window[1]}")
        if faults:
            raise CheckFailed("; ".join(faults[:6]))
    except (CheckFailed, OSError, ValueError) as error:
        print(f"CHECK reset-x FAIL {', '.join(figures) + ', ' if figures else ''}{error}")
        return 1
    print(f"CHECK reset-x PASS {', '.join(figures)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
