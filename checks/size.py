#!/usr/bin/env python3
"""Utilization and outline of the hhe layout, and the synthesized cell count against the specification's ceiling."""

import argparse
import re
import sys
import tomllib

from netlist import Netlist

START_UTILIZATION = 0.56
RATIO = (1.4, 1.6)
NOT_COUNTED = re.compile(r"sg13g2_(buf|tie)")
FILLERS = re.compile(r"sg13g2_(fill|decap)")


def lef_sizes(lefs, kind):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(rf"^{kind}\s+(\S+)\s*$.*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def layout_figures(def_path, lefs):
    areas = {name: width * height for name, (width, height) in lef_sizes(lefs, "MACRO").items()}
    site_height = {name: height for name, (_, height) in lef_sizes(lefs, "SITE").items()}
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]

    # core: the bounding box of the placement rows
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    x0 = min(int(r[1]) for r in rows) / units
    y0 = min(int(r[2]) for r in rows) / units
    x1 = max(int(r[1]) + int(r[3]) * int(r[5]) for r in rows) / units
    y1 = max(int(r[2]) / units + site_height[r[0]] for r in rows)

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    used = 0.0
    missing = set()
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M):
        if FILLERS.match(master):
            continue
        if master not in areas:
            missing.add(master)
            continue
        used += areas[master]
    if missing:
        sys.exit(f"size: no LEF size for {sorted(missing)}")
    return die, (x1 - x0) * (y1 - y0), used


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--synth", required=True)
parser.add_argument("--limits", required=True)
parser.add_argument("lefs", nargs="+")
args = parser.parse_args()

failures = 0

die, core_area, used = layout_figures(args.def_file, args.lefs)
width, height = die[2] - die[0], die[3] - die[1]
utilization = used / core_area
ratio = width / height
print(f"layout ({args.def_file}): die {width:.2f} x {height:.2f} um, ratio {ratio:.3f}, "
      f"utilization {100 * utilization:.1f}% of the core (the plan starts at {100 * START_UTILIZATION:.0f}%)")
if not RATIO[0] <= ratio <= RATIO[1]:
    print(f"FAIL width/height ratio {ratio:.3f} is outside {RATIO[0]} to {RATIO[1]}")
    failures += 1

ceiling = tomllib.load(open(args.limits, "rb"))["cells"]
netlist = Netlist(args.synth)
counted = sum(1 for cell, _ in netlist.cells.values() if not NOT_COUNTED.match(cell))
print(f"synthesis ({args.synth}): {len(netlist.cells)} cells, {counted} without buffers and ties, ceiling {ceiling}")
if counted > ceiling:
    print(f"FAIL {counted} cells exceed the ceiling of {ceiling}")
    failures += 1

print(f"result: utilization {100 * utilization:.1f}%, ratio {ratio:.3f}, {counted} cells of {ceiling}")
sys.exit(1 if failures else 0)
