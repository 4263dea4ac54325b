#!/usr/bin/env python3
"""Cell changes between two layout databases"""

import argparse
import collections
import re
import sys

FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUF|HB[1-4])x")


def fail(message):
    print(f"eco_compare: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_cells(path):
    cells = {}
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                if len(fields) != 6:
                    fail(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
                if not FILL.match(fields[2]):
                    cells[fields[1]] = (fields[2], fields[3], fields[4], fields[5])
            elif fields[0] not in ("pin", "port", "function"):
                fail(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
    if not cells:
        fail(f"{path}: no cells")
    return cells


def kind(master, sort):
    if sort != "logic":
        return sort
    return "buffer" if BUFFER.match(master) else "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="connection table of the released database")
    parser.add_argument("after", help="connection table of the changed database")
    arguments = parser.parse_args()
    before = read_cells(arguments.before)
    after = read_cells(arguments.after)

    added = collections.Counter(kind(after[n][0], after[n][1]) for n in after if n not in before)
    removed = collections.Counter(kind(before[n][0], before[n][1]) for n in before if n not in after)
    kept = [n for n in before if n in after]
    moved = [n for n in kept if before[n][2:] != after[n][2:]]
    resized = [n for n in kept if before[n][0] != after[n][0]]

    print(f"cells before      {len(before)}")
    print(f"cells after       {len(after)}")
    for label, counts in (("added", added), ("removed", removed)):
        detail = ", ".join(f"{counts[k]} {k}" for k in sorted(counts))
        print(f"cells {label:<11} {sum(counts.values())}" + (f" ({detail})" if detail else ""))
    print(f"cells moved       {len(moved)}")
    print(f"cells resized     {len(resized)}")
    for name in moved[:20]:
        print(f"moved {name} {before[name][2]},{before[name][3]} to {after[name][2]},{after[name][3]}")
    for name in resized[:20]:
        print(f"resized {name} {before[name][0]} to {after[name][0]}")


if __name__ == "__main__":
    main()
