#!/usr/bin/env python3
"""Trace the scan chains of a layout netlist for the scan simulation."""

import argparse
import re
import sys
from collections import deque

from netlist import Netlist

CHAINS = 8


# Hold repair puts delay cells on the scan path, so they pass it like buffers.
def is_repeater(netlist, name):
    return re.match(r"sg13g2_(buf|inv|dlygate\w+)_", netlist.cell_type(name)) is not None


def scan_successor(netlist, net):
    """The one scan element fed from net, through buffers and inverters."""
    found = []
    queue = deque([(net, 0)])
    seen = set()
    while queue:
        net, parity = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, parity))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cell_type(name)
            if pin == "SCD" and netlist.is_scan_flop(name):
                found.append(("flop", name, parity))
            elif pin == "D" and cell.startswith("sg13g2_dllrq"):
                found.append(("latch", name, parity))
            elif pin == "A" and is_repeater(netlist, name):
                output = "Y" if "_inv_" in cell else "X"
                queue.append((netlist.pin(name, output), parity ^ ("_inv_" in cell)))
    if len(found) != 1:
        raise SystemExit(f"scan: {net} feeds {len(found)} scan elements: {found[:4]}")
    return found[0]


def trace(netlist, chain):
    """Flops of a chain from scan_in to scan_out, with the inversion to each."""
    net, parity = f"scan_in[{chain}]", 0
    flops, latches = [], []
    while True:
        kind, name, step = scan_successor(netlist, net)
        parity ^= step
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise SystemExit(f"scan: chain {chain} ends on {name}")
            return flops, latches, parity
        if kind == "flop":
            flops.append((name, parity))
        else:
            latches.append(name)
        net = netlist.pin(name, "Q")
        if len(flops) > len(netlist.cells):
            raise SystemExit(f"scan: chain {chain} loops")


def clear_drivers(netlist):
    """Registers whose output reaches a flop's clear through logic."""
    stack = [netlist.pin(name, "RESET_B") for name in netlist.cells if netlist.is_scan_flop(name)]
    seen, drivers = set(), set()
    while stack:
        net = stack.pop()
        if net in seen or net in netlist.ports or net not in netlist.drivers:
            continue
        seen.add(net)
        name, _ = netlist.drivers[net]
        if netlist.is_sequential(name):
            drivers.add(name)
            continue
        stack.extend(m for pin, m in netlist.cells[name][1].items() if pin not in ("X", "Y"))
    return drivers


def clear_roots(netlist):
    """Nets from which only buffers lead to the flops' clears, ties aside."""
    roots = set()
    for name in netlist.cells:
        if not netlist.is_scan_flop(name):
            continue
        net = netlist.pin(name, "RESET_B")
        while net in netlist.drivers and netlist.cell_type(netlist.drivers[net][0]).startswith("sg13g2_buf_"):
            net = netlist.pin(netlist.drivers[net][0], "A")
        driver = netlist.drivers.get(net)
        if driver is None or not netlist.cell_type(driver[0]).startswith("sg13g2_tie"):
            roots.add(net)
    return sorted(roots)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--header", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = [trace(netlist, chain) for chain in range(CHAINS)]
    position = {}
    for chain, (flops, latches, parity) in enumerate(chains):
        print(f"chain {chain}: {len(flops)} flops, {len(latches)} lockup latches, "
              f"{'inverting' if parity else 'not inverting'}")
        for index, (name, flop_parity) in enumerate(flops):
            position[name] = (chain, index, flop_parity)

    in_chains = len(position)
    all_flops = sum(1 for name in netlist.cells if netlist.is_scan_flop(name))
    if in_chains != all_flops:
        sys.exit(f"scan: {all_flops - in_chains} of {all_flops} scan flops are in no chain")

    drivers = sorted(clear_drivers(netlist))
    if not drivers:
        sys.exit("scan: no register drives a clear")
    for name in drivers:
        if name not in position:
            sys.exit(f"scan: clear driver {name} is in no chain")
        print(f"clear driver {name}: chain {position[name][0]}, position {position[name][1]}")

    lengths = [len(flops) for flops, _, _ in chains]
    with open(args.header, "w") as out:
        out.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
        out.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(str(c[2]) for c in chains)}}};\n")
        out.write(f"localparam int CLEAR_DRIVERS = {len(drivers)};\n")
        for field, index in (("CHAIN", 0), ("POSITION", 1), ("INVERTS", 2)):
            kind = "bit" if field == "INVERTS" else "int"
            values = ", ".join(str(int(position[name][index])) for name in drivers)
            out.write(f"localparam {kind} CLEAR_{field} [CLEAR_DRIVERS] = '{{{values}}};\n")

        # The reference run holds every clear at its root, so its unload is
        # what the netlist must give when no clear acts.
        roots = clear_roots(netlist)
        print(f"clear roots: {', '.join(roots)}")
        out.write("task automatic hold_clears();\n")
        for net in roots:
            out.write(f"  force dut.{netlist.reference(net)} = 1'b1;\n")
        out.write("endtask\n")


if __name__ == "__main__":
    main()
