#!/usr/bin/env python3
"""Outline, macro rows, unit regions and pins of hhe, from the synthesized netlist."""

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

UTILIZATION = 0.56
ASPECT = 1.5
ASPECT_RANGE = (1.4, 1.6)
PLACE_DENSITY = 0.60
# the small regions are sized for 85% of the placement density
SMALL_REGION_SHARE = 0.85
# Wrapper strips along the macros' pin edges are sized by the macro hook for
# this fill.
STRIP_FILL = 0.50

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42
MARGIN_X = 10 * TRACK_X
MARGIN_Y = ROW_HEIGHT

# halos in um
HALO_PINS = 15.0
HALO_SPINE = 10.0
BACK_TO_BACK_GAP = 4.0

# Scan replaces every flop after the floorplan, so the outline is sized with
# the scan twins' area.
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap)_")
REGISTER = re.compile(r"sg13g2_s?dfrbp")

ONE_PORT = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TWO_PORT = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# macro rows, north to south: (west unit, east unit, side the pins face)
ROWS = [
    ("u_rate_m", "u_rate_h", "south"),
    ("u_rate_n", "u_state_hn", "north"),
    ("u_solve_diag", "u_solve_rhs", "south"),
    ("u_topology", "u_state_vm", "north"),
]
MASTER = {
    "u_rate_m": ONE_PORT, "u_rate_h": ONE_PORT, "u_rate_n": ONE_PORT, "u_topology": ONE_PORT,
    "u_state_hn": TWO_PORT, "u_state_vm": TWO_PORT, "u_solve_diag": TWO_PORT, "u_solve_rhs": TWO_PORT,
}

# Units by region. A unit that the netlist lacks (u_gate_n with two gate
# pipelines) is left out. The wrappers get strips of their own along their
# macros' pin edges, cut out of the band that they face, so they count
# towards that band's size only.
REGION_UNITS = {
    "band_a": ["u_gate_m", "u_gate_h", "u_gate_n"],
    "band_b": ["u_cond", "u_hines", "u_sites", "u_ring"],
    "config": ["u_config"],
    "spine_south": ["u_axi", "u_seq"],
}
BAND_WRAPPERS = {
    "band_a": ["u_rate_m", "u_rate_h", "u_rate_n", "u_state_hn"],
    "band_b": ["u_solve_diag", "u_solve_rhs", "u_topology", "u_state_vm"],
}

# cell counts of the plan, used only where no netlist is given
PLAN_CELLS = {
    "u_gate_m": 2800, "u_gate_h": 2800, "u_gate_n": 2800, "u_cond": 7500, "u_hines": 9000,
    "u_sites": 3000, "u_config": 1800, "u_ring": 1200, "u_axi": 700, "u_seq": 900,
}

RING_BITS = [f"data[{bit}]" for bit in range(40)] + ["valid", "step"]
RING_PITCH = 4 * TRACK_Y
SOUTH_PITCH = 4 * TRACK_X
SOUTH_LAYERS = ["Metal2", "Metal4"]
RING_LAYER = "Metal3"
PIN_WIDTH = 0.20
PIN_DEPTH = 1.00


def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "down":
        steps = math.floor(steps + 1e-9)
    elif mode == "up":
        steps = math.ceil(steps - 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 3)


def read_lef_macros(paths):
    """Sizes, and the bounding box of the signal pins, of every macro in the LEF files."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            pins = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1\s*$", body, re.S | re.M):
                pin_body = pin.group(2)
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                    pins.append(tuple(float(v) for v in rect))
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    return macros


def pin_edge(macro):
    """The edge that carries every signal pin; the plan needs pins on one long edge."""
    ys_low = [r[1] for r in macro["pins"]]
    ys_high = [r[3] for r in macro["pins"]]
    if max(ys_high) < 0.1 * macro["height"]:
        return "bottom"
    if min(ys_low) > 0.9 * macro["height"]:
        return "top"
    raise SystemExit("signal pins are not on one horizontal edge of the macro")


def orientation(edge, faces):
    """R0 or MX so that pins on the master's edge face the given side."""
    if edge == "bottom":
        return "R0" if faces == "south" else "MX"
    return "MX" if faces == "south" else "R0"


