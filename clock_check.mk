# clock tree latency and skew on the routed block, one corner a session, on
# parasitics extracted with that corner's wire capacitance
CLOCK_CORNERS := slow fast

check_clock: $(FINAL_DIR)/$(DESIGN_TOP).def
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def \
	  CLOCK_SDC=$(FLOW_SDC) $(RUN_VIEW) scripts/check_clock.tcl > $(FLOW_BUILD)/logs/check_clock_$$corner.log 2>&1 || status=1; \
	  grep -E '^(ok|MISS|  )|misses|rror' $(FLOW_BUILD)/logs/check_clock_$$corner.log; \
	done; exit $$status

.PHONY: check_clock
