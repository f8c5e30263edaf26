#!/usr/bin/env python3
"""Collect the hand-off files into one folder and write their manifest."""

import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

import klayout.db as db


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


# Each named cell must stand under the top cell and hold shapes of its own
# layout, so that a GDS streamed with an empty abstract in its place fails.
def check_gds(path, cells):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        return [f"{path.name}: {len(tops)} top cells"], []
    top = tops[0]
    problems = []
    lines = [f"{path.name}: top cell {top.name}, {layout.cells()} cells"]
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    below = set(top.called_cells())
    for name in cells:
        cell = layout.cell(name)
        if cell is None:
            problems.append(f"{path.name}: no cell {name}")
            continue
        layers = sum(1 for layer in layout.layer_indexes() if not cell.begin_shapes_rec(layer).at_end())
        if not layers:
            problems.append(f"{path.name}: cell {name} holds no shapes")
        if cell.cell_index() not in below:
            problems.append(f"{path.name}: cell {name} is not placed under {top.name}")
        lines.append(f"  {name}: {placed.get(name, 0)} placed in the top cell, shapes on {layers} layers")
    return problems, lines


# A timing model's library must carry its file's name, which names the mode
# and corner, so that a chip flow that loads several cannot mix them up.
def check_liberty(path):
    with open(path) as handle:
        head = handle.read(4096)
    found = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)", head, re.M)
    if not found:
        return [f"{path.name}: no library group"]
    if found.group(1) != path.stem:
        return [f"{path.name}: library {found.group(1)}, not {path.stem}"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True, help="hand-off folder, emptied first")
    parser.add_argument("--gds-cell", action="append", default=[], help="cell that each GDS must hold with shapes")
    parser.add_argument("--release", help="release that the hand-off carries, named in the manifest's first line")
    parser.add_argument("files", nargs="+", metavar="FOLDER=FILE")
    arguments = parser.parse_args()

    entries = []
    for item in arguments.files:
        folder, separator, source = item.partition("=")
        if not separator or not folder or not source:
            print(f"handoff: give each file as FOLDER=FILE, not {item}")
            return 2
        entries.append((folder, Path(source)))

    missing = [str(source) for _, source in entries if not source.is_file()]
    if missing:
        for source in missing:
            print(f"handoff: missing input {source}")
        print("handoff: FAIL")
        return 2
    names = [f"{folder}/{source.name}" for folder, source in entries]
    clashes = sorted({name for name in names if names.count(name) > 1})
    if clashes:
        print(f"handoff: two inputs for {', '.join(clashes)}")
        return 2

    output = Path(arguments.output)
    if output.exists():
        shutil.rmtree(output)
    problems = []
    rows = []
    for folder, source in entries:
        target = output / folder / source.name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        if target.stat().st_size == 0:
            problems.append(f"{target.relative_to(output)} is empty")
        if target.suffix == ".lib":
            problems += check_liberty(target)
        if target.suffix == ".gds":
            found, lines = check_gds(target, arguments.gds_cell)
            problems += found
            print("\n".join(lines))
        rows.append((str(target.relative_to(output)), target.stat().st_size, sha256(target), str(source)))

    manifest = output / "manifest.tsv"
    with open(manifest, "w") as handle:
        if arguments.release:
            handle.write(f"# release {arguments.release}\n")
        handle.write("file\tbytes\tsha256\tsource\n")
        for row in rows:
            handle.write("\t".join(str(item) for item in row) + "\n")
    width = max(len(row[0]) for row in rows)
    for name, size, digest, _ in rows:
        print(f"{name:<{width}}  {size:>10}  {digest[:16]}")
    release = f"release {arguments.release}, " if arguments.release else ""
    print(f"handoff: {release}{len(rows)} files in {output}, manifest {manifest.name}")

    for problem in problems:
        print(f"ERROR {problem}")
    print(f"handoff: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
