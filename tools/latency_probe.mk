# latency probe build

# the simulator's compiled mode takes Verilator's options and keeps its own files in PROBE_BUILD
PROBE_BUILD = $(PROBE_DIR)/sim
BUILD_PROBE = $(SIM_TOOL) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 -Imodel -Itb \
  --Mdir $(PROBE_BUILD) --top-module kerry_ce_tb -o Vkerry_ce_tb
