#!/usr/bin/env python3
"""Pins, rows, outline and macros of a released layout, as a DEF of its own, which every later floorplan keeps."""
import argparse
import fnmatch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the released layout's DEF")
    parser.add_argument("--header", required=True, help="comment for the first line")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro to keep, * allowed")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    kept = []
    macros = []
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
            elif section is None and words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                elif words[0] == "-" and any(fnmatch.fnmatchcase(words[2], pattern) for pattern in args.macro):
                    if words[-1] != ";":
                        raise SystemExit(f"release_pins: {words[1]} spans more than one line, which this script does not read")
                    macros.append(line)
    if len(macros) == 0 and args.macro:
        raise SystemExit(f"release_pins: {args.def_file} places no macro of {', '.join(args.macro)}")
    missing = {"DESIGN", "UNITS", "DIEAREA", "ROW", "PINS"} - found
    if missing:
        raise SystemExit(f"release_pins: {args.def_file} lacks {', '.join(sorted(missing))}")

    with open(args.output, "w") as stream:
        stream.write(f"# {args.header}\n")
        stream.writelines(kept)
        if macros:
            stream.write(f"COMPONENTS {len(macros)} ;\n")
            stream.writelines(macros)
            stream.write("END COMPONENTS\n")
        stream.write("END DESIGN\n")


if __name__ == "__main__":
    main()
