# port trace build: the simulator's compiled mode with Verilator's options, as for the latency probe

# $(call build_trace,DESIGN,BUILD_DIR,LOG)
define build_trace
	$(SIM_TOOL) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 -Imodel -Itb \
	  --Mdir $(2) --top-module kerry_ce_tb -o Vkerry_ce_tb $(PROBE_MODELS) \
	  $$(python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print(*d["files"], *d["bench"]["files"])' $(1)) \
	  tests/port_trace.sv > $(3) 2>&1 || (tail -20 $(3); false)
endef
