# Top layout of moraine_dpp around the four routed partitions, from the
# floorplan to the GDS

TOP := $(BUILD)/top
TOP_NETLIST ?= $(TOP_SYNTH)/$(TOP_DESIGN).v
PARTITION_VIEWS ?= $(PARTITION)/views
TOP_COMMON := $(TOP_SETTINGS) flow/common/libraries.tcl flow/common/tracks.tcl
TOP_SESSION := flow/top/level.tcl $(TOP_SETTINGS) flow/top/flow.sdc $(SESSION_SCRIPTS)
TOP_VIEWS := $(PARTITION_VIEWS)/$(PARTITION_DESIGN).lef $(PARTITION_VIEWS)/$(PARTITION_DESIGN)_slow.lib
TOP_CORNER_VIEWS := $(PARTITION_VIEWS)/$(PARTITION_DESIGN)_slow.lib $(PARTITION_VIEWS)/$(PARTITION_DESIGN)_fast.lib
TOP_SDC := $(wildcard $(TOP_CONSTRAINTS)/*.sdc)
top_step = $(call run,BUILD_DIR=$(TOP) SETTINGS=$(TOP_SETTINGS) TOP_NETLIST=$(TOP_NETLIST) PARTITION_VIEWS=$(PARTITION_VIEWS) \
	$(PNR) flow/top/$(1).tcl,$(TOP)/logs/$(1).log)

.PHONY: top-floorplan top-grid top-scan top-place top-clock top-global-route top-route top-final top-gds \
	top-fill top-image top-congestion-image top-views top-views-case handoff handoff-1.0 handoff-files \
	handoff-case

top-floorplan: $(TOP)/1_floorplan.odb
top-grid: $(TOP)/2_grid.odb $(TOP)/reports/2_grid.png
top-scan: $(TOP)/3_scan.odb
top-place: $(TOP)/4_place.odb
top-clock: $(TOP)/5_clock.odb
top-global-route: $(TOP)/6_global_route.odb
top-route: $(TOP)/7_route.odb
top-final: $(TOP)/8_final.odb
top-gds: $(TOP)/final/$(TOP_DESIGN).gds
top-fill: $(TOP)/9_fill.odb $(TOP)/final/$(TOP_DESIGN)_filled.gds
top-image: $(TOP)/reports/8_final.png
top-views: $(TOP)/reports/views.rpt

# Floorplan and pin plans
$(TOP)/floorplan/inputs.sha: $(TOP_NETLIST) $(TOP_VIEWS) flow/top/floorplan.py flow/top/pins.py \
		flow/common/netlist.py flow/common/outline.py $(TOP_SETTINGS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/floorplan/plan.tcl: $(TOP)/floorplan/inputs.sha
	$(PYTHON) flow/top/floorplan.py --netlist $(TOP_NETLIST) $(addprefix --liberty ,$(SLOW_LIBS)) \
		--tech-lef $(TECH_LEF) --sram-lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
		--partition-lef $(PARTITION_VIEWS)/$(PARTITION_DESIGN).lef --settings $(TOP_SETTINGS) --output $(TOP)/floorplan
	$(PYTHON) flow/top/pins.py --netlist $(TOP_NETLIST) --settings $(TOP_SETTINGS) \
		--floorplan $(TOP)/floorplan/floorplan.json --output $(TOP)/floorplan/pins.tcl

# Stages
$(TOP)/stamps/1_floorplan.sha: $(TOP)/floorplan/plan.tcl flow/top/1_floorplan.tcl $(TOP_COMMON) \
		$(TOP_NETLIST) $(TOP_VIEWS) $(TOP_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP)/floorplan/pins.tcl

$(TOP)/1_floorplan.odb: $(TOP)/stamps/1_floorplan.sha
	$(call top_step,1_floorplan)

$(TOP)/stamps/2_grid.sha: $(TOP)/1_floorplan.odb flow/top/2_grid.tcl flow/common/supply_nets.tcl $(TOP_SETTINGS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP)/floorplan/plan.tcl

$(TOP)/2_grid.odb: $(TOP)/stamps/2_grid.sha
	$(call top_step,2_grid)

$(TOP)/stamps/3_scan.sha: $(TOP)/2_grid.odb $(SCAN_SCRIPTS) $(TOP_SETTINGS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/3_scan.odb: $(TOP)/stamps/3_scan.sha
	$(call run,BUILD_DIR=$(TOP) SETTINGS=$(TOP_SETTINGS) $(PNR) flow/common/scan_swap.tcl,$(TOP)/logs/3_scan.log)

$(TOP)/floorplan/spares.tcl: $(TOP)/1_floorplan.odb scripts/spares.py flow/common/outline.py $(TOP_SETTINGS)
	$(call run,$(call spare_plan,$(TOP),$(TOP_SETTINGS)),$(TOP)/logs/spares.log)

$(TOP)/stamps/4_place.sha: $(TOP)/3_scan.odb flow/top/4_place.tcl flow/top/flow.sdc flow/common/stage_report.tcl \
		flow/common/port_buffers.tcl flow/common/place_repair.tcl \
		flow/common/spares.tcl $(TOP)/floorplan/spares.tcl \
		$(SCAN_SCRIPTS) $(TOP_COMMON) $(TOP_VIEWS) $(TOP_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP)/floorplan/plan.tcl

$(TOP)/4_place.odb: $(TOP)/stamps/4_place.sha
	$(call top_step,4_place)

$(TOP)/stamps/5_clock.sha: $(TOP)/4_place.odb flow/top/5_clock.tcl flow/common/clock.tcl tools/layout.tcl \
		$(TOP_SESSION) $(TOP_CORNER_VIEWS) $(TOP_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/5_clock.odb: $(TOP)/stamps/5_clock.sha
	$(call top_step,5_clock)

$(TOP)/stamps/6_global_route.sha: $(TOP)/5_clock.odb flow/top/6_global_route.tcl flow/common/global_route.tcl \
		$(TOP_SESSION) $(TOP_CORNER_VIEWS) $(TOP_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/6_global_route.odb: $(TOP)/stamps/6_global_route.sha
	$(call top_step,6_global_route)

$(TOP)/stamps/7_route.sha: $(TOP)/6_global_route.odb flow/top/7_route.tcl flow/common/route.tcl \
		$(TOP_SESSION) $(TOP_CORNER_VIEWS) $(TOP_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/7_route.odb: $(TOP)/stamps/7_route.sha
	$(call top_step,7_route)

$(TOP)/stamps/8_final.sha: $(TOP)/7_route.odb flow/top/8_final.tcl flow/common/final.tcl \
		$(TOP_SESSION) $(TOP_CORNER_VIEWS) $(TOP_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/8_final.odb: $(TOP)/stamps/8_final.sha
	$(call top_step,8_final)

# Hand-off views
# Each mode's model of the top reads the partition's model of that mode. The
# partition's functional models carry no mode in their names.
partition_model = $(PARTITION_VIEWS)/$(PARTITION_DESIGN)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
top_model = $(TOP)/views/$(TOP_DESIGN)_$(1)_$(2).lib
PARTITION_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call partition_model,$(mode),$(corner))))
TOP_VIEW_SDC := $(addprefix $(TOP)/views/constraints/,$(notdir $(TOP_SDC)))
TOP_LIBERTY := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call top_model,$(mode),$(corner))))
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --top $(TOP_DESIGN) --netlist $(TOP)/final/$(TOP_DESIGN)_filled.v \
	--tech-lef $(TECH_LEF) $(addprefix --cell-lef ,$(CELL_LEF) $(SRAM_LEFS) $(PARTITION_VIEWS)/$(PARTITION_DESIGN).lef) \
	--arrival $(TOP)/views/$(TOP_DESIGN)_clock_arrival.txt
CHECK_TOP_VIEWS = $(CHECK_VIEWS) --def $(TOP)/final/$(TOP_DESIGN)_filled.def --lef $(TOP)/views/$(TOP_DESIGN).lef

# The views read copies of the constraints without the port drivers.
$(TOP)/views/constraints/%.sdc: $(TOP_CONSTRAINTS)/%.sdc
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -n 'set_driving_cell' $@

$(TOP)/stamps/9_views.sha: $(TOP)/9_fill.odb $(PARTITION_VIEWS)/$(PARTITION_DESIGN).lef flow/top/9_views.tcl flow/top/views_session.tcl \
		flow/top/model_checks.tcl scripts/port_figures.tcl \
		flow/common/scaled_parasitics.tcl $(TOP_COMMON) $(TOP_VIEW_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP)/final/$(TOP_DESIGN)_filled.spef $(TOP)/floorplan/plan.tcl \
		$(PARTITION_MODELS)

# One session for each mode and corner of the timing models. The functional
# slow session also writes the abstract and the resolved constraints.
top_view = $(call run,BUILD_DIR=$(TOP) SETTINGS=$(TOP_SETTINGS) MODE=$(1) CORNER=$(2) PARTITION_VIEWS=$(PARTITION_VIEWS) \
	$(PNR) flow/top/9_views.tcl,$(TOP)/logs/9_views_$(1)_$(2).log)

TOP_ARRIVAL := $(TOP)/views/$(TOP_DESIGN)_clock_arrival.txt

$(TOP)/views/$(TOP_DESIGN).lef: $(TOP)/stamps/9_views.sha
	rm -rf $(TOP)/views/arrival
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call top_view,$(mode),$(corner))$(next_line)))
	{ echo "# Generated by flow/top/9_views.tcl (make top-views) from the routed top and its SPEF at each corner"; \
	  echo "# Mean clock arrival at the top's registers in ns after the edge at the clock pin"; \
	  echo "# mode    corner clock       mean"; \
	  cat $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP)/views/arrival/$(mode)_$(corner).txt)); \
	} > $(TOP_ARRIVAL)

$(TOP_ARRIVAL): $(TOP)/views/$(TOP_DESIGN).lef

$(TOP)/reports/views.rpt: $(TOP)/views/$(TOP_DESIGN).lef scripts/check_views.py scripts/report_text.py
	$(CHECK_TOP_VIEWS) $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
		--liberty $(mode)/$(corner)=$(call top_model,$(mode),$(corner)))) --report $@

# The check must fail on a fast view that carries the slow delays, on an
# abstract whose Metal3 blockage closes the slots of the notch's left edge, and
# on a layout with a VSS stripe along the notch's top edge, 0.21 um above it.
# The model checks of the views sessions must stop on a hold table whose slope
# along the input transition is not the path search's.
VIEWS_CASE := $(TOP)/reports/views_bad

top-views-case: $(TOP)/views/$(TOP_DESIGN).lef
	mkdir -p $(VIEWS_CASE)
	$(call run,BUILD_DIR=$(TOP) SETTINGS=$(TOP_SETTINGS) MODE=func CORNER=slow PARTITION_VIEWS=$(PARTITION_VIEWS) \
		PORT=s_axil_wvalid CASE_FOLDER=$(VIEWS_CASE) $(PNR) flow/top/model_checks_case.tcl,$(VIEWS_CASE)/model_checks.log)
	grep -h '^model checks' $(VIEWS_CASE)/model_checks.log | tail -2
	$(call expect_failure,$(CHECK_TOP_VIEWS) --liberty func/slow=$(call top_model,func,slow) \
		--liberty func/fast=$(call top_model,func,slow) --report $(VIEWS_CASE)/models.rpt)
	grep -q 'func fast clock to output .* ns is not below slow' $(VIEWS_CASE)/models.rpt
	sed '/^  OBS$$/,/^  END$$/ s/^    LAYER Metal3 ;$$/&\n     RECT  1428.000 0.000 1428.960 438.480 ;/' \
		$(TOP)/views/$(TOP_DESIGN).lef > $(VIEWS_CASE)/closed_slots.lef
	$(call expect_failure,$(CHECK_VIEWS) --def $(TOP)/final/$(TOP_DESIGN).def --lef $(VIEWS_CASE)/closed_slots.lef \
		--liberty func/slow=$(call top_model,func,slow) --report $(VIEWS_CASE)/closed_slots.rpt > /dev/null)
	grep -m 1 'ERROR notch pin adc_ch.* has no slot: Metal3 blockage' $(VIEWS_CASE)/closed_slots.rpt
	test $$(grep -c 'ERROR notch pin .* has no slot' $(VIEWS_CASE)/closed_slots.rpt) -eq 84
	sed '/^    - VSS ( PIN VSS )/,/;/ s/^      + ROUTED .*$$/&\n      NEW Metal2 200 + SHAPE STRIPE ( 1428960 438690 ) ( 2674080 438690 )/' \
		$(TOP)/final/$(TOP_DESIGN).def > $(VIEWS_CASE)/stripe.def
	$(call expect_failure,$(CHECK_VIEWS) --def $(VIEWS_CASE)/stripe.def --lef $(TOP)/views/$(TOP_DESIGN).lef \
		--liberty func/slow=$(call top_model,func,slow) --report $(VIEWS_CASE)/stripe.rpt > /dev/null)
	grep -m 1 'ERROR Metal2 shape of VSS .* lies in the slot of adc_ch' $(VIEWS_CASE)/stripe.rpt
	grep 'notch pin slots 168 on Metal2, Metal3, .* 84 in a slot' $(VIEWS_CASE)/stripe.rpt

# Spare-cell lists of both levels
.PHONY: spare-list
spare-list: $(PARTITION)/reports/$(PARTITION_DESIGN)_spares.txt $(TOP)/reports/$(TOP_DESIGN)_spares.txt

$(TOP)/reports/$(TOP_DESIGN)_spares.txt: $(TOP)/9_fill.odb scripts/spare_list.py scripts/report_text.py
	$(call spare_list,$(TOP),$(TOP_DESIGN))

# The spare groups as rings on each level's cell picture of the whole die
.PHONY: spare-images
spare-images: doc/images/$(PARTITION_DESIGN)_spares.png doc/images/$(TOP_DESIGN)_spares.png

spare_image = $(PYTHON) scripts/spare_image.py --image $(1)/reports/6_global_route.png --def $(1)/6_global_route.def \
	--spares $(1)/reports/$(2)_spares.txt --output $@
SPARE_IMAGE_SCRIPTS := scripts/spare_image.py scripts/congestion_image.py

doc/images/$(PARTITION_DESIGN)_spares.png: $(PARTITION)/reports/6_global_route.png \
		$(PARTITION)/reports/$(PARTITION_DESIGN)_spares.txt $(SPARE_IMAGE_SCRIPTS)
	$(call spare_image,$(PARTITION),$(PARTITION_DESIGN))

doc/images/$(TOP_DESIGN)_spares.png: $(TOP)/reports/6_global_route.png $(TOP)/reports/$(TOP_DESIGN)_spares.txt \
		$(SPARE_IMAGE_SCRIPTS)
	$(call spare_image,$(TOP),$(TOP_DESIGN))

# Hand-off
# handoff-files collects the hand-off of the levels in PARTITION and TOP. The
# ECO's rules run it on their own folders for make handoff, with the chain
# lengths of this release beside the ECO's (SCAN_BEFORE) and the ECO's own
# files (HANDOFF_EXTRA).
HANDOFF := $(BUILD)/handoff
HANDOFF_RELEASE := 1.0
HANDOFF_EXTRA :=
SCAN_BEFORE :=

handoff-1.0: handoff-files

$(TOP)/reports/scan_chains.rpt: $(TOP)/8_final.odb $(PARTITION)/8_final.odb scripts/scan_report.py scripts/report_text.py
	$(SCAN_REPORT) --netlist $(TOP)/final/$(TOP_DESIGN).v --netlist $(PARTITION)/final/$(PARTITION_DESIGN).v \
		--top $(TOP_DESIGN) --chains 16 $(SCAN_BEFORE) --report $@ | tail -9

# The tester's sequences come from the description that the netlist benches play.
$(TOP)/reports/test_sequences.txt: $(TOP)/reports/scan_chains.rpt scripts/test_sequences.py \
		tests/netlist/test_sequences.toml doc/interface.rst
	$(TEST_SEQUENCES) --chains $< --text $@

handoff-files: $(TOP)/final/$(TOP_DESIGN)_filled.gds $(TOP)/reports/views.rpt $(TOP)/reports/scan_chains.rpt \
		$(TOP)/reports/test_sequences.txt scripts/handoff.py
	$(PYTHON) scripts/handoff.py --output $(HANDOFF) --release $(HANDOFF_RELEASE) \
		--gds-cell $(PARTITION_DESIGN) $(SRAMS:%=--gds-cell %) \
		gds=$(TOP)/final/$(TOP_DESIGN)_filled.gds lef=$(TOP)/views/$(TOP_DESIGN).lef \
		$(foreach lib,$(TOP_LIBERTY),lib=$(lib)) lib=$(TOP_ARRIVAL) \
		netlist=$(TOP)/final/$(TOP_DESIGN)_filled.v netlist=$(PARTITION)/final/$(PARTITION_DESIGN)_filled.v \
		spef=$(TOP)/final/$(TOP_DESIGN)_filled.spef spef=$(PARTITION)/final/$(PARTITION_DESIGN)_filled.spef \
		$(foreach sdc,$(TOP_SDC),sdc=$(sdc)) sdc=$(TOP)/views/$(TOP_DESIGN)_func.sdc \
		scan=$(TOP)/reports/scan_chains.rpt scan=$(TOP)/reports/test_sequences.txt \
		reports=$(TOP)/reports/views.rpt \
		runs=runs/runs.csv runs=runs/signoff.csv $(HANDOFF_EXTRA)

# The hand-off must refuse a model whose library name is not its file's.
HANDOFF_CASE := $(TOP)/reports/handoff_bad

handoff-case: $(TOP)/views/$(TOP_DESIGN).lef
	mkdir -p $(HANDOFF_CASE)
	cp $(call top_model,func,slow) $(HANDOFF_CASE)/$(TOP_DESIGN)_shift_slow.lib
	$(call expect_failure,$(PYTHON) scripts/handoff.py --output $(HANDOFF_CASE)/handoff \
		lib=$(HANDOFF_CASE)/$(TOP_DESIGN)_shift_slow.lib > $(HANDOFF_CASE)/handoff.log)
	grep 'ERROR' $(HANDOFF_CASE)/handoff.log
	grep -q '$(TOP_DESIGN)_shift_slow.lib: library $(TOP_DESIGN)_func_slow, not $(TOP_DESIGN)_shift_slow' \
		$(HANDOFF_CASE)/handoff.log

# GDS, with the filled partition's GDS merged in
TOP_GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	$(PARTITION_FILLED_GDS)

$(TOP)/final/layout.lyt: $(TOP)/8_final.odb
	$(call layout_tech,$@,$(dir $@),$(TECH_LEF) $(CELL_LEF) $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
		$(PARTITION_VIEWS)/$(PARTITION_DESIGN).lef)

$(TOP)/final/$(TOP_DESIGN).gds: $(TOP)/final/layout.lyt $(TOP_GDS_CELLS)
	$(call run,$(call stream,$(TOP_DESIGN),$(TOP)/final/$(TOP_DESIGN).def,$(TOP_GDS_CELLS),$@,$<),$(TOP)/logs/gds.log)

# Fill
# The top fills around the partitions, which come filled. Its shapes are
# worked out on the GDS and drawn into the database, as at the partition.
$(TOP)/stamps/fill_shapes.sha: $(TOP)/final/$(TOP_DESIGN).gds scripts/fill.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/final/$(TOP_DESIGN).fill: $(TOP)/stamps/fill_shapes.sha
	$(call run,$(PYTHON) scripts/fill.py shapes --gds $(TOP)/final/$(TOP_DESIGN).gds --cell $(TOP_DESIGN) \
		--block $(PARTITION_DESIGN) --output $@ --threads 4,$(TOP)/logs/fill_shapes.log)
	grep '^fill:' $(TOP)/logs/fill_shapes.log

$(TOP)/stamps/9_fill.sha: $(TOP)/8_final.odb $(TOP)/final/$(TOP_DESIGN).fill flow/top/9_fill.tcl flow/common/fill.tcl \
		$(TOP_SESSION) $(TOP_CORNER_VIEWS) $(TOP_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/9_fill.odb: $(TOP)/stamps/9_fill.sha
	$(call top_step,9_fill)

# The top cell also gets a prBoundary with the notched outline, because the
# density deck measures over the bounding box where there is none.
TOP_STREAMED_GDS := $(TOP)/final/$(TOP_DESIGN)_streamed.gds

$(TOP)/final/$(TOP_DESIGN)_filled.gds: $(TOP)/9_fill.odb $(TOP)/final/layout.lyt $(TOP_GDS_CELLS) scripts/fill.py
	$(call run,$(call stream,$(TOP_DESIGN),$(TOP)/final/$(TOP_DESIGN)_filled.def,$(TOP_GDS_CELLS),$(TOP_STREAMED_GDS),$(TOP)/final/layout.lyt),$(TOP)/logs/gds_filled.log)
	$(call run,$(PYTHON) scripts/fill.py gds --gds $(TOP_STREAMED_GDS) --cell $(TOP_DESIGN) \
		--fill $(TOP)/final/$(TOP_DESIGN).fill --boundary --output $@,$(TOP)/logs/fill_gds.log)
	grep '^fill:' $(TOP)/logs/fill_gds.log
	rm $(TOP_STREAMED_GDS)

# Pictures
$(TOP)/reports/%.png: $(TOP)/%.odb flow/top/image.tcl
	@mkdir -p $(TOP)/reports
	$(call run,BUILD_DIR=$(TOP) SETTINGS=$(TOP_SETTINGS) STAGE=$* PARTITION_VIEWS=$(PARTITION_VIEWS) $(LAYOUT_IMAGE) flow/top/image.tcl,$(TOP)/logs/image_$*.log)

top-congestion-image: $(TOP)/reports/global_route_congestion.png

$(TOP)/reports/global_route_congestion.png: $(TOP)/reports/6_global_route.png scripts/congestion_image.py
	$(CONGESTION_IMAGE) --image $< --def $(TOP)/6_global_route.def \
		--report $(TOP)/reports/global_route_congestion.rpt --output $@

# Chip-side check of the hand-off views
# Routing and every timing session are reported before the target fails on
# any of them. A session that cannot run, for a missing model say, stops it.
CHIP_CHECK := $(BUILD)/chip_check
CHIP_MODES ?= func shift capture bist
CHIP_CORNERS := slow typ fast
chip_session = DESIGN=$(TOP_DESIGN) VIEWS=$(TOP)/views OUTPUT=$(1) $(2) $(PNR) scripts/chip_check.tcl

.PHONY: chip-check chip-check-case

chip-check: $(TOP)/views/$(TOP_DESIGN).lef $(TOP_ARRIVAL) scripts/chip_check.tcl
	@mkdir -p $(CHIP_CHECK)
	status=0; $(call chip_session,$(CHIP_CHECK),STEP=layout) > $(CHIP_CHECK)/layout.log 2>&1 || status=$$?; \
	grep '^chip check:' $(CHIP_CHECK)/layout.log || tail -20 $(CHIP_CHECK)/layout.log; \
	test $$status -le 1 || exit $$status; \
	for mode in $(CHIP_MODES); do for corner in $(CHIP_CORNERS); do \
		code=0; $(call chip_session,$(CHIP_CHECK),STEP=timing MODE=$$mode CORNER=$$corner) \
			> $(CHIP_CHECK)/timing_$${mode}_$${corner}.log 2>&1 || code=$$?; \
		grep '^chip timing:\|^chip check:' $(CHIP_CHECK)/timing_$${mode}_$${corner}.log; \
		test $$code -le 1 || exit $$code; \
		test $$code -eq 0 || status=1; \
	done; done; \
	exit $$status

# The bad case moves adc_ch11[1] from the notch's top edge 138.9 um down,
# under the ADC bank. Its timing session then takes the clk reference at the
# edge at the block's pin, which leaves out the block's insertion delay.
CHIP_CASE := $(CHIP_CHECK)/case

chip-check-case: $(TOP)/views/$(TOP_DESIGN).lef $(TOP_ARRIVAL) scripts/chip_check.tcl
	@mkdir -p $(CHIP_CASE)
	sed '/PIN adc_ch11\[1\]$$/,/END adc_ch11\[1\]/ s/RECT  \([0-9.]*\) 438.9 \([0-9.]*\) 439.62 ;/RECT  \1 300.0 \2 300.72 ;/' \
		$(TOP)/views/$(TOP_DESIGN).lef > $(CHIP_CASE)/$(TOP_DESIGN).lef
	! cmp -s $(TOP)/views/$(TOP_DESIGN).lef $(CHIP_CASE)/$(TOP_DESIGN).lef
	$(call expect_failure,$(call chip_session,$(CHIP_CASE),STEP=layout BLOCK_LEF=$(CHIP_CASE)/$(TOP_DESIGN).lef) \
		> $(CHIP_CASE)/layout.log 2>&1)
	grep '^chip check:' $(CHIP_CASE)/layout.log
	grep 'unreached adc_ch11\[1\] (notch top edge): router violations against .*obstruction' $(CHIP_CASE)/pins.rpt
	sed 's/^\(func  *slow  *clk  *\)[0-9.]*$$/\10.000/' $(TOP_ARRIVAL) > $(CHIP_CASE)/clock_arrival.txt
	grep -q '^func  *slow  *clk  *0.000$$' $(CHIP_CASE)/clock_arrival.txt
	$(call expect_failure,$(call chip_session,$(CHIP_CASE),STEP=timing MODE=func CORNER=slow \
		ARRIVAL=$(CHIP_CASE)/clock_arrival.txt) > $(CHIP_CASE)/timing.log 2>&1)
	grep '^chip timing:' $(CHIP_CASE)/timing.log
	grep -q '^chip timing: func slow adc setup [0-9.]* hold -' $(CHIP_CASE)/timing.log
