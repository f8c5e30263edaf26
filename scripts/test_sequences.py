#!/usr/bin/env python3
"""Expand the tester sequences into the netlist benches' package and the tester's text file."""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

VECTOR_BITS = 64

# IEEE 1149.1 controller: state -> (next with TMS 0, next with TMS 1)
TAP = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"),
    "Run-Test/Idle": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-DR-Scan": ("Capture-DR", "Select-IR-Scan"),
    "Capture-DR": ("Shift-DR", "Exit1-DR"),
    "Shift-DR": ("Shift-DR", "Exit1-DR"),
    "Exit1-DR": ("Pause-DR", "Update-DR"),
    "Pause-DR": ("Pause-DR", "Exit2-DR"),
    "Exit2-DR": ("Shift-DR", "Update-DR"),
    "Update-DR": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-IR-Scan": ("Capture-IR", "Test-Logic-Reset"),
    "Capture-IR": ("Shift-IR", "Exit1-IR"),
    "Shift-IR": ("Shift-IR", "Exit1-IR"),
    "Exit1-IR": ("Pause-IR", "Update-IR"),
    "Pause-IR": ("Pause-IR", "Exit2-IR"),
    "Exit2-IR": ("Shift-IR", "Update-IR"),
    "Update-IR": ("Run-Test/Idle", "Select-DR-Scan"),
}

CLOCKS = {"shift": "SHIFT", "stopped": "STOPPED", "capture": "CAPTURE"}
DATA = {"low": "LOW", "flush": "FLUSH", "random": "RANDOM"}


class SequenceError(Exception):
    pass


# Interface specification

def sections(text, underline="="):
    """Sections of a reStructuredText file by title, at the level that the underline character marks."""
    found = {}
    matches = list(re.finditer(rf"^(\S.*)\n{re.escape(underline)}+\n", text, re.M))
    for index, match in enumerate(matches):
        end = matches[index + 1].start() if index + 1 < len(matches) else len(text)
        found[match.group(1).strip()] = text[match.end():end]
    return found


def list_tables(text):
    """Every list-table of a section as its rows of cells, continuation lines joined."""
    tables = []
    rows = None
    for line in text.splitlines():
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
            continue
        if rows is None:
            continue
        if re.match(r"^\s+\* -( |$)", line):
            rows.append([line.split("* -", 1)[1].strip()])
        elif re.match(r"^\s+-( |$)", line) and rows:
            rows[-1].append(line.split("-", 1)[1].strip())
        elif line.strip() and line.startswith(" ") and rows and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
        elif line.strip() and not line.startswith(" "):
            rows = None
    return tables


def table_with_header(tables, first, where):
    for rows in tables:
        if rows and rows[0][0] == first:
            return rows[1:]
    raise SequenceError(f"no table headed '{first}' in {where}")


def find(pattern, text, where):
    match = re.search(pattern, text)
    if not match:
        raise SequenceError(f"'{pattern}' not found in {where}")
    return match


def read_instructions(interface, access, where):
    for row in table_with_header(list_tables(access), "Instruction", where):
        name, code, text_of_register = row[0], row[1], row[2]
        length = find(r"(\d+)(?:-bit| bits)", text_of_register, f"the {name} row").group(1)
        interface["instructions"][name] = {"code": int(code, 16), "length": int(length)}
        if name == "IDCODE":
            interface["idcode"] = int(find(r"0x([0-9A-Fa-f]{8})", text_of_register, "the IDCODE row").group(1), 16)


def read_chapter(interface, text, title):
    """The TAP registers, fault-free BIST status and run length that a derivative's chapter changes."""
    parts = sections(text, "-")
    if "Test access" not in parts:
        raise SequenceError(f"no section 'Test access' in the chapter '{title}'")
    access = parts["Test access"]
    where = f"{title}, Test access"
    read_instructions(interface, access, where)
    interface["bist_pass"] = int(find(r"ends\s+with\s+0x([0-9A-Fa-f]+)", access, where).group(1), 16)

    # The chapter quotes the 12-channel run length beside its own, so only a
    # figure said of the derivative counts.
    cycles = re.search(r"(\d[\d,]*)\s+clk\s+cycles\s+in\s+the\s+derivative\b", access)
    if not cycles:
        raise SequenceError(f"no run length for the derivative ('N clk cycles in the derivative') in {where}")
    interface["bist_cycles"] = int(cycles.group(1).replace(",", ""))


