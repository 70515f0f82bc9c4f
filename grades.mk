# Derivatives: each speed grade or outline is a pair of levels, the base
# revision and the ECO revision, with their own sign-off configurations and
# build folders, and the same RTL and flow. GRADE selects one: 115 and 125 are
# the speed grades on release 1.0's outline, compact the 115 MHz grade on the
# compact outline, spare the 115 MHz grade on release 1.0's outline with spare
# cells, whose ECO revision is a metal-only change, and lp the 115 MHz grade on
# release 1.0's outline built from the low-power sources, the RTL with the
# low-power patch applied (Kerry-CE Integration Notes, Low-power revision).
# The core period is the level's: make reads it from the base
# configuration's modes and hands it to every tool that reads the SDC.
GRADES := 115 125 compact spare lp
GRADE ?= 115
ifeq ($(GRADE),115)
LEVEL := kerry_ce
GRADE_DIR := build
GRADE_DESIGN := design.json
else ifeq ($(GRADE),125)
LEVEL := kerry_ce_125
GRADE_DIR := build/grade_125
GRADE_DESIGN := $(GRADE_DIR)/design.json
else ifeq ($(GRADE),compact)
LEVEL := kerry_ce_compact
GRADE_DIR := build/compact
GRADE_DESIGN := design.json
else ifeq ($(GRADE),spare)
LEVEL := kerry_ce_spare
GRADE_DIR := build/spare
GRADE_DESIGN := design.json
else ifeq ($(GRADE),lp)
LEVEL := kerry_ce_lp
GRADE_DIR := build/lp
GRADE_SOURCE_DIR := $(GRADE_DIR)/src
GRADE_PATCH := lp/low_power.patch
GRADE_DESIGN := $(GRADE_SOURCE_DIR)/design.json
else
$(error GRADE is one of $(GRADES), not $(GRADE))
endif
CONFIG := signoff/$(LEVEL).toml
ECO_CONFIG := signoff/$(LEVEL)_eco.toml
CORE_PERIOD_NS := $(shell python3 scripts/grade.py period $(CONFIG))
ifeq ($(CORE_PERIOD_NS),)
$(error no core period in $(CONFIG))
endif
export CORE_PERIOD_NS

# a grade's design description is the project's with the grade's core period
ifeq ($(GRADE_SOURCE_DIR),)
ifneq ($(GRADE_DESIGN),design.json)
$(GRADE_DESIGN): design.json scripts/grade.py $(CONFIG)
	@mkdir -p $(@D)
	python3 scripts/grade.py design $< $@ $(CORE_PERIOD_NS)
endif
else
# A grade with sources of its own (lp) takes a copy of the RTL, models and
# testbench with its patch applied, as the ECO revision does; its design
# description names the copy. The testbench and models stay as they are.
GRADE_BASE_FILES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
RTL_FILES := $(addprefix $(GRADE_SOURCE_DIR)/,$(sort $(wildcard rtl/*.sv)))

$(GRADE_DIR)/src.inputs: FORCE
	$(call inputs_hash,$(GRADE_BASE_FILES) design.json $(GRADE_PATCH) grades.mk scripts/grade.py,$(GRADE_BASE_FILES) $(CORE_PERIOD_NS))

$(GRADE_DESIGN): $(GRADE_DIR)/src.inputs
	rm -rf $(GRADE_SOURCE_DIR)
	mkdir -p $(GRADE_SOURCE_DIR)
	cp --parents $(GRADE_BASE_FILES) $(GRADE_SOURCE_DIR)
	patch -p1 -s -d $(GRADE_SOURCE_DIR) < $(GRADE_PATCH)
	diff -r -q tb $(GRADE_SOURCE_DIR)/tb || (echo "Error: $(GRADE_PATCH) changes the locked testbench"; false)
	sed -E 's#"(rtl|model|tb)/#"$(GRADE_SOURCE_DIR)/\1/#g' design.json > $@.new
	python3 scripts/grade.py design $@.new $@ $(CORE_PERIOD_NS)
	rm $@.new

$(RTL_FILES): $(GRADE_DESIGN)
	@test -f $@

# synthesis hashes the patched files, which must be there first
$(GRADE_DIR)/flow/synth/inputs: $(RTL_FILES)
endif

# the flow's settings of the grade (flow/grade_GRADE.tcl, where there is one)
export FLOW_GRADE := $(GRADE)
GRADE_SETTINGS := $(wildcard flow/grade_$(GRADE).tcl)
