#!/usr/bin/env python3
"""Activ and metal fill of the merged moraine_dpp GDS."""

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

OUTLINE = (189, 4)
BOUNDARY = (189, 0)
TRANS = (26, 0)
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
PIN_DATATYPE = 2

# Fill rules of the kit's layout rules (SG13G2_os_layout_rules, 5.6, 5.18 and
# 5.23). Each layer gives its fill sizes in um, largest first, the rule's space
# between fill shapes, the gap of the fill pattern, and the keep-outs: a layer
# and how far fill stays from it.
ACTIV = {
    "name": "Activ", "layer": (1, 0), "sizes": [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0)],
    "space": 1.0, "gap": 1.0,                    # AFil.b
    "keepouts": [((1, 0), 0.42),                 # AFil.c1
                 ((5, 0), 1.1), ((6, 0), 1.1),   # AFil.c
                 ((31, 0), 1.0), ((32, 0), 1.0), # AFil.d
                 (TRANS, 1.0),                   # AFil.e
                 ((46, 21), 1.5),                # AFil.i
                 ((1, NOFILL_DATATYPE), 0.0)],
    "pins": None, "cells": 1.0, "edge": 1.0, "srams": None,
}


def metal(name, number, gap, srams):
    # MFil.a1 and MFil.a2 bound the width from 1 to 5 um, MFil.b sets 0.6 um
    # between fill shapes, MFil.c 0.42 um to the metal, and MFil.d 1 um to TRANS.
    # No shape is under 4 um2. The 2.4 um height fits between the cell rails.
    # A wider gap thins the fill on the emptier layers, which would otherwise
    # pass the global maximum of 60%. They take no 1 um shapes, which would fit
    # between the wider gaps.
    sizes = [(5.0, 5.0), (5.0, 2.4), (2.4, 5.0), (2.4, 2.4)]
    if gap < 1.6:
        sizes += [(4.0, 1.0), (1.0, 4.0)]
    return {
        "name": name, "layer": (number, 0), "sizes": sizes,
        "space": 0.6, "gap": gap,
        "keepouts": [((number, 0), 0.42), (TRANS, 1.0), ((number, NOFILL_DATATYPE), 0.0)],
        "pins": ((number, PIN_DATATYPE), 2.0),
        "cells": None, "edge": 1.0, "srams": 0.42 if srams else None,
    }


# The SRAMs draw metal up to Metal4, and their arrays are kept free of fill.
METALS = [
    metal("Metal1", 8, 0.6, True),
    metal("Metal2", 10, 0.6, True),
    metal("Metal3", 30, 0.6, True),
    metal("Metal4", 50, 0.6, True),
    metal("Metal5", 67, 2.2, False),
]

# TM1Fil.a and TM1Fil.a1 bound the width from 5 to 10 um, TM1Fil.b and
# TM1Fil.c set 3 um to other fill and to TopMetal1, TM1Fil.d 4.9 um to TRANS.
TOPMETAL1 = {
    "name": "TopMetal1", "layer": (126, 0), "sizes": [(10.0, 10.0), (5.0, 10.0), (10.0, 5.0), (5.0, 5.0)],
    "space": 3.0, "gap": 3.0,
    "keepouts": [((126, 0), 3.0), (TRANS, 4.9), ((126, NOFILL_DATATYPE), 0.0)],
    "pins": ((126, PIN_DATATYPE), 5.0),
    "cells": None, "edge": 3.0, "srams": None,
}

TILE = 100.0
BORDER = 12.0

# Shared with the forked workers
layout = None
srams = []
jobs = []


def micron(value):
    return int(round(value / layout.dbu))


def shapes_near(cell, layer, window):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    region = db.Region(db.RecursiveShapeIterator(layout, cell, index, window, False))
    return region & db.Region(window)


def outlines_near(cell, window, grow):
    region = db.Region()
    for instance in cell.each_overlapping_inst(window):
        region.insert(instance.bbox())
    return region.sized(micron(grow))


def fill_boxes(region, width, height, space, gap):
    # Each footprint carries half the space around its shape, so that footprints
    # which do not overlap leave at least the space between their shapes.
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    half = micron(space / 2)
    shape = db.Box(0, 0, micron(width), micron(height))
    fill_cell = scratch.create_cell("fill")
    fill_cell.shapes(scratch.layer(1, 0)).insert(shape)
    target = scratch.create_cell("tile")
    remaining = db.Region()
    missed = db.Region()
    target.fill_region(region, fill_cell.cell_index(), shape.enlarged(half, half),
                       db.Vector(shape.width() + micron(gap), 0), db.Vector(0, shape.height() + micron(gap)),
                       None, remaining, db.Vector(0, 0), missed)
    target.flatten(True)
    boxes = [item.box for item in target.shapes(scratch.layer(1, 0)).each() if item.is_box()]
    return boxes, remaining + missed


