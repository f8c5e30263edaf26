"""Generates the antenna bad case: one sg13g2_inv_1 whose input A goes up through Via1 to a 1 mm Metal2 wire, with no diode."""

import os
import sys

import klayout.db as db

layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit("long_wire: the kit's cell library has no sg13g2_inv_1")

top = layout.create_cell("antenna_bad")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))

# Via1 on the A pin (Metal1 0.310 to 0.625 by 1.520 to 1.850 um)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
top.shapes(via1).insert(db.DBox(0.372, 1.590, 0.562, 1.780))

# 1000 um by 0.2 um of Metal2 gives an area ratio of about 830 over the
# inverter's 0.24 um2 of gate, against a limit of 200 without a diode.
top.shapes(metal2).insert(db.DBox(-1000.0, 1.585, 0.617, 1.785))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(sys.argv[1], options)
