# Netlist checks of both levels: scan chains and shift, outputs after reset in
# four states, BIST through the TAP, and the share of hold cells. Each check
# also runs on a small bad case under tests/cases, which it must fail.

include tools/netlist_sim.mk

.PHONY: checks scan-report scan-report-case test-sequences-case scan-shift scan-shift-case four-state \
	four-state-case bist-netlist bist-netlist-case hold-buffers hold-buffers-case

CHECKS := $(BUILD)/netlist_checks
BENCH := tests/netlist
CASES := tests/cases

# Build under test: the benches' design and SRAM count, and the chapter of the
# interface specification that the sequences take the test access from
ifneq ($(filter dpp16 release22,$(VARIANT)),)
DUT_PORTS := dpp16/netlist/moraine_dpp16_ports.svh
DUT_SRAMS := 22
FOUR_STATE_BAD := $(CASES)/four_state_bad/moraine_dpp.v dpp16/netlist/four_state_bad/moraine_dpp16.v
SPECIFICATION := --interface doc/interface.rst --chapter '16-channel derivative'
else
DUT_PORTS := $(BENCH)/dut_ports.svh
DUT_SRAMS := 18
FOUR_STATE_BAD := $(CASES)/four_state_bad/moraine_dpp.v
SPECIFICATION := --interface doc/interface.rst
endif

# Netlists of the last stage each level has written; set these to check others.
NETLIST_PARTITION ?= $(lastword $(sort $(wildcard $(PARTITION)/[0-9]_*.v)))
NETLIST_TOP ?= $(lastword $(sort $(wildcard $(TOP)/[0-9]_*.v)))
NETLISTS := $(NETLIST_TOP) $(NETLIST_PARTITION)

need_netlists = @test -f "$(NETLIST_PARTITION)" -a -f "$(NETLIST_TOP)" || { echo "checks: netlists missing \
	(NETLIST_PARTITION='$(NETLIST_PARTITION)', NETLIST_TOP='$(NETLIST_TOP)')"; exit 1; }

# A bad case passes only when its check ran and gave a failing verdict (status 1).
expect_failure = status=0; $(1) || status=$$?; test $$status -eq 1 || \
	{ echo "checks: the bad case should fail with status 1, got $$status"; exit 1; }

# Kit models
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODEL_DIR := $(KIT)/sg13g2_sram/verilog
SRAM_1P_CORE := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
sram_models = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(1) \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# bench top, verdict prefix, log name, netlists and models, further options, sources ahead of the bench
netlist_bench = $(NETLIST_SIM) --bench $(1) --verdict "$(2)" --log $(CHECKS)/$(3).log --include $(BENCH) \
	--define FUNCTIONAL --define DUT=$(TOP_DESIGN) --define DUT_PORTS='"$(DUT_PORTS)"' --define DUT_SRAMS=$(DUT_SRAMS) \
	$(5) $(6) $(BENCH)/$(1).sv $(CELL_MODELS) $(4)

# Scan chains
# The first stages of the synchronizers are the meta flop of bit_synchronizer
# and stage 0 of both pairs in reset_synchronizer.
SCAN_REPORT = $(PYTHON) scripts/scan_report.py $(addprefix --liberty ,$(SLOW_LIBS)) \
	--synchronizer-first '_sync\.meta\b' --synchronizer-first '\.(async|sync)_stages\[0\]'

scan-report:
	$(need_netlists)
	$(SCAN_REPORT) --netlist $(NETLIST_PARTITION) --top $(PARTITION_DESIGN) --chains 4 \
		--report $(CHECKS)/scan_partition.rpt
	$(SCAN_REPORT) --netlist $(NETLIST_TOP) --netlist $(NETLIST_PARTITION) --top $(TOP_DESIGN) --chains 16 \
		$(SCAN_BEFORE) --report $(CHECKS)/scan_top.rpt

