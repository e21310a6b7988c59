#!/usr/bin/env python3
"""Tables the spare cells of a DEF, and compares two such tables.

table: every spare (instance, cell, Vt, clock, chain, cluster, place), its share of the cells, and the largest
Manhattan distance from a standard cell of the design to the nearest spare, which must stay within the reach.
compare: the spares of a later layout against an earlier table; a spare moved, changed, removed or added fails.
"""
import argparse
import collections
import hashlib
import re
import sys
from pathlib import Path

import scan_chains
import unit_map

SPARE = re.compile(r"^spare_(c\d+)_(\w+)$")
COLUMNS = ["instance", "cell", "vt", "clock", "chain", "position", "cluster", "x_um", "y_um", "use"]


class SpareCheckFailed(Exception):
    pass


def threshold(master):
    if master.endswith("_SL"):
        return "SLVT"
    if master.endswith("_L"):
        return "LVT"
    raise SpareCheckFailed(f"no threshold voltage known for {master}")


def write_table(args):
    for path in [args.def_path, args.synth_counts, *args.lef]:
        if not Path(path).is_file():
            raise SpareCheckFailed(f"missing input {path}")
    design = unit_map.Design(args.def_path, args.lef, keep_segments=())
    unit, _rule, _detail, _stats = unit_map.assign_units(design)
    dbu = design.dbu
    spares = sorted(name for name in design.insts if name.startswith("spare_"))
    if not spares:
        raise SpareCheckFailed(f"{args.def_path} holds no spare cells")

    # chain and clock of each spare flip-flop, traced from the layout's connections
    chains = scan_chains.Design(args.def_path, args.lef)
    described = scan_chains.trace(chains, args.chains)
    position = {}
    for chain in described:
        for index, flop in enumerate(chain["flops"]):
            position[scan_chains.plain_name(flop["instance"])] = (chain["chain"], index, flop["clock"])

    spare_inputs = collections.defaultdict(list)
    for (inst, pin), net in chains.net_of.items():
        if inst.startswith("spare_") and pin not in ("CLK", "SE", "SI") and chains.direction(inst, pin) == "INPUT":
            spare_inputs[scan_chains.plain_name(inst)].append(net)

    rows = []
    kinds = collections.Counter()
    clusters = set()
    for name in spares:
        match = SPARE.match(name)
        if not match:
            raise SpareCheckFailed(f"{name} is not named spare_c<NN>_<kind>")
        cluster, kind = match.groups()
        clusters.add(cluster)
        master = design.insts[name]["master"]
        box = design.insts[name]["box"]
        clock, chain, index = "-", "-", "-"
        if master.startswith("SDF"):
            if name not in position:
                raise SpareCheckFailed(f"{name} is on no scan chain")
            chain, index, clock = position[name]
            kinds["flip-flops"] += 1
        elif kind.startswith("tie"):
            kinds["tie cells"] += 1
        else:
            kinds["gates"] += 1
        # a spare is in use once an input other than its clock and scan pins leaves the cluster's tie nets
        use = "-"
        if not kind.startswith("tie"):
            ties = {f"spare_{cluster}_lo", f"spare_{cluster}_hi"}
            use = "used" if any(net not in ties for net in spare_inputs[name]) else "free"
            kinds["used"] += use == "used"
        rows.append([name, master, threshold(master), clock, str(chain), str(index), cluster,
                     f"{box[0] / dbu:.3f}", f"{box[1] / dbu:.3f}", use])

    # the farthest standard cell of the design from the nearest spare, in buckets of the reach
    reach = args.reach
    buckets = collections.defaultdict(list)
    for name in spares:
        x, y = design.center(name)
        buckets[(int(x / dbu // reach), int(y / dbu // reach))].append((x / dbu, y / dbu))
    worst = 0.0
    worst_name = ""
    for name, inst in design.insts.items():
        if name.startswith("spare_") or unit[name] == "fill":
            continue
        if design.masters[inst["master"]]["class"].startswith("BLOCK"):
            continue
        x, y = design.center(name)
        x, y = x / dbu, y / dbu
        column, row = int(x // reach), int(y // reach)
        nearest = min((abs(x - sx) + abs(y - sy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                       for sx, sy in buckets.get((column + dx, row + dy), [])), default=float("inf"))
        if nearest > worst:
            worst, worst_name = nearest, name
    if worst > reach:
        raise SpareCheckFailed(f"{worst_name} lies {worst:.2f} um from the nearest spare, over the reach of {reach} um")

    # the share counts against the synthesized netlist's standard cells, macros aside
    counts = {}
    for line in Path(args.synth_counts).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise SpareCheckFailed(f"{args.synth_counts}: line not understood: {line[:80]}")
        counts[words[0]] = float(words[1])
    if "cells" not in counts or "macros" not in counts:
        raise SpareCheckFailed(f"{args.synth_counts} gives no cells or macros")
    design_cells = int(counts["cells"] - counts["macros"])

    digest = hashlib.sha256(Path(args.def_path).read_bytes()).hexdigest()[:16]
    spare_logic = kinds["gates"] + kinds["flip-flops"]
    lines = [
        f"# generated by scripts/spare_cells.py (make spare-table, copied to handoff/ by make handoff-update) from "
        f"{Path(args.def_path).name} sha256 {digest}, "
        "do not edit",
        f"# {len(spares)} spare cells in {len(clusters)} clusters: {kinds['gates']} gates, {kinds['flip-flops']} "
        f"flip-flops, {kinds['tie cells']} tie cells; gates and flip-flops {100 * spare_logic / design_cells:.2f}% of "
        f"the synthesized netlist's {design_cells} standard cells",
        f"# farthest standard cell from a spare: {worst:.2f} um ({worst_name}); {kinds['used']} spares in use",
        "\t".join(COLUMNS),
    ]
    lines += ["\t".join(row) for row in rows]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:3]))
    return 0


def read_table(path):
    if not Path(path).is_file():
        raise SpareCheckFailed(f"missing table {path}")
    spares = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise SpareCheckFailed(f"{path} line {number} is not the table's header")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise SpareCheckFailed(f"{path} line {number} not understood: {line[:80]}")
        spares[fields[0]] = dict(zip(COLUMNS, fields))
    if not spares:
        raise SpareCheckFailed(f"{path} lists no spares")
    return spares


def compare(args):
    before = read_table(args.reference)
    after = read_table(args.table)
    faults = []
    for name, spare in before.items():
        if name not in after:
            faults.append(f"{name} removed")
            continue
        if after[name]["cell"] != spare["cell"]:
            faults.append(f"{name} changed from {spare['cell']} to {after[name]['cell']}")
        if (after[name]["x_um"], after[name]["y_um"]) != (spare["x_um"], spare["y_um"]):
            faults.append(f"{name} moved from ({spare['x_um']}, {spare['y_um']}) to "
                          f"({after[name]['x_um']}, {after[name]['y_um']})")
    faults += [f"{name} added" for name in after if name not in before]
    if faults:
        raise SpareCheckFailed(f"{len(faults)} spares differ from {args.reference}: " + "; ".join(faults[:5]))
    print(f"spare cells: all {len(before)} spares of {args.reference} keep their cell and place in {args.table}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table")
    table.add_argument("--def", dest="def_path", required=True)
    table.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    table.add_argument("--chains", type=int, required=True)
    table.add_argument("--reach", type=float, required=True,
                       help="largest Manhattan distance from a standard cell to the nearest spare (um)")
    table.add_argument("--synth-counts", required=True, help="cell counts of the synthesized netlist")
    table.add_argument("--output", required=True)
    check = commands.add_parser("compare")
    check.add_argument("reference", help="table of the layout where the spares were placed")
    check.add_argument("table", help="table of a later layout")
    args = parser.parse_args()
    try:
        return write_table(args) if args.command == "table" else compare(args)
    except (SpareCheckFailed, unit_map.MapError, scan_chains.TraceFailed) as error:
        print(f"spare cells: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
