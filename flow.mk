include tools/tools.mk
include tools/eco_map.mk

# The layout stages run in START_BUILD on the start RTL: the level's RTL with
# eco/start_register_port.patch applied, the register port that the released
# layouts were built from. The base revision's layout in BASE_BUILD comes from
# the ECO stage on that routed database, which brings it to the level's RTL, and
# the ECO revision's layout in ECO_BUILD from the ECO stage on the base
# revision's. So only a make with FLOW_BUILD=$(START_BUILD) (start-TARGET below)
# defines the layout stages, and every target has one rule.
START_BUILD := $(GRADE_DIR)/start/flow
BASE_BUILD := $(GRADE_DIR)/flow
ECO_BUILD := $(GRADE_DIR)/eco/flow
# A folder in the environment comes from a make of another grade (make signoff
# runs one make a grade), so it gives way to this grade's own.
ifeq ($(origin FLOW_BUILD),environment)
override FLOW_BUILD := $(BASE_BUILD)
endif
FLOW_BUILD ?= $(BASE_BUILD)
FLOW_SDC ?= constraints/func.sdc
DESIGN_TOP ?= kerry_ce
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# cells and platform SRAMs from the open flow's platform, as sign-off reads them
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PDK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
sram_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(PDK_LIBS)/sg13g2_sram/$(1)/$(2))
FLOW_SCRIPTS := flow/settings.tcl $(GRADE_SETTINGS) flow/setup.tcl tools/router_hook.tcl tools/tools.mk

export FLOW_BUILD FLOW_HOME DESIGN_TOP
export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,$(SRAM_MASTERS),$(call sram_view,lib,$(master)_slow_1p08V_125C.lib))
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach master,$(SRAM_MASTERS),$(call sram_view,lef,$(master).lef))

SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(DESIGN_TOP).v
FINAL_DIR := $(FLOW_BUILD)/final

.PHONY: synth floorplan power global_place place cts route layout finish handoff picture place-picture readme-picture spare-picture check_floorplan check_placed flow-ci flow-clean
.PHONY: FORCE

# A stage reruns when the hash of its inputs changes, not their dates: each
# inputs file is rewritten only when the hash differs.
define inputs_hash
	@mkdir -p $(@D)
	@sha256sum $(1) | sed 's| .*||' > $@.new
	@echo '$(2)' | sha256sum | sed 's| .*||' >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# synthesis
$(FLOW_BUILD)/synth/inputs: FORCE
	$(call inputs_hash,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk,$(DESIGN_TOP) $(RTL_FILES))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/inputs
	@mkdir -p $(FLOW_BUILD)/logs
	RTL_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(FLOW_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_STAGES=$(FLOW_BUILD)/synth/stages SYNTH_NETLIST=$@ \
	$(RUN_SYNTH) > $(FLOW_BUILD)/logs/synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/synth.log; false)
	@grep -E 'FLOW-040|logic cells' $(FLOW_BUILD)/logs/synth.log

synth: $(SYNTH_NETLIST)

# layout stages: stage, its scripts, the stage before
define layout_stage
$(FLOW_BUILD)/$(1).inputs: FORCE $(3)
	$$(call inputs_hash,$(FLOW_SCRIPTS) $(2) $(FLOW_SDC) $(3))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).inputs
	@mkdir -p $(FLOW_BUILD)/logs
	NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FLOW_SDC) $(if $(4),INPUT_DB=$(4)) \
	$$(RUN_PNR) $(firstword $(2)) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/$(1).log; false)
	@grep -hE '^[a-z_]+: (wns|chain loop)|^scan: chain|^cells .* core|^corridor|^channel' $(FLOW_BUILD)/logs/$(1).log || true

$(1): $(FLOW_BUILD)/$(1).odb
endef

