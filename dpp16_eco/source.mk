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
