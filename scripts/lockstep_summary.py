#!/usr/bin/env python3
"""Sums up the release lockstep runs: every run must have its log, have run all its cycles without a difference or an
unknown, and end in its pass line, and the runs together must reach every case of the traffic."""
import argparse
import pathlib
import re
import sys

COUNTS = re.compile(r"^release seed (\d+): (\d+) cycles, (\d+) results, (\d+) checks \((\d+) flagged\), (\d+) reads, "
                    r"(\d+) internal compares, (\d+) core resets \((\d+) fills\), (\d+) AXI resets$")
ERRORS = re.compile(r"^(\d+) output differences, (\d+) internal differences, (\d+) unknowns$")
SEEN = re.compile(r"^seen (.+): (\d+)$")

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the run logs")
    parser.add_argument("--runs", nargs="+", required=True, help="names of the runs, each logged as NAME.log")
    parser.add_argument("--cycles", type=int, required=True, help="traffic cycles of every run")
    parser.add_argument("--table", required=True, help="summary written here as well")
    args = parser.parse_args()

    failures = []
    seen = {}
    rows = []
    totals = [0] * 8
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
        verdicts = [line for line in lines if line in ("RELEASE PASS", "RELEASE FAIL")]
        if verdicts != ["RELEASE PASS"] or lines.index("RELEASE PASS") < lines.index(errors[0].group(0)):
            failures.append(f"{run}: no RELEASE PASS line after the counts")
        for line in lines:
            match = SEEN.match(line)
            if match:
                seen[match.group(1)] = seen.get(match.group(1), 0) + int(match.group(2))
        rows.append([run] + figures[2:])
        totals = [total + value for total, value in zip(totals, figures[2:])]

    header = ["run", "results", "checks", "flagged", "reads", "internal", "resets", "fills", "AXI resets"]
    table = [header] + [[str(value) for value in row] for row in rows] + [["total"] + [str(value) for value in totals]]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    text = ["  ".join(value.rjust(width) if column else value.ljust(width)
                      for column, (value, width) in enumerate(zip(row, widths))) for row in table]
    missing = [case for case in REQUIRED if not seen.get(case)]
    text.append("")
    text += [f"seen {case}: {seen.get(case, 0)}" for case in REQUIRED]
    failures += [f"traffic never reached: {case}" for case in missing]
    text.append("")
    text += [f"FAIL {failure}" for failure in failures]
    text.append(f"release lockstep: {len(rows)} of {len(args.runs)} runs counted, {totals[0]} results, "
                f"{len(failures)} failures")
    text.append("RELEASE PASS" if not failures else "RELEASE FAIL")
    pathlib.Path(args.table).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
