#!/usr/bin/env python3
"""Metal fill of an ECO layout, drawn again where the ECO removed the release's fill."""

import argparse
import multiprocessing
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import fill  # noqa: E402
import klayout.db as db  # noqa: E402

SPECS = {spec["name"]: spec for spec in fill.METALS + [fill.TOPMETAL1]}


def cleared_regions(path):
    regions = {}
    with open(path) as handle:
        for line in handle:
            name, left, bottom, right, top = line.split()[:5]
            if name not in SPECS:
                sys.exit(f"fill: {path} clears {name}, which the ECO does not fill")
            regions.setdefault(name, db.Region()).insert(db.Box(int(left), int(bottom), int(right), int(top)))
    for region in regions.values():
        region.merge()
    return regions


# The release's tiles and rules fill each layer's cleared area. The tile's
# outline is that area grown by the edge distance, which the fill rules then
# take off again, and the fill left in place is kept at the fill space.
def shapes(args):
    cell = fill.load(args.gds, args.cell)
    stream_fill = fill.layout.cell(f"{args.cell}_DEF_FILL")
    if stream_fill is None:
        sys.exit(f"fill: {args.gds} holds no fill of {args.cell}")

    iterator = cell.begin_instances_rec()
    iterator.targets = [item.cell_index() for item in fill.layout.each_cell() if item.name.startswith("RM_IHPSG13")]
    while not iterator.at_end():
        fill.srams.append(iterator.inst_cell().bbox().transformed(iterator.trans() * iterator.inst_trans()))
        iterator.next()
    for instance in cell.each_inst():
        if instance.cell.name in args.block:
            fill.blocks.insert(instance.bbox())
    fill.blocks.merge()
    fill.blocks.size(fill.micron(fill.BLOCK_SPACE))

    regions = cleared_regions(args.cleared)
    step = fill.micron(fill.TILE)
    fill.jobs.clear()
    for name, region in sorted(regions.items()):
        spec = dict(SPECS[name])
        layer = spec["layer"]
        spec["keepouts"] = spec["keepouts"] + [((layer[0], fill.FILL_DATATYPE), spec["space"])]
        outline = region.sized(fill.micron(spec["edge"]))
        bounds = region.bbox()
        for x in range(bounds.left - bounds.left % step, bounds.right, step):
            for y in range(bounds.bottom - bounds.bottom % step, bounds.top, step):
                tile = db.Box(x, y, x + step, y + step)
                if not (region & db.Region(tile)).is_empty():
                    fill.jobs.append((cell.cell_index(), tile, [spec], outline))

    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        results = pool.map(fill.fill_tile, range(len(fill.jobs)), chunksize=4)

    added = {name: [] for name in regions}
    for _, found in results:
        for name, (boxes, _, _) in found.items():
            added[name] += boxes
    with open(args.output, "w") as handle:
        for name, boxes in added.items():
            cleared = regions[name].area()
            area = sum((right - left) * (top - bottom) for left, bottom, right, top in boxes)
            print(f"fill: {args.cell:14s} {name:10s} {len(boxes):6d} shapes drawn again, "
                  f"{area * fill.layout.dbu ** 2:9.1f} um2 in {cleared * fill.layout.dbu ** 2:9.1f} um2 cleared")
            for box in boxes:
                handle.write(f"{name} {box[0]} {box[1]} {box[2]} {box[3]}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="routed layout with the fill that the ECO kept")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--cleared", required=True, help="fill shapes that the ECO removed")
    parser.add_argument("--block", action="append", default=[], help="placed block that fill keeps clear of")
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()
    shapes(args)
    print(f"fill: ECO fill in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
