#!/usr/bin/env python3
"""Size and SHA-256 of the hand-off views that stay out of the repository, and the make target that rebuilds them."""
import argparse
import hashlib
import os


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--header", required=True, help="first line of the manifest, without the comment mark")
    parser.add_argument("--target", default="handoff", help="make target that rebuilds the files")
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    lines = [f"# {args.header}", "# view bytes sha256 make-target"]
    for path in args.files:
        lines.append(f"{os.path.basename(path)} {os.path.getsize(path)} {digest(path)} {args.target}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
