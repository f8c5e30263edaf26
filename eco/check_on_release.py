#!/usr/bin/env python3
"""Checks that the ECO's new cases fail on the release RTL, each with its own error, and nothing else does."""

import argparse
import json
import pathlib
import re
import sys


def check_status(report, name):
    checks = report["checks"]
    check = checks[name] if isinstance(checks, dict) else next(c for c in checks if c["name"] == name)
    return check


def bench_runs(folder):
    report = json.loads((folder / "report.json").read_text())
    if check_status(report, "design")["status"] != "pass":
        raise ValueError("the design check did not pass")
    bench = check_status(report, "bench")
    runs = {}
    for item in bench["items"]:
        if item["name"].startswith("run/test="):
            runs[item["name"][len("run/test="):]] = item["status"]
    return runs


def error_lines(folder, run):
    log = folder / "bench" / f"run.test={run}.log"
    if not log.is_file():
        return None
    return [line for line in log.read_text(errors="replace").splitlines() if line.startswith("ERROR")]


def check_level(folder, expected, runs_wanted):
    problems = []
    try:
        runs = bench_runs(folder)
    except (OSError, KeyError, StopIteration, ValueError) as error:
        return [f"{folder}: no bench results ({error})"], []
    rows = []
    for run in runs_wanted:
        status = runs.get(run)
        if status is None:
            problems.append(f"{folder.name}: run {run} did not run")
            continue
        patterns = expected.get(run, [])
        lines = error_lines(folder, run) or []
        if not patterns:
            rows.append((run, status, "", status == "pass"))
            if status != "pass":
                problems.append(f"{folder.name}: run {run} should pass but is {status}: "
                                + (lines[0] if lines else "no ERROR line"))
            continue
        if status != "fail":
            problems.append(f"{folder.name}: run {run} holds a new case but is {status}")
        for pattern in patterns:
            found = next((line for line in lines if re.search(pattern, line)), None)
            rows.append((run, status, found or f"missing: {pattern}", found is not None and status == "fail"))
            if found is None:
                problems.append(f"{folder.name}: run {run} lacks the case's error /{pattern}/")
    extra = sorted(set(runs) - set(runs_wanted))
    if extra:
        problems.append(f"{folder.name}: unknown runs {', '.join(extra)}")
    return problems, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", action="append", required=True, help="sign-off output folder of one level")
    parser.add_argument("--design", required=True, help="design description that lists the bench's runs")
    parser.add_argument("--fails", action="append", default=[], metavar="RUN=REGEX",
                        help="a run that must fail with an ERROR line matching REGEX")
    arguments = parser.parse_args()

    expected = {}
    for entry in arguments.fails:
        run, _, pattern = entry.partition("=")
        expected.setdefault(run, []).append(pattern)
    plusargs = json.loads(pathlib.Path(arguments.design).read_text())["bench"]["plusargs"]
    runs_wanted = [entry.split("=", 1)[1] for entry in plusargs]
    unknown = sorted(set(expected) - set(runs_wanted))
    if unknown:
        sys.exit(f"failing runs not in the bench: {', '.join(unknown)}")

    problems = []
    for out in arguments.out:
        folder = pathlib.Path(out)
        found, rows = check_level(folder, expected, runs_wanted)
        problems += found
        print(f"{folder}:")
        for run, status, line, good in rows:
            print(f"  {'ok ' if good else 'BAD'} {run:14s} {status:5s} {line}")
    for problem in problems:
        print(f"ERROR {problem}")
    print("ECO CASES ON RELEASE " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
