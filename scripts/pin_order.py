#!/usr/bin/env python3
"""Pin order of a macro from its abstract LEF, one CSV row per pin shape."""

import argparse
import csv
import re
import sys

TOLERANCE = 0.0005
EDGE_ORDER = {"west": 0, "south": 1, "east": 2, "north": 3, "area": 4}


def read_macro(path, macro):
    text = open(path).read()
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"pin_order: {path} has no macro {macro}")
    body = match.group(1)
    width, height = (float(v) for v in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body).groups())

    pins = []
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        shapes = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.S | re.M):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(v) for v in words[1:5])))
        if not shapes:
            sys.exit(f"pin_order: pin {name} has no shape")
        pins.append((name, direction.group(1).lower() if direction else "", shapes))
    return width, height, pins


def placement(rect, width, height):
    """Edge of the die that the shape touches, and its centre along that edge."""
    left, bottom, right, top = rect
    if abs(left) < TOLERANCE:
        return "west", (bottom + top) / 2
    if abs(right - width) < TOLERANCE:
        return "east", (bottom + top) / 2
    if abs(bottom) < TOLERANCE:
        return "south", (left + right) / 2
    if abs(top - height) < TOLERANCE:
        return "north", (left + right) / 2
    # Supply stripes lie over the die: upright ones by their x, others by their y.
    if top - bottom >= right - left:
        return "area", (left + right) / 2
    return "area", (bottom + top) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="hhe")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, pins = read_macro(args.lef, args.macro)
    rows = []
    for name, direction, shapes in pins:
        for layer, rect in shapes:
            edge, offset = placement(rect, width, height)
            rows.append((EDGE_ORDER[edge], offset, name, direction, edge, layer))
    rows.sort()

    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["pin", "direction", "edge", "offset_um", "layer"])
        for _, offset, name, direction, edge, layer in rows:
            writer.writerow([name, direction, edge, f"{offset:.3f}", layer])

    counts = {}
    for row in rows:
        counts[row[4]] = counts.get(row[4], 0) + 1
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in EDGE_ORDER if edge in counts)
    print(f"pin_order: {args.macro} {width:g} x {height:g} um, {len(pins)} pins, {len(rows)} shapes ({summary})")


if __name__ == "__main__":
    main()
