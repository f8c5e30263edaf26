# Functional ECO on the release's filled databases, at either level. The patch
# stage leaves 1_patch.odb and patch/touched_nets.txt and patch/new_cells.txt
# in build/eco/LEVEL/; the stages here reroute, fill, write the views and
# measure. Each stage is redone when the content of its inputs changes.

ECO := build/eco
ECO_PARTITION := $(ECO)/partition
ECO_TOP := $(ECO)/top

.PHONY: eco-partition-route eco-partition-fill eco-partition-views eco-partition-report \
	eco-top-route eco-top-fill eco-top-views eco-top-report

# Levels
# An ECO of the top builds on the ECO's partition: its views, and its filled
# GDS, which the top's GDS takes in. The partition's LEF comes first, since
# its rule makes the models too.
ECO_PARTITION_VIEWS ?= $(ECO_PARTITION)/views
ECO_PARTITION_GDS ?= $(ECO_PARTITION)/final/dpp_partition_filled.gds

eco_design_partition := dpp_partition
eco_release_partition := $(PARTITION)
eco_session_partition := $(PARTITION_SESSION) $(PARTITION_SDC)
eco_cells_partition := $(PARTITION_GDS_CELLS)
eco_lefs_partition := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
eco_environment_partition := SETTINGS=flow/partition/settings.tcl
eco_fill_options_partition :=
eco_gds_options_partition :=

eco_design_top := moraine_dpp
eco_release_top := $(TOP)
eco_session_top := $(TOP_SESSION) $(TOP_SDC) $(ECO_PARTITION_VIEWS)/dpp_partition.lef $(ECO_PARTITION_VIEWS)/dpp_partition_slow.lib \
	$(ECO_PARTITION_VIEWS)/dpp_partition_fast.lib
eco_cells_top := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	$(ECO_PARTITION_GDS)
eco_lefs_top := $(TECH_LEF) $(CELL_LEF) $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	$(ECO_PARTITION_VIEWS)/dpp_partition.lef
# The top's route holds its clock nets, whose trunks the router moved
# otherwise (run k03).
eco_environment_top := SETTINGS=flow/top/settings.tcl PARTITION_VIEWS=$(ECO_PARTITION_VIEWS) HOLD_NETS=clock
eco_fill_options_top := --block dpp_partition
eco_gds_options_top := --boundary

# Route, fill and measurement of one level
# level
define eco_level
eco-$(1)-route: $(ECO)/$(1)/2_route.odb
eco-$(1)-fill: $(ECO)/$(1)/final/$(eco_design_$(1)).gds $(ECO)/$(1)/final/$(eco_design_$(1))_filled.gds
eco-$(1)-report: $(ECO)/$(1)/reports/eco_measure.rpt

$(ECO)/$(1)/stamps/2_route.sha: $(ECO)/$(1)/1_patch.odb $(ECO)/$(1)/patch/touched_nets.txt \
		$(ECO)/$(1)/patch/new_cells.txt flow/eco/2_route.tcl flow/eco/eco.tcl $(eco_session_$(1)) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(ECO)/$(1)/2_route.odb: $(ECO)/$(1)/stamps/2_route.sha
	$$(call run,BUILD_DIR=$(ECO)/$(1) LEVEL=$(1) $(eco_environment_$(1)) $$(PNR) flow/eco/2_route.tcl,$(ECO)/$(1)/logs/2_route.log)
	sed -n '/^Timing/,/^Wall/p' $(ECO)/$(1)/reports/eco_route.rpt

# The fill that the route removed is drawn again on the routed layout with
# the fill that it kept, streamed from beside its DEF.
$(ECO)/$(1)/layout.lyt: $(ECO)/$(1)/2_route.odb
	$$(call layout_tech,$$@,$$(dir $$@),$(eco_lefs_$(1)))

$(ECO)/$(1)/fill/routed.gds: $(ECO)/$(1)/layout.lyt $(eco_cells_$(1))
	@mkdir -p $$(dir $$@)
	$$(call run,$$(call stream,$(eco_design_$(1)),$(ECO)/$(1)/2_route.def,$(eco_cells_$(1)),$$@,$$<),$(ECO)/$(1)/logs/fill_stream.log)

$(ECO)/$(1)/stamps/fill_shapes.sha: $(ECO)/$(1)/fill/routed.gds flow/eco/fill.py scripts/fill.py FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(ECO)/$(1)/2_route.fill_removed

$(ECO)/$(1)/fill/added.fill: $(ECO)/$(1)/stamps/fill_shapes.sha
	$$(call run,$$(PYTHON) flow/eco/fill.py --gds $(ECO)/$(1)/fill/routed.gds --cell $(eco_design_$(1)) \
		--cleared $(ECO)/$(1)/2_route.fill_removed $(eco_fill_options_$(1)) --output $$@ --threads 4,$(ECO)/$(1)/logs/fill_shapes.log)
	grep '^fill:' $(ECO)/$(1)/logs/fill_shapes.log

