# Derivatives: each speed grade or outline is a pair of levels, the base
# revision and the ECO revision, with their own sign-off configurations and
# build folders, and the same RTL and flow. GRADE selects one: 115 and 125 are
# the speed grades on release 1.0's outline, compact the 115 MHz grade on the
# compact outline, spare the 115 MHz grade on release 1.0's outline with spare
# cells, whose ECO revision is a metal-only change. The core period is the level's: make reads it from the base
# configuration's modes and hands it to every tool that reads the SDC.
GRADES := 115 125 compact spare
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
ifneq ($(GRADE_DESIGN),design.json)
$(GRADE_DESIGN): design.json scripts/grade.py $(CONFIG)
	@mkdir -p $(@D)
	python3 scripts/grade.py design $< $@ $(CORE_PERIOD_NS)
endif

# the flow's settings of the grade (flow/grade_GRADE.tcl, where there is one)
export FLOW_GRADE := $(GRADE)
GRADE_SETTINGS := $(wildcard flow/grade_$(GRADE).tcl)
