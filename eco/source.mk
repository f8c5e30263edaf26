# ECO copy of the release's sources, bench, model and runs
ECO_SOURCE := build/eco/source
ECO_PATCHES := $(sort $(wildcard eco/rtl/*.patch eco/tb/*.patch eco/model/*.patch))
ECO_CASES := $(sort $(wildcard eco/cases/*.json))
ECO_COPIED := $(sort $(shell find rtl tb model tests/cases -type f -not -name '*.pyc'))

.PHONY: eco-source eco-model-check eco-cases-on-release eco-cases-on-release-case

eco-source: $(ECO_SOURCE)/patches.txt

build/eco/stamps/source.sha: $(ECO_COPIED) $(ECO_PATCHES) $(ECO_CASES) eco/source.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# Patches go in sorted path order and must apply without fuzz. A failed one
# leaves the half-made copy in build/eco/source.new for a look.
$(ECO_SOURCE)/patches.txt: build/eco/stamps/source.sha
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new/tests
	cp -r rtl tb model $(ECO_SOURCE).new/
	cp -r tests/cases $(ECO_SOURCE).new/tests/
	rm -rf $(ECO_SOURCE).new/model/__pycache__
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(ECO_SOURCE).new --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
			|| { echo "eco-source: $$patch does not apply to the release" >&2; exit 1; }; \
	done
	$(if $(ECO_CASES),cp $(ECO_CASES) $(ECO_SOURCE).new/tests/cases/)
	$(if $(ECO_CASES),cd $(ECO_SOURCE).new && $(PYTHON) model/generate.py $(basename $(notdir $(ECO_CASES))))
	printf '%s\n' $(ECO_PATCHES) $(ECO_CASES) > $(ECO_SOURCE).new/patches.txt
	mv $(ECO_SOURCE).new $(ECO_SOURCE)

# The patched model must leave every release run as it was: all of them are
# generated again in a scratch copy and compared with tests/cases (about two
# minutes).
eco-model-check: $(ECO_SOURCE)/patches.txt
	rm -rf build/eco/model_check
	mkdir -p build/eco/model_check/tests
	cp -r $(ECO_SOURCE)/model build/eco/model_check/
	cp -r tests/cases build/eco/model_check/tests/
	cd build/eco/model_check && $(PYTHON) model/generate.py > generate.log
	diff -r -q --exclude=__pycache__ tests/cases build/eco/model_check/tests/cases

# The new cases on the release RTL: every run that holds a serious case or the
# BIST start case must fail with that case's own error, and the others pass.
ECO_ON_RELEASE := \
	--fails 'registers=channel 0: unexpected +trace header 0x4002' \
	--fails 'registers=channel 6: unexpected +trace header 0x607d' \
	--fails 'backpressure=channel 2: unexpected +trace header 0x4802' \
	--fails 'decimation=channel 4: unexpected +trace header 0x5440[0-9a-f]{12}, next expected 0x54400000000013c7' \
	--fails 'bist=JTAG command [0-9]+: BIST not done after 30000 cycles'

# Sign-off ends in FAIL here by design, so its status is left to the check,
# which fails on a missing or unreadable report.
eco-cases-on-release: $(ECO_SOURCE)/patches.txt
	rm -rf build/signoff/eco_on_release build/signoff/eco_on_release_partition
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/moraine_dpp_eco.toml -D rtl=_release --only design,bench -j 4 \
		--out build/signoff/eco_on_release > build/signoff/eco_on_release.log 2>&1 || true
	$(SIGNOFF) run signoff/dpp_partition_eco.toml -D rtl=_release --only design,bench -j 4 \
		--out build/signoff/eco_on_release_partition > build/signoff/eco_on_release_partition.log 2>&1 || true
	$(PYTHON) eco/check_on_release.py --design eco/designs/moraine_dpp.json $(ECO_ON_RELEASE) \
		--out build/signoff/eco_on_release --out build/signoff/eco_on_release_partition

# The check must fail on sign-off results where a case passes or fails for
# another reason.
eco-cases-on-release-case:
	! $(PYTHON) eco/check_on_release.py --design eco/designs/moraine_dpp.json $(ECO_ON_RELEASE) \
		--out eco/tests/on_release_bad
