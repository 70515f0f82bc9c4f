# symbol latency probe bound into the design under the unchanged testbench, one build for all runs

PROBE_DESIGN ?= design.json
PROBE_DIR ?= build/latency_probe
PROBE ?= tests/latency_probe.sv
# bounds of the runner can be given here, such as --skid-full-beats N
PROBE_FLAGS ?=
PROBE_MODELS := tests/cell_models.sv $(foreach master,$(SRAM_MASTERS),$(call sram_view,verilog,$(master).v)) \
  $(PDK_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
PROBE_SOURCES = $(shell python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print(*d["files"], *d["bench"]["files"])' $(PROBE_DESIGN))

.PHONY: latency_probe

# the simulator's command and build folder come from tools/latency_probe.mk
$(PROBE_BUILD)/Vkerry_ce_tb: $(PROBE_DESIGN) $(PROBE_SOURCES) $(PROBE_MODELS) $(PROBE) tools/latency_probe.mk
	@mkdir -p $(PROBE_DIR)
	$(BUILD_PROBE) $(PROBE_MODELS) $(PROBE_SOURCES) $(PROBE) > $(PROBE_DIR)/build.log 2>&1

latency_probe: $(PROBE_BUILD)/Vkerry_ce_tb
	python3 tests/latency_probe.py $< --design $(PROBE_DESIGN) --out $(PROBE_DIR) --jobs 4 $(PROBE_FLAGS)
