# Release 1.2: release 1.1's sources with the top's reset patches
RELEASE12_SOURCE := build/release12/source

$(eval $(call patched_source,release12,$(ECO_SOURCE),release 1.1))

# The new cases on release 1.1's RTL: reset_sweep, resets and bist must fail
# with the errors of their own cases, and the other nine runs pass. reset_sweep
# stops at the bench's tenth error, so its axil_rst_n trials show only their
# first failure for each register.
RELEASE12_ON_RELEASE := \
	--fails 'reset_sweep=read 0x001c \(command 772\), rst_n fell 0\.156 ns after its handshake: OKAY with data 0x00000000,' \
	--fails 'reset_sweep=read 0x001c \(command 800\), rst_n fell 7\.156 ns after its handshake: OKAY with data 0x00000000,' \
	--fails 'reset_sweep=write 0x1884 \(command 2236\), axil_rst_n fell 0\.134 ns after its handshake \(15\.250 ns before the next axil_clk edge\): read 0x1884 gives OKAY with data 0x0000302e,' \
	--fails 'reset_sweep=write 0x0018 \(command 2242\), axil_rst_n fell 0\.134 ns after its handshake \(15\.250 ns before the next axil_clk edge\): read 0x0018 gives OKAY with data 0x2222002e,' \
	--fails 'resets=epoch 4, channel 0: unexpected +trace header 0x4040000000000484, next expected 0x4040000000000486' \
	--fails 'resets=epoch 5, channel 2: unexpected +trace header 0x4840000000000484, next expected 0x4840000000000486' \
	--fails 'resets=epoch 6, channel 6: unexpected +trace header 0x60400000000005d8, next expected 0x60400000000005da' \
	--fails 'bist=JTAG command 141: data 0x005ffffd, expected 0x00500002 under mask' \
	--fails 'bist=JTAG command 148: data 0x005ffffd, expected 0x00500002 under mask' \
	--fails 'bist=epoch 24, channel 3: unexpected +trace header 0x504000000000050e, next expected 0x5040000000000510'

.PHONY: release12-cases-on-release release12-cases-on-release-case

# Sign-off ends in FAIL here by design, so its status is left to the check,
# which fails on a missing or unreadable report.
release12-cases-on-release: $(RELEASE12_SOURCE)/patches.txt
	rm -rf build/signoff/release12_on_release
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/moraine_dpp_release12.toml -D rtl=_release --only design,bench -j 4 \
		--out build/signoff/release12_on_release > build/signoff/release12_on_release.log 2>&1 || true
	$(PYTHON) eco/check_on_release.py --design release12/designs/moraine_dpp.json $(RELEASE12_ON_RELEASE) \
		--out build/signoff/release12_on_release

# The check must fail on sign-off results where a case passes or fails for
# another reason.
release12-cases-on-release-case:
	! $(PYTHON) eco/check_on_release.py --design release12/designs/moraine_dpp.json $(RELEASE12_ON_RELEASE) \
		--out release12/tests/on_release_bad > build/release12_on_release_case.log
	grep -q 'ERROR on_release_bad: run reset_sweep holds a new case but is pass' build/release12_on_release_case.log
	grep -q "ERROR on_release_bad: run resets lacks the case's error /epoch 6" build/release12_on_release_case.log
	grep -q 'ERROR on_release_bad: run fast should pass but is fail' build/release12_on_release_case.log
