#!/usr/bin/env python3
"""Damage a folder of hand-off views in place, so that the hand-off check can be seen to fail: a deliberate test bug.

lib-arc       the hold check of iss_valid removed from the functional slow-corner Liberty view
lef-pin       iss_valid moved 1.08 um into the block, off the west edge
lef-pin-edge  iss_valid moved 2.16 um north along the west edge, where only the layout and the database show it
sdc-period    the functional constraints of the 1.08 GHz grade replaced by those of the 960 MHz grade, as if both
              were written at one period
"""
import argparse
import re
import shutil
import sys

PIN = "iss_valid"


def remove_hold(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{PIN}") {{'), None)
    if start is None:
        sys.exit(f"plant_fault: no pin {PIN} in {path}")
    for index in range(start, len(lines)):
        if re.match(r"\s*timing_type\s*:\s*hold_rising\s*;", lines[index]):
            first = max(line for line in range(start, index) if lines[line].strip() == "timing() {")
            depth = 0
            for last in range(first, len(lines)):
                depth += lines[last].count("{") - lines[last].count("}")
                if depth == 0:
                    break
            del lines[first:last + 1]
            with open(path, "w") as stream:
                stream.write("\n".join(lines))
            print(f"plant_fault: removed the hold check of {PIN} from {path}")
            return
    sys.exit(f"plant_fault: {PIN} has no hold check in {path}")


def move_pin(path, dx, dy):
    with open(path) as stream:
        lines = stream.read().split("\n")
    inside = False
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["PIN", PIN]:
            inside = True
        elif inside and fields[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            indent = line[: len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"
            with open(path, "w") as stream:
                stream.write("\n".join(lines))
            print(f"plant_fault: moved {PIN} by ({dx}, {dy}) um in {path}")
            return
    sys.exit(f"plant_fault: no pin {PIN} in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=["lib-arc", "lef-pin", "lef-pin-edge", "sdc-period"])
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--design", default="dfu")
    args = parser.parse_args()
    if args.fault == "lib-arc":
        remove_hold(f"{args.views}/{args.design}_func_slow.lib")
    elif args.fault == "lef-pin":
        move_pin(f"{args.views}/{args.design}.lef", 1.08, 0.0)
    elif args.fault == "sdc-period":
        shutil.copyfile(f"{args.views}/{args.design}_func_960.sdc", f"{args.views}/{args.design}_func_1080.sdc")
        print(f"plant_fault: copied {args.design}_func_960.sdc over {args.design}_func_1080.sdc in {args.views}")
    else:
        move_pin(f"{args.views}/{args.design}.lef", 0.0, 2.16)


if __name__ == "__main__":
    main()
