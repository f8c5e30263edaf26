SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

PYTHON ?= python3
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# Levels. The 16-channel derivative runs the same rules in a make of its own
# (VARIANT=dpp16, see dpp16/dpp16.mk) on its patched copy of the sources, and
# so do the tops of releases 1.2 and 2.2 (VARIANT=release12 and release22, see
# flow/release_top.mk), on the partitions of releases 1.1 and 2.0.
PARTITION_CONSTRAINTS := constraints/dpp_partition
TOP_CONSTRAINTS := constraints/moraine_dpp
ifneq ($(filter dpp16 release22,$(VARIANT)),)
BUILD := build/$(VARIANT)
PARTITION_DESIGN := dpp16_partition
TOP_DESIGN := moraine_dpp16
RTL := $(sort $(wildcard build/$(VARIANT)/source/rtl/*.sv))
PARTITION_SETTINGS := dpp16/flow/partition_settings.tcl
TOP_SETTINGS := dpp16/flow/top_settings.tcl
TOP_FLOORPLAN_LISTED := --pending signoff/pending --listed outline=dpp16_outline
PARTITION_FILL_OPTIONS := --narrow
else ifeq ($(VARIANT),release12)
BUILD := build/release12
PARTITION_DESIGN := dpp_partition
TOP_DESIGN := moraine_dpp
RTL := $(sort $(wildcard build/release12/source/rtl/*.sv))
PARTITION_SETTINGS := flow/partition/settings.tcl
TOP_SETTINGS := flow/top/settings.tcl
else
BUILD := build
PARTITION_DESIGN := dpp_partition
TOP_DESIGN := moraine_dpp
RTL := $(sort $(wildcard rtl/*.sv))
PARTITION_SETTINGS := flow/partition/settings.tcl
TOP_SETTINGS := flow/top/settings.tcl
endif
STAMP := $(PYTHON) flow/common/stamp.py
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# A step's log keeps its wall time on the last line.
run = @echo "$(2)"; mkdir -p $(dir $(2)); start=$$(date +%s%3N); $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }; \
	echo "elapsed $$(( $$(date +%s%3N) - start )) ms" | tee -a $(2)

.PHONY: bench-partition-eco equivalence-partition-eco
.PHONY: check-floorplan-partition check-floorplan-top flow-gate-partition flow-gate-top
.PHONY: all synth synth-partition synth-top partition-floorplan partition-grid partition-scan \
	partition-place partition-clock partition-global-route partition-route partition-final partition-fill \
	partition-views partition-gds partition-image partition-congestion-image check-floorplan check-floorplan-case flow-gate \
	flow-gate-case early early-partition early-top equivalence equivalence-partition equivalence-top \
	bench-partition bench-top doc-images ci FORCE

all: synth partition-views partition-gds top-gds top-views

# Synthesis
PARTITION := $(BUILD)/partition
PARTITION_SYNTH := $(PARTITION)/synth
TOP_SYNTH := $(BUILD)/synth

synth: synth-partition synth-top
synth-partition: $(PARTITION_SYNTH)/summary.rpt
synth-top: $(TOP_SYNTH)/summary.rpt

$(PARTITION_SYNTH)/inputs.sha: $(RTL) $(SYNTH_SCRIPT) $(wildcard $(PARTITION_CONSTRAINTS)/*.sdc) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PARTITION_SYNTH)/$(PARTITION_DESIGN).v: $(PARTITION_SYNTH)/inputs.sha
	$(call run,$(SYNTH) $(SYNTH_SCRIPT) $(PARTITION_DESIGN) $(PARTITION_CONSTRAINTS)/func.sdc \
		$(PARTITION_SYNTH) "" $(RTL),$(PARTITION_SYNTH)/synth.log)

$(PARTITION_SYNTH)/summary.rpt: $(PARTITION_SYNTH)/$(PARTITION_DESIGN).v flow/common/synth_report.py flow/common/netlist.py
	$(PYTHON) flow/common/synth_report.py $< --top $(PARTITION_DESIGN) $(addprefix --liberty ,$(SLOW_LIBS)) \
		$(addprefix --macro ,$(SRAMS)) --output $@

$(TOP_SYNTH)/inputs.sha: $(RTL) $(SYNTH_SCRIPT) $(wildcard $(TOP_CONSTRAINTS)/*.sdc) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# The top is built with the partition as a black box: its own cells only.
$(TOP_SYNTH)/$(TOP_DESIGN).v: $(TOP_SYNTH)/inputs.sha
	$(call run,$(SYNTH) $(SYNTH_SCRIPT) $(TOP_DESIGN) $(TOP_CONSTRAINTS)/func.sdc \
		$(TOP_SYNTH) $(PARTITION_DESIGN) $(RTL),$(TOP_SYNTH)/synth.log)

$(TOP_SYNTH)/summary.rpt: $(TOP_SYNTH)/$(TOP_DESIGN).v flow/common/synth_report.py flow/common/netlist.py
	$(PYTHON) flow/common/synth_report.py $< --top $(TOP_DESIGN) $(addprefix --liberty ,$(SLOW_LIBS)) \
		$(addprefix --macro ,$(SRAMS)) --output $@

# Partition layout
PARTITION_COMMON := $(PARTITION_SETTINGS) flow/common/libraries.tcl flow/common/tracks.tcl
SESSION_SCRIPTS := flow/common/session.tcl flow/common/corners.tcl flow/common/stage_report.tcl \
	flow/common/clock_report.tcl
PARTITION_SESSION := flow/partition/level.tcl $(PARTITION_SETTINGS) flow/partition/flow.sdc $(SESSION_SCRIPTS)
SCAN_SCRIPTS := flow/common/scan.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl
PARTITION_SDC := $(wildcard $(PARTITION_CONSTRAINTS)/*.sdc)
partition_step = $(call run,BUILD_DIR=$(PARTITION) SETTINGS=$(PARTITION_SETTINGS) $(PNR) flow/partition/$(1).tcl,$(PARTITION)/logs/$(1).log)

partition-floorplan: $(PARTITION)/1_floorplan.odb
partition-grid: $(PARTITION)/2_grid.odb
partition-scan: $(PARTITION)/3_scan.odb
partition-place: $(PARTITION)/4_place.odb
partition-clock: $(PARTITION)/5_clock.odb
partition-global-route: $(PARTITION)/6_global_route.odb
partition-route: $(PARTITION)/7_route.odb
partition-final: $(PARTITION)/8_final.odb
partition-fill: $(PARTITION)/9_fill.odb
partition-views: $(PARTITION)/views/$(PARTITION_DESIGN).lef
partition-gds: $(PARTITION)/final/$(PARTITION_DESIGN).gds
partition-image: $(PARTITION)/reports/8_final.png

$(PARTITION)/floorplan/inputs.sha: $(PARTITION_SYNTH)/$(PARTITION_DESIGN).v flow/partition/floorplan.py \
		flow/common/netlist.py flow/common/outline.py $(PARTITION_SETTINGS) $(TOP_SETTINGS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PARTITION)/floorplan/plan.tcl: $(PARTITION)/floorplan/inputs.sha
	$(PYTHON) flow/partition/floorplan.py --netlist $(PARTITION_SYNTH)/$(PARTITION_DESIGN).v \
		$(addprefix --liberty ,$(SLOW_LIBS)) $(addprefix --lef ,$(SRAM_LEFS)) --tech-lef $(TECH_LEF) \
		--settings $(PARTITION_SETTINGS) --top-settings $(TOP_SETTINGS) --output $(PARTITION)/floorplan

$(PARTITION)/stamps/1_floorplan.sha: $(PARTITION)/floorplan/plan.tcl $(PARTITION_SYNTH)/$(PARTITION_DESIGN).v flow/partition/1_floorplan.tcl \
		$(PARTITION_COMMON) $(PARTITION_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PARTITION)/floorplan/pins.tcl

$(PARTITION)/1_floorplan.odb: $(PARTITION)/stamps/1_floorplan.sha
	$(call partition_step,1_floorplan)

$(PARTITION)/stamps/2_grid.sha: $(PARTITION)/1_floorplan.odb flow/partition/2_grid.tcl flow/common/supply_nets.tcl \
		$(PARTITION_SETTINGS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PARTITION)/2_grid.odb: $(PARTITION)/stamps/2_grid.sha
	$(call partition_step,2_grid)

$(PARTITION)/stamps/3_scan.sha: $(PARTITION)/2_grid.odb $(SCAN_SCRIPTS) $(PARTITION_SETTINGS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PARTITION)/3_scan.odb: $(PARTITION)/stamps/3_scan.sha
	$(call run,BUILD_DIR=$(PARTITION) SETTINGS=$(PARTITION_SETTINGS) $(PNR) flow/common/scan_swap.tcl,$(PARTITION)/logs/3_scan.log)

# Spare groups, placed after global placement where the level's settings
# ask for them
spare_plan = $(PYTHON) scripts/spares.py --def $(1)/1_floorplan.def --floorplan $(1)/floorplan/floorplan.json \
	--settings $(2) --lef $(CELL_LEF) --output $(1)/floorplan

$(PARTITION)/floorplan/spares.tcl: $(PARTITION)/1_floorplan.odb scripts/spares.py flow/common/outline.py \
		$(PARTITION_SETTINGS)
	$(call run,$(call spare_plan,$(PARTITION),$(PARTITION_SETTINGS)),$(PARTITION)/logs/spares.log)

$(PARTITION)/stamps/4_place.sha: $(PARTITION)/3_scan.odb flow/partition/4_place.tcl flow/partition/flow.sdc \
		flow/common/stage_report.tcl flow/common/port_buffers.tcl flow/common/place_repair.tcl $(SCAN_SCRIPTS) \
		flow/common/spares.tcl $(PARTITION)/floorplan/spares.tcl \
		$(PARTITION_COMMON) $(PARTITION_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PARTITION)/4_place.odb: $(PARTITION)/stamps/4_place.sha
	$(call partition_step,4_place)

$(PARTITION)/stamps/5_clock.sha: $(PARTITION)/4_place.odb flow/partition/5_clock.tcl flow/common/clock.tcl \
		tools/layout.tcl $(PARTITION_SESSION) $(PARTITION_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PARTITION)/5_clock.odb: $(PARTITION)/stamps/5_clock.sha
	$(call partition_step,5_clock)

$(PARTITION)/stamps/6_global_route.sha: $(PARTITION)/5_clock.odb flow/partition/6_global_route.tcl \
		flow/common/global_route.tcl $(PARTITION_SESSION) $(PARTITION_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PARTITION)/6_global_route.odb: $(PARTITION)/stamps/6_global_route.sha
	$(call partition_step,6_global_route)

$(PARTITION)/stamps/7_route.sha: $(PARTITION)/6_global_route.odb flow/partition/7_route.tcl flow/common/route.tcl \
		$(PARTITION_SESSION) $(PARTITION_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PARTITION)/7_route.odb: $(PARTITION)/stamps/7_route.sha
	$(call partition_step,7_route)

$(PARTITION)/stamps/8_final.sha: $(PARTITION)/7_route.odb flow/partition/8_final.tcl flow/common/final.tcl \
		$(PARTITION_SESSION) $(PARTITION_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PARTITION)/8_final.odb: $(PARTITION)/stamps/8_final.sha
	$(call partition_step,8_final)

# Fill
# The abstract blocks every layer over the partition, so the partition fills
# inside its own outline. The shapes are worked out on the routed GDS and drawn
# into the database, from which extraction sees them.
$(PARTITION)/stamps/fill_shapes.sha: $(PARTITION)/final/$(PARTITION_DESIGN).gds scripts/fill.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PARTITION)/final/$(PARTITION_DESIGN).fill: $(PARTITION)/stamps/fill_shapes.sha
	$(call run,$(PYTHON) scripts/fill.py shapes --gds $(PARTITION)/final/$(PARTITION_DESIGN).gds --cell $(PARTITION_DESIGN) \
		--output $@ --threads 4 $(PARTITION_FILL_OPTIONS),$(PARTITION)/logs/fill_shapes.log)
	grep '^fill:' $(PARTITION)/logs/fill_shapes.log

$(PARTITION)/stamps/9_fill.sha: $(PARTITION)/8_final.odb $(PARTITION)/final/$(PARTITION_DESIGN).fill flow/partition/9_fill.tcl \
		flow/common/fill.tcl $(PARTITION_SESSION) $(PARTITION_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PARTITION)/9_fill.odb: $(PARTITION)/stamps/9_fill.sha
	$(call partition_step,9_fill)

$(PARTITION)/stamps/9_views.sha: $(PARTITION)/9_fill.odb flow/partition/9_views.tcl \
		flow/common/scaled_parasitics.tcl $(PARTITION_COMMON) $(PARTITION_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PARTITION)/final/$(PARTITION_DESIGN)_filled.spef

# One session for each mode and corner of the timing models. The functional
# slow session also writes the abstract.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture bist
partition_view = $(call run,BUILD_DIR=$(PARTITION) SETTINGS=$(PARTITION_SETTINGS) MODE=$(1) CORNER=$(2) $(PNR) flow/partition/9_views.tcl,$(strip \
	$(PARTITION)/logs/9_views_$(1)_$(2).log))

define next_line


endef

$(PARTITION)/views/$(PARTITION_DESIGN).lef: $(PARTITION)/stamps/9_views.sha
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call partition_view,$(mode),$(corner))$(next_line)))

# GDS
# The layout technology names its LEFs relative to the DEF's folder, so it is
# written beside the final DEF.
PARTITION_GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	$(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds

$(PARTITION)/final/layout.lyt: $(PARTITION)/8_final.odb
	$(call layout_tech,$@,$(dir $@),$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))

$(PARTITION)/final/$(PARTITION_DESIGN).gds: $(PARTITION)/final/layout.lyt $(PARTITION_GDS_CELLS)
	$(call run,$(call stream,$(PARTITION_DESIGN),$(PARTITION)/final/$(PARTITION_DESIGN).def,$(PARTITION_GDS_CELLS),$@,$<),$(PARTITION)/logs/gds.log)

# The stream puts the database's fill on the fill datatype, and the Activ fill
# is added after it.
PARTITION_FILLED_GDS := $(PARTITION)/final/$(PARTITION_DESIGN)_filled.gds
PARTITION_STREAMED_GDS := $(PARTITION)/final/$(PARTITION_DESIGN)_streamed.gds

$(PARTITION_FILLED_GDS): $(PARTITION)/9_fill.odb $(PARTITION)/final/layout.lyt $(PARTITION_GDS_CELLS) scripts/fill.py
	$(call run,$(call stream,$(PARTITION_DESIGN),$(PARTITION)/final/$(PARTITION_DESIGN)_filled.def,$(PARTITION_GDS_CELLS),$(PARTITION_STREAMED_GDS),$(PARTITION)/final/layout.lyt),$(PARTITION)/logs/gds_filled.log)
	$(call run,$(PYTHON) scripts/fill.py gds --gds $(PARTITION_STREAMED_GDS) --cell $(PARTITION_DESIGN) \
		--fill $(PARTITION)/final/$(PARTITION_DESIGN).fill --output $@,$(PARTITION)/logs/fill_gds.log)
	grep '^fill:' $(PARTITION)/logs/fill_gds.log
	rm $(PARTITION_STREAMED_GDS)

# Spare-cell lists from the filled DEFs and the plans that placed the spares
SPARE_LIST = $(PYTHON) scripts/spare_list.py --lef $(CELL_LEF)
spare_list = $(SPARE_LIST) --def $(1)/final/$(2)_filled.def --plan $(1)/floorplan/spares.json --level $(2) \
	--output $(1)/reports/$(2)_spares.txt | grep '^ERROR\|^spares:'

$(PARTITION)/reports/$(PARTITION_DESIGN)_spares.txt: $(PARTITION)/9_fill.odb scripts/spare_list.py scripts/report_text.py
	$(call spare_list,$(PARTITION),$(PARTITION_DESIGN))

# The count check must fail on the partition's GDS streamed without its fill.
.PHONY: fill-gds-case
fill-gds-case: $(PARTITION)/final/$(PARTITION_DESIGN).gds $(PARTITION)/final/$(PARTITION_DESIGN).fill
	$(call expect_failure,$(PYTHON) scripts/fill.py gds --gds $< --cell $(PARTITION_DESIGN) \
		--fill $(PARTITION)/final/$(PARTITION_DESIGN).fill --output build/fill_case.gds > build/fill_case.log)
	grep -q '^fill: $(PARTITION_DESIGN)  Metal1  *0 shapes on 8/22, [1-9][0-9]* in the fill file, MISMATCH' build/fill_case.log

$(PARTITION)/reports/%.png: $(PARTITION)/%.odb flow/partition/image.tcl
	@mkdir -p $(PARTITION)/reports
	$(call run,BUILD_DIR=$(PARTITION) STAGE=$* $(LAYOUT_IMAGE) flow/partition/image.tcl,$(PARTITION)/logs/image_$*.log)

# The gcells that the last global route left over capacity, in red on the
# global route's picture
CONGESTION_IMAGE = $(PYTHON) scripts/congestion_image.py

partition-congestion-image: $(PARTITION)/reports/global_route_congestion.png

$(PARTITION)/reports/global_route_congestion.png: $(PARTITION)/reports/6_global_route.png scripts/congestion_image.py
	$(CONGESTION_IMAGE) --image $< --def $(PARTITION)/6_global_route.def \
		--report $(PARTITION)/reports/global_route_congestion.rpt --output $@

-include flow/top.mk
include scripts/checks.mk
include scripts/reset_crossings.mk
include scripts/signoff_checks.mk
include eco/source.mk
include dpp16/source.mk
include dpp16/dpp16.mk
include dpp16_eco/source.mk
include flow/patched_source.mk
include release12/source.mk
include release22/source.mk
include flow/release_top.mk
include scripts/bridge_race.mk
include flow/eco/eco.mk

# Pictures of both routed levels for the documents, cut to a few colours so
# that they stay small
doc-images: doc/images/$(PARTITION_DESIGN)_routed.png doc/images/$(TOP_DESIGN)_routed.png

doc/images/$(PARTITION_DESIGN)_routed.png: $(PARTITION)/reports/8_final.png
	$(call shrink_image,$<,$@)

doc/images/$(TOP_DESIGN)_routed.png: $(TOP)/reports/8_final.png
	$(call shrink_image,$<,$@)

# Floorplan and scan checks of both levels
check-floorplan: check-floorplan-partition check-floorplan-top

check-floorplan-partition: $(PARTITION)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level partition --def $(PARTITION)/4_place.def \
		--lef $(CELL_LEF) $(addprefix --lef ,$(SRAM_LEFS)) \
		--settings $(PARTITION_SETTINGS) --floorplan $(PARTITION)/floorplan/floorplan.json \
		--limits signoff/$(PARTITION_DESIGN).limits.toml

check-floorplan-top: $(TOP)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP)/4_place.def \
		--lef $(CELL_LEF) $(addprefix --lef ,$(SRAM_LEFS)) --lef $(PARTITION_VIEWS)/$(PARTITION_DESIGN).lef \
		--settings $(TOP_SETTINGS) --floorplan $(TOP)/floorplan/floorplan.json \
		--limits signoff/$(TOP_DESIGN).limits.toml $(TOP_FLOORPLAN_LISTED)

# The check must fail on the committed bad floorplan.
check-floorplan-case:
	! $(PYTHON) scripts/check_floorplan.py --level partition --def tests/cases/floorplan_bad/dpp_partition.def \
		--lef $(CELL_LEF) $(addprefix --lef ,$(SRAM_LEFS)) \
		--settings $(PARTITION_SETTINGS) --floorplan tests/cases/floorplan_bad/floorplan.json \
		--limits signoff/$(PARTITION_DESIGN).limits.toml

# Flow gate on the last stage of each level
flow-gate: flow-gate-partition flow-gate-top

flow-gate-partition: $(PARTITION)/8_final.odb
	$(PYTHON) scripts/flow_gate.py --report partition=$(PARTITION)/reports/8_final.gate --pending signoff/pending

flow-gate-top: $(TOP)/8_final.odb
	$(PYTHON) scripts/flow_gate.py --report top=$(TOP)/reports/8_final.gate --pending signoff/pending

# The gate must fail on the committed bad stage report.
flow-gate-case:
	! $(PYTHON) scripts/flow_gate.py --report partition=tests/cases/flow_gate_bad/4_place.gate \
		--pending tests/cases/flow_gate_bad/pending

# Constraints and taps before routing, on each level's placed DEF
early: early-partition early-top

early-partition: $(PARTITION)/4_place.odb
	$(SIGNOFF) run signoff/$(PARTITION_DESIGN).toml --early $(PARTITION)/4_place.def --out $(BUILD)/signoff/ci_early_partition

early-top: $(TOP)/4_place.odb
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) --early $(TOP)/4_place.def --out $(BUILD)/signoff/ci_early_top

# The last netlist of each level's flow against its RTL
equivalence: equivalence-partition equivalence-top

equivalence-partition: $(PARTITION)/8_final.odb
	$(call run,$(EQUIVALENCE) --level $(PARTITION_DESIGN) --netlist $(PARTITION)/8_final.v \
		--output $(BUILD)/equivalence/partition $(addprefix --liberty ,$(SLOW_LIBS)) $(RTL),$(BUILD)/equivalence/partition.log)

equivalence-top: $(TOP)/8_final.odb
	$(call run,$(EQUIVALENCE) --level $(TOP_DESIGN) --netlist $(TOP)/8_final.v --black-box $(PARTITION_DESIGN) \
		--output $(BUILD)/equivalence/top $(addprefix --liberty ,$(SLOW_LIBS)) $(RTL),$(BUILD)/equivalence/top.log)

# The partition ECO's routed netlist against the patched RTL
equivalence-partition-eco: build/eco/partition/2_route.odb
	$(call run,$(EQUIVALENCE) --level dpp_partition --netlist build/eco/partition/2_route.v \
		--output build/equivalence/partition_eco $(addprefix --liberty ,$(SLOW_LIBS)) $(ECO_RTL),build/equivalence/partition_eco.log)


# Bench runs. With --only the best verdict is PARTIAL, which runs listed in
# signoff/pending still reach; OPEN, FAIL or anything else fails.
bench-partition:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/$(PARTITION_DESIGN).toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/ci_partition \
		| tee $(BUILD)/signoff/ci_partition.log
	tail -1 $(BUILD)/signoff/ci_partition.log | grep -q '^SIGNOFF PARTIAL'

bench-top:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/ci_top \
		| tee $(BUILD)/signoff/ci_top.log
	tail -1 $(BUILD)/signoff/ci_top.log | grep -q '^SIGNOFF PARTIAL'

bench-partition-eco: eco-source
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/dpp_partition_eco.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci_partition_eco \
		| tee build/signoff/ci_partition_eco.log
	tail -1 build/signoff/ci_partition_eco.log | grep -q '^SIGNOFF PARTIAL'


# Continuous integration
# Every step runs even after one has failed (-k), so that a run shows all
# that is wrong, and CI fails if any did. The lists of releases 1.2 and 2.2
# run side by side, each one step at a time. Release 1.2's partition is
# release 1.0's, placed and routed anew, with release 1.1's ECO on it; release
# 2.2's is release 2.0's.
.PHONY: ci ci-release12 ci-release22 ci-cases

ci:
	$(MAKE) release12-source release22-source
	$(MAKE) -j3 ci-release12 ci-release22 ci-cases

ci-release12:
	$(MAKE) -j1 -k bench-partition-eco eco-model-check check-floorplan-partition early-partition \
		equivalence-partition-eco release12-ci

ci-release22:
	$(MAKE) -j1 -k dpp16-model-check dpp16-spare-list-case
	$(MAKE) -j1 -k VARIANT=dpp16 bench-partition partition-views check-floorplan-partition early-partition \
		equivalence-partition flow-gate-partition
	$(MAKE) -j1 -k release22-ci

# Bad cases of our own checks that need no layout, and the new cases on the
# RTL of releases 1.1 and 2.1
ci-cases:
	$(MAKE) -j1 -k check-floorplan-case flow-gate-case reset-crossings-case bridge-race-case \
		release12-cases-on-release release12-cases-on-release-case \
		release22-cases-on-release release22-cases-on-release-case

# Full sign-off: every level from its RTL to GDS, the sign-off command on each
# level (partition first, since the top's levels check reads its verdict), then
# our own netlist checks. A level ends SIGNOFF OPEN while signoff/pending lists
# its misses; only SIGNOFF PASS at both levels is signed off. The runs take
# the release bars, under which every check runs and nothing may be open.
.PHONY: signoff signoff-partition signoff-top

SIGNOFF_FLAGS ?= --release

signoff-partition: partition-views $(PARTITION_FILLED_GDS)
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$(PARTITION_DESIGN).toml $(SIGNOFF_FLAGS) -j 8 | tee build/signoff/$(PARTITION_DESIGN).log
	tail -1 build/signoff/$(PARTITION_DESIGN).log | grep -q '^SIGNOFF \(PASS\|OPEN\)'

signoff-top: top-fill signoff-partition
	$(SIGNOFF) run signoff/$(TOP_DESIGN).toml $(SIGNOFF_FLAGS) -j 8 | tee build/signoff/$(TOP_DESIGN).log
	tail -1 build/signoff/$(TOP_DESIGN).log | grep -q '^SIGNOFF \(PASS\|OPEN\)'

# make signoff signs off releases 1.2 and 2.2 side by side, once their
# sources, which share the copies of the earlier releases, are made: each
# release's partition and new top (flow/release_top.mk), then its own checks
# with their bad cases, and last the new cases on the RTL of releases 1.1 and
# 2.1. Each part runs even where another has failed. The rules of releases
# 1.0, 1.1 and 2.0 above stay for the partitions they build and for
# rebuilding those releases.
.PHONY: signoff signoff-release12 signoff-release22

signoff:
	$(MAKE) release12-source release22-source
	status=0; $(MAKE) -j2 -k signoff-release12 signoff-release22 || status=1; \
		$(MAKE) -k -j1 release12-cases-on-release release12-cases-on-release-case release22-cases-on-release \
			release22-cases-on-release-case dpp16-spare-list-case || status=1; exit $$status

signoff-release12 signoff-release22: signoff-%:
	status=0; $(MAKE) -j1 $*-signoff || status=1; $(MAKE) -j1 $*-checks || status=1; exit $$status

include flow/eco/patch.mk
