# The release's own checks and hand-off, run again on the ECO's databases.
# Their bad cases run on the release's databases only, since the scripts are
# the same.

.PHONY: eco-layouts eco-checks handoff

ECO_RELEASE := 1.1
ECO_TOP_SIGNOFF_CONFIG := signoff/moraine_dpp_eco.toml
ECO_RESULTS := $(ECO)/checks

# Every ECO output that a release rule names as a prerequisite. The ECO's
# rules make them here. The second make takes them as old (-o), so that it
# never runs a release stage in the ECO's folders, and as new (-W), so that
# what it derives from them (the hand-off's scan report and sequences) is
# always redone. The ECO's final files come from 3_fill.odb, and its folders
# hold no 8_final.odb.
ECO_MADE := $(ECO_PARTITION)/views/dpp_partition.lef $(ECO_PARTITION)/8_final.odb $(ECO_TOP)/8_final.odb \
	$(ECO_TOP)/views/moraine_dpp.lef $(ECO_TOP)/views/moraine_dpp_clock_arrival.txt $(ECO_TOP)/reports/views.rpt \
	$(ECO_TOP)/final/moraine_dpp.def $(ECO_TOP)/final/moraine_dpp_filled.gds

eco-layouts: eco-partition-views eco-partition-fill eco-top-views eco-top-fill

# Release rules on the ECO's folders
# With the level folders swapped, the ECO's own rules would name the same
# files as the release's, so the second make keeps them in a folder that is
# never built.
eco_release_make = $(MAKE) --no-print-directory $(foreach file,$(ECO_MADE),-o $(file) -W $(file)) \
	ECO=$(ECO)/unused PARTITION=$(ECO_PARTITION) TOP=$(ECO_TOP) PARTITION_VIEWS=$(ECO_PARTITION_VIEWS) \
	NETLIST_PARTITION=$(ECO_PARTITION)/final/dpp_partition_filled.v NETLIST_TOP=$(ECO_TOP)/final/moraine_dpp_filled.v \
	CHECKS=$(ECO)/netlist_checks SIGNOFF_CHECKS=$(ECO)/signoff_checks CHIP_CHECK=$(ECO)/chip_check \
	DENSITY=$(ECO)/density IR_PARTITION_REPORT=$(ECO_SIGNOFF_REPORT_partition) \
	IR_TOP_REPORT=$(ECO_SIGNOFF_REPORT_top) TOP_SIGNOFF_CONFIG=$(ECO_TOP_SIGNOFF_CONFIG) \
	SCAN_BEFORE="--before $(TOP)/final/moraine_dpp.v --before $(PARTITION)/final/dpp_partition.v"

# A release rule that would run a stage, synthesis or a stream stops the
# check before it starts.
ECO_STAGE_COMMANDS := flow/(common|partition|top|eco)/|$(SYNTH)|def2stream

eco_stage_guard = $(eco_release_make) -n $(1) > $(ECO_RESULTS)/$(1).plan 2>&1; \
	! grep -E -m 1 '$(ECO_STAGE_COMMANDS)' $(ECO_RESULTS)/$(1).plan || \
	{ echo "eco checks: $(1) would rebuild a release stage, see $(ECO_RESULTS)/$(1).plan"; exit 1; }

# Checks
# Each check runs even when another has failed, and eco-checks fails on any
# of them. The partition's models are also checked by eco-partition-views.
# The checks run one at a time, because the netlist benches share their
# chain report and sequences.
ECO_CHECKS := flat-timing partition-timing models-flat chip-check hold-buffers ir-total scan-report \
	scan-shift bist-netlist four-state power-sources topmetal2 density antenna-strict
ECO_CHECK_TARGETS := $(addprefix eco-check-,$(ECO_CHECKS))
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: $(ECO_CHECK_TARGETS)
.NOTPARALLEL: eco-checks

$(ECO_CHECK_TARGETS): eco-check-%: eco-layouts
	+@mkdir -p $(ECO_RESULTS)
	@rm -f $(ECO_RESULTS)/$*.result
	+@$(call eco_stage_guard,$*)
	+@$(if $(dry_run),$(eco_release_make) $*,$(eco_check_run))

# A dry run (make -n) prints each check's plan and keeps the last run's logs.
eco_check_run = start=$$(date +%s); status=0; $(eco_release_make) $* > $(ECO_RESULTS)/$*.log 2>&1 || status=$$?; \
	verdict=$$(test $$status -eq 0 && echo pass || echo FAIL); \
	printf '%-18s %-10s %6d s  %s\n' $* "$$verdict" $$(( $$(date +%s) - start )) $(ECO_RESULTS)/$*.log \
		| tee $(ECO_RESULTS)/$*.result; \
	test $$status -eq 0 || tail -20 $(ECO_RESULTS)/$*.log

eco-checks: $(ECO_CHECK_TARGETS)
	{ echo "Release $(ECO_RELEASE) checks on the ECO's databases ($(ECO_PARTITION), $(ECO_TOP))"; \
	  echo; printf '%-18s %-10s %8s  %s\n' check result time log; \
	  cat $(foreach check,$(ECO_CHECKS),$(ECO_RESULTS)/$(check).result); \
	  echo; echo "Scan chain balance"; \
	  grep -h '^  chain lengths:\|^  before:\|^  after:' $(ECO)/netlist_checks/scan_top.rpt || echo "  no scan report"; \
	} > $(ECO_RESULTS)/summary.rpt
	cat $(ECO_RESULTS)/summary.rpt
	! grep -q ' FAIL ' $(ECO_RESULTS)/summary.rpt

# The guard must stop the chip-side check when the top's abstract is not
# given as made, since the release's rules would then rebuild the ECO's top
# from synthesis on.
.PHONY: eco-checks-case

eco-checks-case: eco-layouts
	+! $(MAKE) --no-print-directory eco-check-chip-check ECO_MADE=$(ECO_TOP)/views/moraine_dpp_clock_arrival.txt \
		ECO_RESULTS=$(ECO_RESULTS)/case > $(ECO)/checks_case.log 2>&1
	grep 'eco checks: chip-check would rebuild a release stage' $(ECO)/checks_case.log
	grep -q '$(SYNTH) ' $(ECO_RESULTS)/case/chip-check.plan

# Hand-off
# The release's file set from the ECO's databases, with the chain lengths of
# release 1.0 beside the ECO's in the scan report, and the ECO's RTL patches
# and measurements of both levels.
ECO_HANDOFF_EXTRA := $(foreach patch,$(sort $(wildcard eco/rtl/*.patch)),eco/rtl=$(patch)) \
	eco/dpp_partition=$(ECO_PARTITION)/reports/eco_measure.rpt eco/moraine_dpp=$(ECO_TOP)/reports/eco_measure.rpt

handoff: eco-layouts eco-partition-report eco-top-report
	+@mkdir -p $(ECO_RESULTS)
	+@$(call eco_stage_guard,handoff-files)
	+$(eco_release_make) HANDOFF=$(ECO)/handoff HANDOFF_RELEASE=$(ECO_RELEASE) \
		HANDOFF_EXTRA="$(ECO_HANDOFF_EXTRA)" handoff-files
