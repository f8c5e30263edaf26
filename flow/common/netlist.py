"""Cell areas and instances of a flat gate netlist."""

import re

CELL_HEADER = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

# Scan twins of the library's flip-flops
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_buf_")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                header = CELL_HEADER.match(line)
                if header:
                    cell = header.group(1)
                    continue
                area = AREA.match(line)
                if area and cell and cell not in areas:
                    areas[cell] = float(area.group(1))
    return areas


class Netlist:
    """The top module of a netlist: its ports and its (cell, instance) pairs."""

    def __init__(self, path, top):
        self.ports = []
        self.instances = []
        module = None
        with open(path) as handle:
            for line in handle:
                header = MODULE.match(line)
                if header:
                    module = header.group(1)
                    continue
                if module != top:
                    continue
                port = PORT.match(line)
                if port:
                    direction, msb, lsb, names = port.groups()
                    width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                    for name in names.split(","):
                        self.ports.append((name.strip(), direction, width))
                    continue
                instance = INSTANCE.match(line)
                if instance and instance.group(1) not in ("module", "input", "output", "wire", "assign"):
                    self.instances.append((instance.group(1), instance.group(2).lstrip("\\")))
        if not self.ports and not self.instances:
            raise ValueError(f"{path}: no module {top}")

    def of_cell(self, pattern):
        return [(cell, name) for cell, name in self.instances if re.search(pattern, cell)]


def summary(netlist, areas, macros=()):
    """Counts and areas in um2; macros are cell names counted apart from logic."""
    figures = {"cells": 0, "flops": 0, "latches": 0, "clock_gates": 0, "buffers": 0,
               "macros": 0, "cell_area": 0.0, "buffer_area": 0.0, "macro_area": 0.0,
               "scan_area": 0.0, "unknown": []}
    for cell, _ in netlist.instances:
        if cell not in areas:
            figures["unknown"].append(cell)
            continue
        area = areas[cell]
        if cell in macros:
            figures["macros"] += 1
            figures["macro_area"] += area
            continue
        figures["cells"] += 1
        figures["cell_area"] += area
        if FLOP.match(cell):
            figures["flops"] += 1
            twin = SCAN_TWINS.get(cell)
            if twin:
                figures["scan_area"] += areas[twin] - area
        elif LATCH.match(cell):
            figures["latches"] += 1
        elif CLOCK_GATE.match(cell):
            figures["clock_gates"] += 1
        elif BUFFER.match(cell):
            figures["buffers"] += 1
            figures["buffer_area"] += area
    figures["unknown"] = sorted(set(figures["unknown"]))
    return figures