# The release's fill file gives the Activ fill. Like the patch's database it
# is read, not made, so that no stage of the release runs again.
$(ECO)/$(1)/stamps/3_fill.sha: $(ECO)/$(1)/2_route.odb $(ECO)/$(1)/fill/added.fill flow/eco/3_fill.tcl \
		flow/eco/eco.tcl $(eco_session_$(1)) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(eco_release_$(1))/final/$(eco_design_$(1)).fill

$(ECO)/$(1)/3_fill.odb: $(ECO)/$(1)/stamps/3_fill.sha
	$$(call run,BUILD_DIR=$(ECO)/$(1) LEVEL=$(1) RELEASE_FILL=$(eco_release_$(1))/final/$(eco_design_$(1)).fill \
		$(eco_environment_$(1)) $$(PNR) flow/eco/3_fill.tcl,$(ECO)/$(1)/logs/3_fill.log)
	sed -n '/^ECO fill/,$$$$p' $(ECO)/$(1)/reports/eco_fill.rpt

$(ECO)/$(1)/final/layout.lyt: $(ECO)/$(1)/3_fill.odb
	$$(call layout_tech,$$@,$$(dir $$@),$(eco_lefs_$(1)))

$(ECO)/$(1)/final/$(eco_design_$(1)).gds: $(ECO)/$(1)/final/layout.lyt $(eco_cells_$(1))
	$$(call run,$$(call stream,$(eco_design_$(1)),$(ECO)/$(1)/final/$(eco_design_$(1)).def,$(eco_cells_$(1)),$$@,$$<),$(ECO)/$(1)/logs/gds.log)

$(ECO)/$(1)/final/$(eco_design_$(1))_filled.gds: $(ECO)/$(1)/final/layout.lyt $(eco_cells_$(1)) scripts/fill.py
	$$(call run,$$(call stream,$(eco_design_$(1)),$(ECO)/$(1)/final/$(eco_design_$(1))_filled.def,$(eco_cells_$(1)),$(ECO)/$(1)/final/$(eco_design_$(1))_streamed.gds,$$<),$(ECO)/$(1)/logs/gds_filled.log)
	$$(call run,$$(PYTHON) scripts/fill.py gds --gds $(ECO)/$(1)/final/$(eco_design_$(1))_streamed.gds --cell $(eco_design_$(1)) \
		--fill $(ECO)/$(1)/final/$(eco_design_$(1)).fill $(eco_gds_options_$(1)) --output $$@,$(ECO)/$(1)/logs/fill_gds.log)
	grep '^fill:' $(ECO)/$(1)/logs/fill_gds.log
	rm $(ECO)/$(1)/final/$(eco_design_$(1))_streamed.gds

# Measurements: one session for each mode and corner, the hold cells, and the
# drop and power of a sign-off run on the ECO's configuration where one has
# been made.
ECO_SIGNOFF_REPORT_$(1) ?= build/signoff/$(eco_design_$(1))_eco/report.json

$(ECO)/$(1)/reports/eco_measure.rpt: $(ECO)/$(1)/3_fill.odb flow/eco/measure.tcl flow/eco/report.py \
		scripts/check_hold_buffers.py flow/common/scaled_parasitics.tcl $$(wildcard $$(ECO_SIGNOFF_REPORT_$(1)))
	rm -rf $(ECO)/$(1)/reports/measure
	mkdir -p $(ECO)/$(1)/reports/measure
	$$(foreach mode,$$(VIEW_MODES),$$(foreach corner,$$(VIEW_CORNERS),$$(call run,BUILD_DIR=$(ECO)/$(1) LEVEL=$(1) \
		MODE=$$(mode) CORNER=$$(corner) $(eco_environment_$(1)) $$(PNR) flow/eco/measure.tcl,$(ECO)/$(1)/logs/measure_$$(mode)_$$(corner).log)$$(next_line)))
	status=0; $$(HOLD_CHECK) --level $(eco_design_$(1))=$(ECO)/$(1)/final/$(eco_design_$(1))_filled.v \
		--report $(ECO)/$(1)/reports/hold_buffers.rpt > /dev/null || status=$$$$?; test $$$$status -le 1
	$$(PYTHON) scripts/flow_gate.py --report $(1)=$(ECO)/$(1)/reports/3_fill.gate --pending signoff/pending \
		> $(ECO)/$(1)/reports/flow_gate.rpt || { cat $(ECO)/$(1)/reports/flow_gate.rpt; exit 1; }
	$$(PYTHON) flow/eco/report.py --design $(eco_design_$(1)) --measure $(ECO)/$(1)/reports/measure \
		--modes "$$(VIEW_MODES)" --corners "$$(VIEW_CORNERS)" --hold $(ECO)/$(1)/reports/hold_buffers.rpt \
		--signoff $$(ECO_SIGNOFF_REPORT_$(1)) --gate $(ECO)/$(1)/reports/flow_gate.rpt --output $$@
endef

$(eval $(call eco_level,partition))
$(eval $(call eco_level,top))

# Views
# The release's view scripts read 9_fill.odb of their build folder, which in
# the ECO's folder is a link to 3_fill.odb.
eco-partition-views: $(ECO_PARTITION)/reports/models.rpt

