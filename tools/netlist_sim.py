#!/usr/bin/env python3
"""Run one netlist bench in poppy (four states, cell models without timing) and judge its verdict line."""

import argparse
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="top module of the bench")
    parser.add_argument("--verdict", required=True, help="prefix of the bench's last line")
    parser.add_argument("--log", required=True)
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--arguments", action="append", default=[], help="file of further arguments or plusargs")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--time-limit", type=float, default=900.0, help="seconds")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    command = ["poppy", "sim", "--top", arguments.bench, "-nospecify", "--threads", "2",
               "--build-threads", "2", "--seed", arguments.seed]
    command += [f"+incdir+{folder}" for folder in arguments.include]
    command += [f"+define+{name}" for name in arguments.define]
    for path in arguments.arguments:
        command += ["-f", path]
    command += arguments.sources

    log = Path(arguments.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.time_limit)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\nstopped after {arguments.time_limit:.0f} s\n"
        status = None
    elapsed = time.monotonic() - start

    log.write_text(" ".join(command) + "\n" + output + f"elapsed {elapsed:.1f} s\n")
    sys.stdout.write(output)
    print(f"{arguments.bench}: {elapsed:.1f} s, log {log}")

    # Status 1 means that the bench ran and failed, 2 that it gave no verdict
    # (a compile error, a crash or the time limit). The bad cases must give 1.
    verdicts = [line for line in output.splitlines() if line.startswith(f"{arguments.verdict}: ")]
    verdict = verdicts[-1].split(": ", 1)[1].strip() if verdicts else None
    if verdict == "PASS" and status == 0:
        return 0
    if verdict == "FAIL":
        return 1
    print(f"{arguments.bench}: no verdict (simulator status {status})")
    return 2


if __name__ == "__main__":
    sys.exit(main())
