include grades.mk
include eco/eco.mk
include flow.mk

SIGNOFF_CORES ?= 8
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

.PHONY: ci ci-sources ci-eco-function ci-layout ci-lp-mutants function early eco-early signoff signoff-grade source-state own-checks eco-own-checks eco-handoff drc-extra drc-extra-base drc-extra-eco eco-unequal

# Every target works on one pair of levels, GRADE=115 (the default), GRADE=125
# or GRADE=compact; CI and the whole sign-off take every pair.

# landing checks: function of both revisions of every grade, the latency probe with its
# bounds on the beats in flight, the head write queues' drain order, flow through
# placement, the early sign-off of all ten levels, equivalence. The parts write
# folders of their own (each grade has its build folder, each sign-off run its
# --out), so they run side by side; each part runs its steps one after another.
# The grades' source copies, which several parts read, are made first.
CI_PARTS := function ci-eco-function ci-layout ci-lp-mutants $(addprefix ci-grade-,$(filter-out $(GRADE),$(GRADES)))

ci: ci-sources
	$(MAKE) -j$(words $(CI_PARTS)) $(CI_PARTS)

ci-sources:
	$(foreach grade,$(GRADES),$(MAKE) -j1 GRADE=$(grade) eco-src &&) true

# the ECO revision's function and early sign-off, then both revisions' runs from
# random starts and their head write queues' drain order, which use its sources,
# with the drain order check seen to fail on a copy of the RTL that drains out of order
ci-eco-function:
	$(MAKE) -j1 eco-function eco-early reset-starts head-queue-check-test

ci-layout:
	$(MAKE) -j1 latency_probe start-flow-ci early start-equivalence

# the mutant check of the low-power sources and their ECO revision, whose RTL is
# not the other grades' (the low-power patch); a run of its own beside the
# low-power grade's other steps, on the source copies that ci-sources made
ci-lp-mutants:
	$(MAKE) -j1 GRADE=lp function eco-function FUNCTION_CHECKS=mutants FUNCTION_RUN=mutants SOURCES_MADE=1

# Every grade's start layout is placed, with the floorplan check, and its placed
# DEF takes the base level's early sign-off, since the base level's layout is
# that placement routed and brought to the level's RTL by the ECO stage; every
# ECO level, whose layout needs the routed base, gets the early sign-off on its
# synthesized netlist.
# The 125 MHz grade runs the same RTL and testbench at its own period; CI leaves
# its mutants, which count cycles alike, to the whole sign-off. The compact
# outline and the spare revision have the 115 MHz grade's design description, so
# CI checks their limits.
# The low-power revision has sources of its own: CI runs the testbench, coverage
# and mutants on them (ci-lp-mutants), and compares its port traces with the base
# RTL's on every testbench run, with the comparison seen to fail once, runs
# both revisions from random starts, with a lost reset seen to fail, and judges
# both revisions' head write queues' drain order, since its head unit has a patch.
LAYOUT_GRADES := compact spare
SOURCE_GRADES := lp
CI_GRADE_STEPS := function eco-function start-flow-ci early eco-early FUNCTION_CHECKS=lock,design,bench,coverage
CI_LAYOUT_GRADE_STEPS := function eco-function start-flow-ci early eco-early FUNCTION_CHECKS=lock,design
CI_SOURCE_GRADE_STEPS := function eco-function start-flow-ci early eco-early port-traces-test reset-starts-test head-queue-check FUNCTION_CHECKS=lock,design,bench,coverage

ci-grade-%:
	$(MAKE) -j1 GRADE=$* $(if $(filter $*,$(LAYOUT_GRADES)),$(CI_LAYOUT_GRADE_STEPS),$(if $(filter $*,$(SOURCE_GRADES)),$(CI_SOURCE_GRADE_STEPS),$(CI_GRADE_STEPS)))

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
# the name of the function run's --out folders, so that two runs of one level can go side by side
FUNCTION_RUN ?= function
# SOURCES_MADE=1: the grade's source copies are made already, and a run beside
# another of the same grade reads them without checking their inputs again
SOURCES_MADE ?=