def read_interface(path, chapter=None):
    text = Path(path).read_text()
    parts = sections(text)
    for title in ("Top-level ports", "Test access") + ((chapter,) if chapter else ()):
        if title not in parts:
            raise SequenceError(f"no section '{title}' in {path}")
    access = parts["Test access"]
    interface = {"instructions": {}}

    match = find(r"(\d+)-bit IR that captures ([01]+)", access, "Test access")
    interface["ir_length"] = int(match.group(1))
    interface["ir_capture"] = int(match.group(2), 2)

    read_instructions(interface, access, "Test access")
    for name in ("IDCODE", "SCAN_MODE", "BIST_START", "BIST_STATUS"):
        if name not in interface["instructions"]:
            raise SequenceError(f"no instruction {name} in Test access")

    interface["bist_pass"] = int(find(r"ends with 0x([0-9A-Fa-f]+)", access, "Test access").group(1), 16)
    interface["bist_cycles"] = int(find(r"about ([\d,]+) clk cycles", access, "Test access").group(1).replace(",", ""))
    interface["shift_mhz"] = float(find(r"Shift uses clk and axil_clk at ([\d.]+) MHz", access,
                                        "Test access").group(1))

    # Only the sequences that assert rst_n with BIST_STATUS selected need the
    # status it reads then, so a specification without it is refused there.
    after_reset = re.search(r"after\s+rst_n\s+has\s+fallen\s+reads\b[^()]*\((0x[0-9A-Fa-f]+),\s+and\s+"
                            r"(0x[0-9A-Fa-f]+)\s+in\s+the\s+derivative\)", access)
    interface["reset_status"] = int(after_reset.group(2 if chapter else 1), 16) if after_reset else None
    if chapter:
        read_chapter(interface, parts[chapter], chapter)

    ports = {row[0].strip("`"): row for row in table_with_header(list_tables(parts["Top-level ports"]), "Port",
                                                                    "Top-level ports")}
    for name in ("clk", "tck", "rst_n", "axil_rst_n", "trst_n"):
        if name not in ports:
            raise SequenceError(f"no port {name} in Top-level ports")
    interface["clk_period"] = float(find(r"([\d.]+) ns", ports["clk"][4], "the clk row").group(1))
    interface["tck_period"] = float(find(r"([\d.]+) ns", ports["tck"][4], "the tck row").group(1))
    minimums = {}
    for name in ("rst_n", "axil_rst_n", "trst_n"):
        match = find(r"at least (\d+) (\w+) cycles", ports[name][4], f"the {name} row")
        minimums[name] = (int(match.group(1)), match.group(2))
    interface["reset_minimum"] = minimums
    return interface


# Chain report

def read_chains(path, count):
    lengths = {}
    latches = {}
    table = False
    text = Path(path).read_text()
    design = re.search(r"^Scan chains of (\S+):", text, re.M)
    if not design:
        raise SequenceError(f"{path}: no title line naming the design")
    for line in text.splitlines():
        if line.startswith("chain ") and "scan_in" in line and "flops" in line:
            table = True
            continue
        if table and not line.strip():
            break
        if table:
            match = re.match(r"^(\d+)\s+scan_in\[(\d+)\]\s+(\d+)\s+\d+\s+\d+\s+(\d+)\s", line)
            if not match:
                raise SequenceError(f"{path}: unparsed chain line '{line}'")
            chain = int(match.group(1))
            if int(match.group(2)) != chain:
                raise SequenceError(f"{path}: scan_out[{chain}] is fed from scan_in[{match.group(2)}]")
            lengths[chain] = int(match.group(3))
            latches[chain] = int(match.group(4))
    if not table:
        raise SequenceError(f"{path}: no chain table")
    missing = [chain for chain in range(count) if chain not in lengths]
    if missing or len(lengths) != count:
        raise SequenceError(f"{path}: {len(lengths)} chains, {count} expected, missing {missing}")
    if min(lengths.values()) < 1:
        raise SequenceError(f"{path}: a chain without flops")
    return design.group(1), [lengths[chain] for chain in range(count)], [latches[chain] for chain in range(count)]


