#!/usr/bin/env python3
"""Hold a placed dpp_partition and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                try:
                    settings[match.group(1)] = float(match.group(2))
                except ValueError:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["CLASS"]:
                    classes.setdefault(macro, words[1])
    return sizes, classes


class Def:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"#[^\n]*", "", text)
        self.scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [float(v) / self.scale for v in re.search(
            r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = tuple(die)
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = set()
        self.supply_layers = set()
        self.rows = []
        for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                               text, re.M):
            x, y, count_x, count_y, step_x, _ = (float(v) for v in row.groups())
            self.rows.append((x / self.scale, y / self.scale, count_x * step_x / self.scale))
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             statement, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[name] = (master, float(x) / self.scale, float(y) / self.scale, orient)
            else:
                name, master = statement.split()[1:3]
                self.components[name] = (master, None, None, None)
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(1)) / self.scale if place else None,
                "y": float(place.group(2)) / self.scale if place else None,
                "net": net.group(1) if net else name,
            }
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
                self.wire_layers.add(layer)
        for statement in self.section(text, "SPECIALNETS"):
            for layer, width in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)", statement):
                if int(width) > 0:
                    self.supply_layers.add(layer)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not match:
            return []
        return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(x, y, size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Checks:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan script")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.floorplan) as handle:
        plan = json.load(handle)
    sizes, classes = read_lef_sizes(args.lef)
    layout = Def(args.def_file)
    checks = Checks()
    die_x0, die_y0, die_x1, die_y1 = layout.die
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0

    unknown = sorted({master for master, *_ in layout.components.values() if master not in sizes})
    checks.report("masters", not unknown, "every master has a LEF size" if not unknown
                  else "no LEF size for " + " ".join(unknown[:5]))
    macros, cells = {}, {}
    for name, (master, x, y, orient) in layout.components.items():
        if master not in sizes:
            continue
        target = macros if classes.get(master) == "BLOCK" else cells
        target[name] = (master, x, y, orient)

    # Outline
    checks.report("width", abs(die_width - plan["width_um"]) < 0.01,
                  f"{die_width:.2f} um against the plan's {plan['width_um']:.2f}")
    unplaced = [name for name, (_, x, *_rest) in {**macros, **cells}.items() if x is None]
    checks.report("placed", not unplaced, f"{len(unplaced)} instances unplaced")

    # Utilization
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in cells.values() if not m.startswith("sg13g2_fill"))
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in macros.values())
    core_width = die_width - 2 * settings["core_margin_x"]
    core_height = die_height - 2 * settings["core_margin_y"]
    utilization = (cell_area + macro_area) / (core_width * core_height)
    low, high = settings["placed_utilization_min"], settings["placed_utilization_max"]
    checks.report("utilization", low <= utilization <= high,
                  f"{100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                  f"core {core_width:.2f} x {core_height:.2f} um), allowed {100 * low:.0f} to {100 * high:.0f}%")

    # SRAM rows and orientation
    middle = (die_y0 + die_y1) / 2
    row = settings["row_height"]
    core_y0, core_y1 = die_y0 + settings["core_margin_y"], die_y1 - settings["core_margin_y"]
    wrong = []
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        if x is None:
            continue
        boxes[name] = box(x, y, sizes[master], orient)
        north = (boxes[name][1] + boxes[name][3]) / 2 > middle
        if north and (orient != "N" or core_y1 - boxes[name][3] > row):
            wrong.append(f"{name} {orient} at y {y:.2f} (north row wants N against the top of the core)")
        if not north and (orient != "FS" or boxes[name][1] - core_y0 > row):
            wrong.append(f"{name} {orient} at y {y:.2f} (south row wants FS against the bottom of the core)")
        if boxes[name][0] < die_x0 or boxes[name][2] > die_x1 or boxes[name][1] < die_y0 or boxes[name][3] > die_y1:
            wrong.append(f"{name} leaves the die")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlap(boxes[first], boxes[second]):
                wrong.append(f"{first} overlaps {second}")
    checks.report("sram rows", not wrong and len(macros) > 0,
                  f"{len(macros)} SRAMs, pins facing the middle" if not wrong else "; ".join(wrong[:4]))

    # Keep-outs
    halo_x, halo_y = settings["macro_halo_x"], settings["macro_halo_y"]
    intruders = []
    for macro, (mx0, my0, mx1, my1) in boxes.items():
        keep_out = (mx0 - halo_x, my0 - halo_y, mx1 + halo_x, my1 + halo_y)
        for name, (master, x, y, orient) in cells.items():
            if x is not None and overlap(box(x, y, sizes[master], orient), keep_out):
                intruders.append(f"{name} near {macro}")
    checks.report("keep-outs", not intruders,
                  f"no cell within {halo_x:g} um (x) or {halo_y:g} um (y) of an SRAM" if not intruders
                  else f"{len(intruders)} cells, such as " + "; ".join(intruders[:3]))

    # Pins
    misplaced = []
    for name, pin in layout.pins.items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
        elif abs(pin["x"] - die_x0) > 1.0:
            misplaced.append(f"{name} at x {pin['x']:.2f}, not on the west edge")
        elif pin["layer"] != settings["pin_layer"]:
            misplaced.append(f"{name} on {pin['layer']}")
        elif any(overlap((pin["x"], pin["y"], pin["x"] + 0.01, pin["y"] + 0.01),
                         (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)) for b in boxes.values()):
            misplaced.append(f"{name} at y {pin['y']:.2f}, beside an SRAM")
    signal_pins = [p for p in layout.pins.values() if p["net"] not in ("VDD", "VSS")]
    checks.report("pin side", not misplaced,
                  f"{len(signal_pins)} pins on the west edge between the SRAM rows" if not misplaced
                  else f"{len(misplaced)} pins, such as " + "; ".join(misplaced[:3]))
    clk = layout.pins.get("clk")
    clk_ok = clk is not None and clk["y"] is not None and abs(clk["y"] - middle) <= 2 * settings["pin_track_pitch"]
    checks.report("clk pin", clk_ok, f"clk at y {clk['y']:.2f}, edge middle {middle:.2f}" if clk and clk["y"] is not None
                  else "clk not placed")

    # Routing and supply layers
    allowed = ROUTING_LAYERS[ROUTING_LAYERS.index(settings["min_routing_layer"]):
                             ROUTING_LAYERS.index(settings["max_routing_layer"]) + 1]
    layers_ok = settings["min_routing_layer"] == "Metal1" and settings["max_routing_layer"] == "Metal5"
    stray = sorted(layer for layer in layout.wire_layers if layer in ROUTING_LAYERS and layer not in allowed)
    checks.report("routing layers", layers_ok and not stray,
                  f"signals on {allowed[0]} to {allowed[-1]}"
                  + (f", {len(layout.wire_layers)} layers in use" if layout.wire_layers else ", not routed yet")
                  + (f"; wires on {' '.join(stray)}" if stray else ""))
    supply = sorted(layer for layer in layout.supply_layers if layer in ROUTING_LAYERS)
    expected = settings["supply_layers"].split(",")
    checks.report("supply layers", bool(supply) and set(supply) <= set(expected) and expected[-1] in supply,
                  f"grid on {' '.join(supply) or 'nothing'}, allowed {' '.join(expected)}")

    # Scan
    scan = [name for name, (master, *_r) in cells.items() if SCAN_FLOP.match(master)]
    plain = [name for name, (master, *_r) in cells.items() if PLAIN_FLOP.match(master)]
    checks.report("scan flops", len(plain) <= settings["plain_flops_max"] and len(scan) > 0,
                  f"{len(scan)} scan flops, {len(plain)} plain (at most {settings['plain_flops_max']:g})")
    pin_nets = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            pin_nets[(component, pin)] = net
    stitched = any((name, "SCD") in pin_nets for name in scan)
    if not stitched:
        print("NOTE  chains                 not stitched yet; chain count not judged")
    else:
        readers = {}
        for net, connections in layout.nets.items():
            readers[net] = [(c, p) for c, p in connections if p == "SCD"]
        lengths = []
        for index in range(int(settings["scan_segments"])):
            net = layout.pins.get(f"scan_in[{index}]", {}).get("net")
            length, seen = 0, set()
            while net and readers.get(net):
                component = readers[net][0][0]
                if component in seen:
                    break
                seen.add(component)
                length += 1
                net = pin_nets.get((component, "Q")) or pin_nets.get((component, "QN"))
            lengths.append(length)
        balanced = lengths and min(lengths) > 0 and max(lengths) - min(lengths) <= 1
        checks.report("chains", balanced and sum(lengths) == len(scan),
                      f"{len(lengths)} chains of {lengths} flops, {len(scan)} scan flops")

    print(f"{'FAIL' if checks.failures else 'PASS'}: {checks.failures} of the floorplan checks failed")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
