# patched_source: a copy of an earlier release's sources with a folder's
# patches and cases, as folder/source.mk asks for it. Arguments: the folder,
# the earlier copy's folder and that release's name. Patches go in sorted path
# order without fuzz, and a failed one leaves build/FOLDER/source.new for a
# look.
define patched_source
$(1)_patches := $$(sort $$(wildcard $(1)/rtl/*.patch $(1)/tb/*.patch $(1)/model/*.patch))
$(1)_cases := $$(sort $$(wildcard $(1)/cases/*.json))

.PHONY: $(1)-source

$(1)-source: build/$(1)/source/patches.txt

build/$(1)/stamps/source.sha: $(2)/patches.txt $$($(1)_patches) $$($(1)_cases) $(1)/source.mk flow/patched_source.mk FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

build/$(1)/source/patches.txt: build/$(1)/stamps/source.sha
	rm -rf build/$(1)/source build/$(1)/source.new
	mkdir -p build/$(1)
	cp -r $(2) build/$(1)/source.new
	rm build/$(1)/source.new/patches.txt
	for patch in $$($(1)_patches); do \
		echo "applying $$$$patch"; \
		patch -p1 -d build/$(1)/source.new --batch --forward --fuzz=0 --no-backup-if-mismatch < $$$$patch \
			|| { echo "$(1)-source: $$$$patch does not apply to $(3)" >&2; exit 1; }; \
	done
	$$(if $$($(1)_cases),cp $$($(1)_cases) build/$(1)/source.new/tests/cases/)
	$$(if $$($(1)_cases),cd build/$(1)/source.new && $$(PYTHON) model/generate.py $$(basename $$(notdir $$($(1)_cases))))
	printf '%s\n' $$($(1)_patches) $$($(1)_cases) > build/$(1)/source.new/patches.txt
	mv build/$(1)/source.new build/$(1)/source
endef
