#!/usr/bin/env python3
"""Design description of the patched copy, with its paths taken from the project's root."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, relative to the project's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    def moved(path):
        copied = os.path.join(args.prefix, path)
        if not os.path.exists(copied):
            raise SystemExit(f"eco_design: {path} is not in the copy {args.prefix}")
        return copied

    # the copy holds the design's sources and bench; the documents and the bench's vector files stay where they are
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]

    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
