#!/usr/bin/env python3
"""Die size, SRAM rows and west-edge pins of the partition from its netlist and the top's square."""

import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402
from outline import (Plan, lef_macro, logic_channel, read_settings, snap_down, snap_up,  # noqa: E402
                     spine_routing_width, top_region_min, track_pitches)

HISTORY = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TRACE = "RM_IHPSG13_2P_512x16_c2_bm_bist"
SCAN_FLOP = "sg13g2_sdfrbp_1"

# Pin order outward from clk: control and configuration go north, towards the
# history SRAM and the energy side, samples go south, towards the trace SRAMs.
NORTH_PINS = ["rst_n", "test_mode", "scan_en", "scan_in", "scan_out", "bist_start",
              "bist_done", "bist_fail", "cfg_select", "cfg_write", "cfg_read",
              "cfg_address", "cfg_write_data", "cfg_read_valid", "cfg_read_data",
              "event_ready", "event_valid", "event_last", "event_data"]
SOUTH_PINS = ["veto", "time_stamp", "adc_data"]


def bits(port):
    name, _, width = port
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def sram_rows(history_width, trace_width, traces, gap):
    """The split of the trace SRAMs between the rows that gives the narrowest core.

    The north row holds the history SRAM and the rest of the traces, the south
    row k traces. Ties go to the fuller south row.
    """
    best = None
    for south in range(traces, -1, -1):
        north_width = history_width + (traces - south) * (trace_width + gap)
        south_width = south * trace_width + max(south - 1, 0) * gap
        width = max(north_width, south_width)
        if best is None or width < best[0] - 1e-9:
            best = (width, south)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True, help="SRAM LEFs")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--output", required=True, help="folder for plan.tcl, pins.tcl, floorplan.json")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    top = read_settings(args.top_settings)
    sizes, sram_pins = {}, {}
    for path in args.lef:
        for master in (HISTORY, TRACE):
            if master in open(path).read():
                width, height, pins = lef_macro(path, master)
                sizes[master] = (width, height)
                sram_pins[master] = pins
    design = netlist.Netlist(args.netlist, settings["design"])
    areas = netlist.liberty_areas(args.liberty)
    figures = netlist.summary(design, areas, (HISTORY, TRACE))
    if figures["unknown"]:
        sys.exit("floorplan: cells without area: " + " ".join(figures["unknown"]))

    site, row = settings["site_width"], settings["row_height"]
    margin_x, margin_y = settings["core_margin_x"], settings["core_margin_y"]
    halo_x, halo_y = settings["macro_halo_x"], settings["macro_halo_y"]

    # SRAMs found by their masters, in name order (channel order for the traces)
    history = sorted(name for cell, name in design.instances if cell == HISTORY)
    traces = sorted(name for cell, name in design.instances if cell == TRACE)
    if len(history) != 1 or not 1 <= len(traces) <= 4:
        sys.exit(f"floorplan: expected one history SRAM and up to four trace SRAMs, found {len(history)} and {len(traces)}")
    history_width, history_height = sizes[HISTORY]
    trace_width, trace_height = sizes[TRACE]
    rows_width, south_count = sram_rows(history_width, trace_width, len(traces), 2 * halo_x)
    south = traces[:south_count]
    north_traces = traces[south_count:]

    # Core area
    # Flops count at the size of their scan twins, which replace them before
    # placement, so that the utilization is the one that placement starts from.
    logic_area = figures["cell_area"] + figures["scan_area"]
    core_area = (logic_area + figures["macro_area"]) / settings["core_utilization"]

    # The top's square
    # The top's side is 2W + spine across the partition columns, and the left
    # column stacks P1, a channel, P2 and the top region up the same side:
    #   2W + spine = 2H + channel + 2 margins + top region
    # With W x H fixed by the core area, W - H is fixed too, which gives
    # W = (d + sqrt(d^2 + 4 A)) / 2 for the core (d the difference, A the area).
    # The search below does the same on the site and row grids, from the
    # narrowest core that holds the SRAM rows upwards, and stops at the first
    # width whose top region holds the FIFO SRAM stack. The spine is its
    # routing width, as the top's floorplan starts from it.
    vertical_pitch, horizontal_pitch = track_pitches(args.tech_lef)
    signals = sum(width_bits for _, _, width_bits in design.ports)
    spine = snap_up(spine_routing_width(top, signals, vertical_pitch), site)
    fifo_width, fifo_height = sizes[HISTORY]
    channel = logic_channel(top, sram_pins[HISTORY], areas[SCAN_FLOP], horizontal_pitch, fifo_width)
    region_min = top_region_min(top, fifo_height, channel["rows_um"])
    width = snap_up(rows_width + 2 * margin_x, site)
    reason = "the SRAM rows"
    while True:
        rows = math.ceil(core_area / (width - 2 * margin_x) / row)
        height = rows * row + 2 * margin_y
        plan = Plan(top, (width, height), (fifo_width, fifo_height)).lay_out(spine, 0.0)
        if plan.top_region_height() >= region_min - 1e-6:
            break
        reason = "the top's square"
        width += site
    core_x0, core_x1 = margin_x, width - margin_x
    core_y0, core_y1 = margin_y, margin_y + rows * row

    # North row: history SRAM at the west end, trace SRAMs at the east end, R0 (pins down)
    # The SRAMs stay inside the core, so that their Metal5 straps end short of
    # the die edge and only the TopMetal1 straps become supply pins.
    def north_y(size):
        return core_y0 + snap_down(core_y1 - core_y0 - size, row)

    placements = [(history[0], core_x0, north_y(history_height), "R0", HISTORY)]
    for index, name in enumerate(reversed(north_traces)):
        x = core_x0 + snap_down(core_x1 - core_x0 - (index + 1) * trace_width - index * 2 * halo_x, site)
        placements.append((name, x, north_y(trace_height), "R0", TRACE))

    # South row: trace SRAMs spread evenly, mirrored (MX) so their pins face up
    gap = (core_x1 - core_x0 - len(south) * trace_width) / max(len(south) - 1, 1)
    for index, name in enumerate(south):
        x = core_x0 + snap_down(index * (trace_width + gap), site)
        placements.append((name, x, core_y0, "MX", TRACE))

    # West-edge pin band between the two rows, clk at the middle of the edge
    margin = settings["pin_margin"]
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

    core = (core_x1 - core_x0) * (core_y1 - core_y0)
    plan_figures = {
        "width_um": width, "height_um": height, "rows": rows,
        "core_um": [core_x0, core_y0, core_x1, core_y1], "core_area_um2": core,
        "cell_area_um2": figures["cell_area"], "scan_area_um2": figures["scan_area"],
        "macro_area_um2": figures["macro_area"],
        "utilization": (logic_area + figures["macro_area"]) / core,
        "macros": [{"name": name, "master": master, "x": x, "y": y, "orientation": orientation}
                   for name, x, y, orientation, master in placements],
        "pin_band_um": [band_low, band_high], "clk_y_um": middle, "pins": len(pins),
        "width_set_by": reason, "sram_rows_um": rows_width,
        "top": {"side_um": [plan.width, plan.height], "spine_um": spine,
                "top_region_um": plan.top_region_height(), "top_region_min_um": region_min,
                "outline_area_um2": plan.outline_area(), "outline_limit_um2": top["outline_limit"]},
    }
    with open(os.path.join(args.output, "floorplan.json"), "w") as handle:
        json.dump(plan_figures, handle, indent=2)

    lines = [
        f"partition     {width:.2f} x {height:.2f} um, {rows} rows, width set by {reason}",
        f"core          {core / 1e6:.4f} mm2, logic {logic_area:.0f} um2 with scan flops, "
        f"SRAMs {figures['macro_area']:.0f} um2, utilization {100 * plan_figures['utilization']:.1f}%",
        f"SRAM rows     north {1 + len(north_traces)}, south {len(south)}, {rows_width:.2f} um of the "
        f"{core_x1 - core_x0:.2f} um core",
        f"pins          {len(pins)} on the west edge, clk at {middle:.2f} um",
        f"top square    {plan.width:.2f} x {plan.height:.2f} um with a {spine:.2f} um spine, top region "
        f"{plan.top_region_height():.2f} um (the FIFO SRAMs need {region_min:.2f})",
        f"outline       {plan.outline_area() / 1e6:.4f} mm2 (limit {top['outline_limit'] / 1e6:.1f})",
    ]
    with open(os.path.join(args.output, "floorplan.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
