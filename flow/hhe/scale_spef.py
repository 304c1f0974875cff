#!/usr/bin/env python3
"""Copy a SPEF file with every resistance and capacitance scaled by one factor."""

import sys


def main():
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    section = None
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET" and len(fields) == 3:
                    fields[2] = f"{float(fields[2]) * factor:.6g}"
                    line = " ".join(fields) + "\n"
                section = keyword if keyword in ("*CAP", "*RES", "*CONN", "*D_NET", "*END") else section
            elif section in ("*CAP", "*RES") and len(fields) >= 3:
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
