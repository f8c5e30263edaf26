#!/usr/bin/env python3
"""Share of cell area that hold repair added, per level."""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "common"))
from netlist import Netlist, liberty_areas  # noqa: E402
sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_text import finish  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="MODULE=NETLIST")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="cell counted apart from logic")
    parser.add_argument("--block", action="append", default=[], help="hardened partition, counted at its own level")
    parser.add_argument("--filler", action="append", default=[],
                        help="pattern of fill cells, which are left out of the cell area")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold repair's cells")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="instance name prefix of spare cells and their ties, counted apart from the logic")
    parser.add_argument("--limit", type=float, default=0.02, help="largest share of cell area")
    parser.add_argument("--report", help="report file, besides standard output")
    arguments = parser.parse_args()

    areas = liberty_areas(arguments.liberty)
    added = re.compile(rf"^{re.escape(arguments.prefix)}\d+$")
    delay = re.compile(r"^sg13g2_dlygate")
    lines = [f"Hold repair cells: instances named {arguments.prefix}<number>, limit "
             f"{100 * arguments.limit:.1f}% of cell area", ""]
    problems = []

    for level in arguments.level:
        module, _, path = level.partition("=")
        lines.append(f"{module}: {path}")
        try:
            netlist = Netlist(path, module)
        except (OSError, ValueError) as error:
            problems.append(f"{module}: cannot read the netlist: {error}")
            lines.append("")
            continue

        cell_area = 0.0
        spare_area = 0.0
        spares = 0
        hold_area = 0.0
        hold_cells = Counter()
        other_delays = 0
        fillers = 0
        unknown = set()
        for cell, name in netlist.instances:
            if cell in arguments.macro or cell in arguments.block:
                continue
            if any(fnmatch.fnmatchcase(cell, pattern) for pattern in arguments.filler):
                fillers += 1
                continue
            if cell not in areas:
                unknown.add(cell)
                continue
            if name.startswith(arguments.spare_prefix):
                spare_area += areas[cell]
                spares += 1
                continue
            cell_area += areas[cell]
            if added.match(name):
                hold_area += areas[cell]
                hold_cells[cell] += 1
            elif delay.match(cell):
                other_delays += 1
        if unknown:
            problems.append(f"{module}: no Liberty area for {', '.join(sorted(unknown))}")
        if cell_area == 0.0:
            problems.append(f"{module}: no standard cells found")
            lines.append("")
            continue

        share = hold_area / cell_area
        lines.append(f"  logic cell area  {cell_area:12.1f} um2")
        lines.append(f"  spare cells      {spares:12d}  {spare_area:10.1f} um2 (not counted)")
        lines.append(f"  fill cells       {fillers:12d}  (not counted)")
        lines.append(f"  hold cells       {sum(hold_cells.values()):12d}")
        for cell, count in sorted(hold_cells.items()):
            lines.append(f"    {cell:<22} {count:8d}  {count * areas[cell]:10.1f} um2")
        lines.append(f"  hold area        {hold_area:12.1f} um2")
        lines.append(f"  share            {100 * share:11.2f}%  of the logic "
                     f"({100 * hold_area / (cell_area + spare_area):.2f}% of all cells with the spares)")
        if other_delays:
            lines.append(f"  delay cells under other names (not counted): {other_delays}")
        if share >= arguments.limit:
            problems.append(f"{module}: hold cells take {100 * share:.2f}% of the logic's cell area, "
                            f"limit {100 * arguments.limit:.1f}%")
        lines.append("")

    return finish(lines, problems, "hold buffers", arguments.report)


if __name__ == "__main__":
    sys.exit(main())
