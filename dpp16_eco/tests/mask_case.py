#!/usr/bin/env python3
"""Two small layouts for the mask comparison's bad case: a wire moved on Metal2 and one added on Metal4."""

import sys
from pathlib import Path

import klayout.db as db

folder = Path(sys.argv[1])
for name, shapes in (("before", [(10, 0, 0, 0, 200, 10000)]),
                     ("after", [(10, 0, 1000, 0, 1200, 10000), (50, 0, 0, 0, 10000, 200)])):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    for number, datatype, *box in shapes:
        top.shapes(layout.layer(number, datatype)).insert(db.Box(*box))
    layout.write(str(folder / f"{name}.gds"))
