#!/usr/bin/env python3
"""Copies a macro's Liberty view without its internal_power groups.

The register file view carries a placeholder energy on every clock edge. Sign-off adds the specification's
macro power to it, so the copy that sign-off and the flow read has the groups removed and keeps all else.
"""
import sys


def strip_groups(text, name):
    out = []
    index = 0
    removed = 0
    while True:
        start = text.find(name, index)
        if start < 0:
            out.append(text[index:])
            break
        head = text[start + len(name):].lstrip()
        if not head.startswith("("):
            out.append(text[index:start + len(name)])
            index = start + len(name)
            continue
        brace = text.find("{", start)
        depth = 0
        end = brace
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        line_start = text.rfind("\n", 0, start) + 1
        out.append(text[index:line_start])
        index = end + 1
        if index < len(text) and text[index] == "\n":
            index += 1
        removed += 1
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_liberty.py IN.lib OUT.lib")
    with open(sys.argv[1]) as source:
        text = source.read()
    stripped, removed = strip_groups(text, "internal_power")
    if removed == 0:
        sys.exit(f"macro_liberty: {sys.argv[1]} has no internal_power group")
    if stripped.count("{") != stripped.count("}"):
        sys.exit("macro_liberty: braces do not balance after the cut")
    if "internal_power" in stripped:
        sys.exit("macro_liberty: an internal_power group is left")
    with open(sys.argv[2], "w") as target:
        target.write(stripped)
    print(f"macro_liberty: {removed} internal_power groups removed, {sys.argv[2]} written")


if __name__ == "__main__":
    main()