# the start RTL, a copy of the level's RTL with the start patch applied
START_PATCH := eco/start_register_port.patch
START_SOURCE_DIR := $(GRADE_DIR)/start/src
RTL_NAMES := $(sort $(wildcard rtl/*.sv))
LEVEL_RTL := $(addprefix $(if $(GRADE_SOURCE_DIR),$(GRADE_SOURCE_DIR)/),$(RTL_NAMES))
START_RTL := $(addprefix $(START_SOURCE_DIR)/,$(RTL_NAMES))

$(GRADE_DIR)/start/src.inputs: FORCE $(if $(GRADE_SOURCE_DIR),$(GRADE_DESIGN))
	$(call inputs_hash,$(LEVEL_RTL) $(START_PATCH),$(RTL_NAMES))

# $(call start_copy,FOLDER,RTL FILES): the files in FOLDER/rtl with the start patch applied
define start_copy
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp $(2) $(1)/rtl/
	patch -p1 -s -d $(1) < $(START_PATCH)
	touch $(1)/done
endef

$(START_SOURCE_DIR)/done: $(GRADE_DIR)/start/src.inputs
	$(call start_copy,$(START_SOURCE_DIR),$(LEVEL_RTL))

# start-TARGET: TARGET on the start layout, such as start-place or start-check_floorplan
start-%: $(START_SOURCE_DIR)/done
	$(MAKE) $* FLOW_BUILD=$(START_BUILD) RTL_FILES="$(START_RTL)"

ifeq ($(FLOW_BUILD),$(START_BUILD))
$(eval $(call layout_stage,floorplan,flow/floorplan.tcl flow/scan.tcl,$(SYNTH_NETLIST),))
$(eval $(call layout_stage,power,flow/power.tcl,$(FLOW_BUILD)/floorplan.odb,$(FLOW_BUILD)/floorplan.odb))
$(eval $(call layout_stage,global_place,flow/global_place.tcl flow/scan.tcl flow/spares.tcl flow/reports.tcl,$(FLOW_BUILD)/power.odb,$(FLOW_BUILD)/power.odb))
$(eval $(call layout_stage,place,flow/place.tcl flow/reports.tcl,$(FLOW_BUILD)/global_place.odb,$(FLOW_BUILD)/global_place.odb))
$(eval $(call layout_stage,cts,flow/clock.tcl flow/reports.tcl,$(FLOW_BUILD)/place.odb,$(FLOW_BUILD)/place.odb))
$(eval $(call layout_stage,route,flow/route.tcl flow/reports.tcl,$(FLOW_BUILD)/cts.odb,$(FLOW_BUILD)/cts.odb))
$(eval $(call layout_stage,finish,flow/finish.tcl flow/reports.tcl,$(FLOW_BUILD)/route.odb,$(FLOW_BUILD)/route.odb))

layout: $(FLOW_BUILD)/finish.odb

# floorplan and scan targets on the legalized placement
check_floorplan: $(FLOW_BUILD)/place.odb
	@FLOORPLAN_DEF=$(FLOW_BUILD)/floorplan.def PLACED_DEF=$(FLOW_BUILD)/place.def \
	$(RUN_VIEW) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(ok|MISS|  )|misses|rror' $(FLOW_BUILD)/logs/check_floorplan.log; exit $$status

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/place.def PICTURE_PNG=$@ $(RUN_VIEW) flow/picture.tcl > $(FLOW_BUILD)/logs/picture_place.log 2>&1

place-picture: $(FLOW_BUILD)/place.png

# unconstrained endpoints, macro legality and supply connections after global placement
check_placed: $(FLOW_BUILD)/global_place.odb
	@INPUT_DB=$(FLOW_BUILD)/global_place.odb SDC_FILE=$(FLOW_SDC) $(RUN_PNR) flow/check_placed.tcl > $(FLOW_BUILD)/logs/check_placed.log 2>&1; \
	status=$$?; grep -E '^MISS|misses' $(FLOW_BUILD)/logs/check_placed.log; exit $$status

flow-ci: place check_placed check_floorplan
endif

# The base revision: the ECO stage on the start layout's routed database, with
# the edits between the start RTL's synthesized netlist and the level's.
START_NETLIST := $(START_BUILD)/synth/$(DESIGN_TOP).v
START_FINAL := $(START_BUILD)/final
BASE_STAGE_SCRIPTS := flow/eco.tcl flow/scan.tcl flow/reports.tcl flow/eco_ports.tcl

# start-layout (start-TARGET above) brings the start layout up to date
$(BASE_BUILD)/trust.inputs: FORCE start-layout
	$(call inputs_hash,scripts/eco_trust.py $(START_NETLIST) $(START_FINAL)/$(DESIGN_TOP).v,trust)

$(BASE_BUILD)/trust.txt: $(BASE_BUILD)/trust.inputs
	python3 scripts/eco_trust.py $(firstword $(SLOW_LIBS)) $(START_NETLIST) $(START_FINAL)/$(DESIGN_TOP).v $@

$(BASE_BUILD)/edits.inputs: FORCE $(BASE_BUILD)/synth/$(DESIGN_TOP).v $(BASE_BUILD)/trust.txt
	$(call inputs_hash,$(FLOW_SCRIPTS) $(ECO_EDITS_SCRIPT) $(START_NETLIST) $(BASE_BUILD)/synth/$(DESIGN_TOP).v $(BASE_BUILD)/trust.txt,edits)

$(BASE_BUILD)/edits.tcl: $(BASE_BUILD)/edits.inputs
	@mkdir -p $(BASE_BUILD)/logs
	NETLIST=$(START_NETLIST) ECO_NETLIST=$(BASE_BUILD)/synth/$(DESIGN_TOP).v ECO_TRUST=$(BASE_BUILD)/trust.txt ECO_EDITS=$@ \
	SDC_FILE=$(FLOW_SDC) $(RUN_ECO_EDITS) > $(BASE_BUILD)/logs/edits.log 2>&1 || (rm -f $@; tail -20 $(BASE_BUILD)/logs/edits.log; false)
	@grep -E '^eco:' $(BASE_BUILD)/logs/edits.log

$(BASE_BUILD)/finish.inputs: FORCE $(BASE_BUILD)/edits.tcl start-layout
	$(call inputs_hash,$(FLOW_SCRIPTS) $(BASE_STAGE_SCRIPTS) $(FLOW_SDC) $(BASE_BUILD)/edits.tcl $(START_BUILD)/finish.odb,base)

$(BASE_BUILD)/finish.odb: $(BASE_BUILD)/finish.inputs
	INPUT_DB=$(START_BUILD)/finish.odb ECO_BUILD=$(BASE_BUILD) ECO_EDITS=$(BASE_BUILD)/edits.tcl SDC_FILE=$(FLOW_SDC) \
	$(RUN_PNR) $(firstword $(BASE_STAGE_SCRIPTS)) > $(BASE_BUILD)/logs/eco.log 2>&1 || (tail -20 $(BASE_BUILD)/logs/eco.log; false)
	@grep -E '^eco' $(BASE_BUILD)/logs/eco.log

$(BASE_BUILD)/final/$(DESIGN_TOP).gds: $(BASE_BUILD)/finish.odb $(BASE_BUILD)/sg13g2.lyt
	$(call merge_gds,$(BASE_BUILD)/final/$(DESIGN_TOP).def,$@,$(BASE_BUILD)/logs/merge_gds.log,$(BASE_BUILD)/sg13g2.lyt)

finish: $(BASE_BUILD)/final/$(DESIGN_TOP).gds

# The GDS merge runs the open flow's stream-out script in klayout. The kit's
# technology file names no LEF, and klayout then reads the DEF's folder as one,
# so a run-time copy lists the LEFs by absolute path.
$(BASE_BUILD)/sg13g2.lyt.inputs: FORCE
	$(call inputs_hash,$(PLATFORM_DIR)/sg13g2.lyt,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))

$(BASE_BUILD)/sg13g2.lyt: $(BASE_BUILD)/sg13g2.lyt.inputs
	sed 's|<lef-files></lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),<lef-files>$(lef)</lef-files>)|' $(PLATFORM_DIR)/sg13g2.lyt > $@

# The kit ships the SRAMs' bit-cell edge and tap cells without shapes.
SRAM_EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

define merge_gds
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(1) \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(call sram_view,gds,$(master).gds))" \
	  -rd seal_file="" -rd out_file=$(2) -rd tech_file=$(4) -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(3) 2>&1 || (rm -f $(2); tail -20 $(3); false)
endef

# hand-off views of the finished block, in a folder named after the revision;
# the GDS top cell, the module and the Liberty cell stay kerry_ce
HANDOFF_NAME ?= $(LEVEL)_base
SIGNOFF_DIR ?= build/signoff/$(LEVEL)
HANDOFF_DIR := $(FLOW_BUILD)/handoff/$(HANDOFF_NAME)
HANDOFF_BASE := $(HANDOFF_DIR)/$(HANDOFF_NAME)
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/abstract.tcl flow/timing_model.tcl flow/reports.tcl flow/handoff_spef.tcl scripts/handoff_sdc.tcl
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_BASE)_$(mode)_%.sdc))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_BASE),.gds .v .lef $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_CORNERS:%=_%.lib)) $(HANDOFF_SDCS)
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
MODEL_SDC := $(FLOW_BUILD)/timing_model.sdc
NOMINAL_SPEF := $(FLOW_BUILD)/handoff_nominal.spef

# Sign-off times each corner on its own extraction of the layout with the
# wire capacitance scaled in the SPEF's C_UNIT, so the corner SPEFs are made
# the same way. The router's extraction reads about 2% more capacitance than
# the open extractor that sign-off runs, so the hand-off SPEF comes from the
# open extractor and the hand-off timing agrees with sign-off.
HANDOFF_CAP_SCALES := slow:1.12 fast:0.88
RUN_OPENROAD = openroad -exit -no_splash -threads 4
RUN_STA = sta -no_splash -threads 4 -exit

$(FLOW_BUILD)/handoff.inputs: FORCE $(FINAL_DIR)/$(DESIGN_TOP).gds
	$(call inputs_hash,$(FLOW_SCRIPTS) $(HANDOFF_SCRIPTS) $(sort $(FLOW_SDC) $(HANDOFF_MODES:%=constraints/%.sdc)) \
	  $(FLOW_BUILD)/finish.odb $(FINAL_DIR)/$(DESIGN_TOP).gds $(FINAL_DIR)/$(DESIGN_TOP).def,$(HANDOFF_NAME) $(HANDOFF_CAP_SCALES))

# The timing views are written from a copy of the SDC without the library
# driving cell, so that no port arc carries the driver's delay.
$(HANDOFF_VIEWS) &: $(FLOW_BUILD)/handoff.inputs
	@mkdir -p $(FLOW_BUILD)/logs $(HANDOFF_DIR)
	HANDOFF_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def HANDOFF_SPEF=$(NOMINAL_SPEF) \
	$(RUN_OPENROAD) flow/handoff_spef.tcl > $(FLOW_BUILD)/logs/handoff_spef.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/handoff_spef.log; false)
	for pair in $(HANDOFF_CAP_SCALES); do \
	  sed "0,/^\*C_UNIT .*/s//*C_UNIT $${pair#*:} PF/" $(NOMINAL_SPEF) > $(HANDOFF_BASE)_$${pair%%:*}.spef || exit 1; \
	done
	sed '/^set_driving_cell .*-lib_cell/d' $(FLOW_SDC) > $(MODEL_SDC)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NAME=$(HANDOFF_NAME) INPUT_DB=$(FLOW_BUILD)/finish.odb SDC_FILE=$(FLOW_SDC) \
	$(RUN_PNR) flow/abstract.tcl > $(FLOW_BUILD)/logs/abstract.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/abstract.log; false)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NAME=$(HANDOFF_NAME) TIMING_CORNER=$$corner INPUT_DB=$(FLOW_BUILD)/finish.odb SDC_FILE=$(MODEL_SDC) \
	  $(RUN_PNR) flow/timing_model.tcl > $(FLOW_BUILD)/logs/timing_model_$$corner.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/logs/timing_model_$$corner.log; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def HANDOFF_SPEF=$(HANDOFF_BASE)_$$corner.spef \
	  HANDOFF_MODE_SDC=constraints/$$mode.sdc HANDOFF_SDC=$(HANDOFF_BASE)_$${mode}_$$corner.sdc \
	  $(RUN_OPENROAD) scripts/handoff_sdc.tcl > $(FLOW_BUILD)/logs/handoff_sdc_$${mode}_$$corner.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/logs/handoff_sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cp $(FINAL_DIR)/$(DESIGN_TOP).gds $(HANDOFF_BASE).gds
	@grep -hE '^(slow|fast): wns' $(FLOW_BUILD)/logs/timing_model_*.log
	@grep -hE '^(func|shift) (slow|fast): ' $(FLOW_BUILD)/logs/handoff_sdc_*.log

# Each hand-off SDC is timed in a fresh session with the hand-off netlist and
# SPEF and the kit's Liberty alone, and must give sign-off's slack.
HANDOFF_TIMING_LOGS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(FLOW_BUILD)/logs/handoff_timing_$(mode)_%.log))

