#!/usr/bin/env python3
"""Moves one spare of a spare-cell table by one placement site, so that the spare check must fail on it."""
import sys
from pathlib import Path

SITE_UM = 0.054


def main():
    path = Path(sys.argv[1])
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0].startswith("spare_") and fields[0].endswith("_nand2"):
            fields[7] = f"{float(fields[7]) + SITE_UM:.3f}"
            lines[index] = "\t".join(fields)
            path.write_text("\n".join(lines) + "\n")
            print(f"plant_fault: {fields[0]} moved by one site in {path}")
            return 0
    print(f"plant_fault: no spare NAND gate in {path}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
