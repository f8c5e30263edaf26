#!/usr/bin/env python3
"""Outline, macro slots and keep-outs of moraine_dpp, sized from the partition abstract."""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402

FIFO_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PARTITION = "dpp_partition"
SCAN_FLOP = "sg13g2_sdfrbp_1"
TEST_PORTS = ("tck", "tms", "tdi", "tdo", "trst_n", "scan_in", "scan_out", "scan_en")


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


def lef_macro(path, name):
    """Size and pins (name to USE) of one macro of a LEF file."""
    text = open(path).read()
    body = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (name, name), text, re.S | re.M)
    if not body:
        sys.exit(f"floorplan: no MACRO {name} in {path}")
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1)).groups())
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body.group(1), re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[pin] = use.group(1) if use else "SIGNAL"
    return width, height, pins


def layer_pitch(path, layer):
    text = open(path).read()
    body = re.search(r"^LAYER\s+%s\b(.*?)^END\s+%s\b" % (layer, layer), text, re.S | re.M)
    return float(re.search(r"PITCH\s+([\d.]+)", body.group(1)).group(1))


def union_area(boxes):
    """Area of a union of rectangles, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


class Plan:
    """The outline for one spine width, with everything placed around the spine."""

    def __init__(self, settings, partition, sram):
        self.settings = settings
        self.part_w, self.part_h = partition
        self.sram_w, self.sram_h = sram

    def lay_out(self, spine_w, test_column_w):
        site, row = self.settings["site_width"], self.settings["row_height"]
        halo, channel = self.settings["macro_halo"], self.settings["channel_width"]
        margin = self.settings["core_margin_y"]
        part_w, part_h = self.part_w, self.part_h

        # Square to within one row: the width on the site grid, the height on the rows
        width = snap_up(2 * part_w + spine_w, site)
        height = snap_up(width, row)
        right_x = width - part_w

        # Left column from the bottom: P1, channel, P2, top region
        p1 = (0.0, margin)
        p2 = (0.0, snap_up(margin + part_h + channel, row))
        p2_top = p2[1] + part_h

        # Right column from the top: P3, channel, P0, strip, notch
        p3 = (right_x, snap_down(height - margin - part_h, row))
        p0 = (right_x, snap_down(p3[1] - channel - part_h, row))
        strip_h = round(self.settings["strip_height"] / row) * row
        notch_top = snap_down(p0[1] - halo - strip_h - margin, row)

        # FIFO SRAMs face each other across the logic channel, pins inward
        sram_x = snap_up(test_column_w, site)
        fifo_lower = (sram_x, snap_up(p2_top + halo, row))
        fifo_upper = (sram_x, snap_down(height - margin - self.sram_h, row))

        self.width, self.height = width, height
        self.die = [(0.0, 0.0), (right_x, 0.0), (right_x, notch_top),
                    (width, notch_top), (width, height), (0.0, height)]
        self.core = [(0.0, margin), (right_x, margin), (right_x, notch_top + margin),
                     (width, notch_top + margin), (width, height - margin), (0.0, height - margin)]
        self.notch = (right_x, 0.0, width, notch_top)
        self.partitions = {0: (*p0, "R0"), 1: (*p1, "MY"), 2: (*p2, "MY"), 3: (*p3, "R0")}
        self.fifos = {0: (*fifo_lower, "MX"), 1: (*fifo_upper, "R0")}
        self.channels = [(0.0, p1[1] + part_h, part_w, p2[1]), (right_x, p0[1] + part_h, width, p3[1])]
        self.top_region = (0.0, p2_top, part_w, height - margin)
        self.spine = (part_w, margin, right_x, height - margin)
        self.strip = (right_x, notch_top + margin, width, p0[1] - halo)
        self.logic_channel = (sram_x, fifo_lower[1] + self.sram_h, sram_x + self.sram_w, fifo_upper[1])
        return self

    def fence_adc_column(self, bits, flop_area):
        """Rows along the notch's left edge that hold the port registers of channels 0-7."""
        site = self.settings["site_width"]
        y0, y1 = self.core[0][1], self.notch[3]
        width = snap_up(bits * flop_area / self.settings["core_utilization"] / (y1 - y0), site)
        self.adc_column = (self.notch[0] - width, y0, self.notch[0], y1)

    def partition_box(self, index):
        x, y, _ = self.partitions[index]
        return (x, y, x + self.part_w, y + self.part_h)

    def own_area(self):
        """Top region, spine and strip: the core less the channels and the partitions with their halos."""
        margin = self.settings["core_margin_y"]
        notch = (self.notch[0], 0.0, self.notch[2], self.notch[3] + margin)
        taken = [notch, (0.0, 0.0, self.width, margin), (0.0, self.height - margin, self.width, self.height)]
        taken += self.channels
        taken += [grow(self.partition_box(i), self.settings["macro_halo"]) for i in self.partitions]
        clipped = [(max(b[0], 0.0), max(b[1], 0.0), min(b[2], self.width), min(b[3], self.height)) for b in taken]
        return self.width * self.height - union_area(clipped)

    def outline_area(self):
        notch = (self.notch[2] - self.notch[0]) * (self.notch[3] - self.notch[1])
        return self.width * self.height - notch


