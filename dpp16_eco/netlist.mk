# Release 2.1's BIST status after rst_n on the final netlists, in the
# derivative's make (make dpp16-metal-eco-bist-reset)
METAL_NETLIST_TOP ?= $(METAL_TOP)/final/$(TOP_DESIGN)_filled.v
METAL_NETLIST_PARTITION ?= $(PARTITION)/final/$(PARTITION_DESIGN)_filled.v
METAL_BASE_NETLIST_TOP ?= $(METAL_BASE)/final/$(TOP_DESIGN)_filled.v
METAL_RESET := $(METAL_ECO)/bist_reset
METAL_RESET_BENCH := dpp16_eco/netlist

ifneq ($(TOP),$(METAL_TOP))
.PHONY: metal-eco-bist-reset metal-eco-bist-reset-case

# Sequences, with the chain lengths of 2.1's netlists
$(METAL_RESET)/chains.rpt: scripts/scan_report.py scripts/gate_netlist.py scripts/report_text.py FORCE
	@test -f "$(METAL_NETLIST_TOP)" -a -f "$(METAL_NETLIST_PARTITION)" || { echo "metal eco bist reset:" \
		"netlists missing (METAL_NETLIST_TOP='$(METAL_NETLIST_TOP)', METAL_NETLIST_PARTITION='$(METAL_NETLIST_PARTITION)')"; \
		exit 1; }
	mkdir -p $(METAL_RESET)
	status=0; $(SCAN_REPORT) --netlist $(METAL_NETLIST_TOP) --netlist $(METAL_NETLIST_PARTITION) --top $(TOP_DESIGN) \
		--chains 16 --report $@ > $(METAL_RESET)/chains.log || status=$$?; test $$status -le 1

$(METAL_RESET)/test_sequences.sv: $(METAL_RESET)/chains.rpt $(SEQUENCE_INPUTS) $(METAL_RESET_BENCH)/bist_reset.toml
	$(TEST_SEQUENCES) --description $(METAL_RESET_BENCH)/bist_reset.toml --chains $< --package $@ \
		--text $(METAL_RESET)/test_sequences.txt

# Stuck SRAM model, so that every run before a reset fails
metal_reset_bench = $(NETLIST_SIM) --bench bist_reset_tb --verdict "bist reset netlist" --log $(METAL_RESET)/$(1).log \
	--include $(BENCH) --define FUNCTIONAL --define DUT=$(TOP_DESIGN) --define DUT_PORTS='"$(DUT_PORTS)"' \
	--define DUT_SRAMS=$(DUT_SRAMS) $(METAL_RESET)/test_sequences.sv $(BENCH)/tap_master.sv \
	$(METAL_RESET_BENCH)/bist_reset_tb.sv $(CELL_MODELS) $(2) $(METAL_NETLIST_PARTITION) \
	$(call sram_models,$(CASES)/bist_bad/sram_1p_stuck.v)

metal-eco-bist-reset: $(METAL_RESET)/test_sequences.sv
	$(call metal_reset_bench,bist_reset,$(METAL_NETLIST_TOP))

# 2.0's top lags by two tck edges, so the first capture finds done and every
# pass bit set.
metal-eco-bist-reset-case: $(METAL_RESET)/test_sequences.sv
	@test -f "$(METAL_BASE_NETLIST_TOP)" || { echo "metal eco bist reset:" \
		"2.0's netlist missing (METAL_BASE_NETLIST_TOP='$(METAL_BASE_NETLIST_TOP)')"; exit 1; }
	$(call expect_failure,$(call metal_reset_bench,bist_reset_base,$(METAL_BASE_NETLIST_TOP)))
	grep -q '^ERROR: .*capture at rising tck edge 1 after rst_n fell: BIST_STATUS fffffd, done 1, core in reset 0, 22 pass bits set, expected 000002$$' \
		$(METAL_RESET)/bist_reset_base.log
endif
