# The 16-channel derivative: every rule of the 12-channel build, in a make of
# its own with VARIANT=dpp16 (levels, settings, RTL copy and build/dpp16), once
# the patched sources are in place. For example: make dpp16-partition-views.
dpp16-%: $(DPP16_SOURCE)/patches.txt
	$(MAKE) VARIANT=dpp16 $*

# Sign-off of the derivative: the partition, then the top, then the project's
# own checks on its layouts. The netlist benches and the test sequences take
# the derivative's design and test access, so their bad cases run again on its
# netlists. The other bad cases ran on the releases' layouts.
DPP16_CHECKS := scan-report scan-shift four-state bist-netlist hold-buffers test-sequences-case scan-shift-case \
	four-state-case bist-netlist-case spare-list power-sources flat-timing partition-timing models-flat density topmetal2 \
	ir-total antenna-strict chip-check

dpp16-signoff: $(DPP16_SOURCE)/patches.txt
	status=0; $(MAKE) VARIANT=dpp16 signoff-top || status=1; \
		$(MAKE) -k VARIANT=dpp16 $(DPP16_CHECKS) || status=1; exit $$status

# Spare cells
.PHONY: dpp16-spare-list-case dpp16-handoff

# The check must fail on the committed spares of tests/cases/spares with the
# B input of spare_g01_1 moved onto a logic net and the output of spare_g00_2
# onto the partition's output.
DPP16_SPARES_CASE := build/dpp16/spares_case
SPARES_CASE_INPUTS := --plan tests/cases/spares/spares.json --level dpp16_partition

dpp16-spare-list-case:
	mkdir -p $(DPP16_SPARES_CASE)
	$(SPARE_LIST) --def tests/cases/spares/dpp16_partition.def $(SPARES_CASE_INPUTS) \
		--output $(DPP16_SPARES_CASE)/good.txt | tail -1
	sed -e 's/ ( spare_g01_1 B )//' -e 's/^\(    - data_valid ( u_logic_inv Y )\)/\1 ( spare_g01_1 B )/' \
		-e 's/^\(    - data_out ( PIN data_out )\)/\1 ( spare_g00_2 Y )/' \
		tests/cases/spares/dpp16_partition.def > $(DPP16_SPARES_CASE)/dpp16_partition.def
	$(call expect_failure,$(SPARE_LIST) --def $(DPP16_SPARES_CASE)/dpp16_partition.def $(SPARES_CASE_INPUTS) \
		--output $(DPP16_SPARES_CASE)/bad.txt > /dev/null)
	grep 'ERROR spare_g01_1 B is on net data_valid, not on the net of its tie spare_g01_tie_0' $(DPP16_SPARES_CASE)/bad.txt
	grep 'ERROR spare_g00_2 Y is not open: net data_out also connects PIN data_out' $(DPP16_SPARES_CASE)/bad.txt
	test $$(grep -c '^ERROR' $(DPP16_SPARES_CASE)/bad.txt) -eq 2

# Hand-off of release 2.0: the release's file set from the derivative's
# folders, with both levels' spare lists. This rule takes precedence over
# dpp16-%, which would run the ECO's hand-off.
DPP16_HANDOFF_EXTRA := spares=build/dpp16/partition/reports/dpp16_partition_spares.txt \
	spares=build/dpp16/top/reports/moraine_dpp16_spares.txt

dpp16-handoff: $(DPP16_SOURCE)/patches.txt
	$(MAKE) VARIANT=dpp16 HANDOFF=build/dpp16/handoff HANDOFF_RELEASE=2.0 \
		HANDOFF_EXTRA="$(DPP16_HANDOFF_EXTRA)" spare-list handoff-files
