# cells of each unit, from a synthesis run that keeps every module

UNITS_DIR := $(FLOW_BUILD)/units

.PHONY: unit_cells

# The SDC names cells by their flattened names (u_reg_port.request...), which are
# u_reg_port/request... while the modules are kept. A copy with slashes keeps the
# crossing bounds, without which the register port is sized for a core period.
unit_cells: $(SYNTH_NETLIST)
	@mkdir -p $(UNITS_DIR)
	sed '/get_cells {/s/\./\//g' $(FLOW_SDC) > $(UNITS_DIR)/units.sdc
	RTL_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(UNITS_DIR)/units.sdc SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_STAGES=$(UNITS_DIR)/stages SYNTH_NETLIST=$(UNITS_DIR)/flat.v UNIT_NETLIST=$(UNITS_DIR)/$(DESIGN_TOP).v \
	$(SYNTH_TOOL) --run-record $(UNITS_DIR)/run.json tools/unit_cells.tcl > $(UNITS_DIR)/synth.log 2>&1 \
	  || (tail -20 $(UNITS_DIR)/synth.log; false)
	@grep -E 'FLOW-040|SDC-002.*names nothing' $(UNITS_DIR)/synth.log || true
	python3 scripts/unit_cells.py $(UNITS_DIR)/$(DESIGN_TOP).v $(DESIGN_TOP) $(SYNTH_NETLIST) | tee $(UNITS_DIR)/units.txt
