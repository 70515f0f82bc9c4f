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

$(PROBE_DIR)/obj/Vkerry_ce_tb: $(PROBE_DESIGN) $(PROBE_SOURCES) $(PROBE_MODELS) $(PROBE)
	@mkdir -p $(PROBE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 -Imodel -Itb \
	  --Mdir $(PROBE_DIR)/obj --top-module kerry_ce_tb -o Vkerry_ce_tb \
	  $(PROBE_MODELS) $(PROBE_SOURCES) $(PROBE) > $(PROBE_DIR)/build.log 2>&1

latency_probe: $(PROBE_DIR)/obj/Vkerry_ce_tb
	python3 tests/latency_probe.py $< --design $(PROBE_DESIGN) --out $(PROBE_DIR) --jobs 4 $(PROBE_FLAGS)