def read_netlist(path, top, cell_area):
    """Cells of a flat netlist with their master and nets, in file order."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"module {top} not found in {path}")
    cells = []
    instance = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in instance.findall(module.group(1)):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if master not in cell_area:
            raise SystemExit(f"{master} of {name} has no LEF")
        nets = [n.strip() for n in re.findall(r"\.\w+\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body)]
        cells.append((master, name.lstrip("\\"), [n for n in nets if n]))
    return cells


def unit_of(name):
    """The top-level instance that a cell's name places it in, if any."""
    match = re.match(r"(u_\w+?)[./]", name)
    return match.group(1) if match else None


def assign_units(cells, largest_net=32):
    """Unit of every cell: by name where synthesis kept it, else by the units of its neighbours.

    Synthesis keeps hierarchical names on registers and a few named cells
    only, so each remaining cell takes the unit most of its neighbours have,
    over nets of at most largest_net pins, until nothing changes. Registers
    of the top level (the pipelines between the bands) stay without a unit,
    so that placement leaves them free.
    """
    members = {}
    for index, (_, _, nets) in enumerate(cells):
        for net in nets:
            members.setdefault(net, []).append(index)
    neighbours = [set() for _ in cells]
    for pins in members.values():
        if len(pins) <= largest_net:
            for index in pins:
                neighbours[index].update(pins)
    units = [unit_of(name) for _, name, _ in cells]
    fixed = [unit_of(name) is not None or REGISTER.match(master) is not None for master, name, _ in cells]
    for _ in range(50):
        changed = 0
        for index, unit in enumerate(units):
            if fixed[index]:
                continue
            votes = {}
            for other in neighbours[index]:
                if other != index and units[other] is not None:
                    votes[units[other]] = votes.get(units[other], 0) + 1
            if votes:
                best = max(sorted(votes), key=votes.get)
                if best != unit:
                    units[index] = best
                    changed += 1
        if not changed:
            break
    return units


def stack(args, lef):
    macro_area = sum(lef[m]["width"] * lef[m]["height"] for m in MASTER.values())
    if args.netlist:
        cell_area = {name: m["width"] * m["height"] for name, m in lef.items()}
        netlist = read_netlist(args.netlist, args.top, cell_area)
        units = assign_units(netlist)
        unit_area, unit_flops, cell_units = {}, {}, {}
        for (master, name, _), unit in zip(netlist, units):
            if master in MASTER.values() or NOT_COUNTED.match(master):
                continue
            unit = unit or "top"
            unit_area[unit] = unit_area.get(unit, 0.0) + cell_area[SCAN_TWIN.get(master, master)]
            if master in SCAN_TWIN:
                unit_flops[unit] = unit_flops.get(unit, 0) + 1
            if not unit_of(name) and unit != "top":
                cell_units[name] = unit
        source = os.path.relpath(args.netlist)
    else:
        # The scratch database has no cells: take the plan's mean of 17.9 um2 a cell.
        unit_area = {unit: count * 17.9 for unit, count in PLAN_CELLS.items()}
        unit_flops, cell_units = {}, {}
        source = "plan estimate"
    cells = sum(unit_area.values())
    core_area = (cells + macro_area) / UTILIZATION
    width = snap(math.sqrt(core_area * ASPECT), SITE_WIDTH)
    height = snap(core_area / width, ROW_HEIGHT)
    if not ASPECT_RANGE[0] <= width / height <= ASPECT_RANGE[1]:
        raise SystemExit(f"aspect {width / height:.3f} outside {ASPECT_RANGE}")

    sizes = {unit: (lef[MASTER[unit]]["width"], lef[MASTER[unit]]["height"]) for unit in MASTER}
    widest_row = max(sizes[west][0] + sizes[east][0] for west, east, _ in ROWS)
    if width - widest_row < 2 * HALO_SPINE + 100:
        raise SystemExit(f"core width {width} leaves no spine beside a {widest_row} um row")
    return {
        "source": source, "cells": cells, "macro_area": macro_area, "unit_area": unit_area, "cell_units": cell_units,
        "unit_flops": unit_flops, "width": width, "height": height, "sizes": sizes,
    }


