#!/usr/bin/env python3
"""Before-and-after table of two sign-off runs of one level, as reStructuredText."""

import argparse
import json
import re
import sys

MODES = ["func", "shift", "capture", "bist"]
FIGURES = [
    ("cells_added", "cells added", "{:.0f}"),
    ("cells_removed", "cells removed", "{:.0f}"),
    ("cells_resized", "cells resized", "{:.0f}"),
    ("cells_moved", "cells moved", "{:.0f}"),
    ("nets_rerouted", "nets rerouted", "{:.0f}"),
    ("placed_cells", "placed cells", "{:.0f}"),
    ("cell_area_um2", "cell area (um2)", "{:.0f}"),
    ("wire_length_um", "wire length (um)", "{:.0f}"),
    ("power_mw", "power at the workload (mW)", "{:.2f}"),
    ("ir_drop_pct", "static IR drop (%)", "{:.3f}"),
    ("router_violations", "router violations", "{:.0f}"),
    ("drc_violations", "DRC violations", "{:.0f}"),
]


def load(path):
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report:
        raise SystemExit(f"compare: {path} has no figures")
    return report["figures"]


def corners(figures):
    found = set()
    for key in figures:
        match = re.match(r"setup_slack_func_(\w+)_ns$", key)
        if match:
            found.add(match.group(1))
    return sorted(found, key=lambda name: ["slow", "typ", "fast"].index(name.split("_")[0]))


def row(cells, widths):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


def table(rows):
    widths = [max(len(r[i]) for r in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, row(rows[0], widths), rule]
    lines += [row(r, widths) for r in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="report.json of the release's run")
    parser.add_argument("--after", required=True, help="report.json of the ECO's run")
    parser.add_argument("--labels", nargs=2, default=["1.0", "ECO"])
    arguments = parser.parse_args()
    before = load(arguments.before)
    after = load(arguments.after)

    rows = [["figure", arguments.labels[0], arguments.labels[1]]]
    for key, label, form in FIGURES:
        if key in before or key in after:
            rows.append([label, form.format(before[key]) if key in before else "",
                         form.format(after[key]) if key in after else ""])
    for corner in corners(after):
        for mode in MODES:
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in after:
                    raise SystemExit(f"compare: {arguments.after} has no {key}")
                rows.append([f"{kind} slack, {mode}, {corner} (ns)",
                             f"{before[key]:+.3f}" if key in before else "", f"{after[key]:+.3f}"])
    print(table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