$(HANDOFF_REPORTS)/timing_check.txt: $(HANDOFF_VIEWS) $(SIGNOFF_DIR)/report.json scripts/handoff_timing.tcl scripts/handoff_reports.py
	@mkdir -p $(FLOW_BUILD)/logs $(@D)
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_NETLIST=$(HANDOFF_BASE).v HANDOFF_SPEF=$(HANDOFF_BASE)_$$corner.spef \
	  HANDOFF_SDC=$(HANDOFF_BASE)_$${mode}_$$corner.sdc \
	  $(RUN_STA) scripts/handoff_timing.tcl > $(FLOW_BUILD)/logs/handoff_timing_$${mode}_$$corner.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/logs/handoff_timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/handoff_reports.py timing --signoff $(SIGNOFF_DIR) --out $@.new $(HANDOFF_TIMING_LOGS)
	mv $@.new $@

# sign-off's reports of this very layout: its report must name the layout's DEF and GDS by their hashes
$(HANDOFF_REPORTS)/signoff/index.txt: $(SIGNOFF_DIR)/report.json $(FINAL_DIR)/$(DESIGN_TOP).gds $(HANDOFF_ECO_LOGS) scripts/handoff_reports.py
	python3 scripts/handoff_reports.py collect --signoff $(SIGNOFF_DIR) --out $(@D) \
	  --layout $(FINAL_DIR)/$(DESIGN_TOP).def $(FINAL_DIR)/$(DESIGN_TOP).gds $(if $(HANDOFF_ECO_LOGS),--eco-log $(HANDOFF_ECO_LOGS))

