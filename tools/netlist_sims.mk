# scan shift and four-state runs of the routed netlist

SIM_TOOL := poppy
NETSIM_DIR ?= $(GRADE_DIR)/netsim
NETSIM_NETLIST ?= $(FLOW_BUILD)/final/$(DESIGN_TOP).v
SRAM_MODELS := $(PDK_LIBS)/sg13g2_sram/verilog
CELL_MODELS := $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_MODELS)/$(master).v)

# the cell models run without their timing, from X
RUN_NETSIM = $(SIM_TOOL) sim -nospecify -DFUNCTIONAL --threads 2 $(CELL_MODELS) $(abspath $(NETSIM_NETLIST))

.PHONY: scan_shift four_state

$(NETSIM_DIR)/scan_chains.svh: $(NETSIM_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(NETSIM_NETLIST) --top $(DESIGN_TOP) --models $(CELL_MODELS) \
	  --include $@ --report $(NETSIM_DIR)/scan_chains.rpt

scan_shift: $(NETSIM_DIR)/scan_chains.svh tests/scan_shift_tb.sv
	@cd $(NETSIM_DIR) && $(RUN_NETSIM) +incdir+. $(abspath tests/scan_shift_tb.sv) --top scan_shift_tb > scan_shift.log 2>&1; \
	status=$$?; grep -E '^(chain|flops|SCAN)' scan_shift.log || tail -20 scan_shift.log; \
	grep -q '^SCAN SHIFT PASS' scan_shift.log && exit $$status || exit 1

four_state: $(NETSIM_NETLIST) tests/four_state_tb.sv
	@mkdir -p $(NETSIM_DIR)
	@cd $(NETSIM_DIR) && $(RUN_NETSIM) -G CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(abspath tests/four_state_tb.sv) --top four_state_tb > four_state.log 2>&1; \
	status=$$?; grep -E '^(s_axis|WINDOW|IN_BYTES|core cycles|first unknown|no reg_ack|reg_ack|FOUR)' four_state.log || tail -20 four_state.log; \
	grep -q '^FOUR-STATE PASS' four_state.log && exit $$status || exit 1
