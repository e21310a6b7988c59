#!/usr/bin/env python3
"""Change of each timing view's worst slack per port class between two releases, from the hand-off check's tables."""
import argparse
import sys


def read_table(path):
    rows = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or line.startswith("#") or fields[0] == "mode":
                continue
            if len(fields) != 9:
                raise SystemExit(f"handoff_compare: {path}: unparsed line: {line.rstrip()}")
            mode, corner, port_class, check, view = fields[:5]
            rows[(mode, corner, port_class, check)] = float(view)
    if not rows:
        raise SystemExit(f"handoff_compare: {path} holds no rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="table of the earlier release's views")
    parser.add_argument("--after", required=True, help="table of the later release's views")
    parser.add_argument("--header", default="")
    args = parser.parse_args()

    before = read_table(args.before)
    after = read_table(args.after)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        raise SystemExit(f"handoff_compare: the tables differ in their rows: {missing[:4]}")

    out = sys.stdout
    if args.header:
        out.write(f"# {args.header}\n")
    out.write("# worst view slack of each port class in ps, and its change\n")
    out.write(f"{'mode':6} {'corner':6} {'class':10} {'check':6} {'before':>9} {'after':>9} {'change':>8}\n")
    for key in before:
        mode, corner, port_class, check = key
        change = after[key] - before[key]
        out.write(f"{mode:6} {corner:6} {port_class:10} {check:6} {before[key]:9.1f} {after[key]:9.1f} {change:+8.1f}\n")


if __name__ == "__main__":
    main()
