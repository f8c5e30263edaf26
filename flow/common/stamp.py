#!/usr/bin/env python3
"""Rewrite a make stamp only when the contents of its inputs change."""

import hashlib
import os
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
        total.update(b"\0")
    return total.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP FILE...")
    stamp, inputs = sys.argv[1], sorted(set(sys.argv[2:]))
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit("stamp: missing input " + ", ".join(missing))
    text = digest(inputs) + "\n"
    try:
        with open(stamp) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
