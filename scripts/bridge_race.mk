# Timing simulation of the AXI4-Lite slave's bridge launch when axil_rst_n cuts a
# transfer, and its bad case on the slaves of releases 1.2 and 2.2 as signed off

.PHONY: bridge-race bridge-race-case

# The slave is synthesized on its own and simulated with the kit's slow cell
# delays. The build's own slave is taken by default, so make VARIANT=release12
# bridge-race checks release 1.2's.
BRIDGE_RACE_SOURCE ?= $(filter %/axil_slave.sv,$(RTL))
BRIDGE_RACE_OUT ?= $(BUILD)/bridge_race
BRIDGE_RACE_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BRIDGE_RACE_CHECK = $(PYTHON) scripts/check_bridge_race.py --bench scripts/bridge_race_bench.v \
	--cell-models $(KIT)/sg13g2_stdcell/verilog --threads 4 --compile '$(TIMING_SIM_COMPILE)' --run '$(TIMING_SIM_RUN)'
BRIDGE_RACE_INPUTS := scripts/check_bridge_race.py scripts/report_text.py scripts/bridge_race_bench.v

# bridge_race: output folder, slave source. The check's status is left to the
# caller, and the report is kept only when the check passes.
define bridge_race
$(1)/synth/inputs.sha: $(2) tools/synth_block.tcl scripts/bridge_race.sdc FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(1)/synth/axil_slave.v: $(1)/synth/inputs.sha
	$$(call run,$$(SYNTH) tools/synth_block.tcl axil_slave $$(BRIDGE_RACE_LIBERTY) scripts/bridge_race.sdc \
		$(1)/synth $(2),$(1)/synth/synth.log)

$(1)/axil_slave.sdf: $(1)/synth/axil_slave.v scripts/bridge_race_sdf.tcl
	$$(call run,LIBERTY=$$(BRIDGE_RACE_LIBERTY) NETLIST=$$< TOP=axil_slave SDF=$$@ \
		$$(STA) scripts/bridge_race_sdf.tcl,$(1)/sdf.log)
	test -s $$@

$(1)/inputs.sha: $(1)/synth/axil_slave.v $(1)/axil_slave.sdf $$(BRIDGE_RACE_INPUTS) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
endef

bridge_race_run = $(BRIDGE_RACE_CHECK) --netlist $(1)/synth/axil_slave.v --sdf $(1)/axil_slave.sdf \
	--source $(2) --out $(1) > $(1)/check.log

$(eval $(call bridge_race,$(BRIDGE_RACE_OUT),$(BRIDGE_RACE_SOURCE)))

bridge-race: $(BRIDGE_RACE_OUT)/passed

$(BRIDGE_RACE_OUT)/passed: $(BRIDGE_RACE_OUT)/inputs.sha
	rm -f $@
	$(call bridge_race_run,$(BRIDGE_RACE_OUT),$(BRIDGE_RACE_SOURCE)) || { tail -40 $(BRIDGE_RACE_OUT)/check.log; exit 1; }
	tail -1 $(BRIDGE_RACE_OUT)/check.log
	cp $(BRIDGE_RACE_OUT)/report.txt $@

# Bad case: both releases' slaves as signed off, made from the earlier release's
# slave with the signed-off patch and checked against the signed-off file's hash.
# The check must fail on each with mixed launches.
BRIDGE_RACE_CASE := build/bridge_race_case
BRIDGE_RACE_SIGNED_OFF_12 := cca2e07c19ddb5fed20fbdfe776dfae39e97a62204bfc5255bff6b38a4303db0
BRIDGE_RACE_SIGNED_OFF_22 := 34fdd425df87acf1aa3a48a38e4a38464cda65d88d75681ed4bdb20a02708699

# signed_off_slave: release, earlier release's source folder
define signed_off_slave
$(BRIDGE_RACE_CASE)/$(1)/source/rtl/axil_slave.sv: $(2)/patches.txt $(1)/tests/axil_slave_signed_off.patch
	rm -rf $(BRIDGE_RACE_CASE)/$(1)/source
	mkdir -p $(BRIDGE_RACE_CASE)/$(1)/source/rtl
	cp $(2)/rtl/axil_slave.sv $(BRIDGE_RACE_CASE)/$(1)/source/rtl/
	patch -p1 -d $(BRIDGE_RACE_CASE)/$(1)/source --batch --forward --fuzz=0 --no-backup-if-mismatch \
		< $(1)/tests/axil_slave_signed_off.patch
	echo "$$(BRIDGE_RACE_SIGNED_OFF_$(subst release,,$(1)))  $$@" | sha256sum --check --quiet

$(eval $(call bridge_race,$(BRIDGE_RACE_CASE)/$(1),$(BRIDGE_RACE_CASE)/$(1)/source/rtl/axil_slave.sv))

$(BRIDGE_RACE_CASE)/$(1)/failed: $(BRIDGE_RACE_CASE)/$(1)/inputs.sha
	rm -f $$@
	$$(call expect_failure,$$(call bridge_race_run,$(BRIDGE_RACE_CASE)/$(1),$(BRIDGE_RACE_CASE)/$(1)/source/rtl/axil_slave.sv))
	grep -q '^mixed launches: [1-9]' $(BRIDGE_RACE_CASE)/$(1)/check.log
	grep -q '^ERROR [0-9]* trials with mixed launches$$$$' $(BRIDGE_RACE_CASE)/$(1)/check.log
	grep -q '^bridge race: FAIL$$$$' $(BRIDGE_RACE_CASE)/$(1)/check.log
	grep '^mixed launches' $(BRIDGE_RACE_CASE)/$(1)/check.log
	cp $(BRIDGE_RACE_CASE)/$(1)/report.txt $$@
endef

$(eval $(call signed_off_slave,release12,$(ECO_SOURCE)))
$(eval $(call signed_off_slave,release22,$(DPP16_ECO_SOURCE)))

bridge-race-case: $(BRIDGE_RACE_CASE)/release12/failed $(BRIDGE_RACE_CASE)/release22/failed
