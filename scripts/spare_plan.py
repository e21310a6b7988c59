#!/usr/bin/env python3
"""Plans the spare-cell clusters of a placed DEF: their places, their mix of cells and the clock of their flip-flop.

Clusters stand on a staggered grid over the standard-cell rows, so that every point of the core lies within the reach
of a cluster (Manhattan distance), and on a grid of half the pitch over the units where fixes are likeliest. The
specification's section Spare cells derives the pitch, the reach and the mix.
"""
import argparse
import collections
import math
import sys
from pathlib import Path

import unit_map

# units where fixes are likeliest, which get the grid of half the pitch
FIX_UNITS = {"axi_regs", "checker", "round", "pack", "parity", "issue"}
# units built from full adders and majority gates, whose clusters hold SLVT ones
RESIDUE_UNITS = {"checker", "round", "residue"}
# cells of the control and check logic, at their Vt
COMMON_MIX = [
    ("nand2", "NAND2x1_ASAP7_75t_L"), ("nor2", "NOR2x1_ASAP7_75t_L"), ("and2", "AND2x2_ASAP7_75t_L"),
    ("or2", "OR2x2_ASAP7_75t_L"), ("inv", "INVx1_ASAP7_75t_L"),
    ("buf", "BUFx2_ASAP7_75t_L"), ("xor2", "XOR2x2_ASAP7_75t_L"), ("xnor2", "XNOR2x2_ASAP7_75t_L"),
    ("aoi21", "AOI21x1_ASAP7_75t_L"), ("oai21", "OAI21x1_ASAP7_75t_L"),
]
RESIDUE_MIX = [("fa", "FAx1_ASAP7_75t_SL"), ("maj", "MAJx2_ASAP7_75t_SL")]
FLOP = ("dff", "SDFHx1_ASAP7_75t_L")
TIES = [("tielo", "TIELOx1_ASAP7_75t_L"), ("tiehi", "TIEHIx1_ASAP7_75t_L")]
LOGIC_RULES = {"name", "cone", "driver", "load"}


class PlanFailed(Exception):
    pass


def read_rows(path, dbu):
    boxes = []
    for line in open(path):
        if line.startswith("ROW "):
            words = line.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            boxes.append((x, y, x + count * step, y))
        elif line.startswith("COMPONENTS"):
            break
    if not boxes:
        raise PlanFailed(f"{path} has no rows")
    return [value / dbu for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                      max(b[2] for b in boxes), max(b[3] for b in boxes))]


def keepouts(path, dbu):
    """Each fixed macro with its halo, in um."""
    boxes = []
    for words in unit_map.statements(path, "COMPONENTS", "END COMPONENTS"):
        if "HALO" not in words or "FIXED" not in words:
            continue
        at = words.index("FIXED")
        halo = [int(value) / dbu for value in words[words.index("HALO") + 1:words.index("HALO") + 5]]
        boxes.append((words[1], int(words[at + 2]) / dbu, int(words[at + 3]) / dbu, halo))
    return boxes


