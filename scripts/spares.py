#!/usr/bin/env python3
"""Spare-cell plan of one level: groups on a grid over the regions where logic stands."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "common"))
from outline import read_settings  # noqa: E402

# Group contents
# The full group follows the gate mix of release 1.1's patch (inverters,
# NAND/NOR, AND-OR, XOR, a multiplexer and registers). The light group serves
# the narrow columns and rows of the top, where a fix is a gate or a register
# on a wire that passes through.
GROUPS = {
    "full": ["sg13g2_inv_1", "sg13g2_inv_1", "sg13g2_inv_4", "sg13g2_buf_2", "sg13g2_nand2_1", "sg13g2_nand2_1",
             "sg13g2_nor2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_a22oi_1",
             "sg13g2_xor2_1", "sg13g2_mux2_1", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_1"],
    "light": ["sg13g2_inv_1", "sg13g2_buf_2", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1",
              "sg13g2_dfrbpq_1"],
}
TIE = "sg13g2_tielo"
TIE_PINS = 8
SAMPLE = 10.0
CLUSTER_WIDTH = 30.0


def read_lef(path):
    cells = {}
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        inputs = [pin for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M)
                  if re.search(r"DIRECTION\s+INPUT", pin_body) and not re.search(r"USE\s+(POWER|GROUND)", pin_body)]
        cells[name] = (float(size.group(1)), float(size.group(2)), inputs)
    return cells


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for name, site, x, y, count, step in re.findall(
            r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        x0, y0 = int(x) / units, int(y) / units
        rows.append((x0, y0, x0 + int(count) * int(step) / units))
    blockages = []
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    for line in section.group(0).splitlines() if section else []:
        rect = re.search(r"PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if rect:
            blockages.append(tuple(int(value) / units for value in rect.groups()[1:]))
    return rows, blockages


# Points where a cell can stand: row stretches outside blockages of every
# kind, SAMPLE um apart. The partition's logic also keeps out of its partial
# blockage between the south SRAMs.
def free_points(rows, blockages, row_height, stretch):
    points = []
    for x0, y0, x1 in rows:
        y = y0 + row_height / 2
        stretches = [(x0, x1)]
        for bx0, by0, bx1, by1 in blockages:
            if by0 <= y <= by1:
                stretches = [piece for start, end in stretches
                             for piece in ((start, min(end, bx0)), (max(start, bx1), end)) if piece[1] > piece[0]]
        for start, end in stretches:
            x = start + min(SAMPLE, end - start) / 2
            while x < end:
                points.append((x, y))
                stretch[(x, y)] = (start, end)
                x += SAMPLE
    return points


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def region_rects(floorplan, name):
    if name == "core":
        return [floorplan["core_um"]]
    value = floorplan["regions"].get(name) if "regions" in floorplan else None
    if value is None:
        value = floorplan[name]
    rects = value if isinstance(value[0], list) else [value]
    return [rect for rect in rects if rect[2] > rect[0] and rect[3] > rect[1]]


# Tiles whose width and height add up to at most twice the distance, so that
# a group at a tile's centre is within the distance of all of the tile
def tiles(rect, limit):
    width, height = rect[2] - rect[0], rect[3] - rect[1]
    if width < limit:
        tile_width, tile_height = width, 2 * limit - width
    elif height < limit:
        tile_width, tile_height = 2 * limit - height, height
    else:
        tile_width = tile_height = limit
    columns, rows = math.ceil(width / tile_width - 1e-9), math.ceil(height / tile_height - 1e-9)
    step_x, step_y = width / columns, height / rows
    for row in range(rows):
        for column in range(columns):
            yield (rect[0] + column * step_x, rect[1] + row * step_y,
                   rect[0] + (column + 1) * step_x, rect[1] + (row + 1) * step_y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan DEF with rows and blockages")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the level")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True, help="standard-cell LEF")
    parser.add_argument("--output", required=True, help="folder for spares.json, spares.tcl and spares.rpt")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    level = settings["design"]
    plan = {"level": level, "distance_um": None, "groups": []}
    lines = [f"spares: {level}"]
    if "spare_distance" not in settings:
        lines.append("spares: none planned (no spare_distance in the settings)")
    else:
        limit = float(settings["spare_distance"])
        plan["distance_um"] = limit
        floorplan = json.load(open(arguments.floorplan))
        cells = read_lef(arguments.lef)
        row_height = cells[TIE][1]
        rows, blockages = read_def(arguments.def_path)
        stretch = {}
        points = free_points(rows, blockages, row_height, stretch)
        regions = [item.split(":") for item in str(settings["spare_regions"]).split(",")]

        # Groups at the free point nearest each tile's centre
        sites = []
        for region, kind in regions:
            for rect in region_rects(floorplan, region):
                members = [point for point in points if inside(point, rect)]
                for tile in tiles(rect, limit):
                    candidates = [point for point in members if inside(point, tile)]
                    if candidates:
                        centre = ((tile[0] + tile[2]) / 2, (tile[1] + tile[3]) / 2)
                        sites.append((min(candidates, key=lambda point: (distance(point, centre), point)), kind, region))

        # Every free point of the listed regions within the distance; a point
        # left over takes a group of its own region's kind
        covered = [(point, kind, region) for region, kind in regions for rect in region_rects(floorplan, region)
                   for point in points if inside(point, rect)]
        for point, kind, region in covered:
            if min((distance(point, site[0]) for site in sites), default=math.inf) > limit:
                sites.append((point, kind, region))
        worst = max(min(distance(point, site[0]) for site in sites) for point, _, _ in covered)
        outside = [point for point in points if not any(point == item[0] for item in covered)]
        worst_outside = max((min(distance(point, site[0]) for site in sites) for point in outside), default=0.0)

        # Cells, ties and the cluster's starting places
        area = {"full": 0.0, "light": 0.0}
        for number, (point, kind, region) in enumerate(sites):
            name = f"g{number:02d}"
            group = {"name": name, "kind": kind, "region": region, "x_um": round(point[0], 3),
                     "y_um": round(point[1], 3), "cells": [], "ties": []}
            # The cluster starts inside the row stretch of its point
            start, end = stretch[point]
            width = min(CLUSTER_WIDTH, end - start)
            left = min(max(point[0] - width / 2, start), end - width)
            x, y, pins = left, point[1] - row_height / 2, TIE_PINS
            for index, master in enumerate(GROUPS[kind]):
                inputs = cells[master][2]
                if pins + len(inputs) > TIE_PINS:
                    tie = f"spare_{name}_tie_{len(group['ties'])}"
                    group["ties"].append({"name": tie, "master": TIE})
                    pins = 0
                pins += len(inputs)
                group["cells"].append({"name": f"spare_{name}_{index}", "master": master, "tie": tie})
            for item in group["cells"] + group["ties"]:
                cell_width = cells[item["master"]][0]
                if x + cell_width > left + width and x > left:
                    x, y = left, y + row_height
                item["x_um"], item["y_um"] = round(x, 3), round(y, 3)
                x += cell_width
                area[kind] += cell_width * row_height
            plan["groups"].append(group)

        counts = {kind: sum(1 for group in plan["groups"] if group["kind"] == kind) for kind in GROUPS}
        spare_count = sum(len(group["cells"]) for group in plan["groups"])
        tie_count = sum(len(group["ties"]) for group in plan["groups"])
        lines.append(f"spares: distance {limit:g} um, {len(points)} free points on a {SAMPLE:g} um grid")
        for region, kind in regions:
            members = [group for group in plan["groups"] if group["region"] == region]
            lines.append(f"spares: region {region} ({kind}): {len(members)} groups")
        lines.append(f"spares: {counts['full']} full and {counts['light']} light groups, {spare_count} spare cells "
                     f"and {tie_count} tie cells, {area['full'] + area['light']:.1f} um2")
        lines.append(f"spares: farthest point of the regions {worst:.1f} um from a group, elsewhere "
                     f"{worst_outside:.1f} um")
        if worst > limit:
            lines.append(f"ERROR a point lies {worst:.1f} um from the nearest group, over {limit:g} um")

    json.dump(plan, open(output / "spares.json", "w"), indent=1)
    with open(output / "spares.tcl", "w") as handle:
        handle.write(f"# Spare groups of {level}, written by scripts/spares.py\n")
        for group in plan["groups"]:
            items = " ".join(f"{{{item['name']} {item['master']} {item['x_um']} {item['y_um']} {item.get('tie', '')}}}"
                             for item in group["ties"] + group["cells"])
            handle.write(f"place_spare_group {group['name']} {{{items}}}\n")
    (output / "spares.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if any(line.startswith("ERROR") for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
