# Reset-domain crossings of the synthesized top with its four partitions

.PHONY: reset-crossings

# Netlists under test, by default the current build's synthesis. Another
# release's are given on the command line, for example release 1.1's:
#   make reset-crossings RESET_CROSSINGS_TOP=build/eco/top/synth/moraine_dpp.v \
#     RESET_CROSSINGS_PARTITION=build/eco/partition/synth/dpp_partition.v
RESET_CROSSINGS_TOP ?= $(TOP_SYNTH)/$(TOP_DESIGN).v
RESET_CROSSINGS_PARTITION ?= $(PARTITION_SYNTH)/$(PARTITION_DESIGN).v
RESET_CROSSINGS_REPORT ?= $(CHECKS)/reset_crossings.rpt

# The first stages of the synchronizers are those of the scan report.
RESET_CROSSINGS = $(PYTHON) scripts/check_reset_crossings.py $(addprefix --liberty ,$(SLOW_LIBS)) \
	--synchronizer-first '_sync\.meta\b' --synchronizer-first '\.(async|sync)_stages\[0\]'
RESET_CROSSINGS_PORTS := --clock clk --clock axil_clk --clock tck --reset rst_n --reset axil_rst_n --reset trst_n \
	--hold test_mode=0 --hold scan_en=0
RESET_CROSSINGS_INPUTS := scripts/check_reset_crossings.py scripts/gate_netlist.py scripts/report_text.py

reset-crossings: $(RESET_CROSSINGS_TOP) $(RESET_CROSSINGS_PARTITION) $(RESET_CROSSINGS_INPUTS)
	$(RESET_CROSSINGS) $(RESET_CROSSINGS_PORTS) --netlist $(RESET_CROSSINGS_TOP) \
		--netlist $(RESET_CROSSINGS_PARTITION) --top $(TOP_DESIGN) --report $(RESET_CROSSINGS_REPORT) \
		| grep -v '^  VIOLATION'
