include = ["signoff/kerry_ce_lp.limits.toml", "signoff/kerry_ce_lp.sources.toml", "signoff/kerry_ce.block.toml"]
name = "kerry_ce_lp"
design = "build/lp/src/design.json"
patience = 4

[vars]
flow = "build/lp/flow"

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
