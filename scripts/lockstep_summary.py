#!/usr/bin/env python3
"""Sums up the release lockstep runs: every run must have its log, have run all its cycles without a difference or an
unknown, and end in its pass line, and the runs together must reach every case of the traffic. A run with the ready
mask must also have used its allowance."""
import argparse
import pathlib
import re
import sys

COUNTS = re.compile(r"^release seed (\d+): (\d+) cycles, (\d+) results, (\d+) checks \((\d+) flagged\), (\d+) reads, "
                    r"(\d+) internal compares, (\d+) core resets \((\d+) fills\), (\d+) AXI resets$")
ERRORS = re.compile(r"^(\d+) output differences, (\d+) internal differences, (\d+) unknowns$")
SEEN = re.compile(r"^seen (.+): (\d+)$")
MASK = re.compile(r"^ready mask: (\d+) ready compares low in the working tree alone, in (\d+) aclk cycles that refuse "
                  r"transfers$")

# every operation and format at every kind of result (a decimal128 multiply is illegal), the rounder's corner
# cases, both halves and pairs stored and read in the other format, every injector target, and resets of both kinds
REQUIRED = [f"op{op} fmt{fmt} kind{kind}" for op in range(3) for fmt in range(2) for kind in range(3)] + \
    [f"op3 fmt0 kind{kind}" for kind in range(3)] + \
    ["underflow", "overflow to largest", "overflow to infinity", "invalid", "nan with payload",
     "store 01", "store 10", "store 11", "cross read after 01", "cross read after 10", "cross read after 11"] + \
    [f"inject port0 control0 field{field} fmt{fmt}" for field in range(2) for fmt in range(2)] + \
    [f"inject port0 control1 field{field} fmt{fmt}" for field in range(2) for fmt in range(2)] + \
    [f"inject port1 control0 field{field} fmt{fmt}" for field in range(2) for fmt in range(2)] + \
    ["core reset", "AXI reset", "fill random", "fill unknown"]

# with the ready mask, core resets from both phases of aclk and the allowance used in each
REQUIRED_MASKED = [f"{kind} from {start}" for kind in ("core reset", "masked ready, reset")
                   for start in ("an aclk edge", "mid aclk cycle")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the run logs")
    parser.add_argument("--runs", nargs="+", required=True, help="names of the runs, each logged as NAME.log")
    parser.add_argument("--cycles", type=int, required=True, help="traffic cycles of every run")
    parser.add_argument("--table", required=True, help="summary written here as well")
    parser.add_argument("--masked", nargs="*", default=[], help="runs made with the ready mask")
    args = parser.parse_args()
    unknown_runs = sorted(set(args.masked) - set(args.runs))
    if unknown_runs:
        sys.exit(f"masked runs not among the runs: {' '.join(unknown_runs)}")

    failures = []
    seen = {}
    rows = []
    totals = [0] * 8
    masked_total = 0
    for run in args.runs:
        path = pathlib.Path(args.dir) / f"{run}.log"
        if not path.is_file():
            failures.append(f"{run}: no log")
            continue
        lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
        counts = [COUNTS.match(line) for line in lines]
        counts = [match for match in counts if match]
        errors = [ERRORS.match(line) for line in lines]
        errors = [match for match in errors if match]
        if len(counts) != 1 or len(errors) != 1:
            failures.append(f"{run}: no count line")
            continue
        figures = [int(value) for value in counts[0].groups()]
        if figures[1] != args.cycles:
            failures.append(f"{run}: {figures[1]} of {args.cycles} cycles")
        if any(int(value) for value in errors[0].groups()):
            failures.append(f"{run}: {errors[0].group(0)}")
        masks = [MASK.match(line) for line in lines]
        masks = [match for match in masks if match]
        masked = 0
        if run in args.masked:
            if len(masks) != 1:
                failures.append(f"{run}: no ready mask line")
            else:
                masked = int(masks[0].group(1))
                if masked == 0:
                    failures.append(f"{run}: the ready mask was never used")
        elif masks:
            failures.append(f"{run}: a ready mask line in a run without the mask")
        masked_total += masked
        verdicts = [line for line in lines if line in ("RELEASE PASS", "RELEASE FAIL")]
        if verdicts != ["RELEASE PASS"] or lines.index("RELEASE PASS") < lines.index(errors[0].group(0)):
            failures.append(f"{run}: no RELEASE PASS line after the counts")
        for line in lines:
            match = SEEN.match(line)
            if match:
                seen[match.group(1)] = seen.get(match.group(1), 0) + int(match.group(2))
        rows.append([run] + figures[2:] + ([masked] if args.masked else []))
        totals = [total + value for total, value in zip(totals, figures[2:])]

    header = ["run", "results", "checks", "flagged", "reads", "internal", "resets", "fills", "AXI resets"]
    required = REQUIRED + (REQUIRED_MASKED if args.masked else [])
    if args.masked:
        header.append("masked")
        totals.append(masked_total)
    table = [header] + [[str(value) for value in row] for row in rows] + [["total"] + [str(value) for value in totals]]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    text = ["  ".join(value.rjust(width) if column else value.ljust(width)
                      for column, (value, width) in enumerate(zip(row, widths))) for row in table]
    missing = [case for case in required if not seen.get(case)]
    text.append("")
    text += [f"seen {case}: {seen.get(case, 0)}" for case in required]
    failures += [f"traffic never reached: {case}" for case in missing]
    text.append("")
    text += [f"FAIL {failure}" for failure in failures]
    masked_text = f", {masked_total} ready compares masked in {len(args.masked)} runs" if args.masked else ""
    text.append(f"release lockstep: {len(rows)} of {len(args.runs)} runs counted, {totals[0]} results{masked_text}, "
                f"{len(failures)} failures")
    text.append("RELEASE PASS" if not failures else "RELEASE FAIL")
    pathlib.Path(args.table).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
