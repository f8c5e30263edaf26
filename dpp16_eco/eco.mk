# Release 2.1: metal-only ECO of release 2.0's top on its spare cells. The
# rules run in the derivative's make (VARIANT=dpp16, so TOP is 2.0's top), for
# example make dpp16-metal-eco-fill. The partition is 2.0's.
METAL_ECO := build/dpp16_eco
METAL_TOP := $(METAL_ECO)/top
METAL_EDITS := dpp16_eco/metal_edits.txt
METAL_LEFS := $(TECH_LEF) $(CELL_LEF) $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	$(PARTITION_VIEWS)/$(PARTITION_DESIGN).lef
METAL_BASE := $(BUILD)/top
METAL_START_DEF := $(METAL_BASE)/final/$(TOP_DESIGN)_filled.def
# Metal1 is reached through the Via1 pads on the cells' pins. A changed net
# with wire on Metal4 (u_time_base.sync_q) keeps it only if the detailed
# router may use Metal4, so Metal4 is blocked round the changed pins instead,
# clear of that wire.
METAL_ROUTE_LAYERS := Metal2-Metal3
METAL_DETAILED_ROUTE_LAYERS := Metal2-Metal4
METAL_BLOCKED_LAYERS := Metal4
# The masks that the revision may change
METAL_MASKS := Metal1,Via1,Metal2,Via2,Metal3

# 2.1's own rules stay out of the release make that runs in 2.1's folder.
ifneq ($(TOP),$(METAL_TOP))
.PHONY: metal-eco-route metal-eco-fill metal-eco-views metal-eco-checks metal-eco-equivalence metal-eco-masks \
	metal-eco-handoff

metal-eco-route: $(METAL_TOP)/routed.def
metal-eco-fill: $(METAL_TOP)/9_fill.odb $(METAL_TOP)/final/$(TOP_DESIGN)_filled.gds $(METAL_TOP)/final/$(TOP_DESIGN).gds

# Wires cut back from the pins that leave their nets
$(METAL_TOP)/stamps/cut.sha: $(METAL_BASE)/9_fill.odb $(METAL_EDITS) flow/metal_eco/def_edit.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(METAL_START_DEF)

$(METAL_TOP)/cut/cut_wires.tcl: $(METAL_TOP)/stamps/cut.sha
	@mkdir -p $(dir $@)
	$(PYTHON) flow/metal_eco/def_edit.py cut --def $(METAL_START_DEF) --edits $(METAL_EDITS) --lef $(CELL_LEF) \
		--block-layers $(METAL_BLOCKED_LAYERS) --output $@ --report $(METAL_TOP)/cut/cut.rpt

# Route of the nets that gained a pin, every other net held
$(METAL_TOP)/stamps/route.sha: $(METAL_TOP)/cut/cut_wires.tcl flow/metal_eco/route.tcl flow/eco/eco.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(METAL_BASE)/9_fill.odb $(METAL_EDITS)

$(METAL_TOP)/routed.def: $(METAL_TOP)/stamps/route.sha
	$(call run,BUILD_DIR=$(METAL_TOP) THREADS=8 START_DB=$(METAL_BASE)/9_fill.odb CUT_WIRES=$(METAL_TOP)/cut/cut_wires.tcl \
		EDITS=$(METAL_EDITS) ROUTE_LAYERS=$(METAL_ROUTE_LAYERS) \
		DETAILED_ROUTE_LAYERS=$(METAL_DETAILED_ROUTE_LAYERS) FILL_LAYERS="Metal1 Metal2 Metal3" $(PNR) flow/metal_eco/route.tcl,$(METAL_TOP)/logs/route.log)
	grep '^metal eco:' $(METAL_TOP)/logs/route.log | cut -c1-160

# The routed and cut nets go into 2.0's DEF, which keeps every other line,
# and the fill that the route cleared leaves it and the fill file.
$(METAL_TOP)/final/$(TOP_DESIGN)_filled.def: $(METAL_TOP)/routed.def
	@mkdir -p $(dir $@)
	$(PYTHON) flow/metal_eco/def_edit.py splice --start $(METAL_START_DEF) --routed $< --nets $(METAL_TOP)/routed_nets.txt \
		--fill-removed $(METAL_TOP)/fill_removed.txt --filled $@ --unfilled $(METAL_TOP)/final/$(TOP_DESIGN).def \
		--fill $(METAL_BASE)/final/$(TOP_DESIGN).fill --fill-output $(METAL_TOP)/final/$(TOP_DESIGN).fill

