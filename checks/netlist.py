"""A flat gate-level netlist: its ports, its cells and the nets between them."""

import re
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dl|slgcp|lgcp)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        self.module = re.search(r"\bmodule\s+(\S+)", text).group(1)
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.written = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self._declare(keyword, statement)
            elif keyword in ("wire", "assign"):
                continue
            else:
                self._instance(statement)

    def _declare(self, direction, statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        for name in match.group(4).split(","):
            name = net_name(name)
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        cell, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            net = net.strip()
            if not net or net.startswith("{"):
                continue
            written, net = net, net_name(net)
            self.written[net] = written if written.startswith("\\") else net
            pins[pin] = net
            if pin in OUTPUT_PINS:
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))
        self.cells[name] = (cell, pins)

    def reference(self, net):
        """The net as a hierarchical name may give it."""
        written = self.written.get(net, net)
        return written + " " if written.startswith("\\") else written

    def cell_type(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def is_scan_flop(self, name):
        return self.cells[name][0].startswith("sg13g2_sdfr")
