#!/usr/bin/env python3
"""Table of the worst setup and hold before and after the fill, from the fill-timing logs.

Each log holds two lines 'fill-timing: STATE CORNER MODE CHECK SLACK START END'.
The script fails on a log that lacks one, on a line that it can't read, and
on a state, corner, mode and check that no log gives.
"""

import sys

STATES = ("before", "after")


def main():
    slack = {}
    paths = {}
    for name in sys.argv[1:]:
        found = 0
        with open(name) as log:
            for line in log:
                if not line.startswith("fill-timing:"):
                    continue
                fields = line.split()
                if len(fields) != 8 or fields[1] not in STATES or fields[4] not in ("setup", "hold"):
                    sys.exit(f"fill-timing: {name}: can't read: {line.rstrip()}")
                state, corner, mode, check = fields[1:5]
                try:
                    slack[state, corner, mode, check] = float(fields[5])
                except ValueError:
                    sys.exit(f"fill-timing: {name}: slack is not a number: {line.rstrip()}")
                paths[state, corner, mode, check] = fields[7]
                found += 1
        if found != 2:
            sys.exit(f"fill-timing: {name}: {found} result lines, not 2")

    keys = sorted({key[1:] for key in slack}, key=lambda k: (k[1], k[2] != "setup", k[0] != "slow"))
    rows = []
    for corner, mode, check in keys:
        for state in STATES:
            if (state, corner, mode, check) not in slack:
                sys.exit(f"fill-timing: no {state} {corner} {mode} {check} figure")
        before = slack["before", corner, mode, check]
        after = slack["after", corner, mode, check]
        rows.append((mode, corner, check, f"{before:+.3f}", f"{after:+.3f}", f"{after - before:+.3f}",
                     paths["after", corner, mode, check]))

    head = ("mode", "corner", "check", "before (ns)", "after (ns)", "change", "worst endpoint after the fill")
    widths = [max(len(head[i]), *(len(row[i]) for row in rows)) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
