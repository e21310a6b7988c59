#!/usr/bin/env python3
"""Judge the clock tree from the sink arrivals that flow/clock_report.tcl writes, one file for each corner."""

import argparse
import csv
import statistics
import sys


def read_arrivals(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"clock check: {path} holds no sinks")
    for row in rows:
        row["early_ps"] = float(row["early_ps"])
        row["late_ps"] = float(row["late_ps"])
        row["middle_ps"] = (row["early_ps"] + row["late_ps"]) / 2
        row["port"] = row["port"] == "1"
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="+", help="sink arrivals, one file for each corner")
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--insertion-limit", type=float, default=350.0, help="ps")
    parser.add_argument("--skew-limit", type=float, default=80.0, help="ps")
    parser.add_argument("--port-window", type=float, default=52.0, help="ps from the mean register arrival")
    parser.add_argument("--corners", default="slow,fast", help="corners that must be present")
    parser.add_argument("--summary", help="file for the figures")
    args = parser.parse_args()

    misses = []
    lines = []
    seen = set()
    for path in args.arrivals:
        rows = read_arrivals(path)
        corners = {row["corner"] for row in rows}
        if len(corners) != 1:
            raise SystemExit(f"clock check: {path} mixes corners {sorted(corners)}")
        corner = corners.pop()
        seen.add(corner)
        for clock in sorted({row["clock"] for row in rows}):
            sinks = [row for row in rows if row["clock"] == clock]
            registers = [row for row in sinks if row["kind"] == "register"]
            macros = [row for row in sinks if row["kind"] == "macro"]
            latest = max(sinks, key=lambda row: row["late_ps"])
            first = min(sinks, key=lambda row: row["middle_ps"])
            last = max(sinks, key=lambda row: row["middle_ps"])
            skew = last["middle_ps"] - first["middle_ps"]
            derated = latest["late_ps"] - min(row["early_ps"] for row in sinks)
            lines.append(f"{corner} {clock}: {len(registers)} registers, {len(macros)} macro pins; insertion "
                         f"{latest['late_ps']:.1f} ps at {latest['sink']}; skew {skew:.1f} ps from {first['sink']} to "
                         f"{last['sink']} (late against early {derated:.1f} ps)")
            if macros:
                spread = [row["middle_ps"] for row in macros]
                lines.append(f"{corner} {clock}: macro clock pins {min(spread):.1f} to {max(spread):.1f} ps, "
                             f"registers {min(r['middle_ps'] for r in registers):.1f} to "
                             f"{max(r['middle_ps'] for r in registers):.1f} ps")
            if clock == args.core_clock:
                if latest["late_ps"] > args.insertion_limit:
                    misses.append(f"{corner} {clock}: insertion {latest['late_ps']:.1f} ps over {args.insertion_limit:g} ps")
                if skew > args.skew_limit:
                    misses.append(f"{corner} {clock}: skew {skew:.1f} ps over {args.skew_limit:g} ps")

            # port registers against the mean of the rising-edge registers, as the port budgets count
            mean = statistics.fmean(row["middle_ps"] for row in registers)
            ports = [row for row in registers if row["port"]]
            worst = max(ports, key=lambda row: abs(row["middle_ps"] - mean), default=None)
            if worst is None:
                lines.append(f"{corner} {clock}: no port registers")
                continue
            gap = worst["middle_ps"] - mean
            lines.append(f"{corner} {clock}: {len(ports)} port registers, mean arrival {mean:.1f} ps, farthest "
                         f"{gap:+.1f} ps at {worst['sink']}")
            for row in ports:
                if abs(row["middle_ps"] - mean) > args.port_window:
                    misses.append(f"{corner} {clock}: port register {row['sink']} {row['middle_ps'] - mean:+.1f} ps "
                                  f"from the mean, over {args.port_window:g} ps")

    for corner in args.corners.split(","):
        if corner and corner not in seen:
            misses.append(f"no arrivals for the {corner} corner")

    for line in lines:
        print("clock check:", line)
    for miss in misses:
        print("clock check MISS:", miss)
    verdict = "FAIL" if misses else "PASS"
    print(f"clock check {verdict}: {len(misses)} misses")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("\n".join(lines + [f"MISS {miss}" for miss in misses] + [f"clock check {verdict}"]) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
