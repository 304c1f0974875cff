#!/usr/bin/env python3
"""Feed points of the TopMetal2 stripes of a routed hhe_pair, as a [power] table for sign-off.

The chip's ring feeds its TopMetal2 stripes where they leave a row of engines,
so each stripe gets a point at both of its ends, half a stripe width in.
"""

import argparse
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")


def read_stripes(path, layer):
    """{net: [(x0, x1, y) in DEF units]} of the horizontal stripes on one layer, and the units."""
    stripes = {}
    units = None
    net = None
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                words = line.split()
                if words[:1] == ["-"]:
                    net = words[1]
                found = STRIPE.search(line)
                if found and found.group(1) == layer:
                    width, x0, y0, x1, y1 = found.group(2, 3, 4, 5, 6)
                    if y1 in ("*", y0) and x1 != "*":
                        half = int(width) // 2
                        stripes.setdefault(net, []).append((int(x0) + half, int(x1) - half, int(y0)))
    if units is None:
        sys.exit(f"{path}: no units")
    return stripes, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stripes, units = read_stripes(args.def_file, args.layer)
    with open(args.out, "w") as out:
        out.write("[power]\n")
        for net in args.nets:
            if net not in stripes:
                sys.exit(f"{args.def_file}: no {args.layer} stripes on {net}")
            out.write(f"sources.{net} = [\n")
            for x0, x1, y in sorted(stripes[net], key=lambda stripe: stripe[2]):
                for x in (x0, x1):
                    out.write(f'    ["{args.layer}", {x / units:g}, {y / units:g}],\n')
            out.write("]\n")
        print(f"{args.out}: " + ", ".join(f"{len(stripes[net])} stripes on {net}" for net in args.nets))


if __name__ == "__main__":
    main()