$(SIGNOFF_DIR)/report.json:
	@echo "Error: no sign-off report $@ of this layout"; false

# The manifest names the commit and the changed files of HANDOFF_STATE, which
# make signoff writes before it builds anything, or else those of the tree when
# the set is written.
HANDOFF_STATE ?=

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)/timing_check.txt $(HANDOFF_REPORTS)/signoff/index.txt $(HANDOFF_STATE)
	python3 scripts/handoff_reports.py manifest --dir $(HANDOFF_DIR) --name $(HANDOFF_NAME) --top $(DESIGN_TOP) \
	  $(if $(HANDOFF_STATE),--state $(HANDOFF_STATE))

handoff: $(HANDOFF_DIR)/manifest.txt

# ECO revision: the changed RTL is synthesized alone for sign-off. The edits
# are the record reset patch's on the start RTL: between the start RTL's
# synthesized netlist and that of the start RTL with the record reset patch,
# whose cell names the base revision's routed block keeps outside the register
# port. The base revision's routed database takes them.
BASE_NETLIST := $(BASE_BUILD)/synth/$(DESIGN_TOP).v
BASE_FINAL := $(BASE_BUILD)/final
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN_TOP).v
ECO_FINAL := $(ECO_BUILD)/final
START_ECO_BUILD := $(GRADE_DIR)/start/eco/flow
START_ECO_SOURCE_DIR := $(GRADE_DIR)/start/eco/src
START_ECO_NETLIST := $(START_ECO_BUILD)/synth/$(DESIGN_TOP).v

