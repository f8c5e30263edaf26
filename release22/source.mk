# Release 2.2: release 2.1's sources with the top's reset patches
RELEASE22_SOURCE := build/release22/source

$(eval $(call patched_source,release22,$(DPP16_ECO_SOURCE),release 2.1))

# The new case on release 2.1's RTL: reset_sweep must fail with the errors of
# its own case, and the other eleven runs pass. The run stops at the bench's
# tenth error, so its axil_rst_n trials show only their first failure for each
# register.
RELEASE22_ON_RELEASE := \
	--fails 'reset_sweep=read 0x001c \(command 773\), rst_n fell 0\.156 ns after its handshake: OKAY with data 0x00000000,' \
	--fails 'reset_sweep=read 0x001c \(command 801\), rst_n fell 7\.156 ns after its handshake: OKAY with data 0x00000000,' \
	--fails 'reset_sweep=write 0x1884 \(command 2237\), axil_rst_n fell 0\.134 ns after its handshake \(15\.250 ns before the next axil_clk edge\): read 0x1884 gives OKAY with data 0x0000302e,' \
	--fails 'reset_sweep=write 0x0018 \(command 2243\), axil_rst_n fell 0\.134 ns after its handshake \(15\.250 ns before the next axil_clk edge\): read 0x0018 gives OKAY with data 0x2222002e,'

.PHONY: release22-cases-on-release release22-cases-on-release-case

# Sign-off ends in FAIL here by design, so its status is left to the check,
# which fails on a missing or unreadable report.
release22-cases-on-release: $(RELEASE22_SOURCE)/patches.txt
	rm -rf build/signoff/release22_on_release
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/moraine_dpp16_release22.toml -D rtl=_release --only design,bench -j 4 \
		--out build/signoff/release22_on_release > build/signoff/release22_on_release.log 2>&1 || true
	$(PYTHON) eco/check_on_release.py --design release22/designs/moraine_dpp16.json $(RELEASE22_ON_RELEASE) \
		--out build/signoff/release22_on_release

# The check must fail on sign-off results where the case fails for another
# reason or a run is missing.
release22-cases-on-release-case:
	! $(PYTHON) eco/check_on_release.py --design release22/designs/moraine_dpp16.json $(RELEASE22_ON_RELEASE) \
		--out release22/tests/on_release_bad > build/release22_on_release_case.log
	grep -qF "ERROR on_release_bad: run reset_sweep lacks the case's error /read 0x001c \(command 801\)" \
		build/release22_on_release_case.log
	grep -q 'ERROR on_release_bad: run workload should pass but is fail' build/release22_on_release_case.log
	grep -q 'ERROR on_release_bad: run time_load did not run' build/release22_on_release_case.log
