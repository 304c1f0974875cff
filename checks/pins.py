#!/usr/bin/env python3
"""Ring pins of hhe from its hand-off LEF or DEF, and their meeting in hhe_pair."""

import argparse
import csv
import re
import sys
from collections import Counter

TOLERANCE = 0.0005
RING_BITS = [f"data[{bit}]" for bit in range(40)] + ["valid", "step"]


def read_lef(path, macro="hhe"):
    text = open(path).read()
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M).group(1)
    width, height = (float(v) for v in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin, re.S):
            for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", rects):
                shapes.append((layer, tuple(float(v) for v in rect)))
        pins[name] = shapes
    return width, height, pins


def read_def_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(v) / units for v in
                      re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups())
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for statement in re.split(r";\s*\n", section):
        match = re.search(r"-\s+(\S+).*?LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                          r".*?(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement, re.S)
        if not match:
            continue
        name, layer = match.group(1), match.group(2)
        left, bottom, right, top, x, y = (int(v) / units for v in match.groups()[2:8])
        if match.group(9) != "N":
            sys.exit(f"pins: {name} has orientation {match.group(9)}")
        pins[name] = [(layer, (x + left - x0, y + bottom - y0, x + right - x0, y + top - y0))]
    return x1 - x0, y1 - y0, pins


def components(path, master):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = {}
    for name, x, y, orient in re.findall(
            rf"-\s+(\S+)\s+{master}\b[^;]*?(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text):
        placed[name] = (int(x) / units, int(y) / units, orient)
    return placed


def place(rect, origin, height):
    x, y, orient = origin
    left, bottom, right, top = rect
    if orient == "N":
        return (x + left, y + bottom, x + right, y + top)
    if orient == "FS":
        return (x + left, y + height - top, x + right, y + height - bottom)
    sys.exit(f"pins: orientation {orient} is not one the chip uses")


def ring_pin(pins, side, bit):
    shapes = pins.get(f"ring_{side}_{bit}")
    if not shapes:
        return None
    return shapes[0]


def check_block(width, height, pins):
    failures = []
    offsets = {}
    for side, edge in (("in", 0.0), ("out", width)):
        order = []
        for bit in RING_BITS:
            shape = ring_pin(pins, side, bit)
            if shape is None:
                failures.append(f"ring_{side}_{bit} has no pin")
                continue
            layer, (left, bottom, right, top) = shape
            if layer != "Metal3":
                failures.append(f"ring_{side}_{bit} is on {layer}")
            if abs((left if side == "in" else right) - edge) > TOLERANCE:
                failures.append(f"ring_{side}_{bit} is not on the {'west' if side == 'in' else 'east'} edge")
            offsets[(side, bit)] = (bottom, top)
            order.append(((bottom + top) / 2, bit))
        if [bit for _, bit in sorted(order)] != [bit for _, bit in order]:
            failures.append(f"ring_{side}_* do not run from data bit 0 to step going north")
    worst = 0.0
    for bit in RING_BITS:
        if ("in", bit) in offsets and ("out", bit) in offsets:
            shift = max(abs(a - b) for a, b in zip(offsets[("in", bit)], offsets[("out", bit)]))
            worst = max(worst, shift)
            if shift > TOLERANCE:
                failures.append(f"ring_out_{bit} is {shift:.3f} um off ring_in_{bit}")
    return failures, worst


def check_pair(path, height, pins):
    placed = components(path, "hhe")
    if set(placed) != {"u_hhe0", "u_hhe1"}:
        return [f"{path}: hhe instances {sorted(placed)}"], None
    failures = []
    worst = 0.0
    for bit in RING_BITS:
        source = ring_pin(pins, "out", bit)
        target = ring_pin(pins, "in", bit)
        if source is None or target is None:
            failures.append(f"ring {bit} has no pin")
            continue
        east = place(source[1], placed["u_hhe0"], height)
        west = place(target[1], placed["u_hhe1"], height)
        gap = max(abs(east[2] - west[0]), abs(east[1] - west[1]), abs(east[3] - west[3]))
        worst = max(worst, gap)
        if gap > TOLERANCE:
            failures.append(f"u_hhe0 ring_out_{bit} misses u_hhe1 ring_in_{bit} by {gap:.3f} um")
    return failures, placed["u_hhe0"][2]


def edge_offset(rect, width, height):
    left, bottom, right, top = rect
    if abs(left) <= TOLERANCE:
        return "west", (bottom + top) / 2
    if abs(right - width) <= TOLERANCE:
        return "east", (bottom + top) / 2
    if abs(bottom) <= TOLERANCE:
        return "south", (left + right) / 2
    if abs(top - height) <= TOLERANCE:
        return "north", (left + right) / 2
    return "area", (left + right) / 2 if top - bottom >= right - left else (bottom + top) / 2


def check_pin_order(path, width, height, pins):
    """The released pin order must list every pin shape of the view, and nothing else."""
    view = Counter()
    for name, shapes in pins.items():
        for layer, rect in shapes:
            edge, offset = edge_offset(rect, width, height)
            view[(name, edge, f"{offset:.3f}", layer)] += 1
    listed = Counter((row["pin"], row["edge"], f"{float(row['offset_um']):.3f}", row["layer"])
                     for row in csv.DictReader(open(path)))
    failures = [f"pin order: {name} {edge} {offset} {layer} is not in the view"
                for name, edge, offset, layer in sorted(listed - view)]
    failures += [f"pin order: {name} {edge} {offset} {layer} is missing"
                 for name, edge, offset, layer in sorted(view - listed)]
    return failures, sum(listed.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="the block's LEF or DEF")
    parser.add_argument("--pair", nargs="*", default=[], metavar="VARIANT=DEF")
    parser.add_argument("--pin-order", help="the released pin order (CSV), held to the LEF")
    args = parser.parse_args()

    if args.view.endswith(".lef"):
        width, height, pins = read_lef(args.view)
    else:
        width, height, pins = read_def_pins(args.view)
    failures, worst = check_block(width, height, pins)
    print(f"hhe ({args.view}): {width:.2f} x {height:.2f} um, 42 ring pin pairs, "
          f"largest offset difference {worst:.4f} um")

    if args.pin_order:
        if not args.view.endswith(".lef"):
            sys.exit("pins: the pin order is held to the LEF, which the view is not")
        order_failures, rows = check_pin_order(args.pin_order, width, height, pins)
        failures += order_failures
        print(f"pin order ({args.pin_order}): {rows} rows, {len(order_failures)} off the view")

    met = []
    for entry in args.pair:
        variant, path = entry.split("=", 1)
        pair_failures, orient = check_pair(path, height, pins)
        failures += [f"{variant}: {failure}" for failure in pair_failures]
        if not pair_failures:
            met.append(f"{variant} ({orient})")
        print(f"hhe_pair {variant} ({path}): {len(pair_failures)} ring pins apart")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    print(f"result: {len(failures)} faults, pair variants meeting: {', '.join(met) or 'none'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
