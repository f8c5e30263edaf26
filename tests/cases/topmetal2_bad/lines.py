"""Writes the TopMetal2 bad case: two 10 um lines 3 um apart over 100 um, and a pair as close that runs only 40 um."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_bad")
topmetal2 = layout.layer(134, 0)

for box in (db.DBox(0, 0, 100, 10), db.DBox(0, 13, 100, 23), db.DBox(0, 60, 40, 70), db.DBox(0, 73, 40, 83)):
    top.shapes(topmetal2).insert(box)

layout.write(sys.argv[1])
