#!/usr/bin/env python3
"""Write the wrapper netlist of the hand-off check from the block's LEF: a top-level register at every signal port of
the block, a BUFx4 between each launching register and its input, as the port budgets assume."""
import argparse
import re
import sys

REGISTER = "DFFHQNx1_ASAP7_75t_L"
BUFFER = "BUFx4_ASAP7_75t_L"


def lef_ports(path):
    ports = []
    name = direction = use = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["PIN"]:
                name, direction, use = fields[1], None, "SIGNAL"
            elif name and fields[:1] == ["DIRECTION"]:
                direction = fields[1]
            elif name and fields[:1] == ["USE"]:
                use = fields[1]
            elif name and fields == ["END", name]:
                if use == "SIGNAL":
                    if direction not in ("INPUT", "OUTPUT"):
                        sys.exit(f"handoff_wrapper: port {name} has direction {direction}")
                    ports.append((name, direction.lower()))
                name = None
    if not ports:
        sys.exit(f"handoff_wrapper: no signal pins in {path}")
    return ports


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def flat(name):
    base, bit = split_bit(name)
    return base if bit is None else f"{base}_{bit}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--block", default="dfu")
    parser.add_argument("--clocks", nargs="+", default=["clk", "aclk"])
    parser.add_argument("--axi-clock", default="aclk", help="clock of the s_axi_* registers")
    parser.add_argument("--header", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = lef_ports(args.lef)
    widths = {}
    for name, direction in ports:
        base, bit = split_bit(name)
        top = widths.get(base, (direction, -1))[1]
        widths[base] = (direction, max(top, -1 if bit is None else bit))

    lines = [f"// {args.header}", f"module {args.block}_wrapper ({', '.join(args.clocks)});"]
    for clock in args.clocks:
        lines.append(f"  input {clock};")
    for base, (direction, top) in sorted(widths.items()):
        if base in args.clocks:
            continue
        lines.append(f"  wire [{top}:0] {base};" if top >= 0 else f"  wire {base};")

    for name, direction in sorted(ports):
        if name in args.clocks:
            continue
        clock = args.axi_clock if name.startswith("s_axi_") else args.clocks[0]
        if direction == "input":
            lines.append(f"  {REGISTER} launch_{flat(name)} (.CLK({clock}), .D(1'b0), .QN(launch_{flat(name)}_q));")
            lines.append(f"  {BUFFER} drive_{flat(name)} (.A(launch_{flat(name)}_q), .Y({name}));")
        else:
            lines.append(f"  {REGISTER} capture_{flat(name)} (.CLK({clock}), .D({name}), .QN());")

    connections = [f".{base}({base})" for base in sorted(widths)]
    lines.append(f"  {args.block} u_{args.block} (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
