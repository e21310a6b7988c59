#!/usr/bin/env python3
"""Judge the clock tree from the sink arrivals that flow/clock_report.tcl writes, one file for each corner."""

import argparse
import csv
import fnmatch
import statistics
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import SCAN_FLOP, SPARES, Design, TraceFailed, is_spare, plain_name  # noqa: E402

COLUMNS = ["corner", "clock", "sink", "kind", "port", "early_ps", "late_ps"]


class CheckFailed(Exception):
    pass


def read_arrivals(path):
    if not Path(path).is_file():
        raise CheckFailed(f"missing arrivals {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise CheckFailed(f"{path} has the columns {reader.fieldnames}, not {COLUMNS}")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                if None in row or None in row.values() or row["kind"] not in ("register", "macro") \
                        or row["port"] not in ("0", "1"):
                    raise ValueError
                row["early_ps"] = float(row["early_ps"])
                row["late_ps"] = float(row["late_ps"])
            except ValueError:
                raise CheckFailed(f"{path} line {number} not understood: {' '.join(map(str, row.values()))[:80]}")
            row["middle_ps"] = (row["early_ps"] + row["late_ps"]) / 2
            row["port"] = row["port"] == "1"
            rows.append(row)
    if not rows:
        raise CheckFailed(f"{path} holds no sinks")
    return rows


def parse_grades(values):
    grades = []
    for value in values:
        name, _, period = value.partition("=")
        try:
            grades.append((name, float(period)))
        except ValueError:
            raise CheckFailed(f"grade {value} is not NAME=PERIOD_PS")
        if not name or grades[-1][1] <= 0:
            raise CheckFailed(f"grade {value} is not NAME=PERIOD_PS")
    if not grades:
        raise CheckFailed("no grade to take the port window from")
    return grades


def spare_clocks(def_file, lefs, pattern):
    """Each spare flip-flop of the layout and the clock port that reaches its clock pin."""
    design = Design(def_file, lefs)
    spares = {}
    for inst, master in design.components.items():
        if not is_spare(inst, pattern) or not SCAN_FLOP.match(master):
            continue
        clock, _inversions = design.clock_root(inst)
        if clock is None:
            raise CheckFailed(f"no clock port reaches the spare flip-flop {plain_name(inst)} in {def_file}")
        spares[plain_name(inst)] = clock
    return spares


def sink_instance(row):
    return row["sink"].rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", nargs="+", required=True, help="sink arrivals, one file for each corner")
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--insertion-limit", type=float, default=350.0, help="ps")
    parser.add_argument("--skew-limit", type=float, default=80.0, help="ps")
    parser.add_argument("--grades", nargs="+", required=True, help="NAME=PERIOD_PS of each speed grade's core clock")
    parser.add_argument("--port-window-percent", type=float, default=5.0,
                        help="window of the port registers around the mean register arrival, in percent of the core "
                             "period")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout the arrivals were taken on")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--spares", default=SPARES, help="instance names of the spare flip-flops")
    parser.add_argument("--corners", default="slow,fast", help="corners that must be present")
    parser.add_argument("--summary", help="file for the figures")
    args = parser.parse_args()

    misses = []
    lines = []
    seen = set()
    try:
        grades = parse_grades(args.grades)
        windows = [(name, period, period * args.port_window_percent / 100) for name, period in grades]
        lines.append("port window " + ", ".join(f"{window:.1f} ps at grade {name} ({period:.3f} ps)"
                                                for name, period, window in windows)
                     + f", {args.port_window_percent:g}% of the core period")
        expected_spares = spare_clocks(args.def_file, args.lef, args.spares)
        by_clock = {}
        for name, clock in expected_spares.items():
            by_clock.setdefault(clock, set()).add(name)
        lines.append(f"{len(expected_spares)} spare flip-flops in {Path(args.def_file).name}: "
                     + (", ".join(f"{len(names)} on {clock}" for clock, names in sorted(by_clock.items()))
                        or "none"))

        for path in args.arrivals:
            rows = read_arrivals(path)
            corners = {row["corner"] for row in rows}
            if len(corners) != 1:
                raise CheckFailed(f"{path} mixes corners {sorted(corners)}")
            corner = corners.pop()
            if corner in seen:
                raise CheckFailed(f"{path} repeats the {corner} corner")
            seen.add(corner)

            # the spares are sinks like the others, and each must be a sink of its own clock
            for clock in sorted({row["clock"] for row in rows} | set(by_clock)):
                found = {sink_instance(row) for row in rows
                         if row["clock"] == clock and row["kind"] == "register"
                         and fnmatch.fnmatchcase(sink_instance(row), args.spares)}
                wanted = by_clock.get(clock, set())
                if found != wanted:
                    missing = sorted(wanted - found)
                    extra = sorted(found - wanted)
                    misses.append(f"{corner} {clock}: spare sinks differ from the layout's, {len(missing)} missing "
                                  f"{missing[:3]}, {len(extra)} not on {clock} there {extra[:3]}")

            for clock in sorted({row["clock"] for row in rows}):
                sinks = [row for row in rows if row["clock"] == clock]
                registers = [row for row in sinks if row["kind"] == "register"]
                macros = [row for row in sinks if row["kind"] == "macro"]
                spares = [row for row in registers if fnmatch.fnmatchcase(sink_instance(row), args.spares)]
                if not registers:
                    raise CheckFailed(f"{path}: {clock} has no register sinks")
                latest = max(sinks, key=lambda row: row["late_ps"])
                first = min(sinks, key=lambda row: row["middle_ps"])
                last = max(sinks, key=lambda row: row["middle_ps"])
                skew = last["middle_ps"] - first["middle_ps"]
                derated = latest["late_ps"] - min(row["early_ps"] for row in sinks)
                lines.append(f"{corner} {clock}: {len(registers)} registers ({len(spares)} spare flip-flops), "
                             f"{len(macros)} macro pins; insertion {latest['late_ps']:.1f} ps at {latest['sink']}; "
                             f"skew {skew:.1f} ps from {first['sink']} to {last['sink']} (late against early "
                             f"{derated:.1f} ps)")
                if spares:
                    spread = [row["middle_ps"] for row in spares]
                    lines.append(f"{corner} {clock}: spare flip-flops {min(spread):.1f} to {max(spread):.1f} ps, "
                                 f"latest {max(row['late_ps'] for row in spares):.1f} ps, counted in the insertion "
                                 "and skew")
                if macros:
                    spread = [row["middle_ps"] for row in macros]
                    lines.append(f"{corner} {clock}: macro clock pins {min(spread):.1f} to {max(spread):.1f} ps, "
                                 f"registers {min(r['middle_ps'] for r in registers):.1f} to "
                                 f"{max(r['middle_ps'] for r in registers):.1f} ps")
                if clock == args.core_clock:
                    if latest["late_ps"] > args.insertion_limit:
                        misses.append(f"{corner} {clock}: insertion {latest['late_ps']:.1f} ps over "
                                      f"{args.insertion_limit:g} ps")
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
                margins = ", ".join(f"margin {window - abs(gap):+.1f} ps to grade {name}'s {window:.1f} ps"
                                    for name, _period, window in windows)
                lines.append(f"{corner} {clock}: {len(ports)} port registers, mean arrival {mean:.1f} ps, farthest "
                             f"{gap:+.1f} ps at {worst['sink']}, {margins}")
                for name, _period, window in windows:
                    outside = [row for row in ports if abs(row["middle_ps"] - mean) > window]
                    for row in outside[:5]:
                        misses.append(f"{corner} {clock}: port register {row['sink']} {row['middle_ps'] - mean:+.1f} "
                                      f"ps from the mean, over grade {name}'s {window:.1f} ps")
                    if len(outside) > 5:
                        misses.append(f"{corner} {clock}: {len(outside) - 5} more port registers over grade {name}'s "
                                      f"{window:.1f} ps")
    except (CheckFailed, TraceFailed, OSError) as error:
        misses.append(f"inputs: {error}")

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
