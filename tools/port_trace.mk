# testbench builds bound with probes: the simulator's compiled mode with Verilator's options,
# as for the latency probe

# $(call build_bench,DESIGN,BUILD_DIR,LOG,EXTRA_FILES,EXTRA_OPTIONS)
define build_bench
	$(SIM_TOOL) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique $(5) -j 4 -Imodel -Itb \
	  --Mdir $(2) --top-module kerry_ce_tb -o Vkerry_ce_tb $(PROBE_MODELS) \
	  $$(python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print(*d["files"], *d["bench"]["files"])' $(1)) \
	  $(4) > $(3) 2>&1 || (tail -20 $(3); false)
endef

# $(call build_trace,DESIGN,BUILD_DIR,LOG): the port trace bound in
build_trace = $(call build_bench,$(1),$(2),$(3),tests/port_trace.sv,)

# Reset from a random start: an event-driven simulation that starts its registers
# at random two-state values leaves an asynchronous reset that is low from time
# zero without a falling edge, so a flip-flop whose clock gate is shut through the
# reset keeps its random value, where silicon clears it by the reset's level.
# --x-initial-edge gives those nets their edge at time zero, as a four-state
# start does. Assertions are left out, as the sign-off mutant check's reading
# leaves them out: at time zero they sample before that edge has acted.
RESET_START_OPTIONS := --x-initial-edge --no-assert
# the same build without the edge, for the figure of how many seeds the plain build fails
RESET_START_PLAIN_OPTIONS := --no-assert
