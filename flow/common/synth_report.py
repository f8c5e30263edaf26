#!/usr/bin/env python3
"""Cell, flop and area counts of a synthesized netlist."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[],
                        help="cell counted as a macro, not as logic")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist, args.top)
    figures = netlist.summary(design, netlist.liberty_areas(args.liberty), args.macro)
    boxes = sorted({cell for cell in figures["unknown"] if cell not in args.macro})

    rows = [
        ("level", args.top),
        ("cells", figures["cells"]),
        ("flops", figures["flops"]),
        ("latches", figures["latches"]),
        ("clock gates", figures["clock_gates"]),
        ("buffers", figures["buffers"]),
        ("cell area um2", f"{figures['cell_area']:.1f}"),
        ("cell area without buffers um2", f"{figures['cell_area'] - figures['buffer_area']:.1f}"),
        ("cell area with scan flops um2", f"{figures['cell_area'] + figures['scan_area']:.1f}"),
        ("macros", figures["macros"]),
        ("macro area um2", f"{figures['macro_area']:.1f}"),
        ("black boxes", " ".join(boxes) if boxes else "none"),
    ]
    width = max(len(name) for name, _ in rows)
    with open(args.output, "w") as handle:
        for name, value in rows:
            handle.write(f"{name:<{width}}  {value}\n")
    sys.stdout.write(open(args.output).read())


if __name__ == "__main__":
    main()
