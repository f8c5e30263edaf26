#!/usr/bin/env python3
# Holds the sign-off feed points of the top to its supply tap pins.
import argparse
import re
import sys
import tomllib


def tap_pins(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S)
    if not section:
        raise ValueError(f"{def_path}: no PINS section")
    pins = []
    for block in section.group(1).split(" ;\n"):
        if "USE POWER" not in block and "USE GROUND" not in block:
            continue
        net = re.search(r"\+ NET (\S+)", block).group(1)
        shapes = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
                            r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", block, re.S)
        if not shapes:
            raise ValueError(f"{def_path}: supply pin of {net} has no shape this check can read")
        for layer, x0, y0, x1, y1, px, py in shapes:
            box = [(int(px) + int(x0)) / units, (int(py) + int(y0)) / units,
                   (int(px) + int(x1)) / units, (int(py) + int(y1)) / units]
            pins.append((net, layer, box))
    return pins


def feed_points(path):
    """The configuration's power sources, from it or from a file that it includes."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for net, points in feed_points(name).items():
            sources.setdefault(net, []).extend(points)
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--taps", type=int, default=5, help="taps a rail")
    args = parser.parse_args()

    sources = feed_points(args.config)
    pins = tap_pins(args.def_path)
    failures = []

    # every feed point on a tap of its net
    for net, points in sorted(sources.items()):
        for layer, x, y in points:
            hits = [box for pin_net, pin_layer, box in pins
                    if pin_net == net and pin_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not hits:
                failures.append(f"{net} feed point {layer} ({x}, {y}) lies on no tap pin of {net}")

    # every tap fed, and the count per rail
    for net in sorted({pin[0] for pin in pins} | set(sources)):
        taps = [(layer, box) for pin_net, layer, box in pins if pin_net == net]
        if len(taps) != args.taps:
            failures.append(f"{net} has {len(taps)} tap pins, {args.taps} wanted")
        for layer, box in taps:
            fed = any(point[0] == layer and box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]
                      for point in sources.get(net, []))
            if not fed:
                failures.append(f"{net} tap {layer} at ({box[0]}, {box[1]}) has no feed point")

    for line in failures:
        print("ERROR " + line)
    count = sum(len(points) for points in sources.values())
    print(f"power sources: {'FAIL' if failures else 'PASS'} ({count} feed points, {len(pins)} tap pins)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
