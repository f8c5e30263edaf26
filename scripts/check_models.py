#!/usr/bin/env python3
"""A block's timing models against flat timing of its routed netlist, port by port."""

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_text import finish  # noqa: E402

# The late figures may be off by 1% of the clock's period, the early ones by
# 25 ps (derived in the integration notes, Timing models against flat timing).
LATE_SHARE = 0.01
EARLY_LIMIT_NS = 0.025
FIGURES = {
    "setup": "late",
    "late": "late",
    "hold": "early",
    "early": "early",
}
# A model is optimistic where it asks less of the chip than the layout does:
# a smaller setup or hold requirement, a later earliest or an earlier latest
# output change.
OPTIMISTIC_SIGN = {"setup": -1, "hold": -1, "late": -1, "early": 1}
COLUMNS = ["mode", "port", "clock", "period_ns", "figure", "ns"]


def read_table(path):
    rows = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: header {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS) or row[4] not in FIGURES:
                raise ValueError(f"{path}, line {number}: cannot read {row}")
            mode, port, clock, period, figure, value = row
            key = (mode, port, clock, figure)
            if key in rows:
                raise ValueError(f"{path}, line {number}: {key} given twice")
            rows[key] = (float(period), float(value))
    return rows


def tolerance(figure, period):
    return LATE_SHARE * period if FIGURES[figure] == "late" else EARLY_LIMIT_NS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--flat", action="append", required=True, metavar="CORNER=FILE",
                        help="flat figures of every mode at one corner")
    parser.add_argument("--model", action="append", required=True, metavar="MODE/CORNER=FILE",
                        help="figures of one mode's model at one corner")
    parser.add_argument("--table", help="every compared figure, tab-separated")
    parser.add_argument("--report", help="report file, besides standard output")
    arguments = parser.parse_args()

    lines = []
    problems = []
    compared = []
    try:
        flat = {}
        for item in arguments.flat:
            corner, separator, path = item.partition("=")
            if not separator:
                raise ValueError(f"give flat figures as CORNER=FILE, not {item}")
            flat[corner] = read_table(path)
        models = []
        for item in arguments.model:
            view, separator, path = item.partition("=")
            mode, slash, corner = view.partition("/")
            if not separator or not slash:
                raise ValueError(f"give model figures as MODE/CORNER=FILE, not {item}")
            if corner not in flat:
                raise ValueError(f"no flat figures for corner {corner}")
            figures = read_table(path)
            if {key[0] for key in figures} - {mode}:
                raise ValueError(f"{path} holds figures of modes other than {mode}")
            models.append((mode, corner, figures))
    except (OSError, ValueError) as error:
        print(f"models: cannot read the figures: {error}")
        print("models: FAIL")
        return 2

    lines.append(f"Timing models of {arguments.design} against flat timing (error = model - flat, in ns)")
    lines.append(f"  {'mode':<8} {'corner':<6} {'figures':>7}  {'worst late':<42} {'worst early':<42} outside")
    for mode, corner, model in models:
        reference = {key: value for key, value in flat[corner].items() if key[0] == mode}
        if not reference:
            problems.append(f"{mode} {corner}: flat timing has no figure of this mode")
            continue
        for key in sorted(set(reference) - set(model)):
            problems.append(f"{mode} {corner}: model lacks {key[3]} of {key[1]} against {key[2]}")
        for key in sorted(set(model) - set(reference)):
            problems.append(f"{mode} {corner}: model has {key[3]} of {key[1]} against {key[2]}, "
                            f"which flat timing lacks")
        worst = {"late": None, "early": None}
        outside = 0
        for key in sorted(set(reference) & set(model)):
            _, port, clock, figure = key
            period, flat_value = reference[key]
            model_value = model[key][1]
            error = model_value - flat_value
            limit = tolerance(figure, period)
            side = "optimistic" if error * OPTIMISTIC_SIGN[figure] > 0 else "pessimistic"
            compared.append((mode, corner, port, clock, figure, model_value, flat_value, error, limit))
            group = FIGURES[figure]
            if worst[group] is None or abs(error) > abs(worst[group][0]):
                worst[group] = (error, port, clock, figure)
            if abs(error) > limit + 5e-5:
                outside += 1
                problems.append(f"{mode} {corner}: {figure} of {port} against {clock}: model {model_value:.4f}, "
                                f"flat {flat_value:.4f}, error {error:+.4f} ns ({side}), tolerance {limit:.4f} ns")

        def text(entry):
            if entry is None:
                return "-"
            error, port, clock, figure = entry
            return f"{error:+.4f} {figure} {port} ({clock})"

        lines.append(f"  {mode:<8} {corner:<6} {len(set(reference) & set(model)):>7}  {text(worst['late']):<42} "
                     f"{text(worst['early']):<42} {outside}")
    lines.append(f"  tolerance: late figures (setup, latest output) {LATE_SHARE:.0%} of the clock's period, "
                 f"early figures (hold, earliest output) {EARLY_LIMIT_NS * 1000:.0f} ps")

    if arguments.table:
        Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.table, "w") as handle:
            handle.write("mode\tcorner\tport\tclock\tfigure\tmodel_ns\tflat_ns\terror_ns\ttolerance_ns\n")
            for row in compared:
                handle.write("\t".join(row[:5]) + "\t" + "\t".join(f"{value:.4f}" for value in row[5:]) + "\n")

    return finish(lines, problems, "models", arguments.report)


if __name__ == "__main__":
    sys.exit(main())
