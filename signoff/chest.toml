# Sign-off configuration of chest

include = "signoff/chest.limits.toml"
design = "design.json"

[files]
synth = "build/chest/synth.v"
def = "build/chest/final.def"
gds = "build/chest/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_en is low in functional operation"