.PHONY: eco-synth start-eco-synth eco

eco-synth: $(ECO_SOURCES)
	$(MAKE) synth FLOW_BUILD=$(ECO_BUILD) RTL_FILES="$(sort $(wildcard $(ECO_SOURCE_DIR)/rtl/*.sv))"

# the ECO revision's RTL with the start patch
$(GRADE_DIR)/start/eco/src.inputs: FORCE $(ECO_SOURCES)
	$(call inputs_hash,$(addprefix $(ECO_SOURCE_DIR)/,$(RTL_NAMES)) $(START_PATCH),$(RTL_NAMES))

$(START_ECO_SOURCE_DIR)/done: $(GRADE_DIR)/start/eco/src.inputs
	$(call start_copy,$(START_ECO_SOURCE_DIR),$(addprefix $(ECO_SOURCE_DIR)/,$(RTL_NAMES)))

start-eco-synth: $(START_ECO_SOURCE_DIR)/done
	$(MAKE) synth FLOW_BUILD=$(START_ECO_BUILD) RTL_FILES="$(addprefix $(START_ECO_SOURCE_DIR)/,$(RTL_NAMES))"

# cells of the start netlist whose outputs the base revision's routed netlist still carries
$(ECO_BUILD)/trust.inputs: FORCE start-layout $(BASE_FINAL)/$(DESIGN_TOP).gds
	$(call inputs_hash,scripts/eco_trust.py $(START_NETLIST) $(BASE_FINAL)/$(DESIGN_TOP).v,trust)

