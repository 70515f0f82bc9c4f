include tools/tools.mk

FLOW_BUILD ?= build/flow
FLOW_SDC ?= constraints/func.sdc
DESIGN_TOP ?= kerry_ce
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# cells and platform SRAMs from the open flow's platform, as sign-off reads them
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PDK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
sram_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(PDK_LIBS)/sg13g2_sram/$(1)/$(2))
FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl tools/router_hook.tcl tools/tools.mk

export FLOW_BUILD FLOW_HOME DESIGN_TOP
export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,$(SRAM_MASTERS),$(call sram_view,lib,$(master)_slow_1p08V_125C.lib))
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach master,$(SRAM_MASTERS),$(call sram_view,lef,$(master).lef))

SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(DESIGN_TOP).v
FINAL_DIR := $(FLOW_BUILD)/final

.PHONY: synth floorplan power global_place place cts route finish picture check_floorplan check_placed flow-ci flow-clean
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

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl flow/scan.tcl,$(SYNTH_NETLIST),))
$(eval $(call layout_stage,power,flow/power.tcl,$(FLOW_BUILD)/floorplan.odb,$(FLOW_BUILD)/floorplan.odb))
$(eval $(call layout_stage,global_place,flow/global_place.tcl flow/scan.tcl flow/reports.tcl,$(FLOW_BUILD)/power.odb,$(FLOW_BUILD)/power.odb))
$(eval $(call layout_stage,place,flow/place.tcl flow/reports.tcl,$(FLOW_BUILD)/global_place.odb,$(FLOW_BUILD)/global_place.odb))
$(eval $(call layout_stage,cts,flow/clock.tcl flow/reports.tcl,$(FLOW_BUILD)/place.odb,$(FLOW_BUILD)/place.odb))
$(eval $(call layout_stage,route,flow/route.tcl flow/reports.tcl,$(FLOW_BUILD)/cts.odb,$(FLOW_BUILD)/cts.odb))
$(eval $(call layout_stage,finish,flow/finish.tcl flow/reports.tcl,$(FLOW_BUILD)/route.odb,$(FLOW_BUILD)/route.odb))

finish: $(FINAL_DIR)/$(DESIGN_TOP).gds

# The GDS merge runs the open flow's stream-out script in klayout. The kit's
# technology file names no LEF, and klayout then reads the DEF's folder as one,
# so a run-time copy lists the LEFs by absolute path.
$(FLOW_BUILD)/sg13g2.lyt: $(PLATFORM_DIR)/sg13g2.lyt flow.mk
	sed 's|<lef-files></lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

# The kit ships the SRAMs' bit-cell edge and tap cells without shapes.
SRAM_EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FINAL_DIR)/$(DESIGN_TOP).gds: $(FLOW_BUILD)/finish.odb $(FLOW_BUILD)/sg13g2.lyt
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FINAL_DIR)/$(DESIGN_TOP).def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(call sram_view,gds,$(master).gds))" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/merge_gds.log 2>&1 || (rm -f $@; tail -20 $(FLOW_BUILD)/logs/merge_gds.log; false)

# floorplan and scan targets on the legalized placement
check_floorplan: $(FLOW_BUILD)/place.odb
	@FLOORPLAN_DEF=$(FLOW_BUILD)/floorplan.def PLACED_DEF=$(FLOW_BUILD)/place.def \
	$(RUN_VIEW) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(ok|MISS|  )|misses|rror' $(FLOW_BUILD)/logs/check_floorplan.log; exit $$status

# pictures of the placement and of the routed block
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/place.def PICTURE_PNG=$@ $(RUN_VIEW) flow/picture.tcl > $(FLOW_BUILD)/logs/picture_place.log 2>&1

$(FINAL_DIR)/$(DESIGN_TOP).png: $(FLOW_BUILD)/finish.odb flow/picture.tcl
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def PICTURE_PNG=$@ $(RUN_VIEW) flow/picture.tcl > $(FLOW_BUILD)/logs/picture_final.log 2>&1

picture: $(FLOW_BUILD)/place.png $(FINAL_DIR)/$(DESIGN_TOP).png

# unconstrained endpoints, macro legality and supply connections after global placement
check_placed: $(FLOW_BUILD)/global_place.odb
	@INPUT_DB=$(FLOW_BUILD)/global_place.odb SDC_FILE=$(FLOW_SDC) $(RUN_PNR) flow/check_placed.tcl > $(FLOW_BUILD)/logs/check_placed.log 2>&1; \
	status=$$?; grep -E '^MISS|misses' $(FLOW_BUILD)/logs/check_placed.log; exit $$status

flow-ci: place check_placed check_floorplan

flow-clean:
	rm -rf $(FLOW_BUILD)

include tools/equivalence.mk

# IR-drop feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps
signoff/kerry_ce.sources.toml: $(FINAL_DIR)/$(DESIGN_TOP).def scripts/power_sources.py
	python3 scripts/power_sources.py $< $@
include tools/netlist_sims.mk
include clock_check.mk
