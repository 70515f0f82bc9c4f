include = "signoff/kerry_ce.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/kerry_ce.v"
def = "build/flow/final/kerry_ce.def"
gds = "build/flow/final/kerry_ce.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL only carries the scan ports"
