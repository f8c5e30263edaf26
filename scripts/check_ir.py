"""Static IR drop of a hardened partition added to the top's drop at its placements, from both sign-off reports."""

import argparse
import csv
import fnmatch
import json
import re
import sys
from pathlib import Path

ITEM = re.compile(r"^(?P<pct>[0-9.eE+-]+) % \(at most [0-9.]+\), (?P<mv>[0-9.eE+-]+) mV at (?P<place>.*)$")


class Missing(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--instances", default="u_partition*", help="the partition's placements in the top (glob)")
    parser.add_argument("--partition-limit", type=float, required=True, help="partition's share (%% of supply)")
    parser.add_argument("--top-limit", type=float, required=True, help="top's share (%% of supply)")
    parser.add_argument("--total-limit", type=float, required=True, help="sum at the workload's power (%%)")
    parser.add_argument("--scaled-power", type=float, default=1.25, help="multiple of the workload's power")
    parser.add_argument("--scaled-limit", type=float, required=True, help="sum at the scaled power (%%)")
    parser.add_argument("--report", help="file for the report (default: standard output only)")
    return parser.parse_args()


def load_level(path):
    """Worst drop of the level and of each supply net: {"pct", "mv", "place"} by net, and the report's inputs."""
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is no JSON report ({error})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise Missing(f"{path} has no figure ir_drop_pct")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        raise Missing(f"{path}: the ir check did not run to a verdict")
    nets = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        match = ITEM.match(item.get("text", ""))
        if not name.startswith("drop/") or not match:
            raise Missing(f"{path}: ir item {name or '(unnamed)'} has no drop in its text")
        nets[name[len("drop/"):]] = {"pct": float(match["pct"]), "mv": float(match["mv"]), "place": match["place"]}
    if not nets:
        raise Missing(f"{path}: the ir check lists no supply net")
    if abs(max(net["pct"] for net in nets.values()) - figure) > 1e-4:
        raise Missing(f"{path}: ir_drop_pct {figure} is not the worst of its nets")
    return {"path": path, "figure": figure, "nets": nets, "inputs": report.get("inputs", {}),
            "power_mw": report.get("figures", {}).get("power_mw")}


def drops_at_instances(top, net, pattern):
    """Top's drop at each placement's supply pins, in % of the supply, from the voltage listing beside the report.

    Returns None where the run left no listing. The supply comes from the net's own worst drop in mV and in %, whose
    rounding is taken off by rounding it to 10 mV.
    """
    listing = top["path"].parent / "ir" / f"{net}.voltage.csv"
    if not listing.is_file():
        return None
    worst = top["nets"][net]
    supply = round(worst["mv"] / worst["pct"] / 10, 2)
    voltages = {}
    with listing.open() as handle:
        for row in csv.DictReader(handle):
            if fnmatch.fnmatchcase(row["Instance"], pattern):
                voltages.setdefault(row["Instance"], []).append(float(row["Voltage"]))
    if not voltages:
        raise Missing(f"{listing} has no pin of an instance named {pattern}")
    # A ground net sits near 0 V, so its drop is the voltage itself.
    power = any(value > supply / 2 for values in voltages.values() for value in values)
    drops = {}
    for instance, values in voltages.items():
        drop = supply - min(values) if power else max(values)
        drops[instance] = 100 * drop / supply
    return drops


def main():
    arguments = parse_arguments()
    try:
        partition = load_level(arguments.partition)
        top = load_level(arguments.top)
        shared = set(partition["inputs"]) & set(top["inputs"])
        layouts = sorted(path for path in shared if path.endswith((".gds", ".def"))
                         and partition["inputs"][path] != top["inputs"][path])
        if layouts:
            raise Missing(f"the two runs read different copies of {', '.join(layouts)}")
        if set(partition["nets"]) - set(top["nets"]):
            raise Missing(f"the top's run has no drop for {', '.join(sorted(set(partition['nets']) - set(top['nets'])))}")
        at_instances = {net: drops_at_instances(top, net, arguments.instances) for net in partition["nets"]}
    except Missing as error:
        print(f"ir total: {error}")
        return 2

    lines = [f"ir total: partition {partition['path']}, top {top['path']}"]
    faults = []
    for label, level, limit in (("partition", partition, arguments.partition_limit), ("top", top, arguments.top_limit)):
        power = f", {level['power_mw']:.2f} mW" if isinstance(level["power_mw"], (int, float)) else ""
        lines.append(f"ir total: {label} worst {level['figure']:.4f} % (share {limit:g} %){power}")
        if level["figure"] > limit:
            faults.append(f"{label} drop {level['figure']:.4f} % is over its share of {limit:g} %")

    worst_total = 0.0
    for net, own in sorted(partition["nets"].items()):
        drops = at_instances[net]
        if drops is None:
            top_drop = top["nets"][net]["pct"]
            where = "its worst anywhere, as the run left no voltage listing"
        else:
            instance, top_drop = max(drops.items(), key=lambda entry: entry[1])
            where = f"at {instance}"
        total = own["pct"] + top_drop
        worst_total = max(worst_total, total)
        lines.append(f"ir total: {net}: partition {own['pct']:.4f} % at {own['place']} + top {top_drop:.4f} % "
                     f"{where} = {total:.4f} %")
        if drops:
            lines.append(f"ir total: {net}: top at each placement: "
                         + ", ".join(f"{name} {value:.4f} %" for name, value in sorted(drops.items())))

    scaled = worst_total * arguments.scaled_power
    lines.append(f"ir total: sum {worst_total:.4f} % at the workload's power (limit {arguments.total_limit:g} %)")
    # A static drop grows in proportion to the current, so the scaled sum is a product.
    lines.append(f"ir total: sum {scaled:.4f} % at {arguments.scaled_power:g} times that power "
                 f"(limit {arguments.scaled_limit:g} %)")
    if worst_total > arguments.total_limit:
        faults.append(f"sum {worst_total:.4f} % is over {arguments.total_limit:g} %")
    if scaled > arguments.scaled_limit:
        faults.append(f"sum {scaled:.4f} % at {arguments.scaled_power:g} times the power is over "
                      f"{arguments.scaled_limit:g} %")
    lines.extend(f"violation {fault}" for fault in faults)
    lines.append(f"ir total: {'FAIL' if faults else 'PASS'}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        Path(arguments.report).write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