def tcl_list(values):
    return "{" + " ".join(f"{v:.3f}" if isinstance(v, float) else str(v) for v in values) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="moraine_dpp")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True, help="folder for plan.tcl, floorplan.json and floorplan.rpt")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    utilization = settings["core_utilization"]
    halo, share = settings["macro_halo"], settings["through_track_share"]
    part_w, part_h, part_pins = lef_macro(args.partition_lef, PARTITION)
    sram_w, sram_h, sram_pins = lef_macro(args.sram_lef, FIFO_SRAM)
    vertical_pitch = max(layer_pitch(args.tech_lef, "Metal2"), layer_pitch(args.tech_lef, "Metal4"))
    horizontal_pitch = max(layer_pitch(args.tech_lef, "Metal3"), layer_pitch(args.tech_lef, "Metal5"))

    design = netlist.Netlist(args.netlist, args.top)
    areas = netlist.liberty_areas(args.liberty)
    areas[PARTITION] = part_w * part_h
    areas[FIFO_SRAM] = sram_w * sram_h
    figures = netlist.summary(design, areas, (FIFO_SRAM, PARTITION))
    if figures["unknown"]:
        sys.exit("floorplan: cells without area: " + " ".join(figures["unknown"]))
    partitions = sum(1 for cell, _ in design.instances if cell == PARTITION)
    fifos = sum(1 for cell, _ in design.instances if cell == FIFO_SRAM)
    if partitions != 4 or fifos != 2:
        sys.exit(f"floorplan: expected 4 partitions and 2 FIFO SRAMs, found {partitions} and {fifos}")
    logic_area = figures["cell_area"] + figures["scan_area"]
    sram_area = fifos * sram_w * sram_h

    # Spine: the signal pins of the two partitions above its busiest cut pass
    # through it on Metal2 and Metal4.
    partition_signals = sum(1 for use in part_pins.values() if use == "SIGNAL")
    spine_route_w = 2 * partition_signals * vertical_pitch / (2 * share)

    # Test column left of the SRAMs: it carries the test pins' wires down to the
    # logic, and its rows need one TopMetal1 strap of each supply.
    test_bits = sum(width for name, _, width in design.ports if name in TEST_PORTS)
    test_column_w = halo + max(test_bits * vertical_pitch / (2 * share), settings["topmetal1_strap_pitch"])

    # Logic channel: it holds the wrappers' registers at the SRAM pins, and every
    # functional pin's net leaves it at its end on Metal3 and Metal5, towards
    # the FIFO and stream logic beside the spine. Those registers wire on
    # Metal1 and Metal2, so the through wires may take more of the horizontal
    # tracks here than in the spine.
    wrapper_bits = sum(1 for pin in sram_pins if re.match(r"A_(DIN|DOUT|ADDR)\[|A_(MEN|WEN|REN)$", pin))
    wrapper_area = fifos * wrapper_bits * areas[SCAN_FLOP]
    channel_cells = wrapper_area / (sram_w * utilization)
    channel_wires = fifos * wrapper_bits * horizontal_pitch / (2 * settings["channel_track_share"])
    channel_rows = snap_up(max(channel_cells, channel_wires), settings["row_height"])
    top_region_min = halo + 2 * sram_h + 2 * halo + channel_rows

    # Widen the spine from its routing width until the SRAM stack fits and the
    # top's own regions hold its cells and SRAMs at the target utilization.
    plan = Plan(settings, (part_w, part_h), (sram_w, sram_h))
    spine_w = snap_up(spine_route_w, settings["site_width"])
    reason = "routing"
    while True:
        plan.lay_out(spine_w, test_column_w)
        if plan.top_region[3] - plan.top_region[1] < top_region_min:
            reason = "the left column"
        elif (logic_area + sram_area) / plan.own_area() > utilization:
            reason = "area"
        else:
            break
        spine_w += settings["site_width"]

    # Port registers of channels 0-7 in a column beside the notch's left edge
    low_bits = sum(width for name, _, width in design.ports if re.match(r"adc_ch0[0-7]$", name))
    plan.fence_adc_column(low_bits, areas[SCAN_FLOP])

    own = plan.own_area()
    outline = plan.outline_area()
    os.makedirs(args.output, exist_ok=True)

    with open(os.path.join(args.output, "plan.tcl"), "w") as out:
        out.write(f"set floorplan(die) {tcl_list([c for point in plan.die for c in point])}\n")
        out.write(f"set floorplan(core) {tcl_list([c for point in plan.core for c in point])}\n")
        out.write(f"set floorplan(notch) {tcl_list(plan.notch)}\n")
        for index, slot in plan.partitions.items():
            out.write(f"set floorplan(partition,{index}) {tcl_list(slot)}\n")
        for index, slot in plan.fifos.items():
            out.write(f"set floorplan(fifo,{index}) {tcl_list(slot)}\n")
        out.write("set floorplan(channels) {" + " ".join(tcl_list(c) for c in plan.channels) + "}\n")
        for name in ("top_region", "spine", "strip", "logic_channel", "adc_column"):
            out.write(f"set floorplan({name}) {tcl_list(getattr(plan, name))}\n")
        out.write(f"set floorplan(partition_size) {tcl_list([part_w, part_h])}\n")

    geometry = {
        "width_um": plan.width, "height_um": plan.height, "die": plan.die, "core": plan.core,
        "notch": plan.notch,
        "partitions": {str(i): list(slot) for i, slot in plan.partitions.items()},
        "fifos": {str(i): list(slot) for i, slot in plan.fifos.items()},
        "partition_size": [part_w, part_h], "sram_size": [sram_w, sram_h],
        "channels": plan.channels, "top_region": plan.top_region, "spine": plan.spine,
        "strip": plan.strip, "logic_channel": plan.logic_channel, "adc_column": plan.adc_column,
        "spine_width_um": spine_w, "outline_area_um2": outline, "own_area_um2": own,
        "cell_area_um2": figures["cell_area"], "scan_area_um2": figures["scan_area"],
        "sram_area_um2": sram_area, "utilization": (logic_area + sram_area) / own,
    }
    with open(os.path.join(args.output, "floorplan.json"), "w") as out:
        json.dump(geometry, out, indent=1)

    lines = [
        f"partition       {part_w:.2f} x {part_h:.2f} um, {partition_signals} signal pins",
        f"top cells       {figures['cells']} cells, {figures['cell_area'] / 1e6:.4f} mm2, "
        f"{logic_area / 1e6:.4f} mm2 with scan flops",
        f"FIFO SRAMs      {fifos} x {sram_w:.2f} x {sram_h:.2f} um, {sram_area / 1e6:.4f} mm2",
        f"die             {plan.width:.2f} x {plan.height:.2f} um, {plan.width * plan.height / 1e6:.4f} mm2",
        f"outline         {outline / 1e6:.4f} mm2 (limit {settings['outline_limit'] / 1e6:.1f})",
        f"spine           {spine_w:.2f} um wide, set by {reason} (routing alone needs {spine_route_w:.1f})",
        f"top region      {part_w:.2f} x {plan.top_region[3] - plan.top_region[1]:.2f} um "
        f"(the SRAM stack needs {top_region_min:.1f})",
        f"logic channel   {plan.logic_channel[3] - plan.logic_channel[1]:.2f} um between the FIFO SRAMs "
        f"(registers need {channel_cells:.1f} um of rows, their wires {channel_wires:.1f})",
        f"test column     {plan.fifos[0][0]:.2f} um",
        f"strip           {plan.strip[2] - plan.strip[0]:.2f} x {plan.strip[3] - plan.strip[1]:.2f} um",
        f"notch           {plan.notch[2] - plan.notch[0]:.2f} x {plan.notch[3] - plan.notch[1]:.2f} um",
        f"ADC column      {plan.adc_column[2] - plan.adc_column[0]:.2f} um wide beside the notch",
        f"channels        {settings['channel_width']:.1f} um",
        f"own regions     {own / 1e6:.4f} mm2",
        f"utilization     {100 * geometry['utilization']:.1f} % of the own regions (cells with scan flops and FIFO SRAMs)",
    ]
    if outline > settings["outline_limit"]:
        lines.append("outline over its limit")
    with open(os.path.join(args.output, "floorplan.rpt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