# TAP steps

class Tap:
    def __init__(self, interface):
        self.interface = interface
        self.state = "Test-Logic-Reset"
        self.instruction = "IDCODE"
        self.shifted = None
        self.test_mode = 0

    def cycle(self, cycles, tms, tdi, expected=None):
        cycles.append({"state": self.state, "tms": tms, "tdi": tdi, "tdo": expected})
        if self.state == "Update-IR":
            self.instruction = self.shifted
            self.test_mode = int(self.instruction == "SCAN_MODE")
        self.state = TAP[self.state][tms]
        if self.state == "Test-Logic-Reset":
            self.instruction = "IDCODE"
            self.test_mode = 0

    def expect_state(self, state, action):
        if self.state != state:
            raise SequenceError(f"{action} starts in {self.state}, not in {state}")

    def scan(self, cycles, head, bits, tdi, expected):
        for tms in head:
            self.cycle(cycles, tms, 0)
        first = len(cycles)
        for index in range(bits):
            self.cycle(cycles, int(index == bits - 1), (tdi >> index) & 1,
                       None if expected is None else (expected >> index) & 1)
        self.cycle(cycles, 1, 0)
        self.cycle(cycles, 0, 0)
        return first

    def step(self, action, expected_values, run_cycles):
        kind = action.get("action")
        cycles = []
        step = {"read_first": 0, "read_bits": 0, "idle": 0, "expect": None}
        if kind == "reset":
            for _ in range(5):
                self.cycle(cycles, 1, 0)
            self.cycle(cycles, 0, 0)
            step["name"] = "Test-Logic-Reset, then Run-Test/Idle"
        elif kind == "instruction":
            code = action["code"]
            if code not in self.interface["instructions"]:
                raise SequenceError(f"no instruction {code} in the interface")
            self.expect_state("Run-Test/Idle", f"IR scan {code}")
            value = self.interface["instructions"][code]["code"]
            length = self.interface["ir_length"]
            self.shifted = code
            step["read_first"] = self.scan(cycles, (1, 1, 0, 0), length, value, self.interface["ir_capture"])
            step["read_bits"] = length
            step["expect"] = self.interface["ir_capture"]
            step["name"] = f"IR scan {code} (0x{value:X})"
        elif kind == "data":
            self.expect_state("Run-Test/Idle", "DR scan")
            length = self.interface["instructions"][self.instruction]["length"]
            name = action.get("expect")
            if name not in expected_values:
                raise SequenceError(f"unknown expected value {name}")
            value = expected_values[name]
            if name not in ("zero", "any", self.instruction) and \
                    (name, self.instruction) not in (("pass", "BIST_STATUS"), ("reset", "BIST_STATUS")):
                raise SequenceError(f"DR scan of {self.instruction} cannot expect {name}")
            if value is not None and value >> length:
                raise SequenceError(f"{name} 0x{value:X} is wider than the {length}-bit {self.instruction} register")
            step["read_first"] = self.scan(cycles, (1, 0, 0), length, 0, value)
            step["read_bits"] = length
            step["expect"] = value
            step["name"] = f"DR scan {self.instruction} ({length} bit{'s' if length > 1 else ''})"
        elif kind == "idle":
            self.expect_state("Run-Test/Idle", "idle")
            step["idle"] = int(action["cycles"])
            step["name"] = "Run-Test/Idle"
        elif kind == "run":
            self.expect_state("Run-Test/Idle", "the BIST run")
            step["idle"] = run_cycles
            step["name"] = "BIST run in Run-Test/Idle"
        else:
            raise SequenceError(f"unknown action {action}")
        if len(cycles) > VECTOR_BITS:
            raise SequenceError(f"{step['name']}: {len(cycles)} cycles, over {VECTOR_BITS}")
        step["cycles"] = cycles
        return step


# Scan phases

