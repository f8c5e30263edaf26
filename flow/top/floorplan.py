#!/usr/bin/env python3
"""Outline, macro slots and keep-outs of the top level, sized from the partition abstract."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402
from outline import (Plan, lef_macro, logic_channel, read_settings, snap_up,  # noqa: E402
                     spine_routing_width, top_region_min, track_pitches)

FIFO_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SCAN_FLOP = "sg13g2_sdfrbp_1"
PORT_BUFFER = "sg13g2_buf_1"
TEST_PORTS = ("tck", "tms", "tdi", "tdo", "trst_n", "scan_in", "scan_out", "scan_en")


def tcl_list(values):
    return "{" + " ".join(f"{v:.3f}" if isinstance(v, float) else str(v) for v in values) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True, help="folder for plan.tcl, floorplan.json and floorplan.rpt")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    partition = settings["partition_design"]
    utilization = settings["core_utilization"]
    halo, share = settings["macro_halo"], settings["through_track_share"]
    part_w, part_h, part_pins = lef_macro(args.partition_lef, partition)
    sram_w, sram_h, sram_pins = lef_macro(args.sram_lef, FIFO_SRAM)
    vertical_pitch, horizontal_pitch = track_pitches(args.tech_lef)

    design = netlist.Netlist(args.netlist, settings["design"])
    areas = netlist.liberty_areas(args.liberty)
    areas[partition] = part_w * part_h
    areas[FIFO_SRAM] = sram_w * sram_h
    figures = netlist.summary(design, areas, (FIFO_SRAM, partition))
    if figures["unknown"]:
        sys.exit("floorplan: cells without area: " + " ".join(figures["unknown"]))
    partitions = sum(1 for cell, _ in design.instances if cell == partition)
    fifos = sum(1 for cell, _ in design.instances if cell == FIFO_SRAM)
    if partitions != 4 or fifos != 2:
        sys.exit(f"floorplan: expected 4 partitions and 2 FIFO SRAMs, found {partitions} and {fifos}")
    logic_area = figures["cell_area"] + figures["scan_area"]
    sram_area = fifos * sram_w * sram_h

    # Spine
    partition_signals = sum(1 for use in part_pins.values() if use == "SIGNAL")
    spine_route_w = spine_routing_width(settings, partition_signals, vertical_pitch)

    # Test column left of the SRAMs: it carries the test pins' wires down to the
    # logic, and its rows need one TopMetal1 strap of each supply.
    test_bits = sum(width for name, _, width in design.ports if name in TEST_PORTS)
    test_column_w = halo + max(test_bits * vertical_pitch / (2 * share), settings["topmetal1_strap_pitch"])

    # Top region: the FIFO SRAMs and the logic channel between them
    channel = logic_channel(settings, sram_pins, areas[SCAN_FLOP], horizontal_pitch, sram_w, fifos)
    region_min = top_region_min(settings, sram_h, channel["rows_um"])

    # Widen the spine from its routing width until the SRAM stack fits and the
    # top's own regions hold its cells and SRAMs at the target utilization.
    plan = Plan(settings, (part_w, part_h), (sram_w, sram_h))
    spine_w = snap_up(spine_route_w, settings["site_width"])
    reason = "routing"
    while True:
        plan.lay_out(spine_w, test_column_w)
        if plan.top_region_height() < region_min - 1e-6:
            reason = "the left column"
        elif (logic_area + sram_area) / plan.own_area() > utilization:
            reason = "area"
        else:
            break
        spine_w += settings["site_width"]

    # Port registers of the channels on the notch's left edge, in a column beside it
    left_channels = int(settings["adc_left_channels"])
    left_bits = sum(width for name, _, width in design.ports
                    if re.match(r"adc_ch\d+$", name) and int(name[6:]) < left_channels)
    plan.fence_adc_column(left_bits, areas[SCAN_FLOP], areas[PORT_BUFFER])

    # Routing channels: the spine and the strip less their rows for cells
    route_channels = plan.route_channels(logic_area + sram_area)
    own = plan.own_area(route_channels)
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
        out.write("set floorplan(route_channels) {" + " ".join(tcl_list(c) for c in route_channels) + "}\n")
        for name in ("top_region", "spine", "strip", "logic_channel", "adc_column"):
            out.write(f"set floorplan({name}) {tcl_list(getattr(plan, name))}\n")
        for name, boxes in plan.regions.items():
            out.write(f"set floorplan(region,{name}) {{" + " ".join(tcl_list(b) for b in boxes) + "}\n")
        out.write(f"set floorplan(partition_size) {tcl_list([part_w, part_h])}\n")

    geometry = {
        "width_um": plan.width, "height_um": plan.height, "die": plan.die, "core": plan.core,
        "notch": plan.notch,
        "partitions": {str(i): list(slot) for i, slot in plan.partitions.items()},
        "fifos": {str(i): list(slot) for i, slot in plan.fifos.items()},
        "partition_size": [part_w, part_h], "sram_size": [sram_w, sram_h],
        "channels": plan.channels, "route_channels": route_channels, "regions": plan.regions, "top_region": plan.top_region, "spine": plan.spine,
        "strip": plan.strip, "logic_channel": plan.logic_channel, "adc_column": plan.adc_column,
        "spine_width_um": spine_w, "spine_column_um": plan.spine_column,
        "spine_opening_um": plan.spine_opening, "outline_area_um2": outline, "own_area_um2": own,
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
        f"top region      {part_w:.2f} x {plan.top_region_height():.2f} um "
        f"(the SRAM stack needs {region_min:.1f})",
        f"logic channel   {plan.logic_channel[3] - plan.logic_channel[1]:.2f} um between the FIFO SRAMs "
        f"(registers need {channel['cells_um']:.1f} um of rows, their wires {channel['wires_um']:.1f})",
        f"test column     {plan.fifos[0][0]:.2f} um",
        f"strip           {plan.strip[2] - plan.strip[0]:.2f} x {plan.strip[3] - plan.strip[1]:.2f} um",
        f"notch           {plan.notch[2] - plan.notch[0]:.2f} x {plan.notch[3] - plan.notch[1]:.2f} um",
        f"ADC column      {plan.adc_column[2] - plan.adc_column[0]:.2f} um wide beside the notch",
        f"spine columns   {plan.spine_column:.2f} um of rows along each partition edge, and the top "
        f"{plan.spine_opening:.2f} um of the spine open beside the top region",
        f"route channels  the rest of the spine and all but {settings['strip_register_rows']:g} rows of the strip",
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
