# Commands behind the flow's steps; the rest of the build names only these variables

# Synthesis (both levels)
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Floorplan, grid, scan swap, placement and block views
PNR := laypnr -exit

# Pictures of a layout (laypnr draws none)
LAYOUT_IMAGE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Equivalence of a layout netlist with the RTL (reference and proof)
EQUIVALENCE = $(PYTHON) tools/equivalence.py

# Sign-off
SIGNOFF := signoff
