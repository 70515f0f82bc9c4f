include flow.mk

CONFIG := signoff/kerry_ce.toml
SIGNOFF_CORES ?= 8

.PHONY: ci function early signoff

# landing checks: function, flow through placement, early constraints, equivalence
ci: function flow-ci early equivalence

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

early: $(FLOW_BUILD)/place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/place.def --out build/signoff/early -j $(SIGNOFF_CORES)

signoff: finish
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)