$(METAL_TOP)/stamps/9_fill.sha: $(METAL_TOP)/final/$(TOP_DESIGN)_filled.def flow/metal_eco/final.tcl $(TOP_SESSION) \
		$(TOP_CORNER_VIEWS) $(TOP_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PARTITION_VIEWS)/$(PARTITION_DESIGN).lef

$(METAL_TOP)/9_fill.odb: $(METAL_TOP)/stamps/9_fill.sha
	$(call run,BUILD_DIR=$(METAL_TOP) SETTINGS=$(TOP_SETTINGS) PARTITION_VIEWS=$(PARTITION_VIEWS) LEFS="$(METAL_LEFS)" \
		$(PNR) flow/metal_eco/final.tcl,$(METAL_TOP)/logs/9_fill.log)
	grep '^metal eco final:' $(METAL_TOP)/logs/9_fill.log

# GDS, streamed from beside the DEF as the release's is
$(METAL_TOP)/final/layout.lyt: $(METAL_TOP)/9_fill.odb
	$(call layout_tech,$@,$(dir $@),$(METAL_LEFS))

# The unfilled GDS, which the TopMetal2 and strict antenna checks read
$(METAL_TOP)/final/$(TOP_DESIGN).gds: $(METAL_TOP)/final/layout.lyt $(TOP_GDS_CELLS)
	$(call run,$(call stream,$(TOP_DESIGN),$(METAL_TOP)/final/$(TOP_DESIGN).def,$(TOP_GDS_CELLS),$@,$<),$(METAL_TOP)/logs/gds.log)

$(METAL_TOP)/final/$(TOP_DESIGN)_filled.gds: $(METAL_TOP)/final/layout.lyt $(TOP_GDS_CELLS) scripts/fill.py
	$(call run,$(call stream,$(TOP_DESIGN),$(METAL_TOP)/final/$(TOP_DESIGN)_filled.def,$(TOP_GDS_CELLS),$(METAL_TOP)/final/$(TOP_DESIGN)_streamed.gds,$<),$(METAL_TOP)/logs/gds_filled.log)
	$(call run,$(PYTHON) scripts/fill.py gds --gds $(METAL_TOP)/final/$(TOP_DESIGN)_streamed.gds --cell $(TOP_DESIGN) \
		--fill $(METAL_TOP)/final/$(TOP_DESIGN).fill --boundary --output $@,$(METAL_TOP)/logs/fill_gds.log)
	grep '^fill:' $(METAL_TOP)/logs/fill_gds.log
	rm $(METAL_TOP)/final/$(TOP_DESIGN)_streamed.gds

# Slack of the changed paths: ext_sync into the time base through the spare
# inverter, and the new reset of the tck synchronizers through the spare mux
METAL_PATHS := ext_sync_to_time_base spare_g22_0/Y status_reset_to_tck_synchronizers spare_g03_12/X

.PHONY: metal-eco-paths
metal-eco-paths: $(METAL_TOP)/reports/metal_paths.rpt

$(METAL_TOP)/reports/metal_paths.rpt: $(METAL_TOP)/9_fill.odb flow/metal_eco/paths.tcl
	rm -f $(METAL_TOP)/reports/metal_paths_detail.rpt
	$(call run,BUILD_DIR=$(METAL_TOP) SETTINGS=$(TOP_SETTINGS) PARTITION_VIEWS=$(PARTITION_VIEWS) \
		PATHS="$(METAL_PATHS)" $(PNR) flow/metal_eco/paths.tcl,$(METAL_TOP)/logs/paths.log)
	cat $@

# Masks: the GDS layers whose shapes differ from 2.0's
metal-eco-masks: $(METAL_TOP)/reports/masks.rpt

