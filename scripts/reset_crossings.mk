# Reset-domain crossings of the synthesized top with its four partitions, and
# the check's bad case

.PHONY: reset-crossings reset-crossings-case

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
# A host whose AXI4-Lite master shares axil_rst_n may change every input of
# that port once the pin falls, so no register that crosses may read them.
RESET_CROSSINGS_PORTS := --clock clk --clock axil_clk --clock tck --reset rst_n --reset axil_rst_n --reset trst_n \
	--hold test_mode=0 --hold scan_en=0 --host-input 's_axil_(awaddr|awvalid|wdata|wstrb|wvalid|bready|araddr|arvalid|rready)'
RESET_CROSSINGS_INPUTS := scripts/check_reset_crossings.py scripts/gate_netlist.py scripts/report_text.py

# The violation lines go to the report only.
reset-crossings: $(RESET_CROSSINGS_TOP) $(RESET_CROSSINGS_PARTITION) $(RESET_CROSSINGS_INPUTS)
	$(RESET_CROSSINGS) $(RESET_CROSSINGS_PORTS) --netlist $(RESET_CROSSINGS_TOP) \
		--netlist $(RESET_CROSSINGS_PARTITION) --top $(TOP_DESIGN) --report $(RESET_CROSSINGS_REPORT) \
		| grep -v '^  VIOLATION'

# The bad answer register must be the one violation. With its hold register
# moved to the synchronously asserted reset the case passes, and an unknown
# cell or a clock from a data port leaves the check undecided (status 2).
RESET_CASE := $(CASES)/reset_crossing_bad/reset_crossing.v
RESET_CASE_OUT := $(CHECKS)/reset_crossing_case
reset_case = $(RESET_CROSSINGS) --clock clk --clock axil_clk --reset rst_n --hold test_mode=0 \
	--top reset_crossing --netlist $(1) \
	--report $(RESET_CASE_OUT)/$(2).rpt > $(RESET_CASE_OUT)/$(2).log
expect_undecided = status=0; $(1) || status=$$?; test $$status -eq 2 || \
	{ echo "checks: the undecided case should end with status 2, got $$status"; exit 1; }

reset-crossings-case: $(RESET_CASE) $(RESET_CROSSINGS_INPUTS)
	mkdir -p $(RESET_CASE_OUT)
	$(call expect_failure,$(call reset_case,$(RESET_CASE),bad))
	grep -qxF '  VIOLATION u_bad.answer$$_DFF_PN0_ (clk, reset u_core_reset.sync_stages[1] synchronous) reads u_bad.hold$$_DFF_PN0_ (reset u_core_reset.async_stages[1] asynchronous from rst_n), feeds axil_clk' \
		$(RESET_CASE_OUT)/bad.rpt
	test $$(grep -c 'VIOLATION' $(RESET_CASE_OUT)/bad.rpt) -eq 1
	grep -q '^ERROR u_bad: 1 violation in 1 register feeding axil_clk$$' \
		$(RESET_CASE_OUT)/bad.rpt
	sed '/u_bad.hold\$$_DFF_PN0_/,/);/s/RESET_B(core_rst_n)/RESET_B(core_rst_sync_n)/' $(RESET_CASE) \
		> $(RESET_CASE_OUT)/good.v
	$(call reset_case,$(RESET_CASE_OUT)/good.v,good)
	grep -q '^reset crossings: PASS$$' $(RESET_CASE_OUT)/good.rpt
	sed 's/sg13g2_and2_1 \\u_bad.steer/sg13g2_and2_9 \\u_bad.steer/' $(RESET_CASE) > $(RESET_CASE_OUT)/unknown_cell.v
	$(call expect_undecided,$(call reset_case,$(RESET_CASE_OUT)/unknown_cell.v,unknown_cell))
	grep -q 'cell sg13g2_and2_9 is in no Liberty file' $(RESET_CASE_OUT)/unknown_cell.log
	sed '/u_bad.capture\$$_DFF_P_/,/);/s/CLK(axil_clk)/CLK(request)/' $(RESET_CASE) > $(RESET_CASE_OUT)/data_clock.v
	$(call expect_undecided,$(call reset_case,$(RESET_CASE_OUT)/data_clock.v,data_clock))
	grep -q '^ERROR cannot decide: u_bad.capture$$_DFF_P_: no clock found, its clock comes from port request$$' \
		$(RESET_CASE_OUT)/data_clock.rpt
	$(call expect_failure,$(call reset_case,$(RESET_CASE_OUT)/good.v --host-input request,host_input))
	grep -qxF '  VIOLATION u_good.answer$$_DFF_PN0_ (clk, reset u_core_reset.sync_stages[1] synchronous) reads host input request, feeds axil_clk' \
		$(RESET_CASE_OUT)/host_input.rpt
	grep -q '^ERROR u_good: 1 host input read in 1 register feeding axil_clk$$' $(RESET_CASE_OUT)/host_input.rpt
	test $$(grep -c 'VIOLATION' $(RESET_CASE_OUT)/host_input.rpt) -eq 2
	$(call expect_undecided,$(call reset_case,$(RESET_CASE_OUT)/good.v --host-input 'requests?_valid',no_host_input))
	grep -q "^reset crossings: cannot read the design: --host-input requests?_valid names no input port of the top$$" \
		$(RESET_CASE_OUT)/no_host_input.log