def fill_tile(number):
    cell_index, tile, specs, outline = jobs[number]
    cell = layout.cell(cell_index)
    window = tile.enlarged(micron(BORDER), micron(BORDER))
    near = outline & db.Region(window)
    tile_region = near & db.Region(tile)
    found = {}
    for spec in specs:
        keepout = db.Region()
        for layer, distance in spec["keepouts"]:
            keepout += shapes_near(cell, layer, window).sized(micron(distance))
        if spec["pins"] is not None:
            layer, distance = spec["pins"]
            index = layout.find_layer(*layer)
            if index is not None:
                keepout += (db.Region(cell.shapes(index)) & db.Region(window)).sized(micron(distance))
        if spec["cells"] is not None:
            keepout += outlines_near(cell, window, spec["cells"])
        if spec["srams"] is not None:
            keepout += db.Region([box for box in srams if box.overlaps(window)]).sized(micron(spec["srams"]))
        inside = near.sized(-micron(spec["edge"])) & db.Region(tile)
        allowed = (inside - keepout).sized(micron(spec["space"] / 2)) & db.Region(tile)

        placed = db.Region()
        for width, height in spec["sizes"]:
            found_boxes, allowed = fill_boxes(allowed, width, height, spec["space"], spec["gap"])
            for box in found_boxes:
                placed.insert(box)

        # Growing the free area by half the space would bridge a keep-out
        # narrower than the space, so any shape over a keep-out is dropped.
        placed = placed.not_overlapping(keepout + (db.Region(tile) - inside))
        boxes = [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in placed.each())]

        drawn = shapes_near(cell, spec["layer"], tile) + shapes_near(cell, spec["layer"][:1] + (FILL_DATATYPE,), tile)
        drawn &= tile_region
        found[spec["name"]] = (boxes, drawn.merged().area(), tile_region.area())
    return number, found


def fill_cell(cell, specs, threads):
    outline = db.Region(cell.shapes(layout.find_layer(*OUTLINE)))
    if outline.is_empty():
        outline = db.Region(cell.bbox())
    outline.merge()
    bounds = outline.bbox()
    step = micron(TILE)
    jobs.clear()
    for x in range(bounds.left, bounds.right, step):
        for y in range(bounds.bottom, bounds.top, step):
            tile = db.Box(x, y, min(x + step, bounds.right), min(y + step, bounds.top))
            if not (outline & db.Region(tile)).is_empty():
                jobs.append((cell.cell_index(), tile, specs, outline))

    with multiprocessing.get_context("fork").Pool(threads) as pool:
        results = pool.map(fill_tile, range(len(jobs)), chunksize=4)

    totals = {spec["name"]: [0, 0, 0] for spec in specs}
    for _, found in results:
        for spec in specs:
            boxes, drawn, area = found[spec["name"]]
            shapes = cell.shapes(layout.layer(spec["layer"][0], FILL_DATATYPE))
            for left, bottom, right, top in boxes:
                shapes.insert(db.Box(left, bottom, right, top))
            fill_area = sum((r - l) * (t - b) for l, b, r, t in boxes)
            totals[spec["name"]][0] += len(boxes)
            totals[spec["name"]][1] += drawn + fill_area
            totals[spec["name"]][2] += fill_area
    area = outline.area()
    for spec in specs:
        count, covered, added = totals[spec["name"]]
        print(f"fill: {cell.name:14s} {spec['name']:10s} {count:8d} shapes, "
              f"+{100 * added / area:5.2f}% to {100 * covered / area:5.2f}% of {area * layout.dbu ** 2 / 1e6:.4f} mm2")
    return totals


def main():
    global layout, srams
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="moraine_dpp")
    parser.add_argument("--partition", default="dpp_partition")
    parser.add_argument("--output", required=True)
    parser.add_argument("--partition-output", required=True)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    partition = layout.cell(args.partition)
    if top is None or partition is None:
        sys.exit(f"fill: {args.gds} lacks {args.top} or {args.partition}")

    # SRAM outlines in top coordinates
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13"):
            srams.append(instance.bbox())
            continue
        for inner in instance.cell.each_inst():
            if inner.cell.name.startswith("RM_IHPSG13"):
                srams.append(inner.bbox().transformed(instance.cplx_trans))
    print(f"fill: {len(srams)} SRAMs kept free of Metal1 to Metal4 fill")

    # Activ of the partition goes into its own cell, because the top may draw
    # no diffusion over an instance. Its metals are filled from the top.
    fill_cell(partition, [ACTIV], args.threads)
    # No time stamps, so that an unchanged fill gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.select_cell(partition.cell_index())
    layout.write(args.partition_output, options)

    fill_cell(top, [ACTIV] + METALS + [TOPMETAL1], args.threads)

    # The density deck measures over the prBoundary where there is one, and
    # over the bounding box otherwise, which would count the notch as die.
    top.shapes(layout.layer(*BOUNDARY)).insert(db.Region(top.shapes(layout.find_layer(*OUTLINE))).merged())

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"fill: wrote {args.output} and {args.partition_output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