def row_height(sizes, row):
    west, east, _ = row
    return max(sizes[west][1], sizes[east][1])


def layout(plan, lef):
    width, height, sizes = plan["width"], plan["height"], plan["sizes"]
    row1, row2, row3, row4 = ROWS
    fixed = sum(row_height(sizes, row) for row in ROWS) + 4 * HALO_PINS + BACK_TO_BACK_GAP
    free = height - fixed

    def demand(region):
        units = REGION_UNITS[region] + BAND_WRAPPERS.get(region, [])
        return sum(plan["unit_area"].get(u, 0.0) for u in units) / PLACE_DENSITY

    # Bands share the free height by their cell area; band B also holds config.
    demand_a = demand("band_a")
    demand_b = demand("band_b") + demand("config")
    band_a = snap(free * demand_a / (demand_a + demand_b), ROW_HEIGHT)
    band_b = round(free - band_a, 3)

    # y of each row's bottom, core coordinates, south to north
    y_row4 = 0.0
    y_band_b = row_height(sizes, row4) + HALO_PINS
    y_row3 = y_band_b + band_b + HALO_PINS
    y_row2 = y_row3 + row_height(sizes, row3) + BACK_TO_BACK_GAP
    y_band_a = y_row2 + row_height(sizes, row2) + HALO_PINS
    y_row1 = y_band_a + band_a + HALO_PINS
    assert abs(y_row1 + row_height(sizes, row1) - height) < 1e-6

    macros = []
    bottoms = {0: y_row1, 1: y_row2, 2: y_row3, 3: y_row4}
    for index, (west, east, faces) in enumerate(ROWS):
        tall = row_height(sizes, ROWS[index])
        for unit, side in ((west, "west"), (east, "east")):
            master = MASTER[unit]
            w, h = sizes[unit]
            edge = pin_edge(lef[master])
            orient = orientation(edge, faces)
            # Edge rows sit flush with the core edge. Inner rows line up their
            # pin edges, so a shorter macro gives way on its back.
            if index == 0:
                y = height - h
            elif index == len(ROWS) - 1:
                y = 0.0
            else:
                y = bottoms[index] + (tall - h if faces == "north" else 0.0)
            x = 0.0 if side == "west" else round(width - w, 3)
            macros.append({"unit": unit, "master": master, "row": index + 1, "side": side,
                           "x": round(x, 3), "y": round(y, 3), "width": w, "height": h,
                           "orient": orient, "pin_edge": edge, "pins_face": faces})

    def find(unit):
        return next(m for m in macros if m["unit"] == unit)

    def top(m):
        return m["y"] + m["height"]

    def right(m):
        return m["x"] + m["width"]

    # keep-outs: each macro with its halo on the band and spine sides, and
    # the channel between the back-to-back rows
    halos = []
    for m in macros:
        x0, y0, x1, y1 = m["x"], m["y"], right(m), top(m)
        if m["pins_face"] == "south":
            y0 -= HALO_PINS
        else:
            y1 += HALO_PINS
        if m["side"] == "west":
            x1 += HALO_SPINE
        else:
            x0 -= HALO_SPINE
        m["halo"] = [round(v, 3) for v in (x0, y0, x1, y1)]
        halos.append(m["halo"])
    for side in ("west", "east"):
        upper = find(row2[0] if side == "west" else row2[1])
        lower = find(row3[0] if side == "west" else row3[1])
        x0 = min(upper["x"], lower["x"])
        x1 = max(right(upper), right(lower)) + (HALO_SPINE if side == "west" else 0.0)
        x0 -= 0.0 if side == "west" else HALO_SPINE
        halos.append([round(x0, 3), round(top(lower), 3), round(x1, 3), round(upper["y"], 3)])

    # regions, core coordinates
    def box(x0, y0, x1, y1):
        return [round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)]

    a_low = max(top(find(row2[0])), top(find(row2[1]))) + HALO_PINS
    a_high = y_row1 - HALO_PINS
    band_a_boxes = [box(0, a_low, width, a_high)]
    north_gap = box(right(find(row1[0])) + HALO_SPINE, a_high, find(row1[1])["x"] - HALO_SPINE, height)
    band_a_boxes.append(north_gap)
    for unit in row2[:2]:
        m = find(unit)
        if top(m) + HALO_PINS < a_low - 1e-6:
            band_a_boxes.append(box(m["x"] if m["side"] == "west" else m["x"] - HALO_SPINE, top(m) + HALO_PINS,
                                    right(m) + (HALO_SPINE if m["side"] == "west" else 0.0), a_low))

    b_low = y_band_b
    b_high = y_row3 - HALO_PINS
    south_x0 = right(find(row4[0])) + HALO_SPINE
    south_x1 = find(row4[1])["x"] - HALO_SPINE
    south_width = south_x1 - south_x0
    south_area = south_width * b_low
    south_need = demand("spine_south") / SMALL_REGION_SHARE
    south_top = b_low
    if south_need > south_area:
        south_top = snap(b_low + (south_need - south_area) / south_width, ROW_HEIGHT, "up")
    spine_south = [box(south_x0, 0, south_x1, south_top)]

    config_height = snap(max(demand("config") / SMALL_REGION_SHARE / south_width, 2 * ROW_HEIGHT), ROW_HEIGHT, "up")
    config_top = south_top + config_height
    if config_top > b_high - 4 * ROW_HEIGHT:
        raise SystemExit("hhe_config does not fit at the south centre of band B")
    config = [box(south_x0, south_top, south_x1, config_top)]

    band_b_boxes = [box(0, b_low, south_x0, b_high), box(south_x1, b_low, width, b_high),
                    box(south_x0, config_top, south_x1, b_high)]
    for unit in row4[:2]:
        m = find(unit)
        if top(m) + HALO_PINS < b_low - 1e-6:
            band_b_boxes.append(box(m["x"] if m["side"] == "west" else m["x"] - HALO_SPINE, top(m) + HALO_PINS,
                                    right(m) + (HALO_SPINE if m["side"] == "west" else 0.0), b_low))

    regions = {
        "band_a": band_a_boxes,
        "band_b": band_b_boxes,
        "config": config,
        "spine_south": spine_south,
    }
    bands = {"band_a": [a_low, a_high], "band_b": [b_low, b_high]}
    return macros, halos, regions, bands