def merge_boxes(boxes, gap):
    """Keep-outs that overlap or stand closer than the gap, joined into their bounding boxes."""
    boxes = list(boxes)
    merged = True
    while merged:
        merged = False
        for first in range(len(boxes)):
            for second in range(first + 1, len(boxes)):
                a, b = boxes[first], boxes[second]
                if a[0] - gap <= b[2] and b[0] - gap <= a[2] and a[1] - gap <= b[3] and b[1] - gap <= a[3]:
                    boxes[first] = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
                    del boxes[second]
                    merged = True
                    break
            if merged:
                break
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF that the spares go into")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="largest grid pitch in x and y (um)")
    parser.add_argument("--reach", type=float, required=True,
                        help="largest Manhattan distance from a standard cell to the nearest cluster (um)")
    parser.add_argument("--fix-share", type=float, default=0.5,
                        help="share of the logic cells' area around a fine grid point in the units of likely fixes that halves the pitch")
    parser.add_argument("--output", required=True, help="plan, one cluster a line")
    args = parser.parse_args()
    try:
        for path in [args.def_path, *args.lef]:
            if not Path(path).is_file():
                raise PlanFailed(f"missing input {path}")
        design = unit_map.Design(args.def_path, args.lef, keep_segments=())
        unit, rule, _detail, _stats = unit_map.assign_units(design)
        dbu = design.dbu
        spares = [name for name in design.insts if name.startswith("spare_")]
        if spares:
            raise PlanFailed(f"{args.def_path} holds spares already, such as {spares[0]}")
        x0, y0, x1, y1 = read_rows(args.def_path, dbu)
        macros = keepouts(args.def_path, dbu)
        blocked = []
        for name, mx, my, halo in macros:
            width, height = design.masters[design.insts[name.replace("\\", "")]["master"]]["size"]
            blocked.append((mx - halo[0], my - halo[1], mx + width + halo[2], my + height + halo[3]))
        # a channel between keep-outs narrower than a row height holds no rows
        blocked = merge_boxes(blocked, 0.27)

        # the clock of each flip-flop: aclk where its clock net is reached from the aclk port
        aclk_port = design.nets_of_port("aclk")
        if not aclk_port:
            raise PlanFailed("the design has no aclk port")
        _, aclk_nets = unit_map.network(
            design, [aclk_port],
            lambda master, pin: master.startswith(("BUF", "INV", "CKINV", "ICG")) and pin in ("A", "CLK"))
        flops = []
        for name, inst in design.insts.items():
            if inst["master"].startswith("SDF"):
                cx, cy = design.center(name)
                flops.append((cx / dbu, cy / dbu, "aclk" if inst["nets"].get("CLK") in aclk_nets else "clk"))

        # standard cells with their centers; logic cells carry their unit
        cells = []
        for name, inst in design.insts.items():
            if design.masters[inst["master"]]["class"].startswith("BLOCK") or unit[name] == "fill":
                continue
            cx, cy = design.center(name)
            width, height = design.masters[inst["master"]]["size"]
            cells.append((cx / dbu, cy / dbu, unit[name] if rule[name] in LOGIC_RULES else None, width * height))

        # staggered grid: points (i, j) with i + j even, whose Manhattan reach is the larger pitch
        columns = math.ceil((x1 - x0) / args.pitch)
        rows = math.ceil((y1 - y0) / args.pitch)
        step_x = (x1 - x0) / columns
        step_y = (y1 - y0) / rows
        coarse_reach = max(step_x, step_y)
        if coarse_reach > args.reach:
            raise PlanFailed(f"a pitch of {step_x:.2f} by {step_y:.2f} um reaches {coarse_reach:.2f} um, over {args.reach}")

        def region(x, y, radius):
            areas = collections.Counter()
            for cx, cy, owner, area in cells:
                if owner and abs(cx - x) + abs(cy - y) <= radius:
                    areas[owner] += area
            return areas

        def blocked_at(x, y):
            return any(b[0] < x < b[2] and b[1] < y < b[3] for b in blocked)

        def out_of_keepouts(x, y):
            # a point on a macro or in its halo moves to the nearest edge of that keep-out
            for b in blocked:
                if b[0] < x < b[2] and b[1] < y < b[3]:
                    moves = [(x - b[0], b[0], y), (b[2] - x, b[2], y), (y - b[1], x, b[1]), (b[3] - y, x, b[3])]
                    _, x, y = min(moves)
            return x, y

        points = []
        for i in range(2 * columns + 1):
            for j in range(2 * rows + 1):
                if (i + j) % 2:
                    continue
                x = x0 + i * step_x / 2
                y = y0 + j * step_y / 2
                coarse = i % 2 == 0 and j % 2 == 0 and (i // 2 + j // 2) % 2 == 0
                if coarse:
                    points.append((x, y, "coarse"))
                    continue
                counts = region(x, y, coarse_reach / 2)
                total = sum(counts.values())
                fix = sum(counts[key] for key in FIX_UNITS)
                if total and fix / total >= args.fix_share and not blocked_at(x, y):
                    points.append((x, y, "fine"))

        # clusters off the macros, nearer to each other than a quarter pitch merged into the first
        kept = []
        for x, y, grid in points:
            x, y = out_of_keepouts(x, y)
            x = min(max(x, x0 + 1.0), x1 - 1.0)
            y = min(max(y, y0 + 0.5), y1 - 0.5)
            if any(abs(x - kx) + abs(y - ky) < coarse_reach / 4 for kx, ky, _ in kept):
                continue
            kept.append((x, y, grid))

        # every standard cell within reach of a cluster's point; a point that is the nearest to no cell goes
        worst = 0.0
        served = collections.Counter()
        for cx, cy, _owner, _area in cells:
            nearest, index = min((abs(cx - kx) + abs(cy - ky), index) for index, (kx, ky, _) in enumerate(kept))
            served[index] += 1
            worst = max(worst, nearest)
        dropped = [kept[index] for index in range(len(kept)) if not served[index]]
        kept = [kept[index] for index in range(len(kept)) if served[index]]
        if worst > args.reach:
            raise PlanFailed(f"a standard cell lies {worst:.2f} um from the nearest cluster, over {args.reach} um")

        lines = ["cluster\tx_um\ty_um\tgrid\tunit\tfix_share\tclock\tcells"]
        totals = collections.Counter()
        for index, (x, y, grid) in enumerate(sorted(kept, key=lambda p: (round(p[1], 3), p[0]))):
            radius = coarse_reach if grid == "coarse" else coarse_reach / 2
            counts = region(x, y, radius)
            total = sum(counts.values())
            leader = counts.most_common(1)[0][0] if counts else "none"
            share = sum(counts[key] for key in FIX_UNITS) / total if total else 0.0
            mix = list(COMMON_MIX)
            if leader in RESIDUE_UNITS:
                mix += RESIDUE_MIX
            # the flip-flop takes the clock of most flip-flops round the point, and a cluster where the other clock
            # has a third of them gets one of each
            domains = collections.Counter(clock for fx, fy, clock in flops if abs(fx - x) + abs(fy - y) <= radius)
            ranked = [clock for clock, count in domains.most_common() if count * 3 >= sum(domains.values())]
            clocks = ranked or ["clk"]
            mix += [FLOP] + [(f"{FLOP[0]}2", FLOP[1])] * (len(clocks) - 1) + TIES
            clock = ",".join(clocks)
            name = f"c{index:02d}"
            lines.append("\t".join([name, f"{x:.3f}", f"{y:.3f}", grid, leader, f"{share:.2f}", clock,
                                    ",".join(f"{kind}:{master}" for kind, master in mix)]))
            totals[grid] += 1
            totals["cells"] += len(mix)
            for one in clocks:
                totals[one] += 1
        Path(args.output).write_text("\n".join(lines) + "\n")
        print(f"spare plan: {len(kept)} clusters ({totals['coarse']} on the grid of {step_x:.2f} by {step_y:.2f} um, "
              f"{totals['fine']} on the half grid), {totals['cells']} cells, flip-flops on clk {totals['clk']} and "
              f"aclk {totals['aclk']}; farthest standard cell {worst:.2f} um from a cluster; "
              f"{len(dropped)} points nearest to no cell left out")
    except (PlanFailed, unit_map.MapError) as error:
        print(f"spare plan: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