scan-report-case:
	$(call expect_failure,$(SCAN_REPORT) --netlist $(CASES)/scan_bad/moraine_dpp.v \
		--netlist $(CASES)/scan_bad/dpp_partition.v --top moraine_dpp --chains 16 --report $(CHECKS)/scan_bad.rpt)
	grep -q 'scan_out\[5\]: no lockup latch at clk -> axil_clk' $(CHECKS)/scan_bad.rpt
	grep -q 'scan_out\[14\]: no lockup latch at u_partition3 -> $(TOP_DESIGN)' $(CHECKS)/scan_bad.rpt
	grep -q 'scan_out\[12\] is fed from scan_in\[13\]' $(CHECKS)/scan_bad.rpt
	grep -q 'chain lengths 5 to 6 differ by 20.0%' $(CHECKS)/scan_bad.rpt
	grep -q 'scan_out\[9\] ends on the synchronizer stage' $(CHECKS)/scan_bad.rpt

# Test sequences
# The benches that use the TAP play the sequences that scripts/test_sequences.py
# writes, with the chain lengths of the netlists under test. The lengths come
# from the report even when one of its figures misses, so that the shift still
# runs; a chain that cannot be traced stops the generator and the benches.
TEST_SEQUENCES = $(PYTHON) scripts/test_sequences.py --description $(BENCH)/test_sequences.toml \
	$(SPECIFICATION)
SEQUENCE_INPUTS := scripts/test_sequences.py $(BENCH)/test_sequences.toml doc/interface.rst
TAP_SOURCES := $(CHECKS)/test_sequences.sv $(BENCH)/tap_master.sv

$(CHECKS)/chains.rpt: $(NETLISTS) scripts/scan_report.py scripts/gate_netlist.py scripts/report_text.py
	$(need_netlists)
	mkdir -p $(CHECKS)
	status=0; $(SCAN_REPORT) --netlist $(NETLIST_TOP) --netlist $(NETLIST_PARTITION) --top $(TOP_DESIGN) \
		--chains 16 --report $@ > $(CHECKS)/chains.log || status=$$?; test $$status -le 1

$(CHECKS)/test_sequences.sv: $(CHECKS)/chains.rpt $(SEQUENCE_INPUTS)
	$(TEST_SEQUENCES) --chains $< --package $@ --text $(CHECKS)/test_sequences.txt

test-sequences-case:
	mkdir -p $(CHECKS)
	$(call expect_failure,$(TEST_SEQUENCES) --chains $(CASES)/test_sequences_bad/scan_chains.rpt \
		--package $(CHECKS)/test_sequences_bad.sv > $(CHECKS)/test_sequences_bad.log)
	grep -q '15 chains, 16 expected, missing \[9\]' $(CHECKS)/test_sequences_bad.log

# Scan shift and capture
scan-shift: $(CHECKS)/test_sequences.sv
	$(call netlist_bench,scan_shift_tb,scan shift,scan_shift,$(NETLISTS) $(call sram_models,$(SRAM_1P_CORE)),,\
		$(TAP_SOURCES))

# The second case holds scan_en high through the capture, which moves every
# chain on by one bit instead of capturing.
scan-shift-case: $(CHECKS)/test_sequences.sv
	$(call expect_failure,$(call netlist_bench,scan_shift_tb,scan shift,scan_shift_bad,\
		$(NETLISTS) $(call sram_models,$(SRAM_1P_CORE)),--arguments $(CASES)/scan_shift_bad/faults.f,$(TAP_SOURCES)))
	$(call expect_failure,$(call netlist_bench,scan_shift_tb,scan shift,scan_capture_bad,\
		$(NETLISTS) $(call sram_models,$(SRAM_1P_CORE)),--arguments $(CASES)/scan_shift_bad/capture.f,$(TAP_SOURCES)))
	grep -q 'the capture left the chain as loaded or shifted it' $(CHECKS)/scan_capture_bad.log

# Four states after reset
four-state:
	$(need_netlists)
	$(call netlist_bench,four_state_tb,four-state,four_state,$(NETLISTS) $(call sram_models,$(SRAM_1P_CORE)))