def expand_phases(phases, longest):
    expanded = []
    for phase in phases:
        cycles = int(phase.get("cycles", 0)) + int(phase.get("longest", 0)) * longest
        if phase["clocks"] not in CLOCKS or phase["data"] not in DATA:
            raise SequenceError(f"phase {phase['name']}: clocks {phase['clocks']} or data {phase['data']} unknown")
        if cycles < 1:
            raise SequenceError(f"phase {phase['name']} has no cycles")
        if phase["data"] != "low" and not (phase["clocks"] == "shift" and phase["scan_en"]):
            raise SequenceError(f"phase {phase['name']} applies data without shifting")
        expanded.append(dict(phase, cycles=cycles))
    if sum(1 for phase in expanded if phase["clocks"] == "capture") != 1:
        raise SequenceError("the scan sequence needs exactly one capture phase")
    return expanded


# BIST status read after rst_n

def expand_reset(reset, interface, expected, run_cycles):
    """Entry and one try of the reset sequence, the try ending with the capture that rst_n precedes."""
    if interface["reset_status"] is None:
        raise SequenceError("no BIST_STATUS value after rst_n falls ('(0x..., and 0x... in the derivative)') "
                            "in Test access")
    values = dict(expected, reset=interface["reset_status"], any=None)
    tap = Tap(interface)
    entry = [tap.step(action, values, run_cycles) for action in reset["entry"]]
    start = tap.state
    steps = [tap.step(action, values, run_cycles) for action in reset["steps"]]
    if tap.state != start or tap.instruction != "BIST_STATUS":
        raise SequenceError(f"a try ends in {tap.state} with {tap.instruction}, not in {start} with BIST_STATUS")
    last = reset["steps"][-1] if steps else {}
    if last.get("action") != "data" or last.get("expect") != "reset":
        raise SequenceError("a try must end with a DR scan that expects the status after reset")

    # rst_n stays low from the first counted edge to the end of the try.
    edges = [int(edge) for edge in reset["capture_edges"]]
    if not edges or min(edges) < 1:
        raise SequenceError(f"capture edges {edges}: at least one, each 1 or more")
    minimum, unit = interface["reset_minimum"]["rst_n"]
    low = (len(steps[-1]["cycles"]) - steps[-1]["read_first"] + 1) * interface["tck_period"]
    if unit != "clk" or low < minimum * interface["clk_period"]:
        raise SequenceError(f"rst_n low for {low:g} ns after the capture, the specification asks {minimum} {unit}")
    return {"entry": entry, "steps": steps, "edges": edges, "status": interface["reset_status"]}


# Package for the benches

def bits(cycles, field):
    text = ""
    for cycle in reversed(cycles):
        value = cycle[field]
        text += "x" if value is None else str(value)
    return f"{VECTOR_BITS}'b{text or '0'}"


def step_literal(step):
    return (f"'{{name: \"{step['name']}\", cycles: {len(step['cycles'])}, tms: {bits(step['cycles'], 'tms')}, "
            f"tdi: {bits(step['cycles'], 'tdi')}, tdo: {bits(step['cycles'], 'tdo')}, "
            f"read_first: {step['read_first']}, read_bits: {step['read_bits']}, idle: {step['idle']}}}")


