# The 16-channel derivative: every rule of the 12-channel build, in a make of
# its own with VARIANT=dpp16 (levels, settings, RTL copy and build/dpp16), once
# the patched sources are in place. For example: make dpp16-partition-views.
dpp16-%: $(DPP16_SOURCE)/patches.txt
	$(MAKE) VARIANT=dpp16 $*

# CI of the derivative: its bench, model and mutants, both levels' flows through
# detailed routing with equivalence against its RTL, the early check, and the
# floorplan and scan check
.PHONY: dpp16-ci dpp16-signoff

dpp16-ci: $(DPP16_SOURCE)/patches.txt
	$(MAKE) -j1 -k dpp16-model-check
	$(MAKE) -j1 -k VARIANT=dpp16 bench-partition bench-top synth partition-views top-route \
		early-partition early-top equivalence-partition equivalence-top check-floorplan flow-gate

# Sign-off of the derivative: the partition, then the top, then the project's
# own checks on its layouts. The netlist benches and the test sequences take
# the derivative's design and test access, so their bad cases run again on its
# netlists. The other bad cases ran on the releases' layouts.
DPP16_CHECKS := scan-report scan-shift four-state bist-netlist hold-buffers test-sequences-case scan-shift-case \
	four-state-case bist-netlist-case power-sources flat-timing partition-timing models-flat density topmetal2 \
	ir-total antenna-strict chip-check

dpp16-signoff: $(DPP16_SOURCE)/patches.txt
	status=0; $(MAKE) VARIANT=dpp16 signoff-top || status=1; \
		$(MAKE) -k VARIANT=dpp16 $(DPP16_CHECKS) || status=1; exit $$status
