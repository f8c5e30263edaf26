#!/usr/bin/env python3
"""Port positions of the top level along the outline, grouped by interface."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402
from outline import read_settings  # noqa: E402

READOUT = ["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tready"]
CONTROL = [
    "s_axil_awaddr", "s_axil_awvalid", "s_axil_awready",
    "s_axil_wdata", "s_axil_wstrb", "s_axil_wvalid", "s_axil_wready",
    "s_axil_bresp", "s_axil_bvalid", "s_axil_bready",
    "s_axil_araddr", "s_axil_arvalid", "s_axil_arready",
    "s_axil_rdata", "s_axil_rresp", "s_axil_rvalid", "s_axil_rready",
    "axil_rst_n", "axil_clk",
]
CORE_CONTROL = ["rst_n", "ext_sync", "ext_veto"]
TEST = ["tck", "tms", "tdi", "tdo", "trst_n", "scan_en", "scan_in", "scan_out"]


def bits(ports, names):
    result = []
    for name in names:
        if name not in ports:
            sys.exit(f"pins: no port {name}")
        width = ports[name]
        result += [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
    return result


def spread(names, start, end):
    """Even steps from start to end, the first name at start."""
    if len(names) == 1:
        return [(names[0], (start + end) / 2)]
    step = (end - start) / (len(names) - 1)
    return [(name, start + i * step) for i, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of floorplan.py")
    parser.add_argument("--output", required=True, help="pins.tcl to write")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    plan = json.load(open(args.floorplan))
    ports = {name: width for name, _, width in netlist.Netlist(args.netlist, settings["design"]).ports}
    halo = settings["macro_halo"]
    length, width = settings["pin_length"], settings["pin_width"]
    notch_x, _, _, notch_top = plan["notch"]
    spine_x0, _, spine_x1, _ = plan["spine"]
    top_region_y0 = plan["top_region"][1]
    sram_right = plan["fifos"]["1"][0] + plan["sram_size"][0]
    places = []

    def on_edge(name, x, y, inward):
        """A pin with its outer end on the edge, reaching into the die by its length."""
        dx, dy = inward
        if dx:
            places.append((name, settings["pin_layer_horizontal"], x + dx * length / 2, y, length, width))
        else:
            places.append((name, settings["pin_layer_vertical"], x, y + dy * length / 2, width, length))

    # Top edge: readout and control right of the FIFO SRAMs, clk at the spine
    spine_centre = (spine_x0 + spine_x1) / 2
    for name, x in spread(bits(ports, READOUT + CONTROL), sram_right + halo, spine_centre - 2 * halo):
        on_edge(name, x, plan["height_um"], (0, -1))
    on_edge("clk", spine_centre, plan["height_um"], (0, -1))
    for name, x in spread(bits(ports, CORE_CONTROL), spine_centre + 2 * halo, spine_x1 - halo):
        on_edge(name, x, plan["height_um"], (0, -1))

    # Left edge: test pins on the top region's stretch, from the top down
    for name, y in spread(bits(ports, TEST), plan["height_um"] - halo, top_region_y0 + halo):
        on_edge(name, 0.0, y, (1, 0))

    # Notch left edge: its channels from the top down, the ones for P0 first.
    # The router takes the notch for an obstruction, so pins on its edges stand
    # one track clear of it.
    clearance = settings["notch_pin_clearance"]
    adc_ports = sorted(name for name in ports if name.startswith("adc_ch"))
    left_channels = int(settings["adc_left_channels"])
    adc_left = bits(ports, adc_ports[:left_channels])
    for name, y in spread(adc_left, notch_top - halo, halo):
        on_edge(name, notch_x - clearance, y, (-1, 0))

    # Notch top edge: the other channels from the spine outwards
    adc_top = bits(ports, adc_ports[left_channels:])
    for name, x in spread(adc_top, notch_x + halo, plan["width_um"] - halo):
        on_edge(name, x, notch_top + clearance, (0, 1))

    unplaced = sorted(set(bits(ports, list(ports))) - {place[0] for place in places})
    if unplaced:
        sys.exit("pins: ports without a place: " + " ".join(unplaced))

    with open(args.output, "w") as out:
        out.write("set pin_places {\n")
        for name, layer, x, y, w, h in places:
            out.write(f"    {{{{{name}}} {layer} {x:.3f} {y:.3f} {w} {h}}}\n")
        out.write("}\n")
    print(f"pins: {len(places)} ports placed")


if __name__ == "__main__":
    main()