def area(boxes):
    return sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)


def pins(plan, bands):
    """Pin centres, die coordinates."""
    die_width = plan["width"] + 2 * MARGIN_X
    result = []

    # ring: same height and bit order on both edges, so abutted copies meet pin to pin
    mid = MARGIN_Y + sum(bands["band_b"]) / 2
    first = snap(mid - RING_PITCH * (len(RING_BITS) - 1) / 2, TRACK_Y)
    for index, bit in enumerate(RING_BITS):
        y = round(first + index * RING_PITCH, 3)
        result.append({"name": f"ring_in_{bit}", "layer": RING_LAYER, "edge": "west", "x": 0.0, "y": y})
        result.append({"name": f"ring_out_{bit}", "layer": RING_LAYER, "edge": "east", "x": round(die_width, 3), "y": y})

    # south edge: clocks in the middle, write side to the west, read side to
    # the east, scan at both ends
    west = (["rst_fabric_n"] + [f"s_axi_awaddr[{i}]" for i in range(16)] + ["s_axi_awvalid", "s_axi_awready"]
            + [f"s_axi_wdata[{i}]" for i in range(32)] + [f"s_axi_wstrb[{i}]" for i in range(4)]
            + ["s_axi_wvalid", "s_axi_wready", "s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_bvalid", "s_axi_bready"]
            + ["scan_en", "scan_mode"] + [f"scan_{d}[{k}]" for k in (3, 2, 1, 0) for d in ("out", "in")])
    east = (["rst_core_n"] + [f"s_axi_araddr[{i}]" for i in range(16)] + ["s_axi_arvalid", "s_axi_arready"]
            + [f"s_axi_rdata[{i}]" for i in range(32)] + ["s_axi_rresp[0]", "s_axi_rresp[1]", "s_axi_rvalid", "s_axi_rready"]
            + [f"scan_{d}[{k}]" for k in (4, 5, 6, 7) for d in ("in", "out")])
    centre = snap(die_width / 2, TRACK_X)
    slots = [("clk_fabric", -1), ("clk_core", 0)]
    slots += [(name, -2 - index) for index, name in enumerate(west)]
    slots += [(name, 1 + index) for index, name in enumerate(east)]
    for name, slot in slots:
        result.append({"name": name, "layer": SOUTH_LAYERS[slot % 2], "edge": "south",
                       "x": round(centre + slot * SOUTH_PITCH, 3), "y": 0.0})
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="synthesized netlist; without it the plan's cell counts are used")
    parser.add_argument("--top", default="hhe")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "ihp-sg13g2"))
    parser.add_argument("--sram", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                        "ihp-sg13g2", "libs.ref", "sg13g2_sram"))
    parser.add_argument("--json", help="numbers for the checks")
    parser.add_argument("--tcl", help="numbers for the flow's hooks")
    parser.add_argument("--make", help="outline for the flow's settings")
    parser.add_argument("--units", help="units of the cells that synthesis left unnamed, for the region hook")
    args = parser.parse_args()

    lef_files = [os.path.join(args.platform, "lef", "sg13g2_stdcell.lef")]
    lef_files += [os.path.join(args.sram, "lef", f"{m}.lef") for m in (ONE_PORT, TWO_PORT)]
    lef = read_lef_macros(lef_files)

    plan = stack(args, lef)
    macros, halos, regions, bands = layout(plan, lef)
    pin_list = pins(plan, bands)

    offset = (MARGIN_X, MARGIN_Y)

    def to_die(b):
        return [round(b[0] + offset[0], 3), round(b[1] + offset[1], 3),
                round(b[2] + offset[0], 3), round(b[3] + offset[1], 3)]

    core = [MARGIN_X, MARGIN_Y, round(MARGIN_X + plan["width"], 3), round(MARGIN_Y + plan["height"], 3)]
    die = [0.0, 0.0, round(plan["width"] + 2 * MARGIN_X, 3), round(plan["height"] + 2 * MARGIN_Y, 3)]
    for m in macros:
        m["x"], m["y"] = round(m["x"] + offset[0], 3), round(m["y"] + offset[1], 3)
        m["halo"] = to_die(m["halo"])
    halos = [to_die(b) for b in halos]
    regions = {name: to_die_list for name, to_die_list in
               ((name, [to_die(b) for b in boxes]) for name, boxes in regions.items())}

    region_report = {}
    for name, boxes in regions.items():
        units = [u for u in REGION_UNITS[name] if u in plan["unit_area"] or not args.netlist]
        cell_area = sum(plan["unit_area"].get(u, 0.0) for u in units + BAND_WRAPPERS.get(name, []))
        region_report[name] = {"units": units, "boxes": boxes, "area_um2": round(area(boxes), 1),
                               "cell_area_um2": round(cell_area, 1),
                               "fill": round(cell_area / area(boxes), 3)}

    generator = "scripts/floorplan.py"
    header = f"# Generated by {generator} from {plan['source']}; make outline writes it again.\n"
    result = {
        "generated_by": generator,
        "design": args.top,
        "source": plan["source"],
        "cell_area_um2": round(plan["cells"], 1),
        "macro_area_um2": round(plan["macro_area"], 1),
        "flops": sum(plan["unit_flops"].values()),
        "unit_area_um2": {u: round(a, 1) for u, a in sorted(plan["unit_area"].items())},
        "utilization": UTILIZATION,
        "aspect": round(plan["width"] / plan["height"], 4),
        "aspect_range": ASPECT_RANGE,
        "place_density": PLACE_DENSITY,
        "start_utilization": round((plan["cells"] + plan["macro_area"]) / (plan["width"] * plan["height"]), 4),
        "die": die,
        "core": core,
        "bands": {name: [round(v + MARGIN_Y, 3) for v in span] for name, span in bands.items()},
        "halo": {"pins": HALO_PINS, "spine": HALO_SPINE, "back_to_back": BACK_TO_BACK_GAP},
        "strip_fill": STRIP_FILL,
        "macros": macros,
        "keepouts": halos,
        "regions": region_report,
        "pins": [dict(p, width=PIN_WIDTH, depth=PIN_DEPTH) for p in pin_list],
        "ring_layer": RING_LAYER,
        "south_layers": SOUTH_LAYERS,
    }
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=1) + "\n")

    if args.make:
        Path(args.make).write_text(
            header +
            f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
            f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n"
            f"export PLACE_DENSITY = {PLACE_DENSITY}\n")
    if args.tcl:
        lines = [header.rstrip("\n"), "set floorplan_macros {"]
        for m in macros:
            lines.append(f"    {{{m['unit']} {m['master']} {m['x']:.3f} {m['y']:.3f} {m['orient']}}}")
        lines.append("}")
        lines.append("set floorplan_keepouts {")
        lines += [f"    {{{' '.join(f'{v:.3f}' for v in b)}}}" for b in halos]
        lines.append("}")
        lines.append("set floorplan_regions {")
        for name, entry in region_report.items():
            boxes = " ".join("{" + " ".join(f"{v:.3f}" for v in b) + "}" for b in entry["boxes"])
            lines.append(f"    {{{name} {{{' '.join(entry['units'])}}} {{{boxes}}}}}")
        lines.append("}")
        lines.append("set floorplan_pins {")
        for p in pin_list:
            lines.append(f"    {{{p['name']} {p['layer']} {p['edge']} {p['x']:.3f} {p['y']:.3f}}}")
        lines.append("}")
        lines.append(f"set floorplan_pin_size {{{PIN_WIDTH} {PIN_DEPTH}}}")
        lines.append(f"set floorplan_pin_halo {HALO_PINS}")
        lines.append(f"set floorplan_strip_fill {STRIP_FILL}")
        Path(args.tcl).write_text("\n".join(lines) + "\n")

    if args.units:
        with open(args.units, "w") as out:
            out.write(header)
            out.write("set floorplan_cell_units {\n")
            for name, unit in plan["cell_units"].items():
                out.write(f"    {name} {unit}\n")
            out.write("}\n")

    print(f"cells {plan['cells']:.0f} um2, macros {plan['macro_area']:.0f} um2, "
          f"core {plan['width']:.2f} x {plan['height']:.2f} um (aspect {result['aspect']}), "
          f"utilization {result['start_utilization']:.3f}")
    for name, entry in region_report.items():
        print(f"  {name:12s} {entry['area_um2']:10.0f} um2 of region, {entry['cell_area_um2']:9.0f} um2 of cells, "
              f"fill {entry['fill']:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
