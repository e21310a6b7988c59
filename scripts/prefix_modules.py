#!/usr/bin/env python3
"""Copy a design's RTL with every module, package and interface name prefixed, so that two releases of the design
can be compiled side by side."""
import argparse
import json
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the copy; its files are read beside it")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, help="folder of the prefixed files")
    parser.add_argument("--list", required=True, help="file list written for the simulator")
    args = parser.parse_args()

    root = pathlib.Path(args.design).parent
    files = [root / name for name in json.load(open(args.design))["files"]]
    sources = {path: path.read_text() for path in files}
    names = set()
    for text in sources.values():
        names.update(DECLARATION.findall(COMMENT.sub("", text)))
    if not names:
        sys.exit(f"no module declared in the files of {args.design}")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for path, text in sources.items():
        target = out / path.name
        if target in written:
            sys.exit(f"two files named {path.name}")
        target.write_text(pattern.sub(lambda match: args.prefix + match.group(1), text))
        written.append(target)
    pathlib.Path(args.list).write_text("".join(f"{target}\n" for target in written))
    print(f"{len(names)} names prefixed with {args.prefix} in {len(written)} files")


if __name__ == "__main__":
    main()
