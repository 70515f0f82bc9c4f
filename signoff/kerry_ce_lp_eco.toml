include = ["signoff/kerry_ce_lp.limits.toml", "signoff/kerry_ce_lp.sources.toml", "signoff/kerry_ce.block.toml"]
name = "kerry_ce_lp_eco"
design = "build/lp/eco/src/design.json"
patience = 4

[vars]
flow = "build/lp/eco/flow"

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

# The ECO starts from the routed base layout of the same grade. Ports, pins,
# outline, every placed cell and the clock tree stay as they are; only new cells are placed.
[frozen]
start = "build/lp/flow/final/kerry_ce.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.record_reset$_DFFE_PP0P_", "remap50605", "remap50606"]
reason = "the record reset flop is the ECO's one new register and joins an existing leaf of the core clock tree; the ECO stage removes the two cells that its moves leave unread, as at 125 MHz: remap50606, a gate of the layout's own version of a changed cell whose reader now takes the ECO's copy, and remap50605, which fed only remap50606"
