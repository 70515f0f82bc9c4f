# ECO revision: the base sources with the record reset patch applied, in a folder of their own
ECO_SOURCE_DIR := build/eco/src
ECO_SOURCES := $(ECO_SOURCE_DIR)/design.json
ECO_PATCH := eco/record_reset.patch
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv)) design.json

.PHONY: eco-src eco-function

build/eco/src.inputs: FORCE
	$(call inputs_hash,$(ECO_BASE_FILES) $(ECO_PATCH) eco/eco.mk,$(ECO_BASE_FILES))

# design.json of the copy names the patched files, so that sign-off reads them and not rtl/
$(ECO_SOURCES): build/eco/src.inputs
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp --parents $(ECO_BASE_FILES) $(ECO_SOURCE_DIR)
	patch -p1 -s -d $(ECO_SOURCE_DIR) < $(ECO_PATCH)
	sed -i -E 's#"(rtl|model|tb)/#"$(ECO_SOURCE_DIR)/\1/#g' $@

eco-src: $(ECO_SOURCES)

eco-function: $(ECO_SOURCES)
	signoff run signoff/kerry_ce_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco_function -j $(SIGNOFF_CORES)