$(ECO_PARTITION)/stamps/9_views.sha: $(ECO_PARTITION)/3_fill.odb flow/partition/9_views.tcl \
		flow/common/scaled_parasitics.tcl $(PARTITION_COMMON) $(PARTITION_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ECO_PARTITION)/final/dpp_partition_filled.spef

eco_partition_view = $(call run,BUILD_DIR=$(ECO_PARTITION) SETTINGS=flow/partition/settings.tcl MODE=$(1) CORNER=$(2) $(PNR) flow/partition/9_views.tcl,$(strip \
	$(ECO_PARTITION)/logs/9_views_$(1)_$(2).log))

$(ECO_PARTITION)/views/dpp_partition.lef: $(ECO_PARTITION)/stamps/9_views.sha
	ln -sf 3_fill.odb $(ECO_PARTITION)/9_fill.odb
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call eco_partition_view,$(mode),$(corner))$(next_line)))

# The partition's models are checked against flat timing of its routed
# netlist, as the release's are.
eco_partition_model = $(ECO_PARTITION_VIEWS)/dpp_partition_$(if $(filter func,$(1)),,$(1)_)$(2).lib

$(ECO_PARTITION)/reports/models.rpt: $(ECO_PARTITION)/views/dpp_partition.lef scripts/model_timing.tcl \
		scripts/check_models.py
	@$(call models_against_flat,dpp_partition,$(ECO_PARTITION)/models_flat,$(ECO_PARTITION)/final/dpp_partition_filled.v,\
		dpp_partition=$(ECO_PARTITION)/final/dpp_partition_filled.spef,constraints/dpp_partition,eco_partition_model)
	cp $(ECO_PARTITION)/models_flat/models.rpt $@

# The top's views also need its floorplan and the constraints without port
# drivers, and are checked as the release's are.
eco-top-views: $(ECO_TOP)/reports/views.rpt

$(ECO_TOP)/views/constraints/%.sdc: constraints/moraine_dpp/%.sdc
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -n 'set_driving_cell' $@

ECO_TOP_VIEW_SDC := $(addprefix $(ECO_TOP)/views/constraints/,$(notdir $(TOP_SDC)))

ECO_PARTITION_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(call eco_partition_model,$(mode),$(corner))))

$(ECO_TOP)/stamps/9_views.sha: $(ECO_TOP)/3_fill.odb $(ECO_PARTITION_VIEWS)/dpp_partition.lef flow/top/9_views.tcl \
		flow/top/views_session.tcl flow/top/model_checks.tcl scripts/port_figures.tcl \
		flow/common/scaled_parasitics.tcl $(TOP_COMMON) $(ECO_TOP_VIEW_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ECO_TOP)/final/moraine_dpp_filled.spef $(TOP)/floorplan/plan.tcl \
		$(ECO_PARTITION_MODELS)

eco_top_view = $(call run,BUILD_DIR=$(ECO_TOP) SETTINGS=flow/top/settings.tcl MODE=$(1) CORNER=$(2) PARTITION_VIEWS=$(ECO_PARTITION_VIEWS) \
	$(PNR) flow/top/9_views.tcl,$(ECO_TOP)/logs/9_views_$(1)_$(2).log)

$(ECO_TOP)/views/moraine_dpp.lef: $(ECO_TOP)/stamps/9_views.sha
	ln -sf 3_fill.odb $(ECO_TOP)/9_fill.odb
	ln -sfn $(abspath $(TOP)/floorplan) $(ECO_TOP)/floorplan
	rm -rf $(ECO_TOP)/views/arrival
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call eco_top_view,$(mode),$(corner))$(next_line)))
	{ echo "# Generated by flow/top/9_views.tcl (make eco-top-views) from the ECO's routed top at each corner"; \
	  echo "# Mean clock arrival at the top's registers in ns after the edge at the clock pin"; \
	  echo "# mode    corner clock       mean"; \
	  cat $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO_TOP)/views/arrival/$(mode)_$(corner).txt)); \
	} > $(ECO_TOP)/views/moraine_dpp_clock_arrival.txt

$(ECO_TOP)/reports/views.rpt: $(ECO_TOP)/views/moraine_dpp.lef scripts/check_views.py scripts/report_text.py
	$(PYTHON) scripts/check_views.py --top moraine_dpp --netlist $(ECO_TOP)/final/moraine_dpp_filled.v \
		--tech-lef $(TECH_LEF) $(addprefix --cell-lef ,$(CELL_LEF) $(SRAM_LEFS) $(ECO_PARTITION_VIEWS)/dpp_partition.lef) \
		--arrival $(ECO_TOP)/views/moraine_dpp_clock_arrival.txt --def $(ECO_TOP)/final/moraine_dpp_filled.def \
		--lef $(ECO_TOP)/views/moraine_dpp.lef $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
		--liberty $(mode)/$(corner)=$(ECO_TOP)/views/moraine_dpp_$(mode)_$(corner).lib)) --report $@
