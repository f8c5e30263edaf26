# Release 1.2: release 1.1's sources with the top's reset patches
RELEASE12_SOURCE := build/release12/source
RELEASE12_PATCHES := $(sort $(wildcard release12/rtl/*.patch release12/tb/*.patch release12/model/*.patch))
RELEASE12_CASES := $(sort $(wildcard release12/cases/*.json))

.PHONY: release12-source

release12-source: $(RELEASE12_SOURCE)/patches.txt

build/release12/stamps/source.sha: $(ECO_SOURCE)/patches.txt $(RELEASE12_PATCHES) $(RELEASE12_CASES) \
		release12/source.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# Patches go in sorted path order without fuzz, and a failed one leaves
# build/release12/source.new for a look.
$(RELEASE12_SOURCE)/patches.txt: build/release12/stamps/source.sha
	rm -rf $(RELEASE12_SOURCE) $(RELEASE12_SOURCE).new
	mkdir -p $(dir $(RELEASE12_SOURCE))
	cp -r $(ECO_SOURCE) $(RELEASE12_SOURCE).new
	rm $(RELEASE12_SOURCE).new/patches.txt
	for patch in $(RELEASE12_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(RELEASE12_SOURCE).new --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
			|| { echo "release12-source: $$patch does not apply to release 1.1" >&2; exit 1; }; \
	done
	$(if $(RELEASE12_CASES),cp $(RELEASE12_CASES) $(RELEASE12_SOURCE).new/tests/cases/)
	$(if $(RELEASE12_CASES),cd $(RELEASE12_SOURCE).new && $(PYTHON) model/generate.py $(basename $(notdir $(RELEASE12_CASES))))
	printf '%s\n' $(RELEASE12_PATCHES) $(RELEASE12_CASES) > $(RELEASE12_SOURCE).new/patches.txt
	mv $(RELEASE12_SOURCE).new $(RELEASE12_SOURCE)
