#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of the placed, stitched netlist in the simulator.

The netlist is written from the placed DEF, the cells run on the kit's models and each chain must return its
pattern at scan_out after exactly its recorded length, with the inversion that the length gives.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import write_models  # noqa: E402
from scan_chains import SPARES, Design, TraceFailed, trace  # noqa: E402

RECORD_LINE = re.compile(r"^chain (\d+) length (\d+) lockups (\d+) first (\S+) last (\S+)$")
RESULT_LINE = re.compile(r"^SCAN chain (\d+) length (\d+) first_known (-?\d+) parity (-?\d+) mismatches (\d+) "
                         r"unknown (\d+) cycles (\d+)$")
RUNS = [("aligned", 0, 0), ("clk_late", 3, 0), ("aclk_late", 0, 3)]
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s", re.M)


class CheckFailed(Exception):
    pass


def read_record(path, chains):
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = RECORD_LINE.match(line.strip())
        if not match:
            raise CheckFailed(f"{path} line {number} not understood: {line.strip()[:80]}")
        chain = int(match.group(1))
        if chain in lengths:
            raise CheckFailed(f"{path} lists chain {chain} twice")
        lengths[chain] = int(match.group(2))
    if sorted(lengths) != list(range(chains)):
        raise CheckFailed(f"{path} lists chains {sorted(lengths)}, not 0 to {chains - 1}")
    return lengths


def run(command, log, env=None, timeout=600):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env, timeout=timeout)
    except FileNotFoundError as error:
        raise CheckFailed(f"cannot start {command[0]}: {error}")
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{command[0]} ran out of its {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckFailed(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF with the chains stitched")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--record", required=True, help="stitching record of the chains")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macro-model", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True, help="build folder of this check")
    parser.add_argument("--write-netlist", required=True, help="command that runs the DEF-to-Verilog script")
    parser.add_argument("--filelist", required=True, help="file list that the simulate command reads")
    parser.add_argument("--simulate", required=True, help="simulate command, with the top and file list")
    parser.add_argument("--spares", default=SPARES, help="instance names of the spare flip-flops")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    figures = ""
    try:
        work.mkdir(parents=True, exist_ok=True)
        for path in [args.def_file, args.record, args.bench, *args.lef, *args.macro_model]:
            if not Path(path).is_file():
                raise CheckFailed(f"missing input {path}")
        lengths = read_record(args.record, args.chains)

        # the chains as the DEF connects them, spares counted in their lengths, against the record
        traced = trace(Design(args.def_file, args.lef), args.chains, args.spares)
        spares = {chain["chain"]: sum(1 for flop in chain["flops"] if flop["spare"]) for chain in traced}
        for chain in traced:
            length = len(chain["flops"])
            print(f"chain {chain['chain']}: {length} flip-flops traced, {length - spares[chain['chain']]} "
                  f"synthesized and {spares[chain['chain']]} spare")
            if length != lengths[chain["chain"]]:
                raise CheckFailed(f"chain {chain['chain']} traces {length} flip-flops in the DEF and the record "
                                  f"gives {lengths[chain['chain']]}")
        if max(lengths.values()) - min(lengths.values()) > 1:
            raise CheckFailed(f"chain lengths {min(lengths.values())} to {max(lengths.values())} differ by more than "
                              "one")

        # netlist of the placed DEF
        netlist = work / "dfu_stitched.v"
        netlist.unlink(missing_ok=True)
        env = dict(os.environ, NETLIST_LEFS=" ".join(args.lef), NETLIST_DEF=args.def_file, NETLIST_OUT=str(netlist))
        run(shlex.split(args.write_netlist), work / "netlist.log", env=env, timeout=args.timeout)
        if not netlist.is_file():
            raise CheckFailed(f"no netlist written, see {work / 'netlist.log'}")
        scan_flops = len(SCAN_FLOP.findall(netlist.read_text()))
        if scan_flops != sum(lengths.values()):
            raise CheckFailed(f"the netlist has {scan_flops} scan flip-flops and the record {sum(lengths.values())}")

        # models, file list and run
        message, passed = write_models(args.kit, [netlist], work / "cell_models.v", work / "cell_models.f")
        if not passed:
            raise CheckFailed(f"cell models: {message}")
        files = (work / "cell_models.f").read_text().split()
        files += [str(netlist.absolute())] + [str(Path(path).absolute()) for path in args.macro_model + [args.bench]]
        Path(args.filelist).write_text("\n".join(files) + "\n")
        plusargs = [f"+length_{chain}={length}" for chain, length in sorted(lengths.items())]

        # in phase, then each clock 3 ns late, so that the lockup latches must hold across the skew
        failed_runs = []
        inverted = 0
        for run_name, clk_delay, aclk_delay in RUNS:
            log = work / f"simulation_{run_name}.log"
            delays = [f"+clk_delay_ns={clk_delay}", f"+aclk_delay_ns={aclk_delay}"]
            run(shlex.split(args.simulate) + plusargs + delays, log, timeout=args.timeout)
            results = {}
            for line in log.read_text().splitlines():
                match = RESULT_LINE.match(line.strip())
                if match:
                    results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            if sorted(results) != list(range(args.chains)):
                raise CheckFailed(f"the bench reported chains {sorted(results)}, see {log}")
            faults = []
            for chain in range(args.chains):
                length, first_known, parity, mismatches, unknown, cycles = results[chain]
                passed = (length == lengths[chain] and first_known == lengths[chain] and parity == lengths[chain] % 2
                          and not mismatches and not unknown)
                if run_name == "aligned" or not passed:
                    polarity = "inverted" if parity == 1 else "true" if parity == 0 else "no"
                    print(f"{run_name} chain {chain}: length {lengths[chain]}, scan_out known from shift {first_known}, "
                          f"{polarity} polarity, {mismatches} mismatches, {unknown} unknown bits in {cycles} shifts")
                if not passed:
                    faults.append(chain)
            if run_name == "aligned":
                inverted = sum(1 for chain in range(args.chains) if results[chain][2] == 1)
            print(f"{run_name}: {args.chains - len(faults)} of {args.chains} chains pass")
            if faults:
                failed_runs.append(f"{run_name} chains {faults}")
        figures = (f"{args.chains} chains, lengths {min(lengths.values())} to {max(lengths.values())}, "
                   f"{scan_flops} scan flip-flops ({scan_flops - sum(spares.values())} synthesized, "
                   f"{sum(spares.values())} spare), {inverted} inverting, "
                   f"runs {', '.join(name for name, _, _ in RUNS)}")
        if failed_runs:
            raise CheckFailed("; ".join(failed_runs))
    except (CheckFailed, TraceFailed, OSError, ValueError, KeyError) as error:
        print(f"CHECK scan-shift FAIL {figures + ', ' if figures else ''}{error}")
        return 1
    print(f"CHECK scan-shift PASS {figures}, every chain returns its pattern after exactly its length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
