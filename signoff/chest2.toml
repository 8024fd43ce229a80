# Sign-off configuration of chest2, the respin of release 1.4.1 from whole sources

include = "signoff/chest.limits.toml"
design = "chest2/chest2.json"

# The build folder can be given on the command line (-D build=FOLDER)
[vars]
build = "build/chest2"
released = "build/chest"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# The extra rules run on one core and take over an hour on a die of 3.2 mm2, so the
# decks run the rule set of a release of over 10,000 cells
[decks]
extra_rules = false

# The respin is a new layout in the outline and pins of release 1.4.1, which are release 1.0's
[frozen]
start = "$released/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a drop-in for release 1.4.1, so its ports, pins, pin order and outline must equal those of release 1.0's final layout, which the frozen tables of releases 1.1 to 1.4.1 kept"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "chest2/constraints/scale_step.sdc"]

[[mode]]
name = "shift"
sdc = ["chest2/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_en is low in functional operation"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_toggle", "u_ring.pass_toggle", "u_ring.status_ack", "u_ring_capture.pass_seen", "u_ring_capture.status_toggle"]
reason = "toggles between the ring and the core pass two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only its own reset synchronizer, which is bypassed in scan mode"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_alpha", "u_ring.held_auto_pass", "u_ring.held_sigma2"]
reason = "the ring holds the configuration word still, and the core loads it only after the synchronized configuration toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_ring_capture.status_drop_count", "u_ring_capture.status_pass_count"]
reason = "the core holds the status word still until the ring acknowledges it, and the ring copies it only after the synchronized status toggle has changed"
