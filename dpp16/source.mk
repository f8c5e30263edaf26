# Derivative copy: release 1.1's sources with the 16-channel patches
DPP16_SOURCE := build/dpp16/source
DPP16_PATCHES := $(sort $(wildcard dpp16/rtl/*.patch dpp16/tb/*.patch dpp16/model/*.patch))
DPP16_CASES := $(sort $(wildcard dpp16/cases/*.json))

# The two levels and the bench are renamed before the patches go in.
DPP16_RENAMES := rtl/dpp_partition.sv:rtl/dpp16_partition.sv rtl/moraine_dpp.sv:rtl/moraine_dpp16.sv \
	tb/moraine_dpp_tb.sv:tb/moraine_dpp16_tb.sv

.PHONY: dpp16-source dpp16-model-check dpp16-model-check-case

dpp16-source: $(DPP16_SOURCE)/patches.txt

build/dpp16/stamps/source.sha: $(ECO_SOURCE)/patches.txt $(DPP16_PATCHES) $(DPP16_CASES) dpp16/source.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# As for the ECO's copy, patches go in sorted path order without fuzz, and a
# failed one leaves build/dpp16/source.new for a look. Every case in
# dpp16/cases names 16 channels, and the patched model generates it there.
$(DPP16_SOURCE)/patches.txt: build/dpp16/stamps/source.sha
	rm -rf $(DPP16_SOURCE) $(DPP16_SOURCE).new
	cp -r $(ECO_SOURCE) $(DPP16_SOURCE).new
	rm $(DPP16_SOURCE).new/patches.txt
	for rename in $(DPP16_RENAMES); do \
		mv $(DPP16_SOURCE).new/$${rename%%:*} $(DPP16_SOURCE).new/$${rename##*:}; \
	done
	for patch in $(DPP16_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(DPP16_SOURCE).new --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
			|| { echo "dpp16-source: $$patch does not apply to release 1.1" >&2; exit 1; }; \
	done
	$(if $(DPP16_CASES),cp $(DPP16_CASES) $(DPP16_SOURCE).new/tests/cases/)
	$(if $(DPP16_CASES),cd $(DPP16_SOURCE).new && $(PYTHON) model/generate.py $(basename $(notdir $(DPP16_CASES))))
	printf '%s\n' $(DPP16_PATCHES) $(DPP16_CASES) > $(DPP16_SOURCE).new/patches.txt
	mv $(DPP16_SOURCE).new $(DPP16_SOURCE)

# At 12 channels the patched model must give the runs of both releases as they
# were: 1.0's against tests/cases and 1.1's against the ECO's copy (about four
# minutes).
DPP16_MODEL_CHECK := build/dpp16/model_check

dpp16-model-check: $(DPP16_SOURCE)/patches.txt
	rm -rf $(DPP16_MODEL_CHECK)
	mkdir -p $(DPP16_MODEL_CHECK)/release/tests $(DPP16_MODEL_CHECK)/eco/tests
	cp -r $(DPP16_SOURCE)/model $(DPP16_MODEL_CHECK)/release/
	cp -r $(DPP16_SOURCE)/model $(DPP16_MODEL_CHECK)/eco/
	cp -r tests/cases $(DPP16_MODEL_CHECK)/release/tests/
	cp -r $(ECO_SOURCE)/tests/cases $(DPP16_MODEL_CHECK)/eco/tests/
	cd $(DPP16_MODEL_CHECK)/release && $(PYTHON) model/generate.py > generate.log
	cd $(DPP16_MODEL_CHECK)/eco && $(PYTHON) model/generate.py > generate.log
	diff -r -q --exclude=__pycache__ tests/cases $(DPP16_MODEL_CHECK)/release/tests/cases
	diff -r -q --exclude=__pycache__ $(ECO_SOURCE)/tests/cases $(DPP16_MODEL_CHECK)/eco/tests/cases

# The comparison must fail on a 1.0 run that the patched model generates at
# 16 channels.
dpp16-model-check-case: $(DPP16_SOURCE)/patches.txt
	rm -rf $(DPP16_MODEL_CHECK)_case
	mkdir -p $(DPP16_MODEL_CHECK)_case/tests
	cp -r $(DPP16_SOURCE)/model $(DPP16_MODEL_CHECK)_case/
	cp -r tests/cases $(DPP16_MODEL_CHECK)_case/tests/
	$(PYTHON) -c 'import json, sys; path = sys.argv[1]; run = json.load(open(path)); run["channels"] = 16; \
		json.dump(run, open(path, "w"), indent=1)' $(DPP16_MODEL_CHECK)_case/tests/cases/reset_sweep.json
	cd $(DPP16_MODEL_CHECK)_case && $(PYTHON) model/generate.py reset_sweep > generate.log
	! diff -q tests/cases/reset_sweep.commands.hex $(DPP16_MODEL_CHECK)_case/tests/cases/reset_sweep.commands.hex
