#!/usr/bin/env python3
"""Measurement report of an ECO layout: slack, the new registers' clocks, hold cells, drop and power."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--measure", required=True, help="folder of the sessions' MODE_CORNER.txt files")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--hold", required=True, help="report of scripts/check_hold_buffers.py")
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run with the power and ir checks")
    parser.add_argument("--gate", required=True, help="output of scripts/flow_gate.py on the last stage's report")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    slack, clocks, flops, paths, missing = [], [], [], [], []
    for mode in args.modes.split():
        for corner in args.corners.split():
            path = Path(args.measure) / f"{mode}_{corner}.txt"
            if not path.is_file():
                missing.append(path.name)
                continue
            for line in path.read_text().splitlines():
                kind, *fields = line.split()
                {"slack": slack, "clock": clocks, "flop": flops, "path": paths}[kind].append(fields)

    lines = [f"ECO measurements of {args.design}", ""]
    lines += ["Worst slack in ns (sign-off's capacitance factors, clocks propagated)",
              f"  {'mode':<8} {'corner':<6} {'setup':>8} {'TNS':>8} {'hold':>8} {'TNS':>8}"]
    lines += [f"  {mode:<8} {corner:<6} {float(setup):8.3f} {float(tns):8.3f} {float(hold):8.3f} {float(hold_tns):8.3f}"
              for mode, corner, setup, tns, hold, hold_tns in slack]
    lines += ["", "Register clock pins in ns (rising edge; latency is the mean of early and late arrival)",
              f"  {'mode':<8} {'corner':<6} {'clock':<9} {'pins':>5} {'mean':>7} {'earliest':>8} {'latest':>7} "
              f"{'max slew':>8}"]
    lines += [f"  {mode:<8} {corner:<6} {clock:<9} {int(count):5d} {float(mean):7.3f} {float(low):8.3f} "
              f"{float(high):7.3f} {float(slew):8.3f}" for mode, corner, clock, count, mean, low, high, slew in clocks]
    lines += ["", "New registers: latency, its skew to the mean of the clock's other registers and to the others "
              "on the same leaf net, and slew, in ns",
              f"  {'mode':<8} {'corner':<6} {'pin':<24} {'clock':<9} {'latency':>7} {'skew':>7} {'leaf':>7} "
              f"{'slew':>6}  leaf net"]
    unclocked = 0
    for fields in flops:
        if fields[-1] == "unclocked":
            unclocked += 1
            lines.append(f"  {fields[0]:<8} {fields[1]:<6} {fields[2]:<24} no clock arrives")
            continue
        mode, corner, pin, clock, latency, skew, leaf, slew, net = fields
        lines.append(f"  {mode:<8} {corner:<6} {pin:<24} {clock:<9} {float(latency):7.3f} {float(skew):7.3f} "
                     f"{leaf:>7} {float(slew):6.3f}  {net}")
    if not flops:
        lines.append("  none: the patch adds no register")

    lines += ["", "Worst paths through a cell of the patch, slack in ns",
              f"  {'mode':<8} {'corner':<6} {'kind':<5} {'slack':>7}  start -> end"]
    for mode, corner, kind, value, start, end in paths:
        if value == "-":
            lines.append(f"  {mode:<8} {corner:<6} {kind:<5} {'-':>7}  no path through the patch")
        else:
            lines.append(f"  {mode:<8} {corner:<6} {kind:<5} {float(value):7.3f}  {start} -> {end}")
    if not paths:
        missing.append("worst paths through the patch")

    lines += ["", "Hold repair cells"]
    hold = Path(args.hold)
    lines += [f"  {line}" for line in hold.read_text().splitlines()] if hold.is_file() else \
        [f"  not run: {hold} is missing"]

    lines += ["", "Stage report of the filled layout (flow gate)"]
    lines += [f"  {line}" for line in Path(args.gate).read_text().splitlines()]

    lines += ["", "IR drop and power (sign-off's power and ir checks)"]
    signoff = Path(args.signoff)
    if signoff.is_file():
        report = json.loads(signoff.read_text())
        figures = report.get("figures", {})
        for check in ("power", "ir"):
            status = report.get("checks", {}).get(check, {}).get("status", "not run")
            lines.append(f"  {check:<6} {status}")
        lines.append(f"  ir_drop_pct {figures.get('ir_drop_pct', 'missing')}, power_mw {figures.get('power_mw', 'missing')}")
    else:
        lines.append(f"  not run: {signoff} is missing")

    failed = missing or unclocked or any(float(fields[2]) < 0 or float(fields[4]) < 0 for fields in slack)
    if missing:
        lines += ["", f"Missing sessions: {', '.join(missing)}"]
    lines += ["", f"measure: {'FAIL' if failed else 'PASS'}"]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
