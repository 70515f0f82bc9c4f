# The same block at its ports: a grade with sources of its own (lp) must give the
# same value in the same cycle at every port as the base RTL on every testbench
# run, and its ECO revision the same as the base RTL's ECO revision. Each
# revision's testbench runs with tests/port_trace.sv bound in, and
# scripts/port_traces.py compares the traces and stops at the first difference.
TRACE_DIR := $(GRADE_DIR)/port_traces
TRACE_ECO_REFERENCE := $(TRACE_DIR)/reference/eco/src/design.json
TRACE_PROBE_SOURCES := tests/port_trace.sv tools/port_trace.mk $(PROBE_MODELS)

.PHONY: port-traces port-traces-test

$(TRACE_DIR)/base/sim/Vkerry_ce_tb: design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv) $(TRACE_PROBE_SOURCES)
	@mkdir -p $(@D)
	$(call build_trace,design.json,$(@D),$(TRACE_DIR)/base/build.log)

$(TRACE_DIR)/revision/sim/Vkerry_ce_tb: $(GRADE_DESIGN) $(TRACE_PROBE_SOURCES)
	@mkdir -p $(@D)
	$(call build_trace,$(GRADE_DESIGN),$(@D),$(TRACE_DIR)/revision/build.log)

# the base RTL's ECO revision: the 115 MHz grade's ECO sources, made in a folder of this check
$(TRACE_ECO_REFERENCE): FORCE
	$(MAKE) eco-src GRADE=115 GRADE_DIR=$(TRACE_DIR)/reference

$(TRACE_DIR)/eco_base/sim/Vkerry_ce_tb: $(TRACE_ECO_REFERENCE) $(TRACE_PROBE_SOURCES)
	@mkdir -p $(@D)
	$(call build_trace,$(TRACE_ECO_REFERENCE),$(@D),$(TRACE_DIR)/eco_base/build.log)

$(TRACE_DIR)/eco_revision/sim/Vkerry_ce_tb: $(ECO_SOURCES) $(TRACE_PROBE_SOURCES)
	@mkdir -p $(@D)
	$(call build_trace,$(ECO_SOURCES),$(@D),$(TRACE_DIR)/eco_revision/build.log)

# $(call trace_runs,NAME,DESIGN): every run of the design's bench
define trace_runs
	rm -rf $(TRACE_DIR)/$(1)/runs
	python3 scripts/port_traces.py run $(TRACE_DIR)/$(1)/sim/Vkerry_ce_tb --design $(2) --out $(TRACE_DIR)/$(1)/runs --jobs 4
endef

port-traces: $(foreach name,base revision eco_base eco_revision,$(TRACE_DIR)/$(name)/sim/Vkerry_ce_tb)
	$(call trace_runs,base,design.json)
	$(call trace_runs,revision,$(GRADE_DESIGN))
	python3 scripts/port_traces.py compare $(TRACE_DIR)/base/runs $(TRACE_DIR)/revision/runs --design design.json
	$(call trace_runs,eco_base,$(TRACE_ECO_REFERENCE))
	$(call trace_runs,eco_revision,$(ECO_SOURCES))
	python3 scripts/port_traces.py compare $(TRACE_DIR)/eco_base/runs $(TRACE_DIR)/eco_revision/runs --design $(TRACE_ECO_REFERENCE)

# The comparison must fail on a trace with one value changed, and name its run, cycle and port.
port-traces-test: port-traces
	python3 scripts/port_traces.py alter $(TRACE_DIR)/revision/runs $(TRACE_DIR)/altered --run workload --cycle 5000 --port m_axis_tdata
	! python3 scripts/port_traces.py compare $(TRACE_DIR)/base/runs $(TRACE_DIR)/altered --design design.json > $(TRACE_DIR)/altered.log
	cat $(TRACE_DIR)/altered.log
	grep -q '^DIFFERENT run workload, core_clk cycle 5000: m_axis_tdata ' $(TRACE_DIR)/altered.log
