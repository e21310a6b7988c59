#!/usr/bin/env python3
"""Change of each timing view's worst slack per port class between two releases, from the hand-off check's tables."""
import argparse
import sys

# the tables of releases 1.0 to 1.3 have no grade column: their mode func is the 960 MHz grade
SINGLE_GRADE = "960"
NO_GRADE = "-"


def read_table(path, grade):
    rows = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or line.startswith("#") or fields[0] == "mode":
                continue
            if len(fields) == 9:
                fields.insert(1, SINGLE_GRADE if fields[0] == "func" else NO_GRADE)
            if len(fields) != 10:
                raise SystemExit(f"handoff_compare: {path}: unparsed line: {line.rstrip()}")
            mode, row_grade, corner, port_class, check, view = fields[:6]
            if grade and row_grade not in (grade, NO_GRADE):
                continue
            rows[(mode, row_grade, corner, port_class, check)] = float(view)
    if not rows:
        raise SystemExit(f"handoff_compare: {path} holds no rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="table of the earlier release's views")
    parser.add_argument("--after", required=True, help="table of the later release's views")
    parser.add_argument("--grade", help="compare mode func at this speed grade only")
    parser.add_argument("--header", default="")
    args = parser.parse_args()

    before = read_table(args.before, args.grade)
    after = read_table(args.after, args.grade)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        raise SystemExit(f"handoff_compare: the tables differ in their rows: {missing[:4]}")

    out = sys.stdout
    if args.header:
        out.write(f"# {args.header}\n")
    out.write("# worst view slack of each port class in ps, and its change\n")
    out.write(f"{'mode':6} {'grade':5} {'corner':6} {'class':10} {'check':6} {'before':>9} {'after':>9} {'change':>8}\n")
    for key in before:
        mode, grade, corner, port_class, check = key
        change = after[key] - before[key]
        out.write(f"{mode:6} {grade:5} {corner:6} {port_class:10} {check:6} {before[key]:9.1f} {after[key]:9.1f} "
                  f"{change:+8.1f}\n")


if __name__ == "__main__":
    main()