def write_package(path, header, figures):
    lines = [f"// {line}" for line in header]
    lines += ["`timescale 1ns/1ps", "package test_sequences;", ""]
    lines += [
        "  typedef enum int {SHIFT, STOPPED, CAPTURE} clocks_t;",
        "  typedef enum int {LOW, FLUSH, RANDOM} data_t;",
        "",
        "  // Bit i of tms, tdi and tdo is TCK cycle i. tdo is x where it is not compared.",
        "  typedef struct {",
        "    string       name;",
        "    int          cycles;",
        f"    logic [{VECTOR_BITS - 1}:0] tms;",
        f"    logic [{VECTOR_BITS - 1}:0] tdi;",
        f"    logic [{VECTOR_BITS - 1}:0] tdo;",
        "    int          read_first;",
        "    int          read_bits;",
        "    int          idle;",
        "  } tap_step_t;",
        "",
        "  typedef struct {",
        "    string   name;",
        "    bit      scan_en;",
        "    bit      rst_n;",
        "    bit      axil_rst_n;",
        "    clocks_t clocks;",
        "    int      cycles;",
        "    data_t   data;",
        "  } scan_phase_t;",
        "",
        "  typedef struct {",
        "    bit rst_n;",
        "    bit axil_rst_n;",
        "    bit scan_en;",
        "  } pins_t;",
        "",
    ]
    for kind, name, value in figures["constants"]:
        lines.append(f"  localparam {kind} {name} = {value};")
    for name, pins in figures["pins"]:
        lines.append(f"  localparam pins_t {name} = '{{rst_n: 1'b{pins['rst_n']}, "
                     f"axil_rst_n: 1'b{pins['axil_rst_n']}, scan_en: 1'b{pins['scan_en']}}};")
    lines.append("")

    lengths = ", ".join(str(length) for length in figures["lengths"])
    lines.append(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append("")

    step_lists = [("SCAN_ENTRY", figures["entry"]), ("BIST_STEPS", figures["bist"])]
    if "reset" in figures:
        step_lists += [("BIST_RESET_ENTRY", figures["reset"]["entry"]), ("BIST_RESET_STEPS", figures["reset"]["steps"])]
    for name, steps in step_lists:
        lines.append(f"  localparam int {name}_COUNT = {len(steps)};")
        lines.append(f"  localparam tap_step_t {name} [{name}_COUNT] = '{{")
        lines.append(",\n".join(f"    {step_literal(step)}" for step in steps) + "};")
        lines.append("")

    if "reset" in figures:
        edges = figures["reset"]["edges"]
        lines.append(f"  localparam int BIST_RESET_EDGE_COUNT = {len(edges)};")
        lines.append(f"  localparam int BIST_RESET_EDGES [BIST_RESET_EDGE_COUNT] = "
                     f"'{{{', '.join(str(edge) for edge in edges)}}};")
        lines.append("")

    lines.append(f"  localparam int SCAN_PHASE_COUNT = {len(figures['phases'])};")
    lines.append("  localparam scan_phase_t SCAN_PHASES [SCAN_PHASE_COUNT] = '{")
    rows = []
    for phase in figures["phases"]:
        rows.append(f"    '{{name: \"{phase['name']}\", scan_en: 1'b{phase['scan_en']}, rst_n: 1'b{phase['rst_n']}, "
                    f"axil_rst_n: 1'b{phase['axil_rst_n']}, clocks: {CLOCKS[phase['clocks']]}, "
                    f"cycles: {phase['cycles']}, data: {DATA[phase['data']]}}}")
    lines.append(",\n".join(rows) + "};")
    lines += ["", "endpackage"]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


# Tester's text

def bit_text(cycles, field):
    values = [cycle[field] for cycle in cycles]
    if field == "tdo" and all(value is None for value in values):
        return "-"
    return "".join("x" if value is None else str(value) for value in values)


def tap_table(steps, start=1):
    lines = []
    number = start
    for index, step in enumerate(steps, 1):
        cycles = step["cycles"]
        total = len(cycles) + step["idle"]
        lines.append(f"  {index}. {step['name']}, {total} TCK cycles")
        if step["read_bits"]:
            expected = "not compared" if step["expect"] is None else f"expected 0x{step['expect']:X} (bit 0 first)"
            lines.append(f"     {step['read_bits']} bit{'s' if step['read_bits'] > 1 else ''} shifted, {expected}")
        groups = []
        for cycle in cycles:
            if groups and groups[-1][0] == cycle["state"]:
                groups[-1][1].append(cycle)
            else:
                groups.append((cycle["state"], [cycle]))
        for state, members in groups:
            span = f"{number}" if len(members) == 1 else f"{number}-{number + len(members) - 1}"
            lines.append(f"     {span:<11} {state:<18} {bit_text(members, 'tms'):<34} "
                         f"{bit_text(members, 'tdi'):<34} {bit_text(members, 'tdo')}")
            number += len(members)
        if step["idle"]:
            span = f"{number}-{number + step['idle'] - 1}"
            lines.append(f"     {span:<11} {'Run-Test/Idle':<18} {'0 held':<34} {'0 held':<34} -")
            number += step["idle"]
    return lines, number - start


def tap_header():
    return [f"     {'TCK':<11} {'TAP state':<18} {'TMS':<34} {'TDI':<34} TDO expected"]


def duration(cycles, period):
    nanoseconds = cycles * period
    return f"{nanoseconds / 1000:.1f} us" if nanoseconds >= 1000 else f"{nanoseconds:.0f} ns"


def write_text(path, header, figures, interface, description):
    clk = interface["clk_period"]
    tck = interface["tck_period"]
    shift = figures["shift_period"]
    lengths = figures["lengths"]
    latches = figures["latches"]
    phases = figures["phases"]
    scan = description["scan"]
    bist = description["bist"]
    lines = [f"{figures['design']} tester sequences", ""] + header + [""]

    # Modes
    lines.append("Pins held in each mode")
    lines.append(f"  {'mode':<11} {'test_mode':<10} {'scan_en':<8} {'rst_n':<6} {'axil_rst_n':<11} "
                 f"{'trst_n':<7} clk and axil_clk")
    entry_pins = scan["entry_pins"]
    lines.append(f"  {'scan reset':<11} {'0':<10} {entry_pins['scan_en']:<8} {entry_pins['rst_n']:<6} "
                 f"{entry_pins['axil_rst_n']:<11} {'0':<7} stopped low, trst_n low for {scan['trst_cycles']} TCK")
    lines.append(f"  {'scan entry':<11} {'0, then 1':<10} {entry_pins['scan_en']:<8} {entry_pins['rst_n']:<6} "
                 f"{entry_pins['axil_rst_n']:<11} {'1':<7} stopped low")
    modes = {}
    for phase in phases:
        modes.setdefault(phase["mode"], []).append(phase)
    for mode, members in modes.items():
        levels = {(phase["rst_n"], phase["axil_rst_n"]) for phase in members}
        if len(levels) != 1:
            raise SequenceError(f"mode {mode}: resets differ between its phases")
        enables = "/".join(sorted({str(phase["scan_en"]) for phase in members}))
        clocks = []
        for kind, text in (("shift", f"{shift:g} ns in phase"), ("capture", "one pulse together"),
                           ("stopped", "stopped low")):
            if any(phase["clocks"] == kind for phase in members):
                clocks.append(text)
        rst_n, axil_rst_n = levels.pop()
        lines.append(f"  {mode:<11} {'1':<10} {enables:<8} {rst_n:<6} {axil_rst_n:<11} {'1':<7} {', '.join(clocks)}")
    bist_pins = bist["pins"]
    lines.append(f"  {'bist':<11} {figures['bist_test_mode']:<10} {bist_pins['scan_en']:<8} {bist_pins['rst_n']:<6} "
                 f"{bist_pins['axil_rst_n']:<11} {'1':<7} {clk:g} ns, axil_clk divided by 2")
    lines.append("")
    lines.append(f"  TCK runs at {tck:g} ns throughout. TMS and TDI change on the falling edge and TDO is")
    lines.append("  strobed on the rising edge. TMS stays 0 after the entry, which keeps SCAN_MODE in the")
    lines.append("  TAP. A 0 in trst_n or five TCK cycles with TMS 1 clear test_mode.")
    lines.append("")

    # Scan entry
    entry_lines, entry_total = tap_table(figures["entry"])
    lines.append(f"1. Scan mode entry, {entry_total} TCK cycles after trst_n rises")
    lines += tap_header() + entry_lines
    lines.append("  test_mode is 1 from the falling edge in Update-IR on.")
    lines.append("")

    # Scan phases
    lines.append(f"2. Scan shift and capture, {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    lines.append(f"  {'phase':<13} {'mode':<8} {'scan_en':<8} {'clocks':<32} {'cycles':>7}  scan_in")
    shifts = 0
    for phase in phases:
        clocks = {"shift": f"{shift:g} ns", "stopped": f"stopped low for {shift:g} ns",
                  "capture": f"one pulse, {clk / 2:.3f} ns high"}[phase["clocks"]]
        data = {"low": "0", "flush": "0011 repeated", "random": "pattern"}[phase["data"]]
        span = ""
        if phase["clocks"] == "shift" and phase["scan_en"]:
            span = f", shift cycles {shifts} to {shifts + phase['cycles'] - 1}"
            shifts += phase["cycles"]
        lines.append(f"  {phase['name']:<13} {phase['mode']:<8} {phase['scan_en']:<8} {clocks:<32} "
                     f"{phase['cycles']:>7}  {data}{span}")
    capture_at = figures["capture_at"]
    lines.append("")
    lines.append("  scan_en and the resets change at the start of a phase, with the clocks low.")
    lines.append("  Each shift cycle starts with the clocks low: scan_out is strobed, the next scan_in bit")
    lines.append("  is applied, and the rising edge half a period later shifts it in. In shift cycle k,")
    lines.append("  scan_out[i] shows the bit applied to scan_in[i] in cycle k - L, L being the chain's")
    lines.append(f"  length, except in cycles {capture_at} to {capture_at} + L - 1, which unload the captured state.")
    lines.append("")
    lines.append(f"  {'chain':<6} {'scan_in':<12} {'scan_out':<12} {'L':>5} {'latches':>8}  "
                 "captured state out in cycles")
    for chain, length in enumerate(lengths):
        lines.append(f"  {chain:<6} {f'scan_in[{chain}]':<12} {f'scan_out[{chain}]':<12} {length:>5} "
                     f"{latches[chain]:>8}  {capture_at} to {capture_at + length - 1}")
    lines.append("")

    # BIST
    minimum, clock = interface["reset_minimum"]["rst_n"]
    run = figures["run_cycles"]
    bist_lines, bist_total = tap_table(figures["bist"])
    lines.append(f"3. Memory BIST, {bist_total} TCK cycles after trst_n rises")
    lines.append(f"  rst_n and axil_rst_n are low for the first {bist['core_reset_cycles']} clk cycles "
                 f"(minimum {minimum} {clock} cycles) and then held high.")
    lines.append(f"  trst_n rises {bist['trst_cycles']} TCK cycles later. The run waits {run} TCK cycles "
                 f"({duration(run, tck)}), the specification's")
    lines.append(f"  {interface['bist_cycles']} clk cycles ({duration(interface['bist_cycles'], clk)}) "
                 f"with a margin of {100 * (bist['run_margin'] - 1):.0f}%.")
    lines += tap_header() + bist_lines
    lines.append(f"  The last read gives 0x{interface['bist_pass']:X} when every SRAM passes. Bit 0 is done, bit 1")
    lines.append(f"  the core reset, and bits 2 to {figures['status_bits'] - 1} the pass bits of the SRAMs.")

    # BIST status after rst_n
    if "reset" in figures:
        reset = figures["reset"]
        entry_lines, entry_total = tap_table(reset["entry"])
        try_lines, try_total = tap_table(reset["steps"], entry_total + 1)
        edges = ", ".join(str(edge) for edge in reset["edges"])
        lines.append("")
        lines.append(f"4. BIST status after rst_n, {entry_total} TCK cycles after trst_n rises, then one try of "
                     f"{try_total} TCK cycles")
        lines.append(f"  for each capture edge ({edges}). Every try runs the BIST, and its last DR scan captures")
        lines.append("  BIST_STATUS at the given rising TCK edge after rst_n falls. rst_n falls on a falling TCK")
        lines.append("  edge, in Run-Test/Idle cycles added ahead of the last scan when the edge comes earlier")
        lines.append(f"  than its own, stays low to the end of the try and then rises. The capture reads "
                     f"0x{reset['status']:X}.")
        lines += tap_header() + entry_lines + try_lines

    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--description", required=True, action="append",
                        help="sequences in TOML, given again for tables that add to the first file's")
    parser.add_argument("--interface", required=True, help="interface specification (reStructuredText)")
    parser.add_argument("--chapter", help="chapter of a derivative, whose test access overrides the block's")
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--package", help="SystemVerilog package for the benches")
    parser.add_argument("--text", help="text file for the tester")
    arguments = parser.parse_args()
    if not arguments.package and not arguments.text:
        parser.error("give --package, --text or both")

    try:
        description = {}
        for path in arguments.description:
            tables = tomllib.loads(Path(path).read_text())
            for key in tables:
                if key in description:
                    raise SequenceError(f"{path}: {key} is already given")
            description.update(tables)
        interface = read_interface(arguments.interface, arguments.chapter)
        count = int(description["chains"])
        design, lengths, latches = read_chains(arguments.chains, count)
        scan = description["scan"]
        bist = description["bist"]

        for name, cycles, clock in (("trst_n", scan["trst_cycles"], "tck"), ("trst_n", bist["trst_cycles"], "tck"),
                                    ("rst_n", bist["core_reset_cycles"], "clk"),
                                    ("axil_rst_n", bist["core_reset_cycles"] // 2, "axil_clk")):
            minimum, unit = interface["reset_minimum"][name]
            if unit != clock or cycles < minimum:
                raise SequenceError(f"{name} held {cycles} {clock} cycles, the specification asks {minimum} {unit}")

        expected = {"zero": 0, "IDCODE": interface["idcode"], "pass": interface["bist_pass"]}
        tap = Tap(interface)
        entry = [tap.step(action, expected, 0) for action in scan["entry"]]
        if tap.test_mode != 1:
            raise SequenceError("the entry leaves test_mode at 0")

        tck = interface["tck_period"]
        clk = interface["clk_period"]
        run_cycles = math.ceil(interface["bist_cycles"] * clk * float(bist["run_margin"]) / tck)
        tap = Tap(interface)
        bist_steps = [tap.step(action, expected, run_cycles) for action in bist["steps"]]
        if tap.test_mode != 0:
            raise SequenceError("the BIST sequence sets test_mode")

        longest = max(lengths)
        phases = expand_phases(scan["phases"], longest)
        capture_at = 0
        for phase in phases:
            if phase["clocks"] == "capture":
                break
            if phase["clocks"] == "shift" and phase["scan_en"]:
                capture_at += phase["cycles"]
        shift_period = 1000.0 / interface["shift_mhz"]

        reset = None
        if "bist_reset" in description:
            reset = expand_reset(description["bist_reset"], interface, expected, run_cycles)
    except KeyError as error:
        print(f"test sequences: {error} missing from the description")
        print("test sequences: FAIL")
        return 1
    except (OSError, ValueError, tomllib.TOMLDecodeError, SequenceError) as error:
        print(f"test sequences: {error}")
        print("test sequences: FAIL")
        return 1

    specification = f"{arguments.interface} ({arguments.chapter})" if arguments.chapter else arguments.interface
    sources = f"{', '.join(arguments.description)}, {specification} and {arguments.chains}"
    header = [f"Generated by scripts/test_sequences.py from {sources}.", "Do not edit."]
    status_bits = interface["instructions"]["BIST_STATUS"]["length"]
    figures = {
        "design": design, "status_bits": status_bits, "lengths": lengths, "latches": latches, "entry": entry,
        "bist": bist_steps, "phases": phases,
        "run_cycles": run_cycles, "capture_at": capture_at, "shift_period": shift_period,
        "bist_test_mode": tap.test_mode,
        "pins": [("SCAN_ENTRY_PINS", scan["entry_pins"]), ("BIST_PINS", bist["pins"])],
        "constants": [
            ("realtime", "TCK_PERIOD", f"{tck}"),
            ("realtime", "CLK_PERIOD", f"{clk}"),
            ("realtime", "SHIFT_PERIOD", f"{shift_period}"),
            ("int", "CHAINS", f"{count}"),
            ("int", "LONGEST", f"{longest}"),
            ("int", "SCAN_TRST_CYCLES", f"{scan['trst_cycles']}"),
            ("int", "BIST_CORE_RESET_CYCLES", f"{bist['core_reset_cycles']}"),
            ("int", "BIST_TRST_CYCLES", f"{bist['trst_cycles']}"),
            ("logic [31:0]", "IDCODE_VALUE", f"32'h{interface['idcode']:08X}"),
            ("int", "BIST_STATUS_BITS", f"{status_bits}"),
            ("logic [31:0]", "BIST_STATUS_PASS", f"32'h{interface['bist_pass']:08X}"),
        ],
    }
    if reset:
        figures["reset"] = reset
        figures["constants"].append(("logic [31:0]", "BIST_RESET_STATUS", f"32'h{reset['status']:08X}"))
    if arguments.package:
        write_package(arguments.package, header, figures)
    if arguments.text:
        write_text(arguments.text, header, figures, interface, description)
    total = sum(len(step["cycles"]) + step["idle"] for step in bist_steps)
    print(f"test sequences: {count} chains of {min(lengths)} to {longest} flops, capture after {capture_at} "
          f"shift cycles, BIST {total} TCK cycles")
    print("test sequences: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
