# Release 2.1: release 2.0's sources with the metal ECO's patches
DPP16_ECO_SOURCE := build/dpp16_eco/source
DPP16_ECO_PATCHES := $(sort $(wildcard dpp16_eco/rtl/*.patch dpp16_eco/tb/*.patch dpp16_eco/model/*.patch))
DPP16_ECO_CASES := $(sort $(wildcard dpp16_eco/cases/*.json))

.PHONY: dpp16-eco-source

dpp16-eco-source: $(DPP16_ECO_SOURCE)/patches.txt

build/dpp16_eco/stamps/source.sha: $(DPP16_SOURCE)/patches.txt $(DPP16_ECO_PATCHES) $(DPP16_ECO_CASES) \
		dpp16_eco/source.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# As for the derivative's copy, patches go in sorted path order without fuzz,
# and a failed one leaves build/dpp16_eco/source.new for a look.
$(DPP16_ECO_SOURCE)/patches.txt: build/dpp16_eco/stamps/source.sha
	rm -rf $(DPP16_ECO_SOURCE) $(DPP16_ECO_SOURCE).new
	cp -r $(DPP16_SOURCE) $(DPP16_ECO_SOURCE).new
	rm $(DPP16_ECO_SOURCE).new/patches.txt
	for patch in $(DPP16_ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(DPP16_ECO_SOURCE).new --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
			|| { echo "dpp16-eco-source: $$patch does not apply to release 2.0" >&2; exit 1; }; \
	done
	$(if $(DPP16_ECO_CASES),cp $(DPP16_ECO_CASES) $(DPP16_ECO_SOURCE).new/tests/cases/)
	$(if $(DPP16_ECO_CASES),cd $(DPP16_ECO_SOURCE).new && $(PYTHON) model/generate.py $(basename $(notdir $(DPP16_ECO_CASES))))
	printf '%s\n' $(DPP16_ECO_PATCHES) $(DPP16_ECO_CASES) > $(DPP16_ECO_SOURCE).new/patches.txt
	mv $(DPP16_ECO_SOURCE).new $(DPP16_ECO_SOURCE)

# The R28 and R30 cases on release 2.0's RTL: resets and bist must fail with
# the errors of their own cases, and the other ten runs pass.
DPP16_ECO_ON_RELEASE := \
	--fails 'resets=epoch 4, channel 2: unexpected +trace header 0x4840000000000484, next expected 0x4840000000000486' \
	--fails 'resets=epoch 5, channel 6: unexpected +trace header 0x58400000000005d8, next expected 0x58400000000005da' \
	--fails 'bist=JTAG command 183: data 0x05fffffd, expected 0x05000002 under mask' \
	--fails 'bist=JTAG command 190: data 0x05fffffd, expected 0x05000002 under mask' \
	--fails 'bist=epoch 25, channel 3: unexpected +trace header 0x4c4000000000050e, next expected 0x4c40000000000510'

.PHONY: dpp16-eco-cases-on-release dpp16-eco-cases-on-release-case

# Sign-off ends in FAIL here by design, so its status is left to the check,
# which fails on a missing or unreadable report.
dpp16-eco-cases-on-release: $(DPP16_ECO_SOURCE)/patches.txt
	rm -rf build/signoff/dpp16_eco_on_release
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/moraine_dpp16_eco.toml -D rtl=_release --only design,bench -j 4 \
		--out build/signoff/dpp16_eco_on_release > build/signoff/dpp16_eco_on_release.log 2>&1 || true
	$(PYTHON) eco/check_on_release.py --design dpp16_eco/designs/moraine_dpp16_eco.json $(DPP16_ECO_ON_RELEASE) \
		--out build/signoff/dpp16_eco_on_release

# The check must fail on sign-off results where a case passes or fails for
# another reason.
dpp16-eco-cases-on-release-case:
	! $(PYTHON) eco/check_on_release.py --design dpp16_eco/designs/moraine_dpp16_eco.json $(DPP16_ECO_ON_RELEASE) \
		--out dpp16_eco/tests/on_release_bad > build/dpp16_eco_on_release_case.log
	grep -q 'ERROR on_release_bad: run bist holds a new case but is pass' build/dpp16_eco_on_release_case.log
	grep -q "ERROR on_release_bad: run resets lacks the case's error /epoch 5" build/dpp16_eco_on_release_case.log
	grep -q 'ERROR on_release_bad: run fast should pass but is fail' build/dpp16_eco_on_release_case.log
