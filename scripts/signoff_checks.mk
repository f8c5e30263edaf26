# Checks beyond the sign-off command, each with a bad case that it must fail

.PHONY: signoff-checks flat-timing flat-timing-case partition-timing partition-timing-case density density-case \
	topmetal2 topmetal2-case ir-total ir-total-case antenna-strict antenna-strict-case \
	models-flat models-flat-partition models-flat-top models-flat-case

SIGNOFF_CHECKS := $(BUILD)/signoff_checks

# Flat timing
FLAT_TIMING := $(SIGNOFF_CHECKS)/flat_timing
FLAT_INPUTS := $(TOP)/final/$(TOP_DESIGN)_filled.v $(TOP)/final/$(TOP_DESIGN)_filled.spef \
	$(PARTITION)/final/$(PARTITION_DESIGN)_filled.v $(PARTITION)/final/$(PARTITION_DESIGN)_filled.spef

# corner, output folder, further settings
flat_timing = mkdir -p $(2) && DESIGN=$(TOP_DESIGN) PARTITION_DESIGN=$(PARTITION_DESIGN) SDC_FOLDER=$(TOP_CONSTRAINTS) \
	CORNER=$(1) OUTPUT=$(2) NETLIST=$(TOP)/final/$(TOP_DESIGN)_filled.v \
	SPEF=$(TOP)/final/$(TOP_DESIGN)_filled.spef PARTITION_NETLIST=$(PARTITION)/final/$(PARTITION_DESIGN)_filled.v \
	PARTITION_SPEF=$(PARTITION)/final/$(PARTITION_DESIGN)_filled.spef $(3) $(PNR) scripts/flat_timing.tcl > $(2)/$(1).log 2>&1

need_flat_inputs = @for file in $(FLAT_INPUTS); do test -f $$file || { echo "flat timing: $$file missing"; exit 2; }; done

# Both corners run even when the first fails, and the worse status is kept:
# 1 for a violation, 2 for a session that could not finish.
# timing macro, output folder, label of the log lines
both_corners = status=0; for corner in slow fast; do \
		code=0; $(call $(1),$$corner,$(2)) || code=$$?; \
		grep '^$(3):' $(2)/$$corner.log || tail -20 $(2)/$$corner.log; \
		if [ $$code -gt $$status ]; then status=$$code; fi; \
	done; exit $$status

flat-timing:
	$(need_flat_inputs)
	$(call both_corners,flat_timing,$(FLAT_TIMING),flat timing)

flat-timing-case:
	$(need_flat_inputs)
	$(call expect_failure,$(call flat_timing,slow,$(FLAT_TIMING)/bad,MODES=func SDC_FOLDER=$(CASES)/flat_timing_bad))
	grep '^flat timing:' $(FLAT_TIMING)/bad/slow.log
	awk -F'\t' '$$1 == "func" && $$3 < 0 && $$7 == "VIOLATED" { found = 1 } END { exit !found }' $(FLAT_TIMING)/bad/slow.tsv

# Timing models against flat timing
# Each level's model of every mode is timed port by port against its routed
# netlist, with the SPEF scaled to the corner as the views read it.
MODELS_FLAT := $(SIGNOFF_CHECKS)/models_flat
MODEL_CORNERS := slow fast
TIMED_TOP_NETLIST := $(TOP)/final/$(TOP_DESIGN)_filled.v
TIMED_TOP_SPEF := $(TOP)/final/$(TOP_DESIGN)_filled.spef
TIMED_PARTITION_NETLIST := $(PARTITION)/final/$(PARTITION_DESIGN)_filled.v
TIMED_PARTITION_SPEF := $(PARTITION)/final/$(PARTITION_DESIGN)_filled.spef
MODEL_TIMING := $(PNR) scripts/model_timing.tcl
CHECK_MODELS = $(PYTHON) scripts/check_models.py

# design, folder, netlists (the design's first), SPEF files as CELL=FILE, constraints, corner, modes
flat_figures = ROLE=flat DESIGN=$(1) CORNER=$(6) MODES="$(7)" OUTPUT=$(2) TABLE=$(2)/flat_$(6).tsv \
	NETLISTS="$(strip $(3))" SPEFS="$(strip $(4))" SDC_FOLDER=$(strip $(5)) $(MODEL_TIMING) > $(2)/flat_$(6).log 2>&1

