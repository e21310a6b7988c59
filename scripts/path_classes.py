#!/usr/bin/env python3
"""Setup endpoints of a sign-off run by unit and by path class, from its table of slack at each endpoint."""
import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

CLASSES = ["port", "macro", "residue sum", "unit to unit", "stage to stage"]
TOP_REGISTERS = "top-level registers"
PORTS = "ports"


class TableError(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def unit_of(pin):
    instance = instance_of(pin)
    if instance is None:
        return PORTS
    return instance.split(".", 1)[0] if "." in instance else TOP_REGISTERS


def read_table(path):
    if not path.is_file():
        raise TableError(f"no slack table {path}")
    rows = []
    macros = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro_pin" and len(fields) > 1 and "/" in fields[1]:
                macros.add(instance_of(fields[1]))
            if fields[0] != "slack":
                continue
            try:
                if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[2].strip():
                    raise ValueError
                int(fields[3])
                slack_ps = float(fields[4]) * 1000.0
                if not fields[5] or not fields[6]:
                    raise ValueError
            except ValueError:
                raise TableError(f"{path}:{number}: slack line not understood: {line.strip()[:120]}") from None
            rows.append({"side": fields[1], "check": fields[2], "slack": slack_ps, "end": fields[5],
                         "start": fields[6]})
    return rows, macros


def classify(row, is_macro, residue):
    start, end = row["start"], row["end"]
    if instance_of(start) is None or instance_of(end) is None:
        return "port"
    if is_macro(instance_of(start)) or is_macro(instance_of(end)):
        return "macro"
    register = instance_of(end).split(".", 1)[-1]
    if residue.search(register):
        return "residue sum"
    if unit_of(start) != unit_of(end):
        return "unit to unit"
    return "stage to stage"


def group_lines(title, rows, key, order, margin=None):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[key(row)].append(row["slack"])
    names = [name for name in order if name in groups] + sorted(name for name in groups if name not in order)
    extra = "  to margin ns" if margin is not None else ""
    lines = [title, f"{'group':<34} {'count':>6} {'worst ps':>9} {'TNS ns':>9}{extra}"]
    for name in names:
        slacks = groups[name]
        line = f"{name:<34} {len(slacks):>6} {min(slacks):>9.2f} {sum(s for s in slacks if s < 0) / 1000:>9.3f}"
        if margin is not None:
            line += f"  {sum(s - margin for s in slacks) / 1000:>12.3f}"
        lines.append(line)
    if not names:
        lines.append("(none)")
    return lines


def read_paths(path):
    if not path.is_file():
        raise TableError(f"no worst-paths table {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("rank\tslack_ps\tstartpoint\tendpoint"):
        raise TableError(f"{path} has no worst-paths header")
    paths = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            paths.append((int(fields[0]), float(fields[1]), fields[2], fields[3]))
        except (ValueError, IndexError):
            raise TableError(f"{path}:{number}: worst-paths line not understood: {line[:120]}") from None
    if not paths:
        raise TableError(f"{path} lists no paths")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off out folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--margin", type=float, help="also group the endpoints under this slack (ps)")
    parser.add_argument("--residue", default=r"_r[39](?![0-9])|residue",
                        help="pattern of a residue register's name within its unit")
    parser.add_argument("--macro", action="append", default=["*fakeregfile*", "*sram*"],
                        help="instance pattern of a macro, besides the table's macro pins")
    parser.add_argument("--list", action="store_true", help="list each endpoint that a table counts")
    parser.add_argument("--paths", type=Path, help="worst-paths table of the router, set beside sign-off's slack")
    parser.add_argument("--endpoints", type=Path, help="write the worst setup endpoints here, one a line, worst first")
    parser.add_argument("--count", type=int, default=20, help="how many endpoints --endpoints writes")
    args = parser.parse_args()

    table = args.run / "timing" / args.mode / args.corner / "sta.tsv"
    try:
        rows, macros = read_table(table)
        setup = [row for row in rows if row["side"] == "max" and row["check"].split()[-1] == "setup"]
        if not setup:
            raise TableError(f"{table} has no setup slack rows")
        paths = read_paths(args.paths) if args.paths else []
    except (TableError, OSError) as error:
        print(f"path_classes: FAIL {error}")
        return 1

    def is_macro(instance):
        return instance in macros or any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.macro)

    residue = re.compile(args.residue)
    for row in setup:
        row["unit"] = unit_of(row["end"])
        row["class"] = classify(row, is_macro, residue)
    setup.sort(key=lambda row: row["slack"])
    failing = [row for row in setup if row["slack"] < 0]
    worst = setup[0]
    if args.endpoints:
        if len(setup) < args.count:
            print(f"path_classes: FAIL {len(setup)} setup endpoints, {args.count} asked for")
            return 1
        args.endpoints.write_text("".join(row["end"] + "\n" for row in setup[:args.count]))
    kinds = collections.Counter(row["check"] for row in setup)

    out = [f"setup at {args.mode} {args.corner} in {args.run.name}: {len(setup)} endpoints ("
           + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")",
           f"worst slack {worst['slack']:.2f} ps, {worst['start']} -> {worst['end']}",
           f"total negative slack {sum(row['slack'] for row in failing) / 1000:.3f} ns, "
           f"failing endpoints {len(failing)}",
           "path classes, first that applies: port (start or end a port), macro (start or end a macro), residue sum "
           "(a residue register at the end), unit to unit, stage to stage", ""]
    units = sorted({row["unit"] for row in setup} - {PORTS, TOP_REGISTERS}) + [TOP_REGISTERS, PORTS]
    out += group_lines("failing endpoints by unit", failing, lambda row: row["unit"], units) + [""]
    out += group_lines("failing endpoints by path class", failing, lambda row: row["class"], CLASSES) + [""]
    out += group_lines("failing endpoints by path class and unit", failing,
                       lambda row: f"{row['class']}: {row['unit']}",
                       [f"{kind}: {unit}" for kind in CLASSES for unit in units]) + [""]
    if args.margin is not None:
        below = [row for row in setup if row["slack"] < args.margin]
        out.append(f"endpoints under {args.margin:g} ps: {len(below)}")
        out += group_lines(f"under {args.margin:g} ps by unit", below, lambda row: row["unit"], units, args.margin)
        out.append("")
        out += group_lines(f"under {args.margin:g} ps by path class", below, lambda row: row["class"], CLASSES,
                           args.margin)
        out.append("")

    if paths:
        signoff_at = {row["end"]: row for row in setup}
        out += ["worst paths of the router beside sign-off's slack at the same endpoint",
                f"{'rank':<4} {'router ps':>9} {'sign-off':>9} {'diff':>6}  {'start':<5}  {'class':<14} endpoint"]
        for rank, slack, start, end in paths:
            if end not in signoff_at:
                print(f"path_classes: FAIL endpoint {end} of the worst-paths table is not in {table}")
                return 1
            signoff = signoff_at[end]
            same = "same" if signoff["start"] == start else "other"
            out.append(f"{rank:<4} {slack:>9.2f} {signoff['slack']:>9.2f} {slack - signoff['slack']:>6.2f}  {same:<5}  "
                       f"{classify({'start': start, 'end': end}, is_macro, residue):<14} {end}")
        out.append("")

    if args.list:
        listed = failing if args.margin is None else [row for row in setup if row["slack"] < args.margin]
        out.append("endpoint list: " + ("failing" if args.margin is None else f"under {args.margin:g} ps"))
        out += [f"{row['slack']:9.2f}  {row['unit']:<20} {row['class']:<14} {row['end']}  <-  {row['start']}"
                for row in listed]
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