$(ECO_BUILD)/trust.txt: $(ECO_BUILD)/trust.inputs
	python3 scripts/eco_trust.py $(firstword $(SLOW_LIBS)) $(START_NETLIST) $(BASE_FINAL)/$(DESIGN_TOP).v $@

$(ECO_BUILD)/edits.inputs: FORCE start-eco-synth $(ECO_BUILD)/trust.txt
	$(call inputs_hash,$(FLOW_SCRIPTS) $(ECO_EDITS_SCRIPT) $(START_NETLIST) $(START_ECO_NETLIST) $(ECO_BUILD)/trust.txt,edits)

$(ECO_BUILD)/edits.tcl: $(ECO_BUILD)/edits.inputs
	@mkdir -p $(ECO_BUILD)/logs
	NETLIST=$(START_NETLIST) ECO_NETLIST=$(START_ECO_NETLIST) ECO_TRUST=$(ECO_BUILD)/trust.txt ECO_EDITS=$@ SDC_FILE=$(FLOW_SDC) \
	$(RUN_ECO_EDITS) > $(ECO_BUILD)/logs/edits.log 2>&1 || (rm -f $@; tail -20 $(ECO_BUILD)/logs/edits.log; false)
	@grep -E '^eco:' $(ECO_BUILD)/logs/edits.log