# design, folder, netlist, constraints, mode, corner, model
model_figures = ROLE=model DESIGN=$(1) CORNER=$(6) MODE=$(5) OUTPUT=$(2) TABLE=$(2)/model_$(5)_$(6).tsv NETLIST=$(3) \
	MODEL=$(strip $(7)) CONTEXT=$(2)/context_$(5)_$(6).tcl SDC_FOLDER=$(strip $(4)) $(MODEL_TIMING) \
	> $(2)/model_$(5)_$(6).log 2>&1

# The sessions of a level, and the comparison, which prints its report. A
# session that fails stops the level with status 2 and prints its last message.
# design, folder, netlists, SPEF files, constraints, model of mode and corner
models_against_flat = mkdir -p $(2) && status=0; \
	$(foreach corner,$(MODEL_CORNERS),$(call flat_figures,$(1),$(2),$(3),$(4),$(5),$(corner),$(VIEW_MODES)) && \
		$(foreach mode,$(VIEW_MODES),$(call model_figures,$(1),$(2),$(firstword $(3)),$(5),$(mode),$(corner),\
			$(call $(6),$(mode),$(corner))) &&)) true || \
	{ grep -h '^model timing:' $(2)/*.log | tail -1; exit 2; }; \
	$(CHECK_MODELS) --design $(1) $(foreach corner,$(MODEL_CORNERS),--flat $(corner)=$(2)/flat_$(corner).tsv \
		$(foreach mode,$(VIEW_MODES),--model $(mode)/$(corner)=$(2)/model_$(mode)_$(corner).tsv)) \
		--table $(2)/figures.tsv --report $(2)/models.rpt > /dev/null || status=$$?; \
	grep -v '^ERROR' $(2)/models.rpt; { grep '^ERROR' $(2)/models.rpt || true; } | head -20; exit $$status

models-flat: models-flat-partition models-flat-top

models-flat-partition: $(PARTITION)/views/$(PARTITION_DESIGN).lef
	@$(call models_against_flat,$(PARTITION_DESIGN),$(MODELS_FLAT)/partition,$(TIMED_PARTITION_NETLIST),\
		$(PARTITION_DESIGN)=$(TIMED_PARTITION_SPEF),$(PARTITION_CONSTRAINTS),partition_model)

models-flat-top: $(TOP)/views/$(TOP_DESIGN).lef
	@$(call models_against_flat,$(TOP_DESIGN),$(MODELS_FLAT)/top,$(TIMED_TOP_NETLIST) $(TIMED_PARTITION_NETLIST),\
		$(TOP_DESIGN)=$(TIMED_TOP_SPEF) $(PARTITION_DESIGN)=$(TIMED_PARTITION_SPEF),$(TOP)/views/constraints,top_model)

# The bad case is the top's functional slow model with the clock-to-output of
# m_axis_tdata[0] made 0.3 ns shorter, drawn from the built model at run time.
# The session's derates take that to about 0.315 ns late and 0.285 ns early.
MODELS_CASE := $(MODELS_FLAT)/bad

models-flat-case: $(TOP)/views/$(TOP_DESIGN).lef
	mkdir -p $(MODELS_CASE)
	$(PYTHON) $(CASES)/models_flat_bad/shift_arc.py --liberty $(call top_model,func,slow) --pin 'm_axis_tdata[0]' \
		--shift -0.3 --output $(MODELS_CASE)/$(TOP_DESIGN)_func_slow.lib
	$(call flat_figures,$(TOP_DESIGN),$(MODELS_CASE),$(TIMED_TOP_NETLIST) $(TIMED_PARTITION_NETLIST),\
		$(TOP_DESIGN)=$(TIMED_TOP_SPEF) $(PARTITION_DESIGN)=$(TIMED_PARTITION_SPEF),$(TOP)/views/constraints,slow,func)
	$(call model_figures,$(TOP_DESIGN),$(MODELS_CASE),$(TIMED_TOP_NETLIST),$(TOP)/views/constraints,func,slow,\
		$(MODELS_CASE)/$(TOP_DESIGN)_func_slow.lib)
	$(call expect_failure,$(CHECK_MODELS) --design $(TOP_DESIGN) --flat slow=$(MODELS_CASE)/flat_slow.tsv \
		--model func/slow=$(MODELS_CASE)/model_func_slow.tsv --report $(MODELS_CASE)/models.rpt > /dev/null)
	grep '^ERROR' $(MODELS_CASE)/models.rpt
	grep -q '^ERROR func slow: late of m_axis_tdata\[0\] against clk: .* error -0\.3[0-9]* ns (optimistic)' \
		$(MODELS_CASE)/models.rpt
	test $$(grep -c '^ERROR' $(MODELS_CASE)/models.rpt) -eq 2

# Partition timing
# Sign-off's extraction leaves the fill out, so the partition's slack is taken
# from this run on the flow's extraction of the filled layout, with sign-off's
# modes, corners and capacitance factors.
PARTITION_TIMING := $(SIGNOFF_CHECKS)/partition_timing
PARTITION_TIMING_INPUTS := $(PARTITION)/final/$(PARTITION_DESIGN)_filled.v $(PARTITION)/final/$(PARTITION_DESIGN)_filled.spef

partition_timing = mkdir -p $(2) && DESIGN=$(PARTITION_DESIGN) SDC_FOLDER=$(PARTITION_CONSTRAINTS) CORNER=$(1) OUTPUT=$(2) \
	NETLIST=$(PARTITION)/final/$(PARTITION_DESIGN)_filled.v SPEF=$(PARTITION)/final/$(PARTITION_DESIGN)_filled.spef \
	$(3) $(PNR) scripts/flat_timing.tcl > $(2)/$(1).log 2>&1

need_partition_inputs = @for file in $(PARTITION_TIMING_INPUTS); do test -f $$file || \
	{ echo "$(PARTITION_DESIGN) timing: $$file missing"; exit 2; }; done

partition-timing:
	$(need_partition_inputs)
	$(call both_corners,partition_timing,$(PARTITION_TIMING),$(PARTITION_DESIGN) timing)

# The bad case cuts clk to 6.5 ns.
partition-timing-case:
	$(need_partition_inputs)
	$(call expect_failure,$(call partition_timing,slow,$(PARTITION_TIMING)/bad,MODES=func \
		SDC_FOLDER=$(CASES)/partition_timing_bad))
	grep '^$(PARTITION_DESIGN) timing:' $(PARTITION_TIMING)/bad/slow.log
	awk -F'\t' '$$1 == "func" && $$3 < 0 && $$7 == "VIOLATED" { found = 1 } END { exit !found }' \
		$(PARTITION_TIMING)/bad/slow.tsv

# Density
# The kit's density deck on the filled top GDS. Sign-off leaves density out at
# this level, since the 800 um windows over the ADC notch count the notch as
# empty. Only those windows may fail, and only on AFil.g2 and M1Fil.h to
# M5Fil.h. The bad case is drawn at run time.
DENSITY := $(BUILD)/density
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
CHECK_DENSITY = $(PYTHON) scripts/check_density.py

# GDS, top cell, output folder
# The deck's runner exits 1 on any marker, so its status is not read. The check
# fails a run whose log does not show every rule and the deck's end.
density_deck = rm -rf $(3) && mkdir -p $(3) && { $(PYTHON) $(DENSITY_DECK) --path=$(1) --topcell=$(2) --density_only \
	--density_thr=4 --run_dir=$(3) > $(3).log 2>&1 || true; }

density: $(TOP)/final/$(TOP_DESIGN)_filled.gds
	$(call density_deck,$<,$(TOP_DESIGN),$(DENSITY)/top)
	$(CHECK_DENSITY) --gds $< --top $(TOP_DESIGN) --run-dir $(DENSITY)/top --report $(DENSITY)/top.rpt

density-case:
	@mkdir -p $(DENSITY)
	$(PYTHON) $(CASES)/density_bad/layout.py $(DENSITY)/density_bad.gds
	$(call density_deck,$(DENSITY)/density_bad.gds,density_bad,$(DENSITY)/bad)
	$(call expect_failure,$(CHECK_DENSITY) --gds $(DENSITY)/density_bad.gds --top density_bad \
		--run-dir $(DENSITY)/bad --report $(DENSITY)/bad.rpt)
	grep -q '^violation M3Fil.h  window (0, 800) to (800, 1600) um does not overlap the notch' $(DENSITY)/bad.rpt

# TopMetal2 spacing
# The bad case is drawn at run time, so that no GDS is kept in the repository.
TOPMETAL2_CHECK = $(PYTHON) scripts/check_topmetal2.py

topmetal2:
	@mkdir -p $(SIGNOFF_CHECKS)
	$(TOPMETAL2_CHECK) --gds $(TOP)/final/$(TOP_DESIGN).gds --top $(TOP_DESIGN) --report $(SIGNOFF_CHECKS)/topmetal2.rpt

topmetal2-case:
	@mkdir -p $(SIGNOFF_CHECKS)
	$(PYTHON) $(CASES)/topmetal2_bad/lines.py $(SIGNOFF_CHECKS)/topmetal2_bad.gds
	$(call expect_failure,$(TOPMETAL2_CHECK) --gds $(SIGNOFF_CHECKS)/topmetal2_bad.gds \
		--report $(SIGNOFF_CHECKS)/topmetal2_bad.rpt)
	grep -q '^violation 3.000 um apart over 100.0 um' $(SIGNOFF_CHECKS)/topmetal2_bad.rpt
	grep -q 'FAIL, 1 pairs' $(SIGNOFF_CHECKS)/topmetal2_bad.rpt

# IR drop over both levels
# The shares are the levels' own ir_drop_pct limits. The sum is held at the
# workload's power and at 1.25 times it.
IR_PARTITION_REPORT ?= build/signoff/$(PARTITION_DESIGN)/report.json
IR_TOP_REPORT ?= build/signoff/$(TOP_DESIGN)/report.json
ir_share = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(1).limits.toml)
IR_CHECK = $(PYTHON) scripts/check_ir.py --instances 'u_partition*' --partition-limit $(call ir_share,$(PARTITION_DESIGN)) \
	--top-limit $(call ir_share,$(TOP_DESIGN)) \
	--total-limit 1.6 --scaled-power 1.25 --scaled-limit 2.0
IR_CASE := $(CASES)/ir_total_bad

# A report or figure that is missing gives status 2.
expect_missing = status=0; $(1) || status=$$?; test $$status -eq 2 || \
	{ echo "checks: a missing report or figure should give status 2, got $$status"; exit 1; }

ir-total:
	@mkdir -p $(SIGNOFF_CHECKS)
	$(IR_CHECK) --partition $(IR_PARTITION_REPORT) --top $(IR_TOP_REPORT) --report $(SIGNOFF_CHECKS)/ir_total.rpt

ir-total-case:
	@mkdir -p $(SIGNOFF_CHECKS)
	$(call expect_failure,$(IR_CHECK) --partition $(IR_CASE)/partition/report.json --top $(IR_CASE)/top/report.json \
		--report $(SIGNOFF_CHECKS)/ir_total_bad.rpt)
	grep -q '^violation sum 1.6200 % is over 1.6 %' $(SIGNOFF_CHECKS)/ir_total_bad.rpt
	grep -q 'VDD: .* top 1.1000 % at u_partition3 = 1.6200 %' $(SIGNOFF_CHECKS)/ir_total_bad.rpt
	$(call expect_missing,$(IR_CHECK) --partition $(IR_CASE)/unfinished/report.json --top $(IR_CASE)/top/report.json)

# Antenna with the strict copy of the kit's deck
# The partitions' abstracts carry no antenna values, so the nets that cross a
# partition's edge are only judged here, on the merged GDS. The bad case is an
# inverter whose input reaches a 1 mm Metal2 wire with no diode. Each of its
# two gates is an item in every metal category from Metal2 up.
ANTENNA_CHECK = $(PYTHON) scripts/check_antenna.py --threads 4
ANTENNA := $(SIGNOFF_CHECKS)/antenna

antenna-strict:
	@mkdir -p $(ANTENNA)
	$(ANTENNA_CHECK) --gds $(TOP)/final/$(TOP_DESIGN).gds --top $(TOP_DESIGN) --output $(ANTENNA)/top \
		| tee $(ANTENNA)/top.rpt

antenna-strict-case:
	@mkdir -p $(ANTENNA)/bad
	$(PYTHON) $(CASES)/antenna_bad/long_wire.py $(ANTENNA)/bad/antenna_bad.gds
	$(call expect_failure,$(ANTENNA_CHECK) --gds $(ANTENNA)/bad/antenna_bad.gds --top antenna_bad \
		--output $(ANTENNA)/bad > $(ANTENNA)/bad.rpt)
	cat $(ANTENNA)/bad.rpt
	grep -q '^antenna: Ant.b_Metal2 *2  FAIL' $(ANTENNA)/bad.rpt
	grep -q '^antenna: antenna_bad, 31 of 31 categories reported, 12 items' $(ANTENNA)/bad.rpt

signoff-checks: flat-timing flat-timing-case partition-timing partition-timing-case models-flat models-flat-case \
	density density-case topmetal2 topmetal2-case ir-total ir-total-case antenna-strict antenna-strict-case \
	chip-check chip-check-case
