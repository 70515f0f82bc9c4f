include = ["signoff/kerry_ce_spare.limits.toml", "signoff/kerry_ce_spare.sources.toml", "signoff/kerry_ce.block.toml"]
name = "kerry_ce_spare_eco"
design = "build/spare/eco/src/design.json"
patience = 4

[vars]
flow = "build/spare/eco/flow"

[files]
synth = "$flow/synth/kerry_ce.v"
def = "$flow/final/kerry_ce.def"
gds = "$flow/final/kerry_ce.gds"

# the kit's extra DRC rules are left out, as the release bars do above 10,000 cells
[decks]
extra_rules = false

# the core clock's period is the level's; both modes' SDCs read it
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "8.695" }

# The ECO is a metal-only change on the routed base layout of the spare grade:
# ports, pins, outline, every placed cell, the base layers with the fill, and the
# clock tree stay as they are, with no exception, and so does the grid's
# TopMetal1 and TopVia1 wiring. The patch takes spare cells and new wires alone.
[frozen]
start = "build/spare/flow/final/kerry_ce.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
