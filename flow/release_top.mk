# Releases 1.2 and 2.2: new tops on the partitions of releases 1.1 and 2.0.
# Every rule of the top runs in a make of its own (VARIANT=release12 or
# release22) on the release's patched sources, for example make
# release12-top-views. That make takes the partition's folder from the earlier
# release and its files as made, so no partition stage runs there.

# release_top: release, partition folder, partition design, top design,
# partition's sign-off configuration, make variable of the partition's netlist,
# own checks, release number, extra hand-off files, further CI steps
define release_top
$(1)_made := $(2)/views/$(3).lef $(2)/8_final.odb $(2)/9_fill.odb $(2)/final/$(3)_filled.gds
$(1)_make = $$(MAKE) --no-print-directory VARIANT=$(1) ECO=build/$(1)/unused METAL_ECO=build/$(1)/unused \
	PARTITION=$(2) PARTITION_VIEWS=$(2)/views $(6) TOP_SIGNOFF_CONFIG=signoff/$(4)_$(1).toml \
	IR_PARTITION_REPORT=build/signoff/$(5)/report.json IR_TOP_REPORT=build/signoff/$(4)_$(1)/report.json \
	RESET_CROSSINGS_PARTITION=$(2)/final/$(3)_filled.v \
	$$(foreach file,$$($(1)_made),-o $$(file))

.PHONY: $(1)-signoff $(1)-signoff-partition $(1)-checks $(1)-handoff $(1)-ci $(1)-image

# CI of the top: its bench, mutants and coverage, its flow with the early
# check, equivalence, floorplan and flow gate, and the layout checks of the
# list given
$(1)-ci: build/$(1)/source/patches.txt $(1)-partition
	+$$($(1)_make) -j1 -k bench-top synth-top early-top equivalence-top check-floorplan-top flow-gate-top \
		reset-crossings bridge-race $(10)

# A plan that would run a partition stage or synthesise the partition stops
# the target before it starts.
$(1)-%: build/$(1)/source/patches.txt $(1)-partition
	@mkdir -p build/$(1)/plans
	$$($(1)_make) -n $$* > build/$(1)/plans/$$(subst /,_,$$*).plan 2>&1
	! grep -E -m 1 'BUILD_DIR=$(2) |synth\.tcl $(3) |flow/eco/[a-z0-9_]+\.(tcl|py)' build/$(1)/plans/$$(subst /,_,$$*).plan \
		|| { echo "$(1): $$* would rebuild the partition"; exit 1; }
	+$$($(1)_make) $$*

# Sign-off of the new top, after the partition's, then the project's own
# checks on the release's layouts; each check runs even where another failed.
$(1)-signoff-partition: $(1)-partition
	@mkdir -p build/signoff
	$$(SIGNOFF) run signoff/$(5).toml $$(SIGNOFF_FLAGS) -j 8 | tee build/signoff/$(5).log
	tail -1 build/signoff/$(5).log | grep -q '^SIGNOFF \(PASS\|OPEN\)'

$(1)-signoff: $(1)-top-fill $(1)-top-views $(1)-signoff-partition
	$$(SIGNOFF) run signoff/$(4)_$(1).toml $$(SIGNOFF_FLAGS) -j 8 | tee build/signoff/$(4)_$(1).log
	tail -1 build/signoff/$(4)_$(1).log | grep -q '^SIGNOFF \(PASS\|OPEN\)'

$(1)-checks: build/$(1)/source/patches.txt $(1)-partition
	+$$($(1)_make) -k $(7)

# The README's picture of the routed top
$(1)-image: build/$(1)/source/patches.txt $(1)-partition
	+$$($(1)_make) doc/images/$(4)_routed.png

# Hand-off: the release's file set, with its RTL patches
$(1)-handoff: build/$(1)/source/patches.txt $(1)-partition
	+$$($(1)_make) HANDOFF=build/$(1)/handoff HANDOFF_RELEASE=$(8) \
		HANDOFF_EXTRA="$$(foreach patch,$$(sort $$(wildcard $(1)/rtl/*.patch)),$(1)/rtl=$$(patch)) $(9)" handoff-files
endef

# Release 1.2 runs every own check with its bad case. Release 2.2 runs the
# checks and those bad cases that take the derivative's design, as release 2.0
# did (DPP16_CHECKS); the others are drawn for the 12-channel layouts.
RELEASE12_CHECKS := checks signoff-checks reset-crossings reset-crossings-case bridge-race bridge-race-case

# Release 1.2's CI takes its top through fill and views, with the layout
# checks that CI ran on release 1.0 and their bad cases.
RELEASE12_CI := top-gds top-views top-views-case power-sources power-sources-case topmetal2 topmetal2-case \
	flat-timing flat-timing-case partition-timing partition-timing-case models-flat models-flat-case \
	handoff-case density-case fill-gds-case ir-total-case antenna-strict-case chip-check chip-check-case

.PHONY: release12-partition release22-partition

release12-partition: eco-partition-views eco-partition-fill

release22-partition: $(DPP16_SOURCE)/patches.txt
	$(MAKE) VARIANT=dpp16 partition-views build/dpp16/partition/final/dpp16_partition_filled.gds

$(eval $(call release_top,release12,build/eco/partition,dpp_partition,moraine_dpp,dpp_partition_eco,\
	NETLIST_PARTITION=build/eco/partition/final/dpp_partition_filled.v,$(RELEASE12_CHECKS),1.2,\
	eco/dpp_partition=build/eco/partition/reports/eco_measure.rpt,$(RELEASE12_CI)))
$(eval $(call release_top,release22,build/dpp16/partition,dpp16_partition,moraine_dpp16,dpp16_partition,,\
	$(DPP16_CHECKS) reset-crossings bridge-race,2.2,spares=build/dpp16/partition/reports/dpp16_partition_spares.txt \
	spares=build/release22/top/reports/moraine_dpp16_spares.txt,top-route))

# The hand-off of release 1.2 carries the measurements of 1.1's partition ECO.
release12-handoff: eco-partition-report
