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
