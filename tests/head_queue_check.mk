# Drain order of the head write queues: tests/head_queue_check.sv bound into
# kce_head under the unchanged testbench judges every edge of every testbench
# run against round-robin order (Kerry-CE Specification, Head write queue),
# on the grade's RTL and on its ECO revision. The order changes no symbol of a
# finished record, since every look-up takes a queued entry's value from the
# queue, but it decides which entries stay to take merges, and so the holds,
# s_axis_tready's cycles and what a core reset cuts.
# head-queue-check-test builds a copy of the RTL whose pointer stays on the
# drained entry instead of moving past it, and must see the check fail.
HEAD_QUEUE_DIR ?= $(GRADE_DIR)/head_queue
HEAD_QUEUE_SOURCES := tests/head_queue_check.sv tests/head_queue_check.mk scripts/head_queue_check.py tools/port_trace.mk $(PROBE_MODELS)
HEAD_QUEUE_MUTANT_FILE := kce_head.sv
HEAD_QUEUE_MUTANT_LINE := first_next[b] = first_next[b] | ENTRY_BITS'((e + 1) % DEPTH);
HEAD_QUEUE_MUTANT_NEW := first_next[b] = first_next[b] | ENTRY_BITS'((e + 0) % DEPTH);

.PHONY: head-queue-check head-queue-check-test

$(HEAD_QUEUE_DIR)/revision/sim/Vkerry_ce_tb: $(GRADE_DESIGN) $(HEAD_QUEUE_SOURCES)
	@mkdir -p $(@D)
	$(call build_bench,$(GRADE_DESIGN),$(@D),$(HEAD_QUEUE_DIR)/revision/build.log,tests/head_queue_check.sv,)

$(HEAD_QUEUE_DIR)/eco_revision/sim/Vkerry_ce_tb: $(ECO_SOURCES) $(HEAD_QUEUE_SOURCES)
	@mkdir -p $(@D)
	$(call build_bench,$(ECO_SOURCES),$(@D),$(HEAD_QUEUE_DIR)/eco_revision/build.log,tests/head_queue_check.sv,)

# $(call head_queue_runs,NAME,DESIGN): a fresh runs folder, then the runs
head_queue_runs = rm -rf $(HEAD_QUEUE_DIR)/$(1)/runs && python3 scripts/head_queue_check.py \
  $(HEAD_QUEUE_DIR)/$(1)/sim/Vkerry_ce_tb --design $(2) --out $(HEAD_QUEUE_DIR)/$(1)/runs --jobs 4

head-queue-check: $(HEAD_QUEUE_DIR)/revision/sim/Vkerry_ce_tb $(HEAD_QUEUE_DIR)/eco_revision/sim/Vkerry_ce_tb
	$(call head_queue_runs,revision,$(GRADE_DESIGN))
	$(call head_queue_runs,eco_revision,$(ECO_SOURCES))

$(HEAD_QUEUE_DIR)/mutant/src/design.json: $(GRADE_DESIGN) scripts/design_copy.py tests/head_queue_check.mk
	rm -rf $(@D)
	python3 scripts/design_copy.py $(GRADE_DESIGN) $(@D) --file $(HEAD_QUEUE_MUTANT_FILE) \
	  --line "$(HEAD_QUEUE_MUTANT_LINE)" --new "$(HEAD_QUEUE_MUTANT_NEW)"

$(HEAD_QUEUE_DIR)/mutant/sim/Vkerry_ce_tb: $(HEAD_QUEUE_DIR)/mutant/src/design.json $(HEAD_QUEUE_SOURCES)
	@mkdir -p $(@D)
	$(call build_bench,$<,$(@D),$(HEAD_QUEUE_DIR)/mutant/build.log,tests/head_queue_check.sv,)

head-queue-check-test: head-queue-check $(HEAD_QUEUE_DIR)/mutant/sim/Vkerry_ce_tb
	! ( $(call head_queue_runs,mutant,$(HEAD_QUEUE_DIR)/mutant/src/design.json) ) > $(HEAD_QUEUE_DIR)/mutant.log 2>&1
	cat $(HEAD_QUEUE_DIR)/mutant.log
	grep -q '^head queue check: failed: .*workload' $(HEAD_QUEUE_DIR)/mutant.log
	grep -q '^  HEAD QUEUE ERROR .*round-robin order from entry' $(HEAD_QUEUE_DIR)/mutant.log
