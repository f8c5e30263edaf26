# Functional patch of each level: the patched RTL is synthesised as the
# release's was, compared with the release's filled netlist, and the patch is
# applied to the release's filled database (1_patch.odb), where the stages of
# flow/eco/eco.mk take over.

ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
ECO_LIBERTY := $(addprefix --liberty ,$(SLOW_LIBS))

.PHONY: eco-partition-patch eco-top-patch

$(ECO_RTL): eco-source

# level, design, release folder, black box, more liberty, its make target, its files
define eco_patch
eco-$(1)-patch: $(ECO)/$(1)/1_patch.odb

$(ECO)/$(1)/synth/inputs.sha: $(ECO_RTL) $(SYNTH_SCRIPT) $(wildcard constraints/$(2)/*.sdc) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(ECO)/$(1)/synth/$(2).v: $(ECO)/$(1)/synth/inputs.sha
	$$(call run,$$(SYNTH) $$(SYNTH_SCRIPT) $(2) constraints/$(2)/func.sdc $(ECO)/$(1)/synth "$(4)" $$(ECO_RTL),$(ECO)/$(1)/synth/synth.log)

$(ECO)/$(1)/stamps/patch.sha: $(ECO)/$(1)/synth/$(2).v $(3)/9_fill.odb flow/eco/patch.py $(6) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(3)/final/$(2)_filled.v $(7)

$(ECO)/$(1)/patch/patch.txt: $(ECO)/$(1)/stamps/patch.sha
	$$(call run,$$(PYTHON) flow/eco/patch.py --old $(3)/final/$(2)_filled.v --new $(ECO)/$(1)/synth/$(2).v \
		--top $(2) $$(ECO_LIBERTY) $(5) --hold scan_en=0 --inserted scan_out \
		--prefix eco_$(1) --output $$@,$(ECO)/$(1)/logs/patch.log)
	grep -v '^patch: changed' $(ECO)/$(1)/logs/patch.log

$(ECO)/$(1)/stamps/1_patch.sha: $(ECO)/$(1)/patch/patch.txt flow/eco/1_patch.tcl flow/eco/eco.tcl \
		flow/$(1)/settings.tcl flow/common/supply_nets.tcl FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(ECO)/$(1)/1_patch.odb: $(ECO)/$(1)/stamps/1_patch.sha
	$$(call run,BUILD_DIR=$(ECO)/$(1) RELEASE_DIR=$(3) LEVEL=$(1) $$(PNR) flow/eco/1_patch.tcl,$(ECO)/$(1)/logs/1_patch.log)
	grep '^eco:' $(ECO)/$(1)/logs/1_patch.log | tail -4

$(ECO)/$(1)/patch/touched_nets.txt $(ECO)/$(1)/patch/new_cells.txt: $(ECO)/$(1)/1_patch.odb
	@test -f $$@
endef

$(eval $(call eco_patch,partition,dpp_partition,$(PARTITION),,,,))
# The top's patch sees the partitions as blocks, with the release's pins.
$(eval $(call eco_patch,top,moraine_dpp,$(TOP),dpp_partition,--liberty $(PARTITION)/views/dpp_partition_slow.lib,$(PARTITION)/views/dpp_partition.lef,$(PARTITION)/views/dpp_partition_slow.lib))