$(METAL_TOP)/reports/masks.rpt: $(METAL_TOP)/final/$(TOP_DESIGN)_filled.gds $(METAL_BASE)/final/$(TOP_DESIGN)_filled.gds \
		scripts/mask_diff.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/mask_diff.py --before $(METAL_BASE)/final/$(TOP_DESIGN)_filled.gds --after $< \
		--layer-map $(LAYER_MAP) --allowed $(METAL_MASKS) --report $@
	cat $@

# The comparison must fail on two small layouts that differ on Metal4 as well
# as on Metal2.
.PHONY: metal-eco-masks-case
metal-eco-masks-case:
	@mkdir -p $(METAL_ECO)/masks_case
	$(PYTHON_EXE) dpp16_eco/tests/mask_case.py $(METAL_ECO)/masks_case
	! $(PYTHON_EXE) scripts/mask_diff.py --before $(METAL_ECO)/masks_case/before.gds \
		--after $(METAL_ECO)/masks_case/after.gds --layer-map $(LAYER_MAP) --allowed $(METAL_MASKS) \
		--report $(METAL_ECO)/masks_case/masks.rpt
	grep -q '^ERROR mask Metal4 changed' $(METAL_ECO)/masks_case/masks.rpt
	! grep -q '^ERROR mask Metal2' $(METAL_ECO)/masks_case/masks.rpt

# The cut must refuse an edit whose pin is not on the net it names.
.PHONY: metal-eco-edits-case
metal-eco-edits-case: $(METAL_BASE)/9_fill.odb
	@mkdir -p $(METAL_ECO)/edits_case
	! $(PYTHON) flow/metal_eco/def_edit.py cut --def $(METAL_START_DEF) --edits dpp16_eco/tests/edits_bad.txt \
		--lef $(CELL_LEF) --block-layers $(METAL_BLOCKED_LAYERS) --output $(METAL_ECO)/edits_case/cut_wires.tcl \
		--report $(METAL_ECO)/edits_case/cut.rpt 2> $(METAL_ECO)/edits_case/cut.log
	grep -q '^ERROR _05149_ B is not on net u_time_base.sync_previous' $(METAL_ECO)/edits_case/cut.log

# Release rules on 2.1's folder
# 2.1's own rules make what the release's rules would build from 2.0's
# stages. The second make takes those files as old (-o), so that it never runs
# a stage of 2.0 in 2.1's folder, and as new (-W), so that what it derives from
# them is redone.
METAL_MADE := $(METAL_TOP)/8_final.odb $(METAL_TOP)/9_fill.odb $(METAL_TOP)/final/$(TOP_DESIGN).def \
	$(METAL_TOP)/final/$(TOP_DESIGN)_filled.def $(METAL_TOP)/final/$(TOP_DESIGN)_filled.gds \
	$(METAL_TOP)/final/$(TOP_DESIGN).gds $(METAL_TOP)/final/layout.lyt
METAL_SIGNOFF_REPORT ?= build/signoff/$(TOP_DESIGN)_eco/report.json
metal_release_make = $(MAKE) --no-print-directory $(foreach file,$(METAL_MADE),-o $(file) -W $(file)) VARIANT=dpp16 \
	TOP=$(METAL_TOP) NETLIST_TOP=$(METAL_TOP)/final/$(TOP_DESIGN)_filled.v \
	NETLIST_PARTITION=$(PARTITION)/final/$(PARTITION_DESIGN)_filled.v CHECKS=$(METAL_ECO)/netlist_checks \
	SIGNOFF_CHECKS=$(METAL_ECO)/signoff_checks CHIP_CHECK=$(METAL_ECO)/chip_check DENSITY=$(METAL_ECO)/density \
	IR_TOP_REPORT=$(METAL_SIGNOFF_REPORT) TOP_SIGNOFF_CONFIG=signoff/$(TOP_DESIGN)_eco.toml

# Views of 2.1's top, with 2.0's floorplan plan
metal-eco-views: metal-eco-fill
	@mkdir -p $(METAL_TOP)
	ln -sfn $(abspath $(METAL_BASE)/floorplan) $(METAL_TOP)/floorplan
	+$(metal_release_make) top-views

