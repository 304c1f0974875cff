"""Standard cells, flip-flops and cell area of a hierarchical gate netlist, by instance of the top module (SRAM macros left out)."""

import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)\s*\((.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def areas(liberty_files):
    area = {}
    for path in liberty_files:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([\d.]+)", text, re.S):
            area[match.group(1)] = float(match.group(2))
    return area


def modules(text):
    found = {}
    for match in MODULE.finditer(text):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        found[name] = [(cell.lstrip("\\"), instance.lstrip("\\"))
                       for cell, instance in INSTANCE.findall(body) if cell not in KEYWORDS]
    return found


def totals(name, found, area, memo):
    """(cells, flip-flops, area) of one module with everything below it."""
    if name in memo:
        return memo[name]
    cells = flops = 0
    size = 0.0
    for cell, _ in found[name]:
        if cell in found:
            below = totals(cell, found, area, memo)
            cells += below[0]
            flops += below[1]
            size += below[2]
        elif cell in area and not cell.startswith("RM_IHPSG13"):
            cells += 1
            flops += cell.startswith(("sg13g2_df", "sg13g2_sdf"))
            size += area[cell]
    memo[name] = (cells, flops, size)
    return memo[name]


if __name__ == "__main__":
    netlist, top, *libraries = sys.argv[1:]
    area = areas(libraries)
    found = modules(open(netlist).read())
    memo = {}
    rows = defaultdict(lambda: [0, 0, 0.0])
    for cell, instance in found[top]:
        if cell in found:
            cells, flops, size = totals(cell, found, area, memo)
            unit = instance
        elif cell in area and not cell.startswith("RM_IHPSG13"):
            cells, flops, size = 1, int(cell.startswith(("sg13g2_df", "sg13g2_sdf"))), area[cell]
            unit = "(top level)"
        else:
            continue
        rows[unit][0] += cells
        rows[unit][1] += flops
        rows[unit][2] += size
    print(f"{'instance':28} {'cells':>8} {'flops':>7} {'area_um2':>12}")
    for unit, (cells, flops, size) in sorted(rows.items(), key=lambda item: -item[1][0]):
        print(f"{unit:28} {cells:8d} {flops:7d} {size:12.1f}")
    print(f"{'total':28} {sum(row[0] for row in rows.values()):8d} {sum(row[1] for row in rows.values()):7d} "
          f"{sum(row[2] for row in rows.values()):12.1f}")
