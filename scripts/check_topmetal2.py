"""Spacing of wide TopMetal2 lines in a GDS, after the kit's rule TM2.bR."""

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing layer as LAYER/DATATYPE")
    parser.add_argument("--width", type=float, default=5.0, help="a line wider than this is wide (um)")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run beyond which the rule applies (um)")
    parser.add_argument("--space", type=float, default=5.0, help="least space beside a wide line (um)")
    parser.add_argument("--search", type=float, default=20.0,
                        help="farthest pair looked for, so that a clean layout still shows its closest pair (um)")
    parser.add_argument("--report", help="file for the report (default: standard output only)")
    return parser.parse_args()


def load_metal(arguments):
    layout = db.Layout()
    layout.read(arguments.gds)
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            raise ValueError(f"{arguments.gds} has no cell {arguments.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{arguments.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    layer_number, datatype = (int(part) for part in arguments.layer.split("/"))
    index = layout.find_layer(layer_number, datatype)
    if index is None:
        raise ValueError(f"{arguments.gds} has no layer {arguments.layer}")
    metal = db.Region(top.begin_shapes_rec(index)).merged()
    if metal.is_empty():
        raise ValueError(f"{top.name} has no shape on layer {arguments.layer}")
    return layout.dbu, top.name, metal


def projection(pair):
    """Length over which the two edges of a pair face each other, in database units."""
    first, second = pair.first, pair.second
    dx, dy = first.dx(), first.dy()
    length = first.length()
    along = [((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(along)) - max(0.0, min(along)))


def close_pairs(metal, dbu, arguments):
    """Pairs of facing edges closer than the search distance, where one side is wide and the run is long enough.

    The wide part of the layer is what survives shrinking and regrowing by half the width, as in the kit's deck.
    Shielding is off: with it, a wide line's own copy in the wide region hides it from the check, so that two wide
    lines side by side would never be compared.
    """
    half_width = round(arguments.width / 2 / dbu)
    wide = metal.sized(-half_width).sized(half_width)
    pairs = metal.separation_check(
        wide, round(max(arguments.search, arguments.space) / dbu), False, db.Metrics.Euclidian, None, round(arguments.run / dbu) + 1, None,
        False)
    unique = {}
    for pair in pairs.each():
        key = tuple(sorted([str(pair.first), str(pair.second)]))
        unique.setdefault(key, pair)
    return wide, sorted(unique.values(), key=lambda pair: (pair.distance(), -projection(pair)))


def describe(pair, dbu):
    box = pair.bbox()
    return (f"{pair.distance() * dbu:.3f} um apart over {projection(pair) * dbu:.1f} um, "
            f"in the box ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")


def main():
    arguments = parse_arguments()
    try:
        dbu, top_name, metal = load_metal(arguments)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"topmetal2: {error}")
        return 2
    wide, pairs = close_pairs(metal, dbu, arguments)
    violations = [pair for pair in pairs if pair.distance() < round(arguments.space / dbu)]

    summary = [
        f"topmetal2: {top_name}, layer {arguments.layer}: {metal.count()} shapes, {wide.count()} wider than "
        f"{arguments.width:g} um",
        f"topmetal2: rule: {arguments.space:g} um beside a line wider than {arguments.width:g} um "
        f"over a run of more than {arguments.run:g} um",
    ]
    if pairs:
        summary.append(f"topmetal2: closest pair: {describe(pairs[0], dbu)}")
    else:
        summary.append(f"topmetal2: no such pair within {arguments.search:g} um")
    listing = [f"violation {describe(pair, dbu)}" for pair in violations]
    verdict = f"topmetal2: {'FAIL' if violations else 'PASS'}, {len(violations)} pairs closer than {arguments.space:g} um"

    shown = listing if len(listing) <= 20 else listing[:20] + [f"... {len(listing) - 20} more in the report"]
    print("\n".join(summary + shown + [verdict]))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(summary + listing + [verdict]) + "\n")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
