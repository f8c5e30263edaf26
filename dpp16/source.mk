# Derivative copy: release 1.1's sources with the 16-channel patches
DPP16_SOURCE := build/dpp16/source
DPP16_PATCHES := $(sort $(wildcard dpp16/rtl/*.patch dpp16/tb/*.patch dpp16/model/*.patch))
DPP16_CASES := $(sort $(wildcard dpp16/cases/*.json))

# The two levels and the bench are renamed before the patches go in.
DPP16_RENAMES := rtl/dpp_partition.sv:rtl/dpp16_partition.sv rtl/moraine_dpp.sv:rtl/moraine_dpp16.sv \
	tb/moraine_dpp_tb.sv:tb/moraine_dpp16_tb.sv

.PHONY: dpp16-source

dpp16-source: $(DPP16_SOURCE)/patches.txt

build/dpp16/stamps/source.sha: $(ECO_SOURCE)/patches.txt $(DPP16_PATCHES) $(DPP16_CASES) dpp16/source.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# As for the ECO's copy, patches go in sorted path order without fuzz, and a
# failed one leaves build/dpp16/source.new for a look.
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
	printf '%s\n' $(DPP16_PATCHES) $(DPP16_CASES) > $(DPP16_SOURCE).new/patches.txt
	mv $(DPP16_SOURCE).new $(DPP16_SOURCE)
