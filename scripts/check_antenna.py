#!/usr/bin/env python3
"""Antenna check of a GDS with a stricter copy of the kit's antenna deck."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's deck treats a gate as protected when any diode joins its net, even
# one that only a higher metal reaches, so a partition pin can pass although
# its lower metals were etched with no diode on them. The strict copy sets a
# layer's ratio to 0 only when a diode joins the net at that layer's own stage
# of connectivity, and judges every net by the limits without a diode.
EDITS = [
    ("diode flag", "area(d) > 0.16 ? 1 : 0", "0"),
    ("diode in each layer's nets", "{ var =>", '{ "d" => diode, var =>'),
    ("ratio 0 behind a diode", "area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--output", required=True, help="folder for the strict deck, the report and the log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--deck", help="the kit's antenna deck (default: the one under $PDK_ROOT)")
    return parser.parse_args()


def kit_deck(arguments):
    if arguments.deck:
        return Path(arguments.deck)
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"


def strict_deck(source):
    """Returns the strict deck's text. Every edit must match exactly once."""
    text = source.read_text()
    for label, old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise CheckError(f"deck edit '{label}' matched {count} times in {source}, expected 1")
        text = text.replace(old, new)
        if new not in text:
            raise CheckError(f"deck edit '{label}' did not take effect")
    if "area(d) > 0.16 ? 1" in text:
        raise CheckError("the strict deck still flags nets with a diode")

    # The deck finds its rule values beside itself, so the copy is pointed back at the kit's folder.
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{source.parent}'", text, flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f"deck edit 'rule folder' matched {count} times in {source}, expected 1")
    return text


def deck_categories(text):
    """Names of every output of the deck, with the metal and via steps filled in."""
    steps = {key: re.findall(rf"{key}: '([^']+)'", text) for key in ("met_name", "via_name")}
    names = []
    for _, name in re.findall(r"\.output\((['\"])(.*?)\1", text):
        field = re.search(r"#\{(\w+)\}", name)
        if not field:
            names.append(name)
            continue
        if not steps.get(field.group(1)):
            raise CheckError(f"deck output {name} runs over steps that were not found")
        names.extend(name.replace(field.group(0), step) for step in steps[field.group(1)])
    if not names:
        raise CheckError("the deck defines no category")
    return names


def run_klayout(arguments, deck, report, log):
    # The deck takes a relative report path from its own folder, so every path is given in full.
    command = [arguments.klayout, "-b", "-r", str(deck.resolve()), "-rd", f"input={Path(arguments.gds).resolve()}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={report.resolve()}",
               "-rd", f"threads={arguments.threads}"]
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    elapsed = time.monotonic() - start

    # klayout can print an error and still exit 0 (a report it could not write), so its log is read too.
    errors = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.lstrip().startswith("ERROR")]
    if result.returncode != 0 or errors:
        shown = "; ".join(errors[:3]) or f"see {log}"
        raise CheckError(f"klayout exited with status {result.returncode}: {shown}")
    return elapsed


def read_report(report, top):
    """Item count of each category in the report."""
    if not report.is_file():
        raise CheckError(f"no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {report} cannot be read: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise CheckError(f"report {report} is not a marker database")
    if root.findtext("top-cell") != top:
        raise CheckError(f"report {report} is for cell {root.findtext('top-cell')}, not {top}")

    counts = {category.findtext("name"): 0 for category in root.find("categories").findall("category")}
    for item in root.find("items").findall("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    arguments = parse_arguments()
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    deck = output / "strict_antenna.drc"
    report = output / "antenna.lyrdb"
    log = output / "antenna.log"

    try:
        if not Path(arguments.gds).is_file():
            raise CheckError(f"no GDS {arguments.gds}")
        text = strict_deck(kit_deck(arguments))
        expected = deck_categories(text)
        deck.write_text(text)
        report.unlink(missing_ok=True)
        elapsed = run_klayout(arguments, deck, report, log)
        counts = read_report(report, arguments.top)
    except (CheckError, OSError) as error:
        print(f"antenna: {error}")
        print("antenna: FAIL, the check did not finish")
        return 1

    width = max(len(name) for name in counts | dict.fromkeys(expected))
    for name, count in counts.items():
        print(f"antenna: {name:<{width}} {count:6d}  {'FAIL' if count else 'pass'}")
    missing = [name for name in expected if name not in counts]
    for name in missing:
        print(f"antenna: {name:<{width}}      -  FAIL, not in the report")

    items = sum(counts.values())
    failed = items > 0 or bool(missing)
    print(f"antenna: {arguments.top}, {len(counts)} of {len(expected)} categories reported, {items} items, "
          f"{arguments.threads} threads, {elapsed:.0f} s")
    print(f"antenna: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
