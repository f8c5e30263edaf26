# Commands behind the flow's steps; the rest of the build names only these variables

# Synthesis (both levels)
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Floorplan, grid, scan swap, placement and block views
PNR := laypnr -exit

# GDS of a routed DEF (KLayout with the flow's stream script)
# layout_tech: technology file TECH whose LEF paths count from folder DIR
# stream: design NAME from DEF with the cells' GDS files CELLS into OUT by TECH
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
layout_tech = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	--template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --output $(1) --reference-dir $(2) --lef-files $(3)
stream = GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(3)" -rd seal_file= -rd out_file=$(4) \
	-rd tech_file=$(5) -rd layer_map=$(LAYER_MAP) -r $(FLOW_HOME)/util/def2stream.py

# Pictures of a layout (laypnr draws none), and a copy cut to 64 colours
LAYOUT_IMAGE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit
shrink_image = mkdir -p $(dir $(2)) && magick $(1) -colors 64 PNG8:$(2)

# Equivalence of a layout netlist with the RTL (reference and proof)
EQUIVALENCE = $(PYTHON) tools/equivalence.py

# Delays of a block's netlist as SDF, and its timing simulation
STA := sta -no_init -no_splash -exit
TIMING_SIM_COMPILE := iverilog
TIMING_SIM_RUN := vvp

# Sign-off
SIGNOFF := signoff
