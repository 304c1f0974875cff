#!/usr/bin/env python3
"""Hold the filled DEF to the DEF it started from: the same in every line but the FILLS section.

The start must have no FILLS section and the filled DEF one with at least
one shape. Everything else (components, pins, nets and their wires,
special nets, rows, tracks) must be the same line for line. The script
prints the first difference and fails on any, and on a file that it can't
read.
"""

import re
import sys


def read(path):
    kept, fills, inside = [], None, False
    with open(path) as handle:
        for line in handle:
            if not inside and line.startswith("FILLS "):
                match = re.match(r"FILLS (\d+) ;", line)
                if not match:
                    sys.exit(f"unchanged: {path}: can't read '{line.strip()}'")
                fills, inside = int(match.group(1)), True
                continue
            if inside:
                if line.startswith("END FILLS"):
                    inside = False
                continue
            kept.append(line)
    if inside:
        sys.exit(f"unchanged: {path}: the FILLS section has no end")
    if not kept or not kept[-1].startswith("END DESIGN"):
        sys.exit(f"unchanged: {path}: no END DESIGN, the file is cut")
    return kept, fills


def main():
    start, filled = sys.argv[1:3]
    before, before_fills = read(start)
    after, after_fills = read(filled)
    if before_fills is not None:
        sys.exit(f"unchanged: {start} already has {before_fills} fill shapes")
    if not after_fills:
        sys.exit(f"unchanged: {filled} has no fill")
    for number, (old, new) in enumerate(zip(before, after), start=1):
        if old != new:
            sys.exit(f"unchanged: line {number} outside FILLS differs:\n  {start}: {old.rstrip()}\n"
                     f"  {filled}: {new.rstrip()}")
    if len(before) != len(after):
        sys.exit(f"unchanged: {len(before)} lines outside FILLS in {start}, {len(after)} in {filled}")
    print(f"unchanged: {len(after)} lines outside FILLS the same; {after_fills} fill shapes added")


if __name__ == "__main__":
    main()
