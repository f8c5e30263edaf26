#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
from outline import read_settings  # noqa: E402

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LOCKUP = "sg13g2_dllrq_1"
PASS_THROUGH = {"sg13g2_buf": ("A", "X"), "sg13g2_inv": ("A", "Y")}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTATION = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
TEST_PORTS = ("tck", "tms", "tdi", "tdo", "trst_n", "scan_in", "scan_out", "scan_en")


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
    """The parts of a DEF that the checks read, in microns, with escapes taken out of names."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"#[^\n]*", "", text).replace("\\", "")
        self.scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        points = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text).group(1)
        self.outline = [(float(x) / self.scale, float(y) / self.scale)
                        for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
        if len(self.outline) == 2:
            (x0, y0), (x1, y1) = self.outline
            self.outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        xs = [x for x, _ in self.outline]
        ys = [y for _, y in self.outline]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = set()
        self.supply_layers = set()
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
        self.pin_nets = {}
        for net, connections in self.nets.items():
            for component, pin in connections:
                self.pin_nets[(component, pin)] = net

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


def inside(point, region):
    return region[0] <= point[0] <= region[2] and region[1] <= point[1] <= region[3]


class Checks:
    def __init__(self, listed):
        self.failures = 0
        self.listed = listed

    def report(self, name, passed, detail):
        if not passed and name in self.listed:
            print(f"FAIL  {name:<22} {detail} (listed in signoff/pending as {self.listed[name]})")
            return
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def trace_chain(layout, net, end_pin):
    """Flops along one chain from a net to the port end_pin, through lockup latches and buffers.

    From each net the search runs through buffers and inverters, breadth
    first, to the next scan data pin, lockup latch or the end pin.
    """
    flops, latches, seen = 0, 0, set()
    while net:
        frontier, step, reached = [net], None, False
        for depth in range(8):
            following = []
            for current in frontier:
                for component, pin in layout.nets.get(current, []):
                    if component == "PIN" and pin == end_pin:
                        reached = True
                    if component in seen or component not in layout.components:
                        continue
                    master = layout.components[component][0]
                    if pin == "SCD" and SCAN_FLOP.match(master):
                        step = step or (component, "flop")
                    elif pin == "D" and master == LOCKUP:
                        step = step or (component, "latch")
                    else:
                        through = next((pins for prefix, pins in PASS_THROUGH.items()
                                        if master.startswith(prefix) and pin == pins[0]), None)
                        if through:
                            seen.add(component)
                            following.append(layout.pin_nets.get((component, through[1])))
            if reached or step:
                break
            frontier = [current for current in following if current]
        if reached:
            return flops, latches
        if not step:
            return None
        component, kind = step
        seen.add(component)
        flops += kind == "flop"
        latches += kind == "latch"
        net = layout.pin_nets.get((component, "Q"))
    return None


def check_common(checks, layout, sizes, settings, limits):
    """Masters, placement status, routing and supply layers and the plain flops."""
    unknown = sorted({master for master, *_ in layout.components.values() if master not in sizes})
    checks.report("masters", not unknown, "every master has a LEF size" if not unknown
                  else "no LEF size for " + " ".join(unknown[:5]))
    unplaced = [name for name, (master, x, *_r) in layout.components.items() if x is None and master in sizes]
    checks.report("placed", not unplaced, f"{len(unplaced)} instances unplaced")

    # Routing and supply layers against the specification's limits
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    allowed = METALS[METALS.index(settings["min_routing_layer"]):METALS.index(settings["max_routing_layer"]) + 1]
    stray = sorted(layer for layer in layout.wire_layers if layer in METALS and layer not in allowed)
    checks.report("routing layers", settings["max_routing_layer"] == top_layer and not stray,
                  f"signals on {allowed[0]} to {allowed[-1]}, limit {top_layer}"
                  + (f", {len(layout.wire_layers)} layers in use" if layout.wire_layers else ", not routed yet")
                  + (f"; wires on {' '.join(stray)}" if stray else ""))
    supply = sorted((layer for layer in layout.supply_layers if layer in METALS), key=METALS.index)
    highest = supply[-1] if supply else None
    checks.report("supply layers", highest == top_supply,
                  f"grid on {' '.join(supply) or 'nothing'}, top supply layer {top_supply}")

    # Plain flops
    scan = [name for name, (master, *_r) in layout.components.items() if SCAN_FLOP.match(master)]
    # Spare registers stay off the chains and are counted apart
    plain = [name for name, (master, *_r) in layout.components.items() if PLAIN_FLOP.match(master)]
    spares = [name for name in plain if name.startswith("spare_")]
    plain = [name for name in plain if not name.startswith("spare_")]
    checks.report("scan flops", len(plain) <= settings["plain_flops_max"] and len(scan) > 0,
                  f"{len(scan)} scan flops, {len(plain)} plain (at most {settings['plain_flops_max']:g}), "
                  f"{len(spares)} spare registers")
    return scan


def check_chains(checks, layout, scan, heads, segments):
    stitched = any((name, "SCD") in layout.pin_nets for name in scan)
    if not stitched:
        print("NOTE  chains                 not stitched yet; chain count not judged")
        return
    lengths, broken, latches = [], [], 0
    for index, net in enumerate(heads):
        found = trace_chain(layout, net, f"scan_out[{index}]")
        if found is None:
            broken.append(str(index))
        else:
            lengths.append(found[0])
            latches += found[1]
    balanced = len(lengths) == segments and max(lengths) - min(lengths) <= 1
    checks.report("chains", not broken and balanced and sum(lengths) == len(scan),
                  f"{len(lengths)} of {segments} chains traced, {min(lengths, default=0)} to "
                  f"{max(lengths, default=0)} flops, {sum(lengths)} of {len(scan)} scan flops, {latches} lockup latches"
                  + (f"; chains {' '.join(broken)} broken" if broken else ""))


def check_partition(checks, layout, sizes, classes, settings, plan, limits):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    scan = check_common(checks, layout, sizes, settings, limits)
    macros, cells = {}, {}
    for name, (master, x, y, orient) in layout.components.items():
        if master in sizes and x is not None:
            (macros if classes.get(master) == "BLOCK" else cells)[name] = (master, x, y, orient)

    # Outline
    checks.report("outline", abs(die_x1 - die_x0 - plan["width_um"]) < 0.01
                  and abs(die_y1 - die_y0 - plan["height_um"]) < 0.01,
                  f"{die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um against the plan's "
                  f"{plan['width_um']:.2f} x {plan['height_um']:.2f}")

    # Utilization
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in cells.values() if not m.startswith("sg13g2_fill"))
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in macros.values())
    core_x0, core_y0, core_x1, core_y1 = plan["core_um"]
    utilization = (cell_area + macro_area) / ((core_x1 - core_x0) * (core_y1 - core_y0))
    low, high = settings["placed_utilization_min"], settings["placed_utilization_max"]
    checks.report("utilization", low <= utilization <= high,
                  f"{100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
                  f"allowed {100 * low:.0f} to {100 * high:.0f}%")

    # SRAM rows and orientation
    middle = (die_y0 + die_y1) / 2
    row = settings["row_height"]
    planned = {entry["name"].replace("\\", ""): entry for entry in plan["macros"]}
    wrong, boxes = [], {}
    for name, (master, x, y, orient) in macros.items():
        boxes[name] = box(x, y, sizes[master], orient)
        north = (boxes[name][1] + boxes[name][3]) / 2 > middle
        if north and (orient != "N" or core_y1 - boxes[name][3] > row):
            wrong.append(f"{name} {orient} at y {y:.2f} (north row wants N against the top of the core)")
        if not north and (orient != "FS" or boxes[name][1] - core_y0 > row):
            wrong.append(f"{name} {orient} at y {y:.2f} (south row wants FS against the bottom of the core)")
        entry = planned.get(name)
        if entry is None or abs(entry["x"] - x) > 0.01 or abs(entry["y"] - y) > 0.01:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f}) is not where the plan puts it")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlap(boxes[first], boxes[second]):
                wrong.append(f"{first} overlaps {second}")
    if len(macros) != len(planned):
        wrong.append(f"{len(macros)} SRAMs placed, the plan has {len(planned)}")
    checks.report("sram rows", not wrong, f"{len(macros)} SRAMs, pins facing the middle" if not wrong
                  else "; ".join(wrong[:4]))

    # Keep-outs
    halo_x, halo_y = settings["macro_halo_x"], settings["macro_halo_y"]
    intruders = []
    for macro, (mx0, my0, mx1, my1) in boxes.items():
        keep_out = (mx0 - halo_x, my0 - halo_y, mx1 + halo_x, my1 + halo_y)
        for name, (master, x, y, orient) in cells.items():
            if overlap(box(x, y, sizes[master], orient), keep_out):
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
        elif any(b[1] - halo_y <= pin["y"] <= b[3] + halo_y for b in boxes.values() if b[0] - die_x0 < halo_x + 1.0):
            misplaced.append(f"{name} at y {pin['y']:.2f}, beside an SRAM")
    signal_pins = [p for p in layout.pins.values() if p["net"] not in ("VDD", "VSS")]
    checks.report("pin side", not misplaced,
                  f"{len(signal_pins)} pins on the west edge between the SRAM rows" if not misplaced
                  else f"{len(misplaced)} pins, such as " + "; ".join(misplaced[:3]))
    clk = layout.pins.get("clk")
    clk_ok = clk is not None and clk["y"] is not None and abs(clk["y"] - middle) <= 2 * settings["pin_track_pitch"]
    checks.report("clk pin", clk_ok, f"clk at y {clk['y']:.2f}, edge middle {middle:.2f}" if clk and clk["y"] is not None
                  else "clk not placed")

    # Scan chains from scan_in[i] to scan_out[i]
    segments = int(settings["scan_segments"])
    heads = [layout.pins.get(f"scan_in[{i}]", {}).get("net") for i in range(segments)]
    check_chains(checks, layout, scan, heads, segments)


def check_top(checks, layout, sizes, classes, settings, plan, limits):
    scan = check_common(checks, layout, sizes, settings, limits)
    macros, cells = {}, {}
    for name, (master, x, y, orient) in layout.components.items():
        if master in sizes and x is not None:
            (macros if classes.get(master) == "BLOCK" else cells)[name] = (master, x, y, orient)

    # Outline: the planned notched square, within the specification's area
    planned = sorted((round(x, 2), round(y, 2)) for x, y in plan["die"])
    same = planned == sorted((round(x, 2), round(y, 2)) for x, y in layout.outline)
    area = plan["outline_area_um2"]
    checks.report("outline", same and area <= settings["outline_limit"],
                  f"{len(layout.outline)} corners {'as planned' if same else 'unlike the plan'}, "
                  f"{area / 1e6:.4f} mm2 against {settings['outline_limit'] / 1e6:.1f}")

    # Macros in their slots and orientations
    wrong, boxes = [], {}
    slots = {f"u_partition{index}": slot for index, slot in plan["partitions"].items()}
    fifo_names = sorted(name for name, (master, *_r) in macros.items() if master != settings["partition_design"])
    slots.update({name: plan["fifos"][str(index)] for index, name in enumerate(fifo_names)})
    for name, (master, x, y, orient) in macros.items():
        boxes[name] = box(x, y, sizes[master], orient)
        slot = slots.get(name)
        if slot is None:
            wrong.append(f"{name} has no slot")
        elif abs(slot[0] - x) > 0.01 or abs(slot[1] - y) > 0.01 or ORIENTATION[slot[2]] != orient:
            wrong.append(f"{name} {orient} at ({x:.2f}, {y:.2f}), the plan has {slot[2]} at ({slot[0]:.2f}, {slot[1]:.2f})")
    if len(macros) != len(slots) or len(fifo_names) != 2:
        wrong.append(f"{len(macros)} macros placed, the plan has 4 partitions and 2 FIFO SRAMs")
    checks.report("macros", not wrong, f"{len(macros)} macros in their slots, pin edges facing the spine and "
                  "each other" if not wrong else "; ".join(wrong[:3]))

    # Keep-outs: halos round the macros, and the channels between partitions
    halo = settings["macro_halo"]
    keep_outs = [(f"the halo of {name}", (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo))
                 for name, b in boxes.items()]
    keep_outs += [("a channel", tuple(channel)) for channel in plan["channels"]]
    intruders = []
    for name, (master, x, y, orient) in cells.items():
        cell_box = box(x, y, sizes[master], orient)
        for what, region in keep_outs:
            if overlap(cell_box, region):
                intruders.append(f"{name} in {what}")
                break
    checks.report("keep-outs", not intruders, f"no cell within {halo:g} um of a macro or in a channel"
                  if not intruders else f"{len(intruders)} cells, such as " + "; ".join(intruders[:3]))

    # Utilization of the top's own regions, SRAMs and their halos counted.
    # The route channels of the spine and the strip belong to no region.
    busy = []
    for region_name, region_boxes in plan["regions"].items():
        region_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in region_boxes)
        used = sum(sizes[m][0] * sizes[m][1] for m, x, y, o in cells.values()
                   if any(inside((x + sizes[m][0] / 2, y + sizes[m][1] / 2), b) for b in region_boxes))
        used += sum((min(b[2], r[2]) - max(b[0], r[0])) * (min(b[3], r[3]) - max(b[1], r[1]))
                    for r in region_boxes for name, b in boxes.items() if name in fifo_names and overlap(b, r))
        busy.append((region_name, used / region_area))
    high = settings["placed_utilization_max"]
    checks.report("utilization", bool(busy) and all(share <= high for _, share in busy),
                  ", ".join(f"{name} {100 * share:.1f}%" for name, share in busy) + f", at most {100 * high:.0f}%")

    # ADC port registers inside their fences
    fences = {"u_adc_capture_low.": plan["adc_column"], "u_adc_capture_high.": plan["regions"]["strip_rows"][0]}
    strays, fenced = [], 0
    for name, (master, x, y, orient) in cells.items():
        for prefix, region in fences.items():
            if name.startswith(prefix) and (PLAIN_FLOP.match(master) or SCAN_FLOP.match(master)):
                fenced += 1
                if not inside((x + sizes[master][0] / 2, y + sizes[master][1] / 2), region):
                    strays.append(name)
    checks.report("adc fences", fenced > 0 and not strays,
                  f"{fenced} port registers in their fences" if not strays
                  else f"{len(strays)} of {fenced} outside, such as {strays[0]}")

    # Pin sides
    notch_x, _, _, notch_top = plan["notch"]
    width, height = plan["width_um"], plan["height_um"]
    left_channels = int(settings["adc_left_channels"])
    misplaced, counted = [], 0
    for name, pin in layout.pins.items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        counted += 1
        port = re.sub(r"\[\d+\]$", "", name)
        adc = re.fullmatch(r"adc_ch(\d+)", port)
        if adc and int(adc.group(1)) < left_channels:
            edge, good = "the notch's left edge", abs(pin["x"] - notch_x) <= 1.0 and pin["y"] <= notch_top
        elif adc:
            edge, good = "the notch's top edge", abs(pin["y"] - notch_top) <= 1.0 and pin["x"] >= notch_x
        elif port in TEST_PORTS:
            edge, good = "the left edge", abs(pin["x"]) <= 1.0
        else:
            edge, good = "the top edge", abs(pin["y"] - height) <= 1.0 and pin["x"] <= width
        layer = settings["pin_layer_horizontal"] if "left" in edge else settings["pin_layer_vertical"]
        if not good or pin["layer"] != layer:
            misplaced.append(f"{name} on {pin['layer']} at ({pin['x']:.2f}, {pin['y']:.2f}), not on {layer} at {edge}")
    checks.report("pin sides", not misplaced and counted > 0,
                  f"{counted} pins: ADC on the notch, test on the left, the rest on the top" if not misplaced
                  else f"{len(misplaced)} pins, such as " + "; ".join(misplaced[:2]))

    # Scan chains: partition segment first, then the top's, to scan_out[i]
    segments = int(settings["scan_segments"])
    heads = [layout.pin_nets.get((f"u_partition{i // 4}", f"scan_out[{i % 4}]")) for i in range(segments)]
    check_chains(checks, layout, scan, heads, segments)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("partition", "top"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the level's floorplan script")
    parser.add_argument("--limits", required=True, help="the level's locked sign-off limits")
    parser.add_argument("--pending", help="the pending list that --listed keys must stand in")
    parser.add_argument("--listed", action="append", default=[], metavar="CHECK=KEY",
                        help="a check whose miss the pending list carries under KEY")
    args = parser.parse_args()

    listed = dict(item.split("=", 1) for item in args.listed)
    if listed:
        keys = {line.split()[0] for line in open(args.pending) if line.strip()} if args.pending else set()
        missing = sorted(key for key in listed.values() if key not in keys)
        if missing:
            sys.exit(f"check_floorplan: {', '.join(missing)} not in the pending list")

    settings = read_settings(args.settings)
    sizes, classes = read_lef_sizes(args.lef)
    layout = Def(args.def_file)
    with open(args.floorplan) as handle:
        plan = json.load(handle)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    checks = Checks(listed)
    if args.level == "partition":
        check_partition(checks, layout, sizes, classes, settings, plan, limits)
    else:
        check_top(checks, layout, sizes, classes, settings, plan, limits)
    print(f"{'FAIL' if checks.failures else 'PASS'}: {checks.failures} of the floorplan checks failed")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
