# The 16-channel derivative: every rule of the 12-channel build, in a make of
# its own with VARIANT=dpp16 (levels, settings, RTL copy and build/dpp16), once
# the patched sources are in place. For example: make dpp16-partition-views.
dpp16-%: $(DPP16_SOURCE)/patches.txt
	$(MAKE) VARIANT=dpp16 $*
