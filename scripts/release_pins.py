#!/usr/bin/env python3
"""Pins, rows and outline of a released layout, as a DEF of its own, which every later floorplan keeps."""
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the released layout's DEF")
    parser.add_argument("--header", required=True, help="comment for the first line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    kept = []
    section = None
    found = set()
    with open(args.def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                kept.append(line)
                found.add(words[0])
            elif section is None and words[0] == "ROW":
                kept.append(line)
                found.add("ROW")
            elif section is None and words[0] == "PINS":
                section = "PINS"
                kept.append(line)
            elif section == "PINS":
                kept.append(line)
                if words[:2] == ["END", "PINS"]:
                    section = "done"
                    found.add("PINS")
    missing = {"DESIGN", "UNITS", "DIEAREA", "ROW", "PINS"} - found
    if missing:
        raise SystemExit(f"release_pins: {args.def_file} lacks {', '.join(sorted(missing))}")

    with open(args.output, "w") as stream:
        stream.write(f"# {args.header}\n")
        stream.writelines(kept)
        stream.write("END DESIGN\n")


if __name__ == "__main__":
    main()
