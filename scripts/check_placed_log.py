#!/usr/bin/env python3
"""Fail on what the placed-design check logged: a constraint that matches nothing, an unconstrained endpoint,
a timing loop or a clock problem from check_setup, or a failure of the macro and supply checks."""
import re
import sys

PROBLEMS = [
    (re.compile(r"\[WARNING STA-036\d\].*not found"), "a constraint names nothing"),
    (re.compile(r"\[WARNING STA-0471\]"), "a constraint does nothing"),
    (re.compile(r"There (is|are) \d+ unconstrained endpoints?"), "unconstrained endpoints"),
    (re.compile(r"There (is|are) \d+ unclocked register"), "unclocked registers"),
    (re.compile(r"There (is|are) \d+ combinational loops?"), "combinational loops"),
    (re.compile(r"There (is|are) \d+ .*(multiple clocks|generated clocks? that)"), "clock problems"),
    (re.compile(r"CHECK-PLACED FAIL"), "a macro or supply check failed"),
    (re.compile(r"^\[ERROR|^Error"), "an error"),
]


def main():
    path = sys.argv[1]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"check-placed: FAIL, no log: {error}")
        return 1
    found = []
    for line in lines:
        for pattern, what in PROBLEMS:
            if pattern.search(line):
                found.append(f"{what}: {line.strip()}")
    if not any(line.startswith("CHECK-PLACED PASS") for line in lines):
        found.append("the check did not finish (no pass line)")
    for item in found[:20]:
        print(f"check-placed: {item}")
    if found:
        print(f"check-placed: FAIL, {len(found)} findings in {path}")
        return 1
    print(f"check-placed: PASS, {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