# A grade whose settings make its ECO a metal-only change (eco_metal_only 1, with
# spare clusters in the base layout) maps the new logic onto the spare types,
# and its ECO stage wires spares in place of placing cells.
ECO_METAL_ONLY := $(if $(GRADE_SETTINGS),$(shell grep -c '^set eco_metal_only 1$$' $(GRADE_SETTINGS)),0)
ifeq ($(ECO_METAL_ONLY),1)
ECO_STAGE_SCRIPTS := flow/eco_metal.tcl flow/scan.tcl flow/spares.tcl flow/reports.tcl flow/eco_ports.tcl
ECO_STAGE_EDITS := $(ECO_BUILD)/edits_spare.tcl

$(ECO_BUILD)/patch.v: $(ECO_BUILD)/edits.tcl scripts/eco_patch.py scripts/eco_trust.py
	python3 scripts/eco_patch.py cone $(firstword $(SLOW_LIBS)) $< $@

$(ECO_BUILD)/patch_mapped.v: $(ECO_BUILD)/patch.v $(ECO_MAP_SCRIPT) $(FLOW_SCRIPTS)
	ECO_PATCH_RTL=$< ECO_PATCH_NETLIST=$@ $(RUN_ECO_MAP) > $(ECO_BUILD)/logs/eco_map.log 2>&1 || \
	  (rm -f $@; tail -20 $(ECO_BUILD)/logs/eco_map.log; false)

$(ECO_STAGE_EDITS): $(ECO_BUILD)/patch_mapped.v scripts/eco_patch.py
	python3 scripts/eco_patch.py spares $(firstword $(SLOW_LIBS)) $(ECO_BUILD)/edits.tcl $(ECO_BUILD)/patch.v $< --out $@

# The stage's check of each new register's spare flop, seen to fail (design review
# DR-33): offered the reg_clk spare flops alone, the stage must stop before routing
# with the check's miss on the clock root.
ECO_FLOP_TEST := $(GRADE_DIR)/eco_flop_check
.PHONY: eco-flop-check-test
eco-flop-check-test: $(ECO_STAGE_EDITS) $(BASE_BUILD)/finish.odb
	@mkdir -p $(ECO_FLOP_TEST)/logs
	! INPUT_DB=$(BASE_BUILD)/finish.odb ECO_BUILD=$(ECO_FLOP_TEST) ECO_EDITS=$(ECO_STAGE_EDITS) SDC_FILE=$(FLOW_SDC) \
	  ECO_UNCHECKED_FLOP_CLOCK=reg_clk $(RUN_PNR) $(firstword $(ECO_STAGE_SCRIPTS)) > $(ECO_FLOP_TEST)/logs/eco.log 2>&1
	grep -E '^eco: MISS .*CLK root' $(ECO_FLOP_TEST)/logs/eco.log
	! grep -q 'nets routed again' $(ECO_FLOP_TEST)/logs/eco.log

# The stage's antenna repair by spare diodes, on a violation made on purpose: a net
# without a driver between two spare gates far apart, routed without the router's
# own antenna cure, must break the antenna rules, and the stage must wire spare diodes until
# the antenna check finds none. The test's layout is a scratch layout.
ECO_ANTENNA_TEST := $(GRADE_DIR)/eco_antenna_test
.PHONY: eco-antenna-test
eco-antenna-test: $(ECO_STAGE_EDITS) $(BASE_BUILD)/finish.odb
	@mkdir -p $(ECO_ANTENNA_TEST)/logs
	INPUT_DB=$(BASE_BUILD)/finish.odb ECO_BUILD=$(ECO_ANTENNA_TEST) ECO_EDITS=$(ECO_STAGE_EDITS) SDC_FILE=$(FLOW_SDC) \
	  ECO_ANTENNA_TEST=1 $(RUN_PNR) $(firstword $(ECO_STAGE_SCRIPTS)) > $(ECO_ANTENNA_TEST)/logs/eco.log 2>&1 || \
	  (tail -20 $(ECO_ANTENNA_TEST)/logs/eco.log; false)
	grep -E '^eco: (antenna|diode)' $(ECO_ANTENNA_TEST)/logs/eco.log
	grep -q "^eco: antenna test: routed without the router's antenna cure; net eco_antenna_test " $(ECO_ANTENNA_TEST)/logs/eco.log
	grep -qE '^eco: antenna round 1: [1-9][0-9]* nets in violation' $(ECO_ANTENNA_TEST)/logs/eco.log
	grep -qE '^eco: diode .* joins net ' $(ECO_ANTENNA_TEST)/logs/eco.log
	grep -qE '^eco: antenna round [2-4]: 0 nets in violation' $(ECO_ANTENNA_TEST)/logs/eco.log
