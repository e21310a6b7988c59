#!/usr/bin/env python3
"""The timing views' clock arrival of each clock, midway between its earliest and its latest register, split into the
parts of the clock path, and optionally against another layout's."""
import argparse
import csv
import sys

PARTS = ["pin buffers", "trunk", "root", "tree", "leaf"]
ENDS = ["earliest", "latest"]
COLUMNS = ["corner", "clock", "end", "stage", "instance", "cell", "net", "wire_ps", "cell_ps", "arrival_ps", "slew_ps",
           "load_ff", "fanout"]
TOLERANCE_PS = 0.01


class ArrivalError(Exception):
    pass


def read_paths(path):
    paths = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise ArrivalError(f"{path}: columns {reader.fieldnames}, not {COLUMNS}")
        for row in reader:
            for name in ("wire_ps", "cell_ps", "arrival_ps", "slew_ps"):
                row[name] = float(row[name])
            row["fanout"] = int(row["fanout"]) if row["fanout"] else 0
            paths.setdefault((row["corner"], row["clock"]), {}).setdefault(row["end"], []).append(row)
    if not paths:
        raise ArrivalError(f"{path}: no clock path")
    for key, ends in paths.items():
        if sorted(ends) != sorted(ENDS):
            raise ArrivalError(f"{path}: {key[1]} at {key[0]} has the ends {sorted(ends)}")
    return paths


def parts(rows, trunk_prefix):
    """Delay of each part of one path: the cells ahead of the trunk, the trunk, the first branching buffer, the tree
    below it and the last wire, each cell with the wire into it."""
    root = next((index for index, row in enumerate(rows) if row["fanout"] > 1), None)
    if root is None:
        raise ArrivalError(f"the path to {rows[-1]['instance']} never branches")
    trunk = [index for index, row in enumerate(rows[:root]) if row["instance"].startswith(trunk_prefix)]
    totals = dict.fromkeys(PARTS, 0.0)
    for index, row in enumerate(rows):
        if index == len(rows) - 1:
            part = "leaf"
        elif index > root:
            part = "tree"
        elif index == root:
            part = "root"
        elif trunk and index >= trunk[0]:
            part = "trunk"
        else:
            part = "pin buffers"
        totals[part] += row["wire_ps"] + row["cell_ps"]
    arrival = rows[-1]["arrival_ps"]
    if abs(sum(totals.values()) - arrival) > TOLERANCE_PS:
        raise ArrivalError(f"the parts of the path to {rows[-1]['instance']} add up to {sum(totals.values()):.3f} ps, "
                           f"not its arrival {arrival:.3f} ps")
    return totals


def describe(ends, trunk_prefix):
    split = {end: parts(ends[end], trunk_prefix) for end in ENDS}
    figure = {part: (split["earliest"][part] + split["latest"][part]) / 2 for part in PARTS}
    arrivals = {end: ends[end][-1]["arrival_ps"] for end in ENDS}
    return split, figure, arrivals


def sink_name(rows):
    return rows[-1]["instance"].replace("\\", "")


def stage_lines(ends):
    lines = []
    for end in ENDS:
        lines.append(f"  stages to the {end} register, {sink_name(ends[end])}:")
        lines.append(f"    {'cell':38} {'type':22} {'wire':>7} {'cell':>7} {'arrival':>8} {'slew':>6} {'load':>7} {'fanout':>6}")
        for row in ends[end]:
            load = f"{float(row['load_ff']):7.2f}" if row["load_ff"] else f"{'':7}"
            fanout = f"{row['fanout']:6d}" if row["load_ff"] else f"{'':6}"
            lines.append(f"    {row['instance'].replace(chr(92), '')[:38]:38} {row['cell']:22} {row['wire_ps']:7.2f} "
                         f"{row['cell_ps']:7.2f} {row['arrival_ps']:8.2f} {row['slew_ps']:6.2f} {load} {fanout}")
    return lines


def report(paths, against, trunk_prefix, stages):
    lines = []
    for key in sorted(paths):
        corner, clock = key
        split, figure, arrivals = describe(paths[key], trunk_prefix)
        total = sum(figure.values())
        lines.append(f"{clock} at {corner}: clock arrival {total:.3f} ps, earliest {arrivals['earliest']:.3f} ps at "
                     f"{sink_name(paths[key]['earliest'])}, latest {arrivals['latest']:.3f} ps at "
                     f"{sink_name(paths[key]['latest'])}")
        other = None
        if against is not None:
            if key not in against:
                raise ArrivalError(f"the other layout has no {clock} at {corner}")
            other = describe(against[key], trunk_prefix)
            other_total = sum(other[1].values())
            lines.append(f"  against {other_total:.3f} ps, earliest {other[2]['earliest']:.3f} ps at "
                         f"{sink_name(against[key]['earliest'])}, latest {other[2]['latest']:.3f} ps at "
                         f"{sink_name(against[key]['latest'])}: {total - other_total:+.3f} ps")
        header = f"  {'part (ps)':12} {'earliest':>9} {'latest':>9} {'arrival':>9}"
        if other is not None:
            header += f" {'against':>9} {'change':>9}"
        lines.append(header)
        for part in PARTS + ["total"]:
            values = [sum(split[end].values()) if part == "total" else split[end][part] for end in ENDS]
            mean = total if part == "total" else figure[part]
            line = f"  {part:12} {values[0]:9.3f} {values[1]:9.3f} {mean:9.3f}"
            if other is not None:
                before = sum(other[1].values()) if part == "total" else other[1][part]
                line += f" {before:9.3f} {mean - before:+9.3f}"
            lines.append(line)
        if stages:
            lines.extend(stage_lines(paths[key]))
            if against is not None:
                lines.append("  against:")
                lines.extend(stage_lines(against[key]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", nargs="+", help="clock paths of one layout from flow/clock_arrival.tcl, a file a corner")
    parser.add_argument("--against", nargs="+", help="the same of another layout")
    parser.add_argument("--trunk-prefix", default="clk_trunk_")
    parser.add_argument("--stages", action="store_true", help="list every stage of the four paths")
    parser.add_argument("--output")
    args = parser.parse_args()
    try:
        paths = {}
        for path in args.arrivals:
            paths.update(read_paths(path))
        against = None
        if args.against:
            against = {}
            for path in args.against:
                against.update(read_paths(path))
        lines = report(paths, against, args.trunk_prefix, args.stages)
    except (OSError, ValueError, ArrivalError) as error:
        print(f"clock_arrival: {error}", file=sys.stderr)
        return 2
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
