# ECO revision: the base sources with the record reset patch applied, in a folder of their own
ECO_SOURCE_DIR := $(GRADE_DIR)/eco/src
ECO_SOURCES := $(ECO_SOURCE_DIR)/design.json
ECO_PATCH := eco/record_reset.patch
# a grade with sources of its own (lp) patches its copy of the RTL, models and testbench
ECO_BASE_NAMES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
ECO_BASE_FILES := $(if $(GRADE_SOURCE_DIR),$(addprefix $(GRADE_SOURCE_DIR)/,$(ECO_BASE_NAMES)),$(ECO_BASE_NAMES)) design.json

.PHONY: eco-src eco-function

$(GRADE_DIR)/eco/src.inputs: FORCE $(if $(GRADE_SOURCE_DIR),$(GRADE_DESIGN))
	$(call inputs_hash,$(ECO_BASE_FILES) $(ECO_PATCH) eco/eco.mk scripts/grade.py,$(ECO_BASE_FILES) $(CORE_PERIOD_NS))

# design.json of the copy names the patched files, so that sign-off reads them and not rtl/,
# and gives the grade's core period
$(ECO_SOURCES): $(GRADE_DIR)/eco/src.inputs
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cd $(or $(GRADE_SOURCE_DIR),.) && cp --parents $(ECO_BASE_NAMES) $(abspath $(ECO_SOURCE_DIR))
	cp design.json $(ECO_SOURCE_DIR)/design.json
	patch -p1 -s -d $(ECO_SOURCE_DIR) < $(ECO_PATCH)
	sed -i -E 's#"(rtl|model|tb)/#"$(ECO_SOURCE_DIR)/\1/#g' $@
	python3 scripts/grade.py design $@ $@ $(CORE_PERIOD_NS)

eco-src: $(ECO_SOURCES)

eco-function: $(if $(SOURCES_MADE),,$(ECO_SOURCES))
	signoff run $(ECO_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/$(FUNCTION_RUN)_$(LEVEL)_eco -j $(SIGNOFF_CORES)
