#!/usr/bin/env python3
"""Die size, SRAM rows and west-edge pins of dpp_partition from its netlist."""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402

HISTORY = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TRACE = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Pin order outward from clk: control and configuration go north, towards the
# history SRAM and the energy side, samples go south, towards the trace SRAMs.
NORTH_PINS = ["rst_n", "test_mode", "scan_en", "scan_in", "scan_out", "bist_start",
              "bist_done", "bist_fail", "cfg_select", "cfg_write", "cfg_read",
              "cfg_address", "cfg_write_data", "cfg_read_valid", "cfg_read_data",
              "event_ready", "event_valid", "event_last", "event_data"]
SOUTH_PINS = ["veto", "time_stamp", "adc_data"]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                value = match.group(2)
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def bits(port):
    name, _, width = port
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dpp_partition")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True, help="folder for plan.tcl, pins.tcl, floorplan.json")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = lef_sizes(args.lef)
    design = netlist.Netlist(args.netlist, args.top)
    areas = netlist.liberty_areas(args.liberty)
    figures = netlist.summary(design, areas, (HISTORY, TRACE))
    if figures["unknown"]:
        sys.exit("floorplan: cells without area: " + " ".join(figures["unknown"]))

    site, row = settings["site_width"], settings["row_height"]
    width = settings["core_width"]
    margin_x, margin_y = settings["core_margin_x"], settings["core_margin_y"]
    core_x0, core_x1 = margin_x, width - margin_x

    # SRAMs found by their masters, in name order (channel order for the traces)
    history = sorted(name for cell, name in design.instances if cell == HISTORY)
    traces = sorted(name for cell, name in design.instances if cell == TRACE)
    if len(history) != 1 or not 1 <= len(traces) <= 4:
        sys.exit(f"floorplan: expected one history SRAM and up to four trace SRAMs, found {len(history)} and {len(traces)}")
    history_width, history_height = sizes[HISTORY]
    trace_width, trace_height = sizes[TRACE]
    south = traces[:3]
    north_traces = traces[3:]
    if len(south) * trace_width > core_x1 - core_x0 or history_width + trace_width * len(north_traces) > core_x1 - core_x0:
        sys.exit("floorplan: the SRAM rows do not fit the core width")

    # Height from area
    # Flops count at the size of their scan twins, which replace them before
    # placement, so that 62% is the utilization that placement starts from.
    logic_area = figures["cell_area"] + figures["scan_area"]
    total_area = (logic_area + figures["macro_area"]) / settings["core_utilization"]
    rows = math.ceil(total_area / (core_x1 - core_x0) / row)
    core_y0, core_y1 = margin_y, margin_y + rows * row
    height = core_y1 + margin_y

    # North row: history SRAM at the west end, a trace SRAM at the east end, R0 (pins down)
    # The SRAMs stay inside the core, so that their Metal5 straps end short of
    # the die edge and only the TopMetal1 straps become supply pins.
    def north_y(size):
        return core_y0 + snap_down(core_y1 - core_y0 - size, row)

    placements = [(history[0], core_x0, north_y(history_height), "R0", HISTORY)]
    for name in north_traces:
        x = core_x0 + snap_down(core_x1 - core_x0 - trace_width, site)
        placements.append((name, x, north_y(trace_height), "R0", TRACE))

    # South row: three trace SRAMs spread evenly, mirrored (MX) so their pins face up
    gap = (core_x1 - core_x0 - len(south) * trace_width) / max(len(south) - 1, 1)
    for index, name in enumerate(south):
        x = core_x0 + snap_down(index * (trace_width + gap), site)
        placements.append((name, x, core_y0, "MX", TRACE))

    # West-edge pin band between the two rows, clk at the middle of the edge
    halo_y, margin = settings["macro_halo_y"], settings["pin_margin"]
    band_low = core_y0 + trace_height + halo_y + margin
    band_high = min(y for _, x, y, _, _ in placements if x == core_x0 and y > core_y0) - halo_y - margin
    pitch = settings["pin_track_pitch"]
    middle = round(height / 2 / pitch) * pitch
    if not band_low < middle < band_high:
        sys.exit(f"floorplan: the middle of the west edge ({middle:.2f}) is not between the rows")

    ports = {name: (name, direction, width_bits) for name, direction, width_bits in design.ports}
    north = [bit for name in NORTH_PINS if name in ports for bit in bits(ports[name])]
    south_bits = [bit for name in SOUTH_PINS if name in ports for bit in bits(ports[name])]
    placed = set(NORTH_PINS) | set(SOUTH_PINS) | {"clk"}
    north += [bit for name, port in ports.items() if name not in placed for bit in bits(port)]
    pins = [("clk", middle)]
    for group, limit, sign in ((north, band_high, 1), (south_bits, band_low, -1)):
        if not group:
            continue
        step = snap_down(abs(limit - middle) / len(group), pitch)
        if step < 2 * pitch:
            sys.exit("floorplan: the west edge band is too short for the pins")
        for index, bit in enumerate(group):
            pins.append((bit, middle + sign * (index + 1) * step))

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "plan.tcl"), "w") as handle:
        handle.write(f"initialize_floorplan -site CoreSite -die_area {{0 0 {width:.2f} {height:.2f}}} "
                     f"-core_area {{{core_x0:.2f} {core_y0:.2f} {core_x1:.2f} {core_y1:.2f}}}\n")
        for name, x, y, orientation, _ in placements:
            handle.write(f"place_macro -macro_name {{{name}}} -location {{{x:.2f} {y:.2f}}} "
                         f"-orientation {orientation} -exact\n")
    with open(os.path.join(args.output, "pins.tcl"), "w") as handle:
        for bit, y in pins:
            handle.write(f"place_pin -pin_name {{{bit}}} -layer {settings['pin_layer']} "
                         f"-location {{0 {y:.2f}}} -force_to_die_boundary\n")

    plan = {
        "width_um": width, "height_um": height, "rows": rows,
        "core_um": [core_x0, core_y0, core_x1, core_y1],
        "core_area_um2": (core_x1 - core_x0) * (core_y1 - core_y0),
        "cell_area_um2": figures["cell_area"], "scan_area_um2": figures["scan_area"],
        "macro_area_um2": figures["macro_area"],
        "utilization": (logic_area + figures["macro_area"]) / ((core_x1 - core_x0) * (core_y1 - core_y0)),
        "macros": [{"name": name, "master": master, "x": x, "y": y, "orientation": orientation}
                   for name, x, y, orientation, master in placements],
        "pin_band_um": [band_low, band_high], "clk_y_um": middle, "pins": len(pins),
    }
    with open(os.path.join(args.output, "floorplan.json"), "w") as handle:
        json.dump(plan, handle, indent=2)
    print(f"die {width:.2f} x {height:.2f} um, {rows} rows, "
          f"logic {logic_area:.0f} um2 with scan flops, macros {figures['macro_area']:.0f} um2, "
          f"utilization {plan['utilization']:.3f}, {len(pins)} pins")


if __name__ == "__main__":
    main()
