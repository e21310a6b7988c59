#!/usr/bin/env python3
"""Hold cells of a layout by the path they serve: scan hops, input ports, macro inputs and register paths."""
import argparse
import collections
import sys

from unit_map import Design, MapError

CLASSES = ["scan hop", "scan enable", "input port", "macro input", "register copy", "register logic", "other"]


def is_hold_cell(name, master=""):
    # the cells that hold repair put in, and port buffers that it made into delay cells
    return name.startswith("hold") or master.startswith("HB")


def is_repeater(design, inst):
    # buffers and inverters that the flow added or synthesis left on a single wire
    master = design.insts[inst]["master"]
    return master.startswith(("BUF", "INV", "HB")) and set(design.insts[inst]["nets"]) <= {"A", "Y"}


def through_repeaters(design, loads):
    ends = []
    pending = list(loads)
    while pending:
        inst, pin = pending.pop()
        if inst != "PIN" and is_repeater(design, inst) and "Y" in design.insts[inst]["nets"]:
            pending.extend(design.nets[design.insts[inst]["nets"]["Y"]]["loads"])
        else:
            ends.append((inst, pin))
    return ends


def chain_ends(design, start):
    # the driver before a chain of hold cells and the loads after it
    driver = design.nets[design.insts[start]["nets"]["A"]]["driver"]
    while driver and driver[0] != "PIN" and is_hold_cell(driver[0], design.insts[driver[0]]["master"]):
        driver = design.nets[design.insts[driver[0]]["nets"]["A"]]["driver"]
    loads = []
    pending = [start]
    while pending:
        inst = pending.pop()
        net = design.insts[inst]["nets"].get("Y")
        if net is None:
            continue
        for load in design.nets[net]["loads"]:
            if load[0] != "PIN" and is_hold_cell(load[0], design.insts[load[0]]["master"]):
                pending.append(load[0])
            else:
                loads.append(load)
    return driver, loads


def classify(design, driver, loads):
    if any(pin == "SI" for inst, pin in loads if inst != "PIN"):
        return "scan hop"
    if any(pin == "SE" for inst, pin in through_repeaters(design, loads) if inst != "PIN"):
        return "scan enable"
    if driver is None:
        return "other"
    if driver[0] == "PIN" or driver[0].startswith("input"):
        return "input port"
    if any(inst != "PIN" and design.masters[design.insts[inst]["master"]]["class"].startswith("BLOCK")
           for inst, _ in loads):
        return "macro input"
    if design.is_sequential(driver[0]):
        ends = through_repeaters(design, loads)
        if all(inst != "PIN" and design.is_sequential(inst) for inst, _ in ends):
            return "register copy"
        return "register logic"
    return "register logic" if loads else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", help="table of every hold cell")
    parser.add_argument("--limit", type=int, help="fail above this many hold cells")
    args = parser.parse_args()
    try:
        design = Design(args.def_path, args.lef, keep_segments=())
    except MapError as error:
        sys.exit(f"hold cells: {error}")

    cells = sorted(name for name in design.insts if is_hold_cell(name, design.insts[name]["master"]))
    counted = collections.Counter()
    area = collections.Counter()
    chains = collections.Counter()
    rows = []
    for name in cells:
        master = design.insts[name]["master"]
        if "A" not in design.insts[name]["nets"] or "Y" not in design.insts[name]["nets"]:
            sys.exit(f"hold cells: {name} ({master}) is not a buffer with pins A and Y")
        driver, loads = chain_ends(design, name)
        kind = classify(design, driver, loads)
        width, height = design.masters[master]["size"]
        counted[kind] += 1
        area[kind] += width * height
        source = "/".join(driver) if driver else "-"
        chains[(kind, source)] += 1
        rows.append(f"{name}\t{master}\t{kind}\t{source}\t{len(loads)}")
    if not cells:
        sys.exit(f"hold cells: {args.def_path} has no hold cells, which no layout of this design has had")

    if args.output:
        with open(args.output, "w") as handle:
            handle.write("cell\tmaster\tclass\tdriver\tloads\n")
            handle.write("\n".join(rows) + "\n")
    masters = collections.Counter(design.insts[name]["master"] for name in cells)
    resized = sum(1 for name in cells if not name.startswith("hold"))
    print(f"hold cells: {len(cells)}, {sum(area.values()):.1f} um2, of them {resized} port or repair buffers "
          f"that hold repair made into delay cells")
    for kind in CLASSES:
        drivers = sum(1 for (chain_kind, _) in chains if chain_kind == kind)
        print(f"  {kind:15s} {counted[kind]:5d} cells {area[kind]:7.1f} um2 behind {drivers} drivers")
    print("  masters: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    spares = [design.insts[name]["master"] for name in design.insts if name.startswith("spare_")]
    spare_area = sum(design.masters[master]["size"][0] * design.masters[master]["size"][1] for master in spares)
    print(f"spare cells, not counted above: {len(spares)}, {spare_area:.1f} um2")
    if args.limit is not None:
        verdict = "PASS" if len(cells) < args.limit else "FAIL"
        print(f"CHECK hold-cells {verdict} {len(cells)} hold cells, fewer than {args.limit} required")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
