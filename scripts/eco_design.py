#!/usr/bin/env python3
"""Design description of the patched copy of the sources, with its paths taken from the project's root."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a design description of the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, relative to the project's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    # the RTL comes from the copy; the locked bench, its vector files, the model and the documents stay where they are
    moved = []
    for path in design["files"]:
        copied = os.path.join(args.prefix, path)
        if not os.path.exists(copied):
            raise SystemExit(f"eco_design: {path} is not in the copy {args.prefix}")
        moved.append(copied)
    design["files"] = moved

    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
