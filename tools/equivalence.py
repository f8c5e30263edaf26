#!/usr/bin/env python3
"""Prove a layout netlist equal to the RTL with gatesyn ref and eqcheck, in functional mode."""

import argparse
import os
import re
import subprocess
import sys

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the job runs in the real output folder with its inputs one
# folder below.
CLOCKS = {"dpp_partition": ["clk"], "moraine_dpp": ["clk", "axil_clk", "tck"],
          "dpp16_partition": ["clk"], "moraine_dpp16": ["clk", "axil_clk", "tck"]}
SCAN_OUTPUTS = "scan_out"


def run(command, cwd=None):
    print("+ " + " ".join(command), flush=True)
    return subprocess.run(command, cwd=cwd).returncode


def without_port(text, port):
    """The netlist with an output port turned into an inner wire."""
    header, body = text.split(";", 1)
    header, count = re.subn(r",\s*%s\b|\b%s\s*,\s*" % (port, port), "", header, count=1)
    body, declared = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?%s\s*;)" % port, r"\1wire\2", body,
                             count=1, flags=re.M)
    if not count or not declared:
        sys.exit(f"equivalence: no output {port} in the netlist")
    return header + ";" + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CLOCKS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--output", required=True)
    parser.add_argument("--budget", type=int, default=900, help="wall-clock budget in seconds")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    output = os.path.realpath(args.output)
    for folder in ("ref", "net"):
        os.makedirs(os.path.join(output, folder), exist_ok=True)
    liberty = [os.path.realpath(path) for path in args.liberty]
    sources = [os.path.realpath(path) for path in args.sources]

    # Reference from the RTL, without the scan outputs
    reference = ["gatesyn", "ref", "--top", args.level, "--remove-port", SCAN_OUTPUTS,
                 "--findings", "ref/findings.txt", "-o", "ref/ref.v"]
    for path in liberty:
        reference += ["--lib", path]
    for box in args.black_box:
        reference += ["--blackbox", box]
    if run(reference + sources, cwd=output):
        sys.exit("equivalence: the reference was not written")

    # Netlist copy, without the scan outputs
    with open(args.netlist) as handle:
        text = without_port(handle.read(), SCAN_OUTPUTS)
    with open(os.path.join(output, "net", "netlist.v"), "w") as handle:
        handle.write(text)

    # An x of the RTL (a tied-off or unused bit) may take any value in the netlist.
    kinds = set()
    with open(os.path.join(output, "ref", "findings.txt")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    # Job
    # The control rule is off: a register that resets to 1 sits in a flop with a
    # clear pin and holds its complement (the kit has no plain flop with a set
    # pin), and the rule finds no partner for it in the RTL. Glitches on clocks
    # and resets, and crossings at the top, are left to sign-off.
    clocks = CLOCKS[args.level]
    lines = [
        "input_paths:",
        "  - ['ref/ref.v', 'ref/ref.v.boxes']",
        "  - ['net/netlist.v', 'ref/ref.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in liberty) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "constants: {scan_en: 0}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "control_rule: off",
    ]
    with open(os.path.join(output, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    status = run(["eqcheck", "--config", "job.yaml"], cwd=output)
    print(f"equivalence: {args.level} exit {status} ({'equivalent' if status == 0 else 'not proved'})")
    sys.exit(status)


if __name__ == "__main__":
    main()
