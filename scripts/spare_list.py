#!/usr/bin/env python3
"""Spare cells of a level's final DEF against the spare plan, and their list with ties and places."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_text import finish  # noqa: E402

TIE_MASTER = "sg13g2_tielo"
TIE_LOADS = 8
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")


class InputError(Exception):
    pass


def read_lef(path):
    """Size and signal pins (name -> direction) of each macro."""
    macros = {}
    name = pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": None, "pins": {}}
        elif name is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macros[name]["pins"][pin] = None
        elif pin and words[0] == "DIRECTION":
            macros[name]["pins"][pin] = words[1]
        elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            macros[name]["pins"][pin] = "SUPPLY"
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None
    return macros


def connections(header):
    """(instance, pin) pairs of a net statement, up to its first property."""
    words = header.replace("(", " ( ").replace(")", " ) ").split()
    found = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] == "(":
            closing = words.index(")", index)
            found.append((words[index + 1], words[index + 2]))
            index = closing
        index += 1
    return found


def read_def(path):
    design = units = None
    components = {}
    nets = {}
    section = None
    seen = set()
    statement = ""
    skipping = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith(("COMPONENTS ", "NETS ")):
                    section = text.split()[0]
                    seen.add(section)
                continue
            if text in ("END COMPONENTS", "END NETS"):
                section = None
                continue

            # Components, one statement each
            if section == "COMPONENTS":
                statement = f"{statement} {text}" if statement else text
                if not statement.endswith(";"):
                    continue
                words = statement.split()
                placement = PLACEMENT.search(statement)
                if words[0] != "-" or len(words) < 3:
                    raise InputError(f"{path}:{number}: unparsed component '{statement}'")
                status, x, y, orientation = placement.groups() if placement else ("UNPLACED", None, None, None)
                components[words[1]] = {"master": words[2], "status": status, "orientation": orientation,
                                        "x": None if x is None else int(x), "y": None if y is None else int(y)}
                statement = ""
                continue

            # Nets: connections come before the first property, routing after it is skipped
            if skipping:
                skipping = not text.endswith(";")
                continue
            if not statement and not text.startswith("- "):
                raise InputError(f"{path}:{number}: unparsed net line '{text}'")
            statement = f"{statement} {text}" if statement else text
            if not (text.endswith(";") or re.search(r"(^|\s)\+\s", f" {text} ")):
                continue
            nets[statement.split()[1]] = connections(statement)
            skipping = not text.endswith(";")
            statement = ""
    missing = [name for name, value in (("DESIGN", design), ("UNITS", units)) if value is None]
    missing += sorted({"COMPONENTS", "NETS"} - seen)
    if missing or section is not None:
        raise InputError(f"{path}: no {', '.join(missing)}" if missing else f"{path}: {section} not ended")
    return design, units, components, nets


def read_plan(path):
    plan = json.loads(Path(path).read_text())
    groups = []
    for group in plan["groups"]:
        cells = [(cell["name"], cell["master"], cell["tie"]) for cell in group["cells"]]
        ties = [(tie["name"], tie["master"]) for tie in group["ties"]]
        groups.append((group["name"], cells, ties))
    return plan["level"], groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final filled DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions and sizes")
    parser.add_argument("--plan", required=True, help="spare plan of the level (spares.json)")
    parser.add_argument("--level", required=True, help="design name of the level")
    parser.add_argument("--output", required=True, help="spare-cell list, with the check's verdict")
    arguments = parser.parse_args()

    try:
        macros = {}
        for path in arguments.lef:
            macros.update(read_lef(path))
        plan_level, groups = read_plan(arguments.plan)
        design, units, components, nets = read_def(arguments.def_file)
        masters = {master for _, cells, ties in groups for master in
                   [cell[1] for cell in cells] + [tie[1] for tie in ties]}
        unknown = sorted(masters - set(macros))
        if unknown:
            raise InputError(f"planned masters not in the LEF: {', '.join(unknown)}")
    except (OSError, ValueError, KeyError, TypeError, IndexError, InputError) as error:
        print(f"spares: cannot read the inputs: {error.__class__.__name__} {error}")
        print("spares: FAIL")
        return 2

    problems = []
    lines = [f"Spare cells of {arguments.level}: {arguments.def_file}", ""]
    if plan_level != arguments.level:
        problems.append(f"the plan is of {plan_level}, not {arguments.level}")
    if design != arguments.level:
        problems.append(f"the DEF is of {design}, not {arguments.level}")

    # Which net each pin is on
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def pins_of(master, direction):
        return sorted(pin for pin, kind in macros[master]["pins"].items() if kind == direction)

    # Placement and masters of every planned instance
    planned = {}
    for group, cells, ties in groups:
        for name, master, tie in cells:
            planned[name] = master
            if tie not in {tie_name for tie_name, _ in ties}:
                problems.append(f"{name}: planned tie {tie} is not a tie of group {group}")
        for name, master in ties:
            planned[name] = master
            if master != TIE_MASTER:
                problems.append(f"{name}: planned as {master}, ties are {TIE_MASTER}")
    for name, master in planned.items():
        component = components.get(name)
        if component is None:
            problems.append(f"{name} ({master}) is not in the DEF")
        elif component["master"] != master:
            problems.append(f"{name} is {component['master']} in the DEF, planned {master}")
        elif component["status"] not in ("PLACED", "FIXED"):
            problems.append(f"{name} is {component['status']}")
    for name in sorted(components):
        if name.startswith("spare_") and name not in planned:
            problems.append(f"{name} ({components[name]['master']}) is not in the plan")

    # Tie nets carry their tie's output and spare inputs only
    tie_of_net = {}
    net_of_tie = {}
    for group, cells, ties in groups:
        for tie, master in ties:
            if components.get(tie, {}).get("master") != master:
                continue
            outputs = [(tie, pin) for pin in pins_of(master, "OUTPUT")]
            net = next((pin_net[pin] for pin in outputs if pin in pin_net), None)
            if net is None:
                problems.append(f"tie {tie} drives no net")
                continue
            tie_of_net[net] = tie
            net_of_tie[tie] = net
            expected = tie.replace("_tie_", "_tie_net_")
            if net != expected:
                problems.append(f"tie net of {tie} is {net}, not {expected}")
            loads = 0
            for instance, pin in nets[net]:
                if (instance, pin) in outputs:
                    continue
                if instance in planned and macros[planned[instance]]["pins"].get(pin) == "INPUT":
                    loads += 1
                else:
                    problems.append(f"tie net {net} of {tie} also connects {instance} {pin}")
            if loads > TIE_LOADS:
                problems.append(f"tie {tie} serves {loads} spare inputs, over {TIE_LOADS}")

    # Inputs on their tie, outputs open
    rows = []
    types = Counter()
    area = {"spare": 0.0, "tie": 0.0}
    tie_count = 0
    for group, cells, ties in groups:
        for name, master, tie in cells:
            component = components.get(name)
            if component is None or component["master"] != master:
                continue
            tied = []
            for pin in pins_of(master, "INPUT"):
                net = pin_net.get((name, pin))
                tied.append(f"{pin}={tie_of_net.get(net, '-')}")
                if net is None:
                    problems.append(f"{name} {pin} is on no net, planned tie {tie}")
                elif net != net_of_tie.get(tie):
                    problems.append(f"{name} {pin} is on net {net}, not on the net of its tie {tie}")
            for pin in pins_of(master, "OUTPUT"):
                net = pin_net.get((name, pin))
                others = [f"{instance} {other}" for instance, other in nets.get(net, []) if (instance, other) != (name, pin)]
                if others:
                    problems.append(f"{name} {pin} is not open: net {net} also connects {', '.join(others[:3])}")
            width, height = macros[master]["size"]
            area["spare"] += width * height
            types[master] += 1
            x = "-" if component["x"] is None else f"{component['x'] / units:.3f}"
            y = "-" if component["y"] is None else f"{component['y'] / units:.3f}"
            rows.append((arguments.level, name, master, x, y, component["orientation"] or "-", " ".join(tied)))
        for tie, master in ties:
            if components.get(tie, {}).get("master") == master:
                width, height = macros[master]["size"]
                area["tie"] += width * height
                types[master] += 1
                tie_count += 1

    # List
    header = ("level", "instance", "cell", "x_um", "y_um", "orient", "inputs")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header) - 1)]
    for row in [header] + rows:
        fields = [f"{value:>{width}}" if column in (3, 4) else f"{value:<{width}}"
                  for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(fields + [row[-1]]))
    lines.append("")
    lines.append("Summary")
    lines.append(f"  groups:      {len(groups)}")
    lines.append(f"  spare cells: {len(rows)}, {area['spare']:.2f} um2")
    lines.append(f"  tie cells:   {tie_count}, {area['tie']:.2f} um2")
    lines.append(f"  total area:  {area['spare'] + area['tie']:.2f} um2")
    for master, count in sorted(types.items()):
        lines.append(f"  {master:<16} {count:>5}")
    lines.append("")
    return finish(lines, problems, "spares", arguments.output)


if __name__ == "__main__":
    sys.exit(main())
