#!/usr/bin/env python3
"""Timing simulation of the AXI4-Lite slave's netlist with axil_rst_n cutting a transfer around its
handshake: every request that reaches the register file must carry the cut transfer whole."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_text import finish  # noqa: E402

AXIL_PERIOD_PS = 15384
KINDS = ("read", "write")
OUTCOMES = ("whole", "not launched", "mixed", "repeated", "unknown")
SHOWN = 8

TRIAL = re.compile(r"TRIAL (\d+) (read|write) (\w+) (-?\d+) ready ([01x]) earlier ([01]) requests (\d+) "
                   r"changed (\d+) unknown (\d+)$")
REQUEST = re.compile(r"(REQUEST|CHANGED) (\d+) (\d) (\S+) (\S+) (\S+) (\S+)$")
EXPECTED = re.compile(r"EXPECTED (earlier|read|write) (\S+) (\S+) (\S+) (\S+)$")
UNKNOWN = re.compile(r"UNKNOWN (\d+) (\d) (.*)$")


def sweep(variants):
    """Fall times in ps against the handshake edge, in 10 ps steps from 4 ns before it to 1 ns past
    the second axil_clk edge after it."""
    offsets = list(range(-4000, 2 * AXIL_PERIOD_PS + 1000, 10))
    return [(kind, variant, offset) for variant in variants for kind in KINDS for offset in offsets]


def registers_text(values, kind):
    write, address, data, strobe = values
    text = f"write {write} address 0x{address}"
    if kind == "write" or write != "0":
        text += f" data 0x{data} strobe 0x{strobe}"
    return text


def matches(values, expected, kind):
    """Reads are judged on bridge_write and bridge_address, writes on all four registers."""
    if kind == "read":
        return values[:2] == expected[:2]
    return values == expected


def simulation_sdf(source, target):
    """Copies the SDF without its INTERCONNECT entries, which must all be zero. Icarus finds no net
    for a wire that meets a bit of a bus port, so it would refuse some of them."""
    kept = []
    problems = []
    for number, line in enumerate(Path(source).read_text().splitlines(), 1):
        if line.strip().startswith("(INTERCONNECT"):
            if not re.fullmatch(r"\s*\(INTERCONNECT \S+ \S+ \(0\.0+::0\.0+\)\)", line):
                problems.append(f"{source}:{number}: a wire with a delay, which this check does not expect")
            continue
        kept.append(line)
    # A cell left with an empty block is dropped, as Icarus refuses it.
    text = re.sub(r"\n *\(CELL\n *\(CELLTYPE \"[^\"]*\"\)\n *\(INSTANCE\)\n *\(DELAY\n *\(ABSOLUTE\n *\)\n *\)\n *\)",
                  "", "\n".join(kept))
    Path(target).write_text(text + "\n")
    return problems


def run_simulations(arguments, trials, out):
    """Compiles the bench once and runs the trials in as many vvp processes as threads. Returns the
    joined output and a list of problems that leave the run unreadable."""
    problems = []
    cells = Path(arguments.cell_models)
    sdf = (out / "simulation.sdf").resolve()
    missing = [path for path in (arguments.netlist, arguments.sdf, arguments.bench, cells / "sg13g2_stdcell.v",
                                 cells / "sg13g2_udp.v") if not Path(path).is_file()]
    if missing:
        return "", [f"missing input {path}" for path in missing]
    problems = simulation_sdf(arguments.sdf, sdf)
    if problems:
        return "", problems
    compiled = out / "bench.vvp"
    command = [*shlex.split(arguments.compile), "-g2012", "-gspecify", "-Tmax", f'-DSDF_FILE="{sdf}"',
               "-o", str(compiled), arguments.bench, arguments.netlist,
               str(cells / "sg13g2_stdcell.v"), str(cells / "sg13g2_udp.v")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "compile.log").write_text(" ".join(command) + "\n" + result.stdout)

    # The kit's models give edge-sensitive paths under ifnone, which Icarus skips
    # with a "sorry"; every other message of the compiler stops the check.
    others = [line for line in result.stdout.splitlines()
              if line.strip() and "ifnone with an edge-sensitive path is not supported" not in line
              and "Timing checks are not supported" not in line]
    if result.returncode != 0 or not compiled.exists():
        return "", [f"{arguments.compile} ended with status {result.returncode}, see {out / 'compile.log'}"]
    if others:
        return "", [f"{arguments.compile}: {others[0].strip()} ({len(others)} messages, see {out / 'compile.log'})"]

    chunks = [trials[index::arguments.threads] for index in range(arguments.threads)]
    processes = []
    for index, chunk in enumerate(chunks):
        if not chunk:
            continue
        path = out / f"trials_{index}.txt"
        path.write_text("".join(f"{number} {kind} {variant} {offset}\n" for number, kind, variant, offset in chunk))
        log = open(out / f"simulation_{index}.log", "w")
        process = subprocess.Popen([*shlex.split(arguments.run), "-n", str(compiled), f"+trials={path}"], stdout=log,
                                   stderr=subprocess.STDOUT, text=True)
        processes.append((index, process, log))

    deadline = time.monotonic() + arguments.time_limit
    output = []
    for index, process, log in processes:
        try:
            status = process.wait(timeout=max(1.0, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = None
            problems.append(f"simulation {index} stopped after the time limit of {arguments.time_limit:.0f} s")
        log.close()
        text = (out / f"simulation_{index}.log").read_text()
        output.append(text)
        if status is not None and status != 0:
            problems.append(f"simulation {index} ended with status {status}")
        if "DONE" not in text.splitlines():
            problems.append(f"simulation {index} did not finish its trials")
        sdf_messages = [line for line in text.splitlines() if line.startswith(("SDF", "VPI"))
                        and "TIMINGCHECK not supported" not in line]
        if sdf_messages:
            problems.append(f"simulation {index}: {sdf_messages[0]} ({len(sdf_messages)} SDF messages)")
    return "\n".join(output), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--source", help="RTL of the netlist, named in the report")
    parser.add_argument("--out", required=True, help="folder for the logs and the report")
    parser.add_argument("--variant", action="append", default=[],
                        help="what the host's address, data and strobe do at the fall: held, changed or zero")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--compile", required=True, help="Verilog compiler with SDF timing, such as iverilog")
    parser.add_argument("--run", required=True, help="its simulator, such as vvp")
    parser.add_argument("--time-limit", type=float, default=600.0, help="seconds for all simulations")
    arguments = parser.parse_args()

    start = time.monotonic()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "report.txt"
    variants = arguments.variant or ["held", "changed", "zero"]
    trials = [(number, *trial) for number, trial in enumerate(sweep(variants))]
    lines = [f"Bridge race of {arguments.source or arguments.netlist}",
             f"netlist {arguments.netlist}, delays {arguments.sdf}",
             f"{len(trials)} trials: axil_rst_n with ARVALID, AWVALID and WVALID falls from 4.000 ns before "
             f"the handshake edge to {(2 * AXIL_PERIOD_PS + 990) / 1000:.3f} ns after it in 10 ps steps, "
             f"with address, data and strobe {', '.join(variants)}",
             ""]

    output, problems = run_simulations(arguments, trials, out)
    if not output:
        return finish(lines, problems, "bridge race", report)

    # Expected registers
    expected = {}
    for line in output.splitlines():
        match = EXPECTED.match(line)
        if match:
            expected[match.group(1)] = match.groups()[1:]
    for name in ("earlier", "read", "write"):
        if name not in expected:
            problems.append(f"the bench printed no expected registers for the {name} transfer")

    # Bench lines by trial
    results = {}
    requests = {}
    unknown_lines = {}
    for line in output.splitlines():
        if line.startswith("TRIAL"):
            match = TRIAL.match(line)
            if not match:
                problems.append(f"unreadable line '{line}'")
                continue
            results[int(match.group(1))] = match.groups()
        elif line.startswith(("REQUEST", "CHANGED")):
            match = REQUEST.match(line)
            if not match:
                problems.append(f"unreadable line '{line}'")
                continue
            requests.setdefault(int(match.group(2)), []).append(
                (match.group(1), int(match.group(3)), match.groups()[3:]))
        elif line.startswith("UNKNOWN"):
            match = UNKNOWN.match(line)
            if not match:
                problems.append(f"unreadable line '{line}'")
                continue
            unknown_lines.setdefault(int(match.group(1)), []).append(match.group(3))
        elif line.startswith("ERROR"):
            problems.append(f"bench: {line}")

    if len(expected) < 3:
        return finish(lines, problems, "bridge race", report)

    # Outcome of each trial
    counts = Counter()
    outcomes = []
    unreadable = []
    failures = []
    for number, kind, variant, offset in trials:
        result = results.get(number)
        if result is None:
            unreadable.append(f"trial {number} ({kind}, {variant}, {offset} ps) gave no result")
            continue
        ready, earlier, launched, changed, unknown = result[4], result[5], int(result[6]), int(result[7]), \
            int(result[8])
        seen = requests.get(number, [])
        earlier_requests = [values for tag, phase, values in seen if phase == 1]
        if ready != "1" or earlier != "1" or [tag for tag, phase, values in seen if phase == 1 and tag != "REQUEST"] \
                or earlier_requests != [tuple(expected["earlier"])]:
            unreadable.append(f"trial {number} ({kind}, {variant}, {offset} ps): ready {ready}, earlier write "
                              f"{'done' if earlier == '1' else 'not done'}, its requests "
                              f"{[registers_text(values, 'write') for values in earlier_requests]}")
            continue

        cut = [(tag, values) for tag, phase, values in seen if phase == 2]
        wrong = [(tag, values) for tag, values in cut if tag == "CHANGED" or not matches(values, expected[kind], kind)]
        if unknown or unknown_lines.get(number):
            outcome = "unknown"
        elif launched == 0 and not cut:
            outcome = "not launched"
        elif wrong or changed:
            outcome = "mixed"
        elif launched > 1:
            outcome = "repeated"
        else:
            outcome = "whole"
        counts[variant, kind, outcome] += 1
        outcomes.append((offset, outcome))
        if outcome in ("mixed", "repeated", "unknown"):
            shown = wrong[0] if wrong else (cut[0] if cut else None)
            text = f"{kind} {variant}, axil_rst_n fell {abs(offset) / 1000:.3f} ns " \
                   f"{'before' if offset < 0 else 'after'} the handshake edge: {outcome}"
            if shown:
                text += f", {shown[0].lower()} {registers_text(shown[1], kind)}"
            if outcome == "unknown":
                text += f", {(unknown_lines.get(number) or ['X or Z at a sampling edge'])[0]}"
            text += f", expected {registers_text(expected[kind], kind)}"
            failures.append((outcome, text))

    # Table
    lines.append(f"{'variant':<9}{'kind':<7}{'trials':>7}{'whole':>7}{'not launched':>14}{'mixed':>7}"
                 f"{'repeated':>10}{'unknown':>9}")
    for variant in variants:
        for kind in KINDS:
            row = [counts[variant, kind, outcome] for outcome in OUTCOMES]
            lines.append(f"{variant:<9}{kind:<7}{sum(row):>7}{row[0]:>7}{row[1]:>14}{row[2]:>7}{row[3]:>10}"
                         f"{row[4]:>9}")
    totals = {outcome: sum(counts[variant, kind, outcome] for variant in variants for kind in KINDS)
              for outcome in OUTCOMES}
    lines.append(f"{'total':<16}{sum(totals.values()):>7}{totals['whole']:>7}{totals['not launched']:>14}"
                 f"{totals['mixed']:>7}{totals['repeated']:>10}{totals['unknown']:>9}")
    lines.append("")

    # Windows of the fall time against the handshake edge h
    lines.append(f"{'fall':<16}{'trials':>7}{'whole':>7}{'not launched':>14}{'failed':>8}  failed fall times (ns)")
    windows = (("before h", -10 ** 9, 0), ("h to h+1", 0, AXIL_PERIOD_PS),
               ("h+1 to h+2", AXIL_PERIOD_PS, 2 * AXIL_PERIOD_PS), ("past h+2", 2 * AXIL_PERIOD_PS, 10 ** 9))
    for name, low, high in windows:
        inside = [(offset, outcome) for offset, outcome in outcomes if low <= offset < high]
        tally = Counter(outcome for offset, outcome in inside)
        failed = sorted(offset for offset, outcome in inside if outcome in ("mixed", "repeated", "unknown"))
        span = f"{failed[0] / 1000:+.3f} to {failed[-1] / 1000:+.3f}" if failed else "-"
        lines.append(f"{name:<16}{len(inside):>7}{tally['whole']:>7}{tally['not launched']:>14}{len(failed):>8}  {span}")
    lines.append("")

    for outcome in ("mixed", "repeated", "unknown"):
        listed = [text for kind, text in failures if kind == outcome]
        lines.append(f"{outcome} launches: {len(listed)}")
        lines.extend(f"  {text}" for text in listed[:SHOWN])
        if len(listed) > SHOWN:
            lines.append(f"  ... {len(listed) - SHOWN} more")
    lines.append(f"unreadable trials: {len(unreadable)}")
    lines.extend(f"  {text}" for text in unreadable[:SHOWN])
    lines.append("")

    # Verdict
    for outcome in ("mixed", "repeated", "unknown"):
        if totals[outcome]:
            problems.append(f"{totals[outcome]} trials with {outcome} launches")
    if unreadable:
        problems.append(f"{len(unreadable)} trials cannot be read")
    for kind in KINDS:
        for outcome in ("whole", "not launched"):
            if not sum(counts[variant, kind, outcome] for variant in variants):
                problems.append(f"no {kind} trial ended {outcome}, so the sweep misses one side of the race")
    lines.append(f"{len(results)} of {len(trials)} trials simulated on {arguments.threads} threads in "
                 f"{time.monotonic() - start:.1f} s")
    return finish(lines, problems, "bridge race", report)


if __name__ == "__main__":
    sys.exit(main())