# Own checks on 2.1's layout, each run even when another has failed
METAL_CHECKS := scan-report scan-shift four-state bist-netlist hold-buffers test-sequences-case power-sources \
	flat-timing partition-timing models-flat density topmetal2 ir-total antenna-strict chip-check
METAL_RESULTS := $(METAL_ECO)/checks

metal-eco-checks: metal-eco-views
	@mkdir -p $(METAL_RESULTS)
	status=0; for check in $(METAL_CHECKS); do \
		start=$$(date +%s); \
		if $(metal_release_make) $$check > $(METAL_RESULTS)/$$check.log 2>&1; then verdict=pass; \
		else verdict=FAIL; status=1; tail -20 $(METAL_RESULTS)/$$check.log; fi; \
		printf '%-20s %-6s %6d s  %s\n' $$check $$verdict $$(( $$(date +%s) - start )) $(METAL_RESULTS)/$$check.log \
			| tee $(METAL_RESULTS)/$$check.result; \
	done; cat $(METAL_RESULTS)/*.result > $(METAL_RESULTS)/summary.rpt; exit $$status

# The patched RTL, synthesised as 2.0's top was, for sign-off's equiv, and
# the ECO's routed netlist against it
DPP16_ECO_RTL = $(sort $(wildcard $(DPP16_ECO_SOURCE)/rtl/*.sv))
METAL_SYNTH := $(METAL_ECO)/synth

.PHONY: metal-eco-synth
metal-eco-synth: $(METAL_SYNTH)/$(TOP_DESIGN).v

$(METAL_SYNTH)/inputs.sha: $(DPP16_ECO_SOURCE)/patches.txt $(SYNTH_SCRIPT) $(TOP_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(DPP16_ECO_RTL)

$(METAL_SYNTH)/$(TOP_DESIGN).v: $(METAL_SYNTH)/inputs.sha
	$(call run,$(SYNTH) $(SYNTH_SCRIPT) $(TOP_DESIGN) $(TOP_CONSTRAINTS)/func.sdc $(METAL_SYNTH) $(PARTITION_DESIGN) \
		$(DPP16_ECO_RTL),$(METAL_SYNTH)/synth.log)

metal-eco-equivalence: $(METAL_TOP)/9_fill.odb
	$(call run,$(EQUIVALENCE) --level $(TOP_DESIGN) --netlist $(METAL_TOP)/9_fill.v --black-box $(PARTITION_DESIGN) \
		--output $(METAL_ECO)/equivalence/top $(addprefix --liberty ,$(SLOW_LIBS)) $(DPP16_ECO_RTL),$(METAL_ECO)/equivalence/top.log)

# Sign-off of 2.1's top after 2.0's, and the hand-off: 2.0's file set from
# 2.1's folder, both levels' spare lists of 2.0, the RTL patches, the edit list
# that names the spare cells used, and the mask comparison
.PHONY: metal-eco-signoff

metal-eco-signoff: metal-eco-fill metal-eco-synth $(DPP16_ECO_SOURCE)/patches.txt
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$(TOP_DESIGN)_eco.toml $(SIGNOFF_FLAGS) -j 8 | tee build/signoff/$(TOP_DESIGN)_eco.log
	tail -1 build/signoff/$(TOP_DESIGN)_eco.log | grep -q '^SIGNOFF \(PASS\|OPEN\)'

METAL_HANDOFF_EXTRA := spares=$(PARTITION)/reports/$(PARTITION_DESIGN)_spares.txt \
	spares=$(METAL_BASE)/reports/$(TOP_DESIGN)_spares.txt \
	$(foreach patch,$(sort $(wildcard dpp16_eco/rtl/*.patch)),eco=$(patch)) eco=$(METAL_EDITS) \
	eco=$(METAL_TOP)/reports/masks.rpt

metal-eco-handoff: metal-eco-views $(METAL_TOP)/reports/masks.rpt
	+$(metal_release_make) HANDOFF=$(METAL_ECO)/handoff HANDOFF_RELEASE=2.1 HANDOFF_EXTRA="$(METAL_HANDOFF_EXTRA)" \
		handoff-files
endif
