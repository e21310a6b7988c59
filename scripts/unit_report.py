#!/usr/bin/env python3
import argparse
import collections
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_map

SITES = {
    "regfile_writeback": "register file writeback",
    "checker_operands": "checker operands",
    "checker_result": "checker result",
    "round_drop_shift": "round drop and shift",
}

# registers that feed and capture each residue site
SITE_ENDS = {
    "regfile_writeback": ("u_regfile.decode_", "u_regfile.store_"),
    "checker_operands": ("u_unpack.s2_", "u_checker.s3_"),
    "checker_result": ("u_round.s10_", "u_checker.s11_"),
    "round_drop_shift": ("u_round.s9_", "u_round.s10_chk_"),
}

# order of the data flow from west to east
FLOW = ["issue", "regfile", "unpack", "align", "mul_multiples", "mul_tree", "mul_final", "bcd_add", "round", "pack"]


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def pieces(points, bin_size, least_share):
    # touching groups of occupied bins, largest first and without the small ones
    bins = collections.Counter((int(x // bin_size), int(y // bin_size)) for x, y in points)
    seen = set()
    groups = []
    for start in bins:
        if start in seen:
            continue
        stack = [start]
        seen.add(start)
        members = []
        while stack:
            cell = stack.pop()
            members.append(cell)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    neighbour = (cell[0] + dx, cell[1] + dy)
                    if neighbour in bins and neighbour not in seen:
                        seen.add(neighbour)
                        stack.append(neighbour)
        count = sum(bins[cell] for cell in members)
        x = sum((cell[0] + 0.5) * bin_size * bins[cell] for cell in members) / count
        y = sum((cell[1] + 0.5) * bin_size * bins[cell] for cell in members) / count
        groups.append((count, x, y))
    total = len(points)
    return sorted((group for group in groups if group[0] >= least_share * total), reverse=True)


def main():
    parser = argparse.ArgumentParser(description="placement of the units of a layout, for a run record")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map", required=True, help="unit map of the same DEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--longest", type=int, default=30, help="nets listed by routed length")
    parser.add_argument("--piece-bin", type=float, default=6.0, help="bin of the split test, um")
    parser.add_argument("--piece-share", type=float, default=0.05, help="smallest piece reported, share of the unit")
    args = parser.parse_args()
    try:
        for path in [args.def_path, args.map, *args.lef]:
            if not Path(path).is_file():
                raise unit_map.MapError(f"missing input {path}")
        design = unit_map.Design(args.def_path, args.lef, keep_segments=())
        owners = unit_map.read_map(args.map)
        unit_map.check_map(design, owners, args.map)
        text = report(design, owners, args)
    except unit_map.MapError as error:
        print(f"unit report: FAIL: {error}", file=sys.stderr)
        return 1
    Path(args.output).write_text(text)
    print(text)
    return 0


def report(design, owners, args):
    dbu = design.dbu
    out = []
    die_width = (design.die[2] - design.die[0]) / dbu
    die_height = (design.die[3] - design.die[1]) / dbu
    out.append(f"design {args.def_path}, die {die_width:.3f} x {die_height:.3f} um, unit map {args.map}")
    out.append("")

    # a hold buffer counts for the unit of its cone
    def logical(name):
        if name == "PIN":
            return "port"
        entry = owners[name]
        if entry["unit"] == "hold" and entry["detail"]:
            return entry["detail"]
        return entry["unit"]

    centers = {name: tuple(value / dbu for value in design.center(name)) for name in design.insts}
    area = {}
    for name, inst in design.insts.items():
        width, height = design.masters[inst["master"]]["size"]
        area[name] = width * height

    # cells, area and place of each unit
    members = collections.defaultdict(list)
    for name in design.insts:
        members[owners[name]["unit"]].append(name)
    site_members = collections.defaultdict(list)
    for name in members["residue"]:
        site_members[owners[name]["detail"]].append(name)
    out.append("Units: cells, area, centroid, and the box of x and y between their 5th and 95th percentiles (um)")
    out.append(f"{'unit':<36}{'cells':>7}{'area':>9}{'x':>8}{'y':>8}   box of 90%")
    place = {}

    def unit_line(label, names):
        xs = [centers[name][0] for name in names]
        ys = [centers[name][1] for name in names]
        cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
        box = (percentile(xs, 0.05), percentile(ys, 0.05), percentile(xs, 0.95), percentile(ys, 0.95))
        total = sum(area[name] for name in names)
        out.append(f"{label:<36}{len(names):>7}{total:>9.1f}{cx:>8.1f}{cy:>8.1f}   "
                   f"({box[0]:.1f}, {box[1]:.1f}) - ({box[2]:.1f}, {box[3]:.1f})")
        return cx, cy, box

    for key, label in unit_map.UNITS:
        if key == "fill" or not members[key]:
            continue
        place[key] = unit_line(label, members[key])
    for key, label in SITES.items():
        if site_members[key]:
            place[key] = unit_line(f"  residue, {label}", site_members[key])
    out.append("The area of the register file includes its four macros.")
    out.append("")

    # split units
    out.append(f"Pieces: groups of {args.piece_bin:g} um bins that touch, each with at least "
               f"{args.piece_share:.0%} of the unit's cells")
    for key, label in unit_map.UNITS[:14]:
        points = [centers[name] for name in members[key]]
        if not points:
            continue
        found = pieces(points, args.piece_bin, args.piece_share)
        described = ", ".join(f"{count / len(points):.0%} at ({x:.0f}, {y:.0f})" for count, x, y in found)
        out.append(f"{label:<36}{len(found):>3}  {described}")
    for key, label in SITES.items():
        points = [centers[name] for name in site_members[key]]
        if points:
            found = pieces(points, args.piece_bin, args.piece_share)
            described = ", ".join(f"{count / len(points):.0%} at ({x:.0f}, {y:.0f})" for count, x, y in found)
            out.append(f"{'  residue, ' + label:<36}{len(found):>3}  {described}")
    out.append("")

    # nets by the units of driver and loads, with scan and clock pins apart
    pair_length = collections.Counter()
    pair_hpwl = collections.Counter()
    pair_nets = collections.Counter()
    nets = []
    for name, net in design.nets.items():
        if net["driver"] is None or net["use"] in ("POWER", "GROUND"):
            continue
        driver = net["driver"][0]
        source = "clock" if net["use"] == "CLOCK" else logical(driver)
        loads = collections.Counter()
        for inst, pin in net["loads"]:
            if inst != "PIN" and pin in ("SI", "SE"):
                loads["scan"] += 1
            elif inst != "PIN" and pin in design.masters[design.insts[inst]["master"]]["clock_pins"]:
                loads["clock"] += 1
            else:
                loads[logical(inst)] += 1
        if not loads:
            continue
        points = []
        for inst, pin in net["pins"]:
            if inst == "PIN":
                location = design.ports[pin]["location"]
                if location is not None:
                    points.append((location[0] / dbu, location[1] / dbu))
            else:
                x, y = design.pin_location(inst, pin)
                points.append((x / dbu, y / dbu))
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        hpwl = max(xs) - min(xs) + max(ys) - min(ys)
        routed = net["routed"] / dbu
        total = sum(loads.values())
        for target, count in loads.items():
            share = count / total
            pair_length[(source, target)] += routed * share
            pair_hpwl[(source, target)] += hpwl * share
            pair_nets[(source, target)] += 1
        target = loads.most_common(1)[0][0]
        nets.append((routed, hpwl, name, source, target, total, points))

    routed_total = sum(pair_length.values())
    out.append(f"Wire by unit pair: routed length shared among a net's loads by count (total {routed_total:.0f} um); "
               f"hold buffers count for the unit of their cone, SI and SE loads as scan")
    out.append(f"{'driver -> load':<48}{'nets':>7}{'routed um':>11}{'share':>7}{'HPWL um':>10}")
    for (source, target), length in pair_length.most_common(40):
        label = f"{unit_map.LABELS.get(source, source)} -> {unit_map.LABELS.get(target, target)}"
        out.append(f"{label:<48}{pair_nets[(source, target)]:>7}{length:>11.0f}{length / routed_total:>7.1%}"
                   f"{pair_hpwl[(source, target)]:>10.0f}")
    out.append("")

    # the longest nets, and long nets by pair
    nets.sort(reverse=True)
    out.append(f"Longest {args.longest} signal nets by routed length (um), with the unit of most of their loads")
    out.append(f"{'net':<34}{'routed':>8}{'HPWL':>8}{'loads':>6}  driver -> load")
    data_nets = [net for net in nets if net[3] not in ("clock", "scan") and net[4] not in ("clock", "scan")]
    for routed, hpwl, name, source, target, total, _ in data_nets[:args.longest]:
        out.append(f"{name:<34}{routed:>8.1f}{hpwl:>8.1f}{total:>6}  "
                   f"{unit_map.LABELS.get(source, source)} -> {unit_map.LABELS.get(target, target)}")
    scan_nets = [net for net in nets if net[4] == "scan" and net[3] in ("scan", "port")]
    if scan_nets:
        out.append(f"left out: {len(scan_nets)} scan enable nets (the longest {scan_nets[0][2]}, "
                   f"{scan_nets[0][0]:.1f} um routed) and the clock nets")
    out.append("")
    threshold = die_width / 3
    long_pairs = collections.defaultdict(list)
    for routed, hpwl, name, source, target, total, _ in nets:
        if hpwl >= threshold and source != "clock":
            long_pairs[(source, target)].append((routed, hpwl))
    out.append(f"Nets with an HPWL of a third of the die width ({threshold:.1f} um) or more, by pair")
    out.append(f"{'driver -> load':<48}{'nets':>6}{'mean HPWL':>11}{'max routed':>12}")
    for pair, found in sorted(long_pairs.items(), key=lambda item: -len(item[1])):
        label = f"{unit_map.LABELS.get(pair[0], pair[0])} -> {unit_map.LABELS.get(pair[1], pair[1])}"
        out.append(f"{label:<48}{len(found):>6}{sum(h for _, h in found) / len(found):>11.1f}"
                   f"{max(r for r, _ in found):>12.1f}")
    out.append("")

    # the operand path from the register file to the multiply array
    out.append("Operand path to the multiply array: nets of each pair, routed length (um)")
    for source, target in (("regfile", "unpack"), ("unpack", "mul_multiples"), ("mul_multiples", "mul_tree"),
                           ("unpack", "align"), ("mul_tree", "mul_final"), ("mul_final", "round"),
                           ("bcd_add", "round"), ("round", "pack")):
        found = sorted(routed for routed, _, _, s, t, _, _ in nets if s == source and t == target)
        if not found:
            out.append(f"{unit_map.LABELS[source]} -> {unit_map.LABELS[target]}: no nets")
            continue
        distance = math.dist(place[source][:2], place[target][:2])
        out.append(f"{unit_map.LABELS[source] + ' -> ' + unit_map.LABELS[target]:<44}{len(found):>6} nets, "
                   f"median {percentile(found, 0.5):6.1f}, 90th {percentile(found, 0.9):6.1f}, max {found[-1]:6.1f}; "
                   f"centroids {distance:.1f} apart")
    macros = sorted(name for name, inst in design.insts.items()
                    if design.masters[inst["master"]]["class"].startswith("BLOCK"))
    for name in macros:
        pins = design.masters[design.insts[name]["master"]]["pins"]
        clock_pins = design.masters[design.insts[name]["master"]]["clock_pins"]
        box = design.insts[name]["box"]
        described = []
        for direction, label in (("OUTPUT", "read"), ("INPUT", "write and address")):
            lengths = [design.nets[net]["routed"] / dbu for pin, net in design.insts[name]["nets"].items()
                       if pins.get(pin) == direction and pin not in clock_pins]
            if lengths:
                described.append(f"{len(lengths)} {label} nets median {percentile(lengths, 0.5):.1f} "
                                 f"max {max(lengths):.1f}")
        out.append(f"{name:<28}at ({box[0] / dbu:.1f}, {box[1] / dbu:.1f}) {design.insts[name]['orient']}: "
                   + ", ".join(described))
    out.append("")

    # residue sites against the registers that feed and capture them
    out.append("Residue sites against their source and capture registers (centroids, um)")
    for key, (source_prefix, capture_prefix) in SITE_ENDS.items():
        if key not in place:
            continue
        registers = [name for name in design.insts if design.is_sequential(name)]
        sources = [centers[name] for name in registers if name.startswith(source_prefix)]
        captures = [centers[name] for name in registers if name.startswith(capture_prefix)]
        if not sources or not captures:
            out.append(f"{SITES[key]}: registers {source_prefix}* or {capture_prefix}* not found")
            continue
        source_center = (sum(x for x, _ in sources) / len(sources), sum(y for _, y in sources) / len(sources))
        capture_center = (sum(x for x, _ in captures) / len(captures), sum(y for _, y in captures) / len(captures))
        site_center = place[key][:2]
        out.append(f"{SITES[key]:<26} tree ({site_center[0]:.1f}, {site_center[1]:.1f}), "
                   f"{source_prefix}* ({source_center[0]:.1f}, {source_center[1]:.1f}) "
                   f"{math.dist(site_center, source_center):.1f} away, "
                   f"{capture_prefix}* ({capture_center[0]:.1f}, {capture_center[1]:.1f}) "
                   f"{math.dist(site_center, capture_center):.1f} away")
    out.append("")

    # data flow
    out.append("Centroids along the data flow, west to east (um)")
    for key in FLOW:
        if key in place:
            out.append(f"{unit_map.LABELS[key]:<28}x {place[key][0]:6.1f}  y {place[key][1]:6.1f}")
    return "\n".join(out) + "\n"


if __name__ == "__main__":
    sys.exit(main())
