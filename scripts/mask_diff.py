#!/usr/bin/env python3
"""GDS layers whose shapes differ between two layouts, cell by cell: the masks that a revision changes."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db


def layer_names(path):
    """Mask name of each GDS layer number, from the kit's stream map."""
    names = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and words[0] != "NAME" and words[2].isdigit():
            names.setdefault(int(words[2]), words[0])
    return names


def is_via(cell):
    """The stream writes each via of the routing as an instance of a via cell."""
    return cell.name.startswith("VIA_")


def cell_shapes(layout, cell, index):
    """Shapes of a layer in a cell, with those of its vias."""
    region = db.Region(cell.shapes(index))
    for instance in cell.each_inst():
        if is_via(instance.cell):
            shapes = db.Region(instance.cell.shapes(index))
            for transformation in ([instance.cplx_trans] if instance.size() == 1 else
                                   [array.cplx_trans for array in instance.each_trans()]):
                region += shapes.transformed(transformation)
    region.merged_semantics = True
    return region


def instances(cell):
    return sorted((instance.cell.name, str(instance.cplx_trans), instance.size())
                  for instance in cell.each_inst() if not is_via(instance.cell))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--allowed", default=None, type=lambda text: [name for name in text.split(",") if name],
                        help="masks that may change; any other one fails")
    args = parser.parse_args()

    names = layer_names(args.layer_map)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts
    if before.dbu != after.dbu:
        print(f"ERROR database units differ: {before.dbu} and {after.dbu}", file=sys.stderr)
        return 1

    changed = defaultdict(lambda: [0, 0.0, set()])
    problems = []
    cells = sorted({cell.name for layout in layouts for cell in layout.each_cell() if not is_via(cell)})
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    for name in cells:
        old = before.cell(name)
        new = after.cell(name)
        if old is None or new is None:
            problems.append(f"cell {name} is only in the {'after' if old is None else 'before'} layout")
            continue
        if instances(old) != instances(new):
            problems.append(f"cell {name} places other instances")
        for number, datatype in layers:
            old_index = before.find_layer(number, datatype)
            new_index = after.find_layer(number, datatype)
            old_region = cell_shapes(before, old, old_index) if old_index is not None else db.Region()
            new_region = cell_shapes(after, new, new_index) if new_index is not None else db.Region()
            difference = old_region ^ new_region
            if not difference.is_empty():
                entry = changed[(number, datatype)]
                entry[0] += difference.count()
                entry[1] += difference.area() * before.dbu * before.dbu
                entry[2].add(name)

    lines = [f"Mask comparison: {args.after} against {args.before}", ""]
    lines.append(f"{'layer':<10} {'gds':>8} {'polygons':>9} {'area_um2':>10}  cells")
    masks = []
    for (number, datatype), (count, area, where) in sorted(changed.items()):
        mask = names.get(number, f"layer{number}")
        lines.append(f"{mask:<10} {number:>4}/{datatype:<3} {count:>9} {area:>10.3f}  {' '.join(sorted(where))}")
        if mask not in masks:
            masks.append(mask)
    lines.append("")
    lines.append(f"Masks changed: {len(masks)} ({', '.join(masks) if masks else 'none'})")
    if args.allowed is not None:
        problems += [f"mask {mask} changed, which the revision may not change" for mask in masks if mask not in args.allowed]
    for problem in problems:
        lines.append(f"ERROR {problem}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-1 - len(problems):]))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
