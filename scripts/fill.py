#!/usr/bin/env python3
"""Activ and metal fill of one level of moraine_dpp, and the filled GDS."""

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


# Layers whose fill gap is under this take the 1 um wide shapes.
NARROW_GAP = 1.6


def metal(name, number, gap, srams):
    # MFil.a1 and MFil.a2 bound the width from 1 to 5 um, MFil.b sets 0.6 um
    # between fill shapes, MFil.c 0.42 um to the metal, and MFil.d 1 um to TRANS.
    # No shape is under 4 um2. The 2.4 um height fits between the cell rails.
    # A wider gap thins the fill on the emptier layers, which would otherwise
    # pass the global maximum of 60%. They take no 1 um shapes, which would fit
    # between the wider gaps.
    sizes = [(5.0, 5.0), (5.0, 2.4), (2.4, 5.0), (2.4, 2.4)]
    if gap < NARROW_GAP:
        sizes += [(4.0, 1.0), (1.0, 4.0)]
    return {
        "name": name, "layer": (number, 0), "sizes": sizes,
        "space": 0.6, "gap": gap,
        "keepouts": [((number, 0), 0.42), (TRANS, 1.0), ((number, NOFILL_DATATYPE), 0.0)],
        "pins": ((number, PIN_DATATYPE), 2.0),
        "cells": None, "edge": 1.0, "srams": 0.42 if srams else None,
    }


# Narrower shapes, still of 4 um2 and more, for the slots between routed
# wires. The 12-channel releases were filled without them, and the derivative
# partition's logic band needs them for the 25% minimum of Metal2 in an 800 um
# window (--narrow).
NARROW_SIZES = [(2.0, 2.0), (2.5, 1.6), (1.6, 2.5), (3.4, 1.2), (1.2, 3.4)]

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

# The top keeps its fill this far from a partition's outline, inside which the
# partition's own fill keeps at least the spec's edge. Fill of the two levels
# then stays further apart than any fill space but TopMetal1's, whose 3 um
# edge makes up the rest.
BLOCK_SPACE = 1.0

# Layers of the technology LEF, which the layout tool draws as fill objects.
# Activ has none there and goes into the GDS alone.
GDS_ONLY = {"Activ"}

# Shared with the forked workers
layout = None
srams = []
blocks = db.Region()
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
        keepout += blocks & db.Region(window)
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

    shapes = {spec["name"]: [] for spec in specs}
    covered = {spec["name"]: 0 for spec in specs}
    for _, found in results:
        for spec in specs:
            boxes, drawn, _ = found[spec["name"]]
            shapes[spec["name"]] += boxes
            covered[spec["name"]] += drawn
    area = outline.area()
    for spec in specs:
        boxes = shapes[spec["name"]]
        added = sum((r - l) * (t - b) for l, b, r, t in boxes)
        print(f"fill: {cell.name:14s} {spec['name']:10s} {len(boxes):8d} shapes, "
              f"+{100 * added / area:5.2f}% to {100 * (covered[spec['name']] + added) / area:5.2f}% "
              f"of {area * layout.dbu ** 2 / 1e6:.4f} mm2")
    return shapes


def gds_options():
    # No time stamps, so that an unchanged fill gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    return options


def load(gds, name):
    global layout
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"fill: {gds} lacks {name}")
    return cell


# Shapes
# The level's cell is filled alone, with its instances' shapes as keep-outs.
# Each line of the output is a layer and a rectangle in database units.
def shapes(args):
    cell = load(args.gds, args.cell)

    # SRAM outlines in the cell's coordinates, at any depth
    macros = [item.cell_index() for item in layout.each_cell() if item.name.startswith("RM_IHPSG13")
              and any(not layout.cell(parent).name.startswith("RM_IHPSG13") for parent in item.each_parent_cell())]
    iterator = cell.begin_instances_rec()
    iterator.targets = macros
    while not iterator.at_end():
        srams.append(iterator.inst_cell().bbox().transformed(iterator.trans() * iterator.inst_trans()))
        iterator.next()
    print(f"fill: {len(srams)} SRAMs kept free of Metal1 to Metal4 fill")

    for instance in cell.each_inst():
        if instance.cell.name in args.block:
            blocks.insert(instance.bbox())
    if args.block and blocks.is_empty():
        sys.exit(f"fill: {args.cell} places none of {', '.join(args.block)}")
    blocks.merge()
    blocks.size(micron(BLOCK_SPACE))

    metals = METALS
    if args.narrow:
        metals = [dict(spec, sizes=spec["sizes"] + NARROW_SIZES) if spec["gap"] < NARROW_GAP else spec for spec in METALS]
    found = fill_cell(cell, [ACTIV] + metals + [TOPMETAL1], args.threads)
    with open(args.output, "w") as handle:
        for name, boxes in found.items():
            for box in boxes:
                handle.write(f"{name} {box[0]} {box[1]} {box[2]} {box[3]}\n")


# Filled GDS
# The layout tool draws the metal fill, which the stream puts on the fill
# datatype. Activ is added here, and every layer's count is held to the file.
def filled_gds(args):
    cell = load(args.gds, args.cell)
    numbers = {spec["name"]: spec["layer"][0] for spec in [ACTIV] + METALS + [TOPMETAL1]}

    # The DEF reader puts the fill into a cell of its own. It is flattened into
    # the level's cell, so that the GDS holds no cell that the database lacks.
    stream_fill = layout.cell(f"{args.cell}_DEF_FILL")
    if stream_fill is not None:
        for instance in list(cell.each_inst()):
            if instance.cell_index == stream_fill.cell_index():
                instance.flatten()
        layout.delete_cell(stream_fill.cell_index())

    expected = {name: 0 for name in numbers}
    activ = cell.shapes(layout.layer(numbers["Activ"], FILL_DATATYPE))
    with open(args.fill) as handle:
        for line in handle:
            name, left, bottom, right, top = line.split()
            expected[name] += 1
            if name in GDS_ONLY:
                activ.insert(db.Box(int(left), int(bottom), int(right), int(top)))

    failed = False
    for name, number in numbers.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        count = 0 if index is None else cell.shapes(index).size()
        verdict = "ok" if count == expected[name] else "MISMATCH"
        failed |= count != expected[name]
        print(f"fill: {cell.name:14s} {name:10s} {count:8d} shapes on {number}/{FILL_DATATYPE}, "
              f"{expected[name]} in the fill file, {verdict}")

    # The density deck measures over the prBoundary where there is one, and
    # over the bounding box otherwise, which would count the notch as die.
    if args.boundary:
        cell.shapes(layout.layer(*BOUNDARY)).insert(
            db.Region(cell.shapes(layout.find_layer(*OUTLINE))).merged())

    layout.write(args.output, gds_options())
    print(f"fill: wrote {args.output}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("shapes", help="fill shapes of one cell")
    command.add_argument("--gds", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--block", action="append", default=[], help="placed block that fill keeps clear of")
    command.add_argument("--output", required=True)
    command.add_argument("--threads", type=int, default=4)
    command.add_argument("--narrow", action="store_true", help="add the narrower metal shapes")
    command = commands.add_parser("gds", help="Activ fill into a streamed GDS")
    command.add_argument("--gds", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--fill", required=True)
    command.add_argument("--boundary", action="store_true", help="add the outline as prBoundary")
    command.add_argument("--output", required=True)
    args = parser.parse_args()

    start = time.time()
    if args.command == "shapes":
        shapes(args)
        status = 0
    else:
        status = filled_gds(args)
    print(f"fill: {args.command} in {time.time() - start:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
