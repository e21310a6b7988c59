#!/usr/bin/env python3
import argparse
import sys

import unit_map

REPEATERS = ("BUF", "INV", "HB")
GATE = "ICG"


class WireError(Exception):
    pass


def spanning_length(points):
    """Rectilinear minimum spanning tree over the pins of a net."""
    if len(points) < 2:
        return 0.0
    best = [float("inf")] * len(points)
    best[0] = 0.0
    left = set(range(len(points)))
    total = 0.0
    while left:
        index = min(left, key=best.__getitem__)
        left.remove(index)
        total += best[index]
        x, y = points[index]
        for other in left:
            distance = abs(points[other][0] - x) + abs(points[other][1] - y)
            if distance < best[other]:
                best[other] = distance
    return total


def walk(design, clock):
    """Clock nets from a port down through repeaters and gates, with what drives and loads each."""
    start = design.nets_of_port(clock)
    if start is None:
        raise WireError(f"port {clock} drives no net")
    tally = {side: {"nets": 0, "repeaters": 0, "gates": 0, "sinks": 0, "estimate": 0.0, "routed": 0.0}
             for side in ("ungated", "gated")}
    pending = [(start, "ungated")]
    seen = set()
    while pending:
        name, side = pending.pop()
        if name in seen:
            raise WireError(f"clock net {name} is reached twice")
        seen.add(name)
        net = design.nets[name]
        points = []
        for inst, pin in net["pins"]:
            if inst == "PIN":
                points.append(design.ports[pin]["location"])
            else:
                points.append(design.pin_location(inst, pin))
        row = tally[side]
        row["nets"] += 1
        row["estimate"] += spanning_length(points) / design.dbu
        row["routed"] += net["routed"] / design.dbu
        for inst, pin in net["loads"]:
            if inst == "PIN":
                raise WireError(f"clock net {name} leaves the block at port {pin}")
            master = design.insts[inst]["master"]
            if master.startswith(REPEATERS) and pin == "A":
                row["repeaters"] += 1
                pending.append((design.insts[inst]["nets"]["Y"], side))
            elif master.startswith(GATE) and pin == "CLK":
                row["gates"] += 1
                output = design.insts[inst]["nets"].get("GCLK")
                if output is None:
                    raise WireError(f"clock gate {inst} drives nothing")
                pending.append((output, "gated"))
            elif pin in design.masters[master]["clock_pins"] or design.masters[master]["class"].startswith("BLOCK"):
                row["sinks"] += 1
            else:
                raise WireError(f"clock net {name} reaches {inst} ({master}) at pin {pin}")
    return tally


def main():
    parser = argparse.ArgumentParser(description="clock nets, repeaters, gates and wire of a placed or routed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port, once for each clock")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        design = unit_map.Design(args.def_path, args.lef, keep_segments=())
        tallies = {clock: walk(design, clock) for clock in args.clock}
    except (WireError, unit_map.MapError) as error:
        print(f"clock wire: {error}", file=sys.stderr)
        return 1

    lines = [f"clock wire of {args.def_path}; estimate is the spanning tree over pin places, routed is drawn wire",
             "clock\tside\tnets\trepeaters\tgates\tsinks\testimate_um\trouted_um"]
    totals = [0, 0, 0, 0.0, 0.0]
    for clock, tally in tallies.items():
        for side, row in tally.items():
            lines.append(f"{clock}\t{side}\t{row['nets']}\t{row['repeaters']}\t{row['gates']}\t{row['sinks']}\t"
                         f"{row['estimate']:.0f}\t{row['routed']:.0f}")
            totals[0] += row["nets"]
            totals[1] += row["repeaters"]
            totals[2] += row["gates"]
            totals[3] += row["estimate"]
            totals[4] += row["routed"]
    lines.append(f"all\tall\t{totals[0]}\t{totals[1]}\t{totals[2]}\t-\t{totals[3]:.0f}\t{totals[4]:.0f}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
