# Reset from a random start: the testbench's run that starts the design from
# random register values (both_resets with +verilator+rand+reset+2) must pass
# from every one of RESET_START_SEEDS simulator seeds, on the grade's RTL and on
# its ECO revision, in a build where a reset that is low from time zero acts as
# it does in silicon (tools/port_trace.mk gives the options and their reason).
# It stands in for the sign-off mutant check's run without a mutant, which the
# simulator's seed decides for a design whose clock gates are shut through the
# reset (signoff/pending). reset-starts-test takes one register's reset out of a
# copy of the RTL and must see the runs fail.
RESET_START_DIR ?= $(GRADE_DIR)/reset_starts
RESET_START_SEEDS ?= 40
RESET_START_SOURCES := tests/reset_start.mk tools/port_trace.mk $(PROBE_MODELS)
# the lost reset: the output queue's occupancy in the packer, a register on the free-running clock
RESET_START_LOST_FILE := kce_pack.sv
RESET_START_LOST_LINE := occupancy <= 2'd0;

.PHONY: reset-starts reset-starts-test

$(RESET_START_DIR)/revision/sim/Vkerry_ce_tb: $(GRADE_DESIGN) $(RESET_START_SOURCES)
	@mkdir -p $(@D)
	$(call build_bench,$(GRADE_DESIGN),$(@D),$(RESET_START_DIR)/revision/build.log,,$(RESET_START_OPTIONS))

$(RESET_START_DIR)/eco_revision/sim/Vkerry_ce_tb: $(ECO_SOURCES) $(RESET_START_SOURCES)
	@mkdir -p $(@D)
	$(call build_bench,$(ECO_SOURCES),$(@D),$(RESET_START_DIR)/eco_revision/build.log,,$(RESET_START_OPTIONS))

# $(call reset_start_runs,NAME,DESIGN): a fresh runs folder, then the runs
reset_start_runs = rm -rf $(RESET_START_DIR)/$(1)/runs && python3 scripts/reset_starts.py run \
  $(RESET_START_DIR)/$(1)/sim/Vkerry_ce_tb --design $(2) --out $(RESET_START_DIR)/$(1)/runs --seeds $(RESET_START_SEEDS) --jobs 4

reset-starts: $(RESET_START_DIR)/revision/sim/Vkerry_ce_tb $(RESET_START_DIR)/eco_revision/sim/Vkerry_ce_tb
	$(call reset_start_runs,revision,$(GRADE_DESIGN))
	$(call reset_start_runs,eco_revision,$(ECO_SOURCES))

$(RESET_START_DIR)/lost_reset/src/design.json: $(GRADE_DESIGN) scripts/design_copy.py tests/reset_start.mk
	rm -rf $(@D)
	python3 scripts/design_copy.py $(GRADE_DESIGN) $(@D) --file $(RESET_START_LOST_FILE) --line "$(RESET_START_LOST_LINE)"

$(RESET_START_DIR)/lost_reset/sim/Vkerry_ce_tb: $(RESET_START_DIR)/lost_reset/src/design.json $(RESET_START_SOURCES)
	@mkdir -p $(@D)
	$(call build_bench,$<,$(@D),$(RESET_START_DIR)/lost_reset/build.log,,$(RESET_START_OPTIONS))

reset-starts-test: reset-starts $(RESET_START_DIR)/lost_reset/sim/Vkerry_ce_tb
	! ( $(call reset_start_runs,lost_reset,$(RESET_START_DIR)/lost_reset/src/design.json) ) > $(RESET_START_DIR)/lost_reset.log 2>&1
	tail -3 $(RESET_START_DIR)/lost_reset.log
	grep -q '^reset starts: failed: ' $(RESET_START_DIR)/lost_reset.log
