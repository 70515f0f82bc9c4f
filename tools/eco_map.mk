# A metal-only ECO maps its new logic onto the spare types by synthesis. This
# include stands apart from tools.mk, whose content every layout stage hashes.
ECO_MAP_SCRIPT := tools/eco_map.tcl
RUN_ECO_MAP = $(SYNTH_TOOL) $(ECO_MAP_SCRIPT)