function: $(if $(SOURCES_MADE),,$(GRADE_DESIGN))
	signoff run $(CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/$(FUNCTION_RUN)_$(LEVEL) -j $(SIGNOFF_CORES)

# the base level on the start layout's placed DEF
early: start-place $(GRADE_DESIGN)
	signoff run $(CONFIG) --early $(START_BUILD)/place.def --out build/signoff/early_$(LEVEL) -j $(SIGNOFF_CORES)

# the ECO level on its synthesized netlist, so no taps are judged
eco-early: eco-synth
	signoff run $(ECO_CONFIG) --early $(ECO_NETLIST) --out build/signoff/early_$(LEVEL)_eco -j $(SIGNOFF_CORES)

# the project's own checks of what the sign-off command does not measure; the
# floorplan check reads the start layout's placement, which the base layout keeps
own-checks: start-check_floorplan check_clock scan_shift four_state

# the same on the ECO's layout, against the patched RTL; its placement is the base revision's
eco-own-checks: eco
	$(MAKE) check_clock scan_shift four_state equivalence FLOW_BUILD=$(ECO_BUILD) NETSIM_DIR=$(GRADE_DIR)/eco/netsim \
	  EQUIV_NETLIST=$(ECO_FINAL)/$(DESIGN_TOP).v RTL_FILES="$(sort $(wildcard $(ECO_SOURCE_DIR)/rtl/*.sv))"

# hand-off views of the ECO's layout; its layout comes from the ECO stage, never from the base stages
eco-handoff: eco
	$(MAKE) handoff FLOW_BUILD=$(ECO_BUILD) HANDOFF_NAME=$(LEVEL)_eco SIGNOFF_DIR=build/signoff/$(LEVEL)_eco \
	  HANDOFF_ECO_LOGS="$(ECO_BUILD)/logs/edits.log $(ECO_BUILD)/logs/eco.log" -o $(ECO_BUILD)/finish.odb -o $(ECO_FINAL)/$(DESIGN_TOP).gds

# The whole sign-off from a clean checkout: for every grade in SIGNOFF_GRADES, both
# revisions to GDS, the command on each level, the own checks and the hand-off sets.
# 'make -j2 signoff SIGNOFF_CORES=7' runs the two grades side by side. The commit and
# the changed files are taken once, before anything is built, since --record renews
# runs/signoff.csv, and every hand-off manifest names that state.
SOURCE_STATE := build/source_state.json
SIGNOFF_GRADES ?= $(GRADES)

signoff: $(SIGNOFF_GRADES:%=signoff-grade-%)

source-state:
	@mkdir -p $(dir $(SOURCE_STATE))
	python3 scripts/handoff_reports.py state --out $(SOURCE_STATE)

# each grade builds in order within itself, since its stages share the synthesis inputs
signoff-grade-%: source-state
	$(MAKE) -j1 signoff-grade GRADE=$*

signoff-grade:
	$(MAKE) finish eco $(GRADE_DESIGN) signoff/$(LEVEL).sources.toml
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks equivalence EQUIV_NETLIST=$(BASE_FINAL)/$(DESIGN_TOP).v
	$(MAKE) eco-own-checks
	$(MAKE) handoff eco-handoff HANDOFF_STATE=$(SOURCE_STATE)

# The kit's extra DRC rules, which the configurations leave out as the release bars do above
# 10,000 cells, run on each layout by a copy of its configuration that turns them on
DRC_CORES ?= 4

define drc_extra
	@mkdir -p build/drc_extra/$(2)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(1) > build/drc_extra/$(2)/$(notdir $(1))
	grep -q '^extra_rules = true$$' build/drc_extra/$(2)/$(notdir $(1))
	signoff run build/drc_extra/$(2)/$(notdir $(1)) --only drc --out build/signoff/drc_extra_$(2) -j $(DRC_CORES)
endef

drc-extra: drc-extra-base drc-extra-eco

drc-extra-base: finish $(GRADE_DESIGN)
	$(call drc_extra,$(CONFIG),$(LEVEL))

drc-extra-eco: eco
	$(call drc_extra,$(ECO_CONFIG),$(LEVEL)_eco)

# The ECO's final netlist against the synthesis of the unpatched RTL: the
# sign-off command's equivalence check, on a copy of the ECO configuration that
# names the base revision's synthesized netlist, must find them unequal. The
# target passes only on a FAIL of that check with a failed item, not on a check
# that could not run.
eco-unequal: eco $(GRADE_DESIGN)
	@mkdir -p build/eco_unequal/$(LEVEL)
	sed 's#^synth = .*#synth = "$(BASE_NETLIST)"#' $(ECO_CONFIG) > build/eco_unequal/$(LEVEL)/$(notdir $(ECO_CONFIG))
	grep -qx 'synth = "$(BASE_NETLIST)"' build/eco_unequal/$(LEVEL)/$(notdir $(ECO_CONFIG))
	! signoff run build/eco_unequal/$(LEVEL)/$(notdir $(ECO_CONFIG)) --only equiv --out build/signoff/eco_unequal_$(LEVEL) -j $(SIGNOFF_CORES)
	python3 -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["equiv"]; \
	  failed = [item["name"] + ": " + item["text"] for item in check["items"] if item["status"].lower() == "fail"]; \
	  print("equiv:", check["status"], "failed items:", failed); sys.exit(0 if check["status"].lower() == "fail" and failed else 1)' \
	  build/signoff/eco_unequal_$(LEVEL)/report.json

include tools/latency_probe.mk
include tests/latency_probe.mk
include tools/port_trace.mk
include tests/port_trace.mk
include tests/reset_start.mk
include tests/head_queue_check.mk
