#!/usr/bin/env python3
"""Counts the SLVT cells of a DEF or a netlist against every standard cell.

Cells are classified by the CLASS of their LEF macro: CORE cells (tie cells among them) count, and well taps,
fillers and decaps (CORE WELLTAP, CORE SPACER), end caps and blocks (the macros) do not. An SLVT cell has the
suffix _SL. A master that no LEF describes is a failure.
"""
import argparse
import re
import sys
from pathlib import Path

COUNTED = {"CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL"}
EXCLUDED = {"CORE WELLTAP", "CORE SPACER", "BLOCK", "ENDCAP", "CORE ENDCAP", "PAD", "COVER", "RING"}
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class CheckFailed(Exception):
    pass


def read_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif words[0] == "CLASS" and macro is not None and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return classes


def def_masters(path):
    masters = []
    inside = False
    declared = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            declared = int(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            inside = False
        elif inside and words[0] == "-":
            match = DEF_COMPONENT.match(line)
            if not match:
                raise CheckFailed(f"component line not understood: {line.strip()[:80]}")
            masters.append(match.group(2))
    if declared is None:
        raise CheckFailed(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        raise CheckFailed(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def verilog_masters(path):
    return [master for master, _ in VERILOG_INSTANCE.findall(Path(path).read_text()) if master not in VERILOG_WORDS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="DEF (.def) or Verilog netlist (.v)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        for path in [args.design, *args.lef]:
            if not Path(path).is_file():
                raise CheckFailed(f"missing input {path}")
        classes = read_classes(args.lef)
        masters = def_masters(args.design) if args.design.endswith(".def") else verilog_masters(args.design)
        if not masters:
            raise CheckFailed(f"no cells found in {args.design}")

        counts = {}
        for master in masters:
            counts[master] = counts.get(master, 0) + 1
        unknown = sorted(master for master in counts if master not in classes)
        if unknown:
            raise CheckFailed(f"{len(unknown)} masters that no LEF describes, such as {unknown[:4]}")
        strange = sorted({classes[master] for master in counts} - COUNTED - EXCLUDED)
        if strange:
            raise CheckFailed(f"LEF classes {strange} are neither counted nor excluded")

        cells = sum(count for master, count in counts.items() if classes[master] in COUNTED)
        slvt = sum(count for master, count in counts.items() if classes[master] in COUNTED and master.endswith("_SL"))
        excluded = {}
        for master, count in counts.items():
            if classes[master] in EXCLUDED:
                excluded[classes[master]] = excluded.get(classes[master], 0) + count
        if cells == 0:
            raise CheckFailed("no standard cells to count")
    except (CheckFailed, OSError, ValueError) as error:
        print(f"CHECK slvt-share FAIL {error}")
        return 1

    share = 100.0 * slvt / cells
    left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items())) or "none"
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"CHECK slvt-share {verdict} {share:.2f}% SLVT ({slvt} of {cells} standard cells, limit {args.limit:g}%), "
          f"left out: {left_out}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
