# Release 2.2: release 2.1's sources with the top's reset patches
RELEASE22_SOURCE := build/release22/source
RELEASE22_PATCHES := $(sort $(wildcard release22/rtl/*.patch release22/tb/*.patch release22/model/*.patch))
RELEASE22_CASES := $(sort $(wildcard release22/cases/*.json))

.PHONY: release22-source

release22-source: $(RELEASE22_SOURCE)/patches.txt

build/release22/stamps/source.sha: $(DPP16_ECO_SOURCE)/patches.txt $(RELEASE22_PATCHES) $(RELEASE22_CASES) \
		release22/source.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# Patches go in sorted path order without fuzz, and a failed one leaves
# build/release22/source.new for a look.
$(RELEASE22_SOURCE)/patches.txt: build/release22/stamps/source.sha
	rm -rf $(RELEASE22_SOURCE) $(RELEASE22_SOURCE).new
	mkdir -p $(dir $(RELEASE22_SOURCE))
	cp -r $(DPP16_ECO_SOURCE) $(RELEASE22_SOURCE).new
	rm $(RELEASE22_SOURCE).new/patches.txt
	for patch in $(RELEASE22_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(RELEASE22_SOURCE).new --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
			|| { echo "release22-source: $$patch does not apply to release 2.1" >&2; exit 1; }; \
	done
	$(if $(RELEASE22_CASES),cp $(RELEASE22_CASES) $(RELEASE22_SOURCE).new/tests/cases/)
	$(if $(RELEASE22_CASES),cd $(RELEASE22_SOURCE).new && $(PYTHON) model/generate.py $(basename $(notdir $(RELEASE22_CASES))))
	printf '%s\n' $(RELEASE22_PATCHES) $(RELEASE22_CASES) > $(RELEASE22_SOURCE).new/patches.txt
	mv $(RELEASE22_SOURCE).new $(RELEASE22_SOURCE)

# The new case on release 2.1's RTL: reset_sweep must fail with the errors of
# its own case, and the other eleven runs pass.
RELEASE22_ON_RELEASE := \
	--fails 'reset_sweep=read 0x001c \(command 773\), rst_n fell 0\.156 ns after its handshake: OKAY with data 0x00000000,' \
	--fails 'reset_sweep=read 0x001c \(command 801\), rst_n fell 7\.156 ns after its handshake: OKAY with data 0x00000000,'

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
