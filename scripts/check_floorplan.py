#!/usr/bin/env python3
"""Hold a placed DEF of hhe and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys

ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
CHAIN_SPREAD = 0.03
# farthest a wrapper's read data register may sit from its macro's pin edge, in um
READ_REGISTER_REACH = 30.0
# The regions guide global placement only and are gone from the placed DEF.
# A unit's named cells must still lie in its region, give or take this
# margin in um, all but this share of them.
REGION_MARGIN = 10.0
REGION_STRAYS = 0.01
REPEATERS = {"A": ("X", "Y"), "D": ("Q",)}
# farthest a port's one cell may sit from its pin, in um
PORT_REACH = 50.0
# ports with no cell: the byte offset within a word, which the interface ignores
UNREAD_PORTS = {"s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"}
CLOCK_PORTS = {"clk_core", "clk_fabric"}


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, ok, what):
        print(("pass  " if ok else "FAIL  ") + what)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        fields = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        components[fields[1]] = {
            "master": fields[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in statements(section(text, "PINS")):
        name = statement.split()[1]
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        layer = re.search(r"LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not (layer and place):
            pins[name] = None
            continue
        if place.group(4) != "N":
            raise SystemExit(f"pin {name} has orientation {place.group(4)}")
        x, y = int(place.group(2)), int(place.group(3))
        x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
        pins[name] = {"layer": layer.group(1),
                      "box": [(x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units]}

    blockages = []
    for match in re.finditer(r"-\s*PLACEMENT[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "BLOCKAGES")):
        blockages.append([int(v) / units for v in match.groups()])

    nets = {}
    for statement in statements(section(text, "NETS")):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)

    regions = [s.split()[1] for s in statements(section(text, "REGIONS"))]
    return {"die": die, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "regions": regions}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def near(a, b, tolerance=0.006):
    return abs(a - b) <= tolerance


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def check_outline(report, layout, design, settings, layout_mk):
    die = design["die"]
    report.check(all(near(a, b) for a, b in zip(die, layout["die"])),
                 f"die {die} is the outline's {layout['die']}")
    core = layout["core"]
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    low, high = layout["aspect_range"]
    report.check(low <= aspect <= high, f"core width/height {aspect:.3f} within {low} to {high}")
    report.check(abs(layout["start_utilization"] - layout["utilization"]) <= 0.01,
                 f"starting utilization {layout['start_utilization']:.3f} at the target {layout['utilization']}")
    report.check(layout_mk.get("CORE_AREA", "").split() == [f"{v:.3f}" for v in core],
                 "the flow's CORE_AREA is the outline's core")
    report.check(settings.get("MAX_ROUTING_LAYER") == "Metal5" and settings.get("MIN_ROUTING_LAYER") == "Metal2",
                 f"signal layers Metal2 to Metal5 (got {settings.get('MIN_ROUTING_LAYER')} "
                 f"to {settings.get('MAX_ROUTING_LAYER')})")

def check_regions(report, layout, design):
    """The named cells of each unit lie in its region."""
    for name, region in layout["regions"].items():
        boxes = [[b[0] - REGION_MARGIN, b[1] - REGION_MARGIN, b[2] + REGION_MARGIN, b[3] + REGION_MARGIN]
                 for b in region["boxes"]]
        prefixes = tuple(f"{unit}." for unit in region["units"])
        cells = [c for n, c in design["components"].items() if n.startswith(prefixes) and c["x"] is not None]
        strays = [c for c in cells
                  if not any(b[0] <= c["x"] <= b[2] and b[1] <= c["y"] <= b[3] for b in boxes)]
        report.check(cells and len(strays) <= REGION_STRAYS * len(cells),
                     f"region {name}: {len(strays)} of {len(cells)} named cells outside it")


def check_macros(report, layout, design):
    macros = {name: c for name, c in design["components"].items() if c["master"].startswith("RM_IHPSG13_")}
    report.check(len(macros) == len(layout["macros"]), f"{len(macros)} SRAM macros placed")
    for plan in layout["macros"]:
        found = [(name, c) for name, c in macros.items() if re.match(re.escape(plan["unit"]) + r"[./]", name)]
        if len(found) != 1:
            report.check(False, f"one macro in {plan['unit']}")
            continue
        name, component = found[0]
        orient = ORIENT.get(component["orient"], component["orient"])
        where = near(component["x"], plan["x"]) and near(component["y"], plan["y"])
        report.check(component["master"] == plan["master"] and where and component["status"] in ("FIXED", "FIRM"),
                     f"{name} at ({component['x']}, {component['y']}), {component['status']}")
        # the pin edge of the master, turned by the orientation, must face the band
        faces = {("bottom", "R0"): "south", ("bottom", "MX"): "north",
                 ("top", "R0"): "north", ("top", "MX"): "south"}.get((plan["pin_edge"], orient))
        report.check(faces == plan["pins_face"], f"{name} is {orient}, pins face {faces}, the band is {plan['pins_face']}")


def check_read_registers(report, layout, design):
    """Each wrapper's read data registers lie along its macro's pin edge."""
    for plan in layout["macros"]:
        edge = plan["y"] if plan["pins_face"] == "south" else plan["y"] + plan["height"]
        pattern = re.compile(re.escape(plan["unit"]) + r"\.(a_|b_)?rdata\\?\[")
        distances = [abs(c["y"] - edge) for name, c in design["components"].items()
                     if pattern.match(name) and c["master"].startswith("sg13g2_sdfrbp") and c["y"] is not None]
        farthest = max(distances) if distances else None
        report.check(farthest is not None and farthest <= READ_REGISTER_REACH,
                     f"{plan['unit']}: {len(distances)} read data registers, the farthest "
                     f"{farthest if farthest is None else round(farthest, 1)} um from the pin edge")


def check_keepouts(report, layout, design):
    for box in layout["keepouts"]:
        report.check(any(covers(b, box) for b in design["blockages"]), f"keep-out {box} is a placement blockage")
    cells = [c for c in design["components"].values()
             if not c["master"].startswith("RM_IHPSG13_") and c["x"] is not None]
    inside = 0
    for cell in cells:
        for box in layout["keepouts"]:
            if box[0] < cell["x"] < box[2] - 0.1 and box[1] < cell["y"] < box[3] - 0.1:
                inside += 1
                break
    report.check(inside == 0, f"{inside} cells inside keep-outs")


def check_pins(report, layout, design):
    die = design["die"]
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin is None]
    report.check(not unplaced, f"every port has a pin shape ({len(unplaced)} without)")
    edges = {}
    for name, pin in pins.items():
        if pin is None:
            continue
        box = pin["box"]
        if near(box[0], die[0]):
            edges[name] = "west"
        elif near(box[2], die[2]):
            edges[name] = "east"
        elif near(box[1], die[1]):
            edges[name] = "south"
        elif near(box[3], die[3]):
            edges[name] = "north"
        else:
            edges[name] = "inside"
    north = [n for n, e in edges.items() if e in ("north", "inside")]
    report.check(not north, f"no pin on the north edge or inside the die ({north[:4]})")

    ring_in = {n[len("ring_in_"):]: p for n, p in pins.items() if n.startswith("ring_in_")}
    ring_out = {n[len("ring_out_"):]: p for n, p in pins.items() if n.startswith("ring_out_")}
    layer = layout["ring_layer"]
    report.check(ring_in and set(ring_in) == set(ring_out), f"{len(ring_in)} ring bits on each side")
    report.check(all(edges[f"ring_in_{b}"] == "west" for b in ring_in), "ring inputs on the west edge")
    report.check(all(edges[f"ring_out_{b}"] == "east" for b in ring_out), "ring outputs on the east edge")
    report.check(all(p["layer"] == layer for p in list(ring_in.values()) + list(ring_out.values())),
                 f"ring pins on {layer}")
    mismatched = [b for b in ring_in if b in ring_out and
                  not (near(ring_in[b]["box"][1], ring_out[b]["box"][1]) and near(ring_in[b]["box"][3], ring_out[b]["box"][3]))]
    report.check(not mismatched, f"ring pins at equal offsets west and east ({mismatched[:4]})")
    order_in = sorted(ring_in, key=lambda b: ring_in[b]["box"][1])
    order_out = sorted(ring_out, key=lambda b: ring_out[b]["box"][1])
    report.check(order_in == order_out, "ring bits in the same order on both edges")

    others = [n for n in pins if not n.startswith(("ring_in_", "ring_out_"))]
    report.check(all(edges.get(n) == "south" for n in others if pins[n]),
                 f"the other {len(others)} pins on the south edge")
    layers = set(pins[n]["layer"] for n in others if pins[n])
    report.check(layers <= set(layout["south_layers"]), f"south pins on {sorted(layers)}")
    clocks = [pins[c]["box"] for c in ("clk_core", "clk_fabric") if pins.get(c)]
    middle = (die[0] + die[2]) / 2
    report.check(len(clocks) == 2 and all(abs((b[0] + b[2]) / 2 - middle) < 10 for b in clocks),
                 "clocks at the middle of the south edge")


def check_port_cells(report, design):
    """Every signal port but the clocks reaches exactly one cell, placed at its pin."""
    components = design["components"]
    cells_of = {}
    for net, pins in design["nets"].items():
        ports = [pin.replace("\\", "") for inst, pin in pins if inst == "PIN"]
        for port in ports:
            cells_of[port] = [inst for inst, pin in pins if inst != "PIN"]
    far, shared, missing = [], [], []
    worst = 0.0
    for name, pin in design["pins"].items():
        port = name.replace("\\", "")
        if port in CLOCK_PORTS or pin is None:
            continue
        cells = cells_of.get(port, [])
        if not cells:
            if port not in UNREAD_PORTS:
                missing.append(port)
            continue
        if len(cells) != 1:
            shared.append(f"{port} ({len(cells)} cells)")
            continue
        cell = components[cells[0]]
        box = pin["box"]
        reach = ((cell["x"] - (box[0] + box[2]) / 2) ** 2 + (cell["y"] - (box[1] + box[3]) / 2) ** 2) ** 0.5
        worst = max(worst, reach)
        if reach > PORT_REACH:
            far.append(f"{port} {reach:.0f} um")
    report.check(not missing, f"every read or driven port has a cell ({missing[:4]})")
    report.check(not shared, f"each port reaches exactly one cell ({shared[:4]})")
    report.check(not far, f"each port's cell within {PORT_REACH:.0f} um of its pin, worst {worst:.0f} um "
                          f"({len(far)} farther: {far[:4]})")


def check_chains(report, design, count):
    components = design["components"]
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def next_links(net):
        """Scan inputs, lockup latches and scan outputs that a net reaches through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                master = components.get(inst, {}).get("master", "")
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SCD" and master.startswith("sg13g2_sdfrbp"):
                    found.append((inst, "Q"))
                elif pin == "D" and master == "sg13g2_dllrq_1":
                    found.append((inst, "Q"))
                elif pin == "A" and master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                    queue.append(net_of.get((inst, "X" if "buf" in master else "Y")))
        return found

    def follow(net):
        """Flops of a chain from a net, and the port it ends at."""
        chain = []
        while net is not None:
            links = next_links(net)
            if len(links) != 1:
                return chain, None
            inst, pin = links[0]
            if inst == "PIN":
                return chain, pin
            if components[inst]["master"].startswith("sg13g2_sdfrbp"):
                chain.append(inst)
            net = net_of.get((inst, pin))
        return chain, None

    flops = sum(1 for c in components.values() if c["master"].startswith("sg13g2_sdfrbp"))
    plain = sum(1 for c in components.values() if re.match(r"sg13g2_dfrbp", c["master"]))
    report.check(plain == 0, f"{plain} flops without scan")
    lengths = []
    stitched = 0
    for k in range(count):
        start = net_of.get(("PIN", f"scan_in[{k}]"))
        if start is None:
            start = next((n for n, pins in design["nets"].items() if ("PIN", f"scan_in[{k}]") in pins
                          or ("PIN", f"scan_in\\[{k}\\]") in pins), None)
        chain, end = follow(start)
        ok = end is not None and end.replace("\\", "") == f"scan_out[{k}]"
        report.check(ok and chain, f"chain {k}: {len(chain)} flops from scan_in[{k}] to {end}")
        lengths.append(len(chain))
        stitched += len(chain)
    report.check(stitched == flops, f"{stitched} of {flops} scan flops on a chain")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        report.check(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)} "
                                             f"within {CHAIN_SPREAD:.0%}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--layout", required=True, help="numbers of the outline script")
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    layout = json.load(open(args.layout))
    settings = read_settings(args.config)
    layout_mk = read_settings(re.sub(r"config\.mk$", "layout.mk", args.config))
    design = read_def(args.def_file)

    report = Report()
    check_outline(report, layout, design, settings, layout_mk)
    check_macros(report, layout, design)
    check_keepouts(report, layout, design)
    check_regions(report, layout, design)
    check_read_registers(report, layout, design)
    check_pins(report, layout, design)
    check_port_cells(report, design)
    check_chains(report, design, args.chains)
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
