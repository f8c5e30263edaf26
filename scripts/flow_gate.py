#!/usr/bin/env python3
"""Gate on the last stage report of each level's flow."""

import argparse
import os
import re
import sys

SECTIONS = {
    "stage": ("level", "name", "clock_tree", "scan", "routed"),
    "timing": ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns"),
    "clock": ("sram_clock_pins", "sram_clock_pins_outside", "sram_lead_min_ns", "sram_lead_max_ns"),
    "area": ("cell_area_um2", "spare_cells", "spare_area_um2", "hold_buffer_area_um2"),
    "unconstrained": ("count", "bounded_by_exceptions"),
    "constraints": ("unmatched",),
    "macros": ("count", "illegal"),
    "supply": ("unconnected",),
    "routing": ("unrouted_nets", "drc_violations"),
}
HOLD_BUFFER_SHARE_PCT = 2.0
LISTS = {"unconstrained": "pin", "constraints": "object", "macros": "macro", "supply": "pin"}
WORDS = {
    "clock_tree": ("ideal", "built"),
    "scan": ("unstitched", "stitched"),
    "routed": ("no", "yes"),
}


class ReportError(Exception):
    pass


def read_report(path):
    """Sections of a stage report: fixed keys, and the names listed under each."""
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such report")
    sections, section = {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = re.fullmatch(r"\[(\w+)\]", line)
            if header:
                section = header.group(1)
                if section not in SECTIONS or section in sections:
                    raise ReportError(f"{path}:{number}: unknown or repeated section [{section}]")
                sections[section] = {"keys": {}, "items": []}
                continue
            words = line.split(None, 1)
            if section is None or len(words) != 2:
                raise ReportError(f"{path}:{number}: cannot read '{line}'")
            key, value = words
            if key in SECTIONS[section]:
                sections[section]["keys"][key] = value
            elif key == LISTS.get(section):
                sections[section]["items"].append(value)
            else:
                raise ReportError(f"{path}:{number}: unknown key '{key}' in [{section}]")
    for section, keys in SECTIONS.items():
        if section not in sections:
            raise ReportError(f"{path}: section [{section}] is missing")
        for key in keys:
            if key not in sections[section]["keys"]:
                raise ReportError(f"{path}: [{section}] has no '{key}'")
    for key, words in WORDS.items():
        if sections["stage"]["keys"][key] not in words:
            raise ReportError(f"{path}: [stage] {key} is '{sections['stage']['keys'][key]}'")
    return sections


def number(sections, section, key, path):
    value = sections[section]["keys"][key]
    try:
        return float(value)
    except ValueError:
        raise ReportError(f"{path}: [{section}] {key} is '{value}', not a number") from None


def read_pending(path):
    """Rows of the project's own keys (no colon) in the pending list."""
    rows = {}
    if not os.path.isfile(path):
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


class Gate:
    def __init__(self, pending):
        self.pending = pending
        self.used = set()
        self.failures = 0

    def judge(self, name, passed, detail, key=None):
        if passed:
            print(f"PASS     {name:<28} {detail}")
        elif key and key in self.pending:
            self.used.add(key)
            print(f"PENDING  {name:<28} {detail} ({key}: {self.pending[key]})")
        else:
            self.failures += 1
            print(f"FAIL     {name:<28} {detail}")

    def count(self, name, sections, section, key, path, noun):
        found = number(sections, section, key, path)
        listed = sections[section]["items"]
        if section in LISTS and len(listed) != found:
            raise ReportError(f"{path}: [{section}] {key} is {found:g} but lists {len(listed)}")
        example = f", such as {listed[0]}" if listed else ""
        self.judge(name, found == 0, f"{found:g} {noun}{example}")


def gate_level(gate, level, path, not_judged):
    sections = read_report(path)
    stage = sections["stage"]["keys"]
    prefix = f"{level} {stage['name']}:"

    gate.count(f"{prefix} unconstrained", sections, "unconstrained", "count", path, "unconstrained endpoints")
    bounded = number(sections, "unconstrained", "bounded_by_exceptions", path)
    if bounded:
        print(f"NOTE     {prefix} {bounded:g} endpoints are timed only through a path exception")
    gate.count(f"{prefix} constraints", sections, "constraints", "unmatched", path, "queries that match nothing")
    gate.count(f"{prefix} macros", sections, "macros", "illegal", path,
               f"illegal of {number(sections, 'macros', 'count', path):g} macros")
    gate.count(f"{prefix} supply", sections, "supply", "unconnected", path, "unconnected supply pins")

    if stage["routed"] == "yes":
        unrouted = number(sections, "routing", "unrouted_nets", path)
        gate.judge(f"{prefix} unrouted nets", unrouted == 0, f"{unrouted:g} unrouted nets")
        violations = number(sections, "routing", "drc_violations", path)
        gate.judge(f"{prefix} router DRC", violations == 0, f"{violations:g} router DRC violations",
                   key=f"flow_{level}_drc")
    else:
        for key in ("unrouted_nets", "drc_violations"):
            if sections["routing"]["keys"][key] != "not_routed":
                raise ReportError(f"{path}: [routing] {key} is given, but the stage is not routed")
        not_judged.append(f"{level}: unrouted nets and router DRC, since {stage['name']} is not routed")

    setup = number(sections, "timing", "setup_wns_ns", path)
    setup_total = number(sections, "timing", "setup_tns_ns", path)
    gate.judge(f"{prefix} setup", setup >= 0, f"WNS {setup:+.3f} ns, TNS {setup_total:.3f} ns",
               key=f"flow_{level}_setup")
    hold = number(sections, "timing", "hold_wns_ns", path)
    clock = sections["clock"]["keys"]
    if stage["clock_tree"] == "built":
        gate.judge(f"{prefix} hold", hold >= 0, f"WNS {hold:+.3f} ns", key=f"flow_{level}_hold")
        pins = number(sections, "clock", "sram_clock_pins", path)
        outside = number(sections, "clock", "sram_clock_pins_outside", path)
        least = number(sections, "clock", "sram_lead_min_ns", path)
        largest = number(sections, "clock", "sram_lead_max_ns", path)
        gate.judge(f"{prefix} SRAM clocks", outside == 0,
                   f"{outside:g} of {pins:g} SRAM clock pins off their lead, leads {least:.3f} to {largest:.3f} ns",
                   key=f"flow_{level}_sram_clock")
    else:
        not_judged.append(f"{level}: hold ({hold:+.3f} ns with ideal clocks, before the clock tree)")
        if f"flow_{level}_hold" in gate.pending:
            gate.used.add(f"flow_{level}_hold")
        if any(value != "not_built" for value in clock.values()):
            raise ReportError(f"{path}: [clock] has figures, but the tree is not built")

    # The share is judged against the logic, without the spare cells
    cells = number(sections, "area", "cell_area_um2", path)
    spares = number(sections, "area", "spare_area_um2", path)
    hold_buffers = number(sections, "area", "hold_buffer_area_um2", path)
    logic = cells - spares
    share = 100.0 * hold_buffers / logic if logic > 0 else 100.0
    gate.judge(f"{prefix} hold buffers", share < HOLD_BUFFER_SHARE_PCT,
               f"{hold_buffers:.0f} um2, {share:.2f}% of {logic:.0f} um2 of logic cells "
               f"({100.0 * hold_buffers / cells if cells else 0.0:.2f}% with {spares:.0f} um2 of spares)",
               key=f"flow_{level}_hold_buffers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, metavar="LEVEL=PATH",
                        help="stage report of a level; LEVEL names its rows in the pending list")
    parser.add_argument("--pending", required=True, help="pending list; a missing file lists nothing")
    args = parser.parse_args()

    gate = Gate(read_pending(args.pending))
    not_judged = []
    for entry in args.report:
        level, _, path = entry.partition("=")
        if not level or not path:
            sys.exit(f"flow gate: --report wants LEVEL=PATH, not '{entry}'")
        try:
            gate_level(gate, level, path, not_judged)
        except ReportError as error:
            gate.failures += 1
            print(f"FAIL     {level}: {error}")

    for entry in not_judged:
        print(f"NOT JUDGED  {entry}")
    stale = sorted(key for key in gate.pending if key.startswith("flow_") and key not in gate.used)
    for key in stale:
        gate.failures += 1
        print(f"FAIL     pending row {key} covers nothing that fails: remove it")
    print(f"flow gate: {'FAIL' if gate.failures else 'PASS'}, {gate.failures} failures")
    sys.exit(1 if gate.failures else 0)


if __name__ == "__main__":
    main()