else
ECO_STAGE_SCRIPTS := flow/eco.tcl flow/scan.tcl flow/reports.tcl flow/eco_ports.tcl
ECO_STAGE_EDITS := $(ECO_BUILD)/edits.tcl
endif

$(ECO_BUILD)/finish.inputs: FORCE $(ECO_STAGE_EDITS) $(BASE_BUILD)/finish.odb
	$(call inputs_hash,$(FLOW_SCRIPTS) $(ECO_STAGE_SCRIPTS) $(FLOW_SDC) $(ECO_STAGE_EDITS) $(BASE_BUILD)/finish.odb,eco)

$(ECO_BUILD)/finish.odb: $(ECO_BUILD)/finish.inputs
	INPUT_DB=$(BASE_BUILD)/finish.odb ECO_BUILD=$(ECO_BUILD) ECO_EDITS=$(ECO_STAGE_EDITS) SDC_FILE=$(FLOW_SDC) \
	$(RUN_PNR) $(firstword $(ECO_STAGE_SCRIPTS)) > $(ECO_BUILD)/logs/eco.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/eco.log; false)
	@grep -E '^eco' $(ECO_BUILD)/logs/eco.log

$(ECO_FINAL)/$(DESIGN_TOP).gds: $(ECO_BUILD)/finish.odb $(BASE_BUILD)/sg13g2.lyt
	$(call merge_gds,$(ECO_FINAL)/$(DESIGN_TOP).def,$@,$(ECO_BUILD)/logs/merge_gds.log,$(BASE_BUILD)/sg13g2.lyt)

eco: $(ECO_FINAL)/$(DESIGN_TOP).gds eco-synth

# pictures of the start layout's placement and of the routed block
$(FINAL_DIR)/$(DESIGN_TOP).png: $(FLOW_BUILD)/finish.odb flow/picture.tcl
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def PICTURE_PNG=$@ $(RUN_VIEW) flow/picture.tcl > $(FLOW_BUILD)/logs/picture_final.log 2>&1

picture: start-place-picture $(FINAL_DIR)/$(DESIGN_TOP).png

# the README's picture, scaled down to a small palette image
readme-picture: $(FINAL_DIR)/$(DESIGN_TOP).png
	convert $< -resize 800x -colors 256 PNG8:doc/images/$(LEVEL)_layout.png

# the spare revision's picture with its clusters marked, core_clk clusters
# yellow and reg_clk clusters cyan
spare-picture: $(FINAL_DIR)/$(DESIGN_TOP).png scripts/spare_picture.py
	python3 scripts/spare_picture.py $(FINAL_DIR)/$(DESIGN_TOP).def $< $(FLOW_BUILD)/spares.png \
	  --reg-clock-clusters "$$(grep -E '^spares: spare_[0-9]+ reg_port reg_clk' $(START_BUILD)/logs/global_place.log | cut -d' ' -f2)"
	convert $(FLOW_BUILD)/spares.png -resize 800x -colors 256 PNG8:doc/images/$(LEVEL)_layout.png

flow-clean:
	rm -rf $(FLOW_BUILD)

include tools/equivalence.mk

# IR-drop feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps
signoff/$(LEVEL).sources.toml: $(FINAL_DIR)/$(DESIGN_TOP).def scripts/power_sources.py
	python3 scripts/power_sources.py $< $@
include tools/netlist_sims.mk
include tools/unit_cells.mk
include clock_check.mk
