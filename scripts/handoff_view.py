#!/usr/bin/env python3
"""Finish a hand-off view written by the router: the project's first line in place of the tool's, for Liberty the
block's area and leakage and the supply pins of every signal pin, and for GDS the dates of its records cleared."""
import argparse
import re
import sys


def comment(kind, text):
    return f"/* {text} */" if kind == "liberty" else f"# {text}"


def tool_lines(lines):
    # the writer's own stamp and notes, which name the tool
    return [line for line in lines if "generated-by:" not in line and not re.match(r"\s*/\*.*\*/\s*$", line)]


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"handoff_view: unparsed line in {path}: {line.rstrip()}")
            figures[fields[0]] = float(fields[1])
    for key in ("die_width_um", "die_height_um", "leakage_w"):
        if key not in figures:
            sys.exit(f"handoff_view: {path} gives no {key}")
    return figures


def finish_liberty(lines, figures):
    area = figures["die_width_um"] * figures["die_height_um"]
    leakage_pw = figures["leakage_w"] * 1e12
    if not any(re.match(r"\s*leakage_power_unit\s*:\s*1pW\s*;", line) for line in lines):
        sys.exit("handoff_view: the Liberty view does not give leakage in pW")
    out = []
    stack = []
    area_done = False
    for line in lines:
        opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            stack.append(opened.group(1))
            out.append(line)
            if opened.group(1) == "library":
                out.append("  /* the early delays of each arc stand in its timing group with an sdf_cond */")
            continue
        if line.strip() == "}" or line.strip().startswith("}"):
            if stack:
                stack.pop()
            out.append(line)
            continue
        if stack and stack[-1] == "cell" and re.match(r"\s*area\s*:", line):
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}area : {area:.3f};")
            out.append(f"{indent}cell_leakage_power : {leakage_pw:.1f};")
            area_done = True
            continue
        out.append(line)
        if stack and stack[-1] == "pin" and re.match(r"\s*direction\s*:", line):
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f'{indent}related_power_pin : "VDD";')
            out.append(f'{indent}related_ground_pin : "VSS";')
    if not area_done:
        sys.exit("handoff_view: the Liberty view has no cell area to replace")
    if stack:
        sys.exit("handoff_view: the Liberty view ends inside a group")
    return out


def clear_gds_dates(data):
    # BGNLIB and BGNSTR carry the dates of writing, so the same layout streamed twice differs only there
    out = bytearray(data)
    at = 0
    while at + 4 <= len(out):
        length = int.from_bytes(out[at:at + 2], "big")
        record = out[at + 2]
        if length < 4:
            sys.exit(f"handoff_view: GDS record of length {length} at byte {at}")
        if record in (0x01, 0x05):
            if length != 28:
                sys.exit(f"handoff_view: GDS date record of length {length} at byte {at}")
            out[at + 4:at + 28] = bytes(24)
        if record == 0x04:
            return bytes(out)
        at += length
    sys.exit("handoff_view: the GDS has no end of library")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=["lef", "sdc", "liberty", "gds"], required=True)
    parser.add_argument("--header", help="first line of a text view, without comment marks")
    parser.add_argument("--figures", help="die size and leakage of the Liberty view's corner")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    if args.kind == "gds":
        with open(args.input, "rb") as stream:
            data = clear_gds_dates(stream.read())
        with open(args.output, "wb") as stream:
            stream.write(data)
        return
    if not args.header:
        sys.exit("handoff_view: a text view needs --header")
    with open(args.input) as stream:
        lines = stream.read().splitlines()
    lines = tool_lines(lines)
    if args.kind == "liberty":
        if not args.figures:
            sys.exit("handoff_view: a Liberty view needs --figures")
        lines = finish_liberty(lines, read_figures(args.figures))
    with open(args.output, "w") as stream:
        stream.write(comment(args.kind, args.header) + "\n")
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