four-state-case:
	$(call expect_failure,$(call netlist_bench,four_state_tb,four-state,four_state_bad,\
		$(FOUR_STATE_BAD)))

# BIST of all SRAMs through the TAP
bist-netlist: $(CHECKS)/test_sequences.sv
	$(call netlist_bench,bist_tb,bist netlist,bist,$(NETLISTS) $(call sram_models,$(SRAM_1P_CORE)),,$(TAP_SOURCES))

bist-netlist-case: $(CHECKS)/test_sequences.sv
	$(call expect_failure,$(call netlist_bench,bist_tb,bist netlist,bist_bad,\
		$(NETLISTS) $(call sram_models,$(CASES)/bist_bad/sram_1p_stuck.v),,$(TAP_SOURCES)))

# Hold cells, named by the repair's instance prefix
# The last stage's netlists hold the fill cells, which are no part of the logic.
HOLD_CHECK = $(PYTHON) scripts/check_hold_buffers.py $(addprefix --liberty ,$(SLOW_LIBS)) \
	$(addprefix --macro ,$(SRAMS)) --block $(PARTITION_DESIGN) --filler 'sg13g2_fill_*' --prefix hold --limit 0.02

hold-buffers:
	$(need_netlists)
	$(HOLD_CHECK) --level $(PARTITION_DESIGN)=$(NETLIST_PARTITION) --level $(TOP_DESIGN)=$(NETLIST_TOP) \
		--report $(CHECKS)/hold_buffers.rpt

# The bad register must fail as well with 200 fill cells beside it, which
# would take its hold share under the limit if they were counted.
hold-buffers-case:
	$(call expect_failure,$(HOLD_CHECK) --level dpp_partition=$(CASES)/hold_bad/dpp_partition.v \
		--report $(CHECKS)/hold_bad.rpt)
	awk '/^endmodule/ { for (i = 0; i < 200; i++) printf " sg13g2_fill_8 fill%d ();\n", i } { print }' \
		$(CASES)/hold_bad/dpp_partition.v > $(CHECKS)/hold_bad_filled.v
	$(call expect_failure,$(HOLD_CHECK) --level $(PARTITION_DESIGN)=$(CHECKS)/hold_bad_filled.v \
		--report $(CHECKS)/hold_bad_filled.rpt)
	grep -q '^  fill cells *200 ' $(CHECKS)/hold_bad_filled.rpt

checks: scan-report scan-report-case test-sequences-case scan-shift scan-shift-case four-state \
	four-state-case bist-netlist bist-netlist-case hold-buffers hold-buffers-case

# Sign-off feed points against the top's tap pins
.PHONY: power-sources power-sources-case

TOP_SIGNOFF_CONFIG := signoff/$(TOP_DESIGN).toml

power-sources: $(TOP)/final/$(TOP_DESIGN).def
	$(PYTHON) scripts/check_power_sources.py --config $(TOP_SIGNOFF_CONFIG) --def $<

# The bad case moves one feed point off its tap, which must leave exactly that
# point and that tap unmatched.
power-sources-case: $(TOP)/final/$(TOP_DESIGN).def
	@mkdir -p $(CHECKS)
	$(call expect_failure,$(PYTHON) scripts/check_power_sources.py --config $(CASES)/power_sources_bad/moraine_dpp.toml \
		--def $< > $(CHECKS)/power_sources_bad.rpt)
	cat $(CHECKS)/power_sources_bad.rpt
	grep -q '^ERROR VDD feed point TopMetal1 (1400.0, 2670.275) lies on no tap pin of VDD$$' $(CHECKS)/power_sources_bad.rpt
	grep -q '^ERROR VDD tap TopMetal1 at (1347.5, 2664.31) has no feed point$$' $(CHECKS)/power_sources_bad.rpt
	test $$(grep -c '^ERROR' $(CHECKS)/power_sources_bad.rpt) -eq 2

checks: power-sources power-sources-case
