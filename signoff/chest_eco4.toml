# Sign-off configuration of chest_eco4, functional ECO 4 on the routed database of ECO 3

include = "signoff/chest.limits.toml"
design = "eco4/chest_eco4.json"

# The build folder can be given on the command line (-D build=FOLDER)
[vars]
build = "build/chest_eco4"
start = "build/chest_eco3"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# The extra rules run on one core and take over an hour on a die of 3.2 mm2, so the
# decks run the rule set of a release of over 10,000 cells
[decks]
extra_rules = false

# The ECO changes cells on the routed release 1.3 database and nothing else
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the except list is written by eco4/frozen_except.py, which compares the start and final DEF: the first 6 are the flops that the ECO adds to the pass clock's leaves (the held weak flags and the reciprocal's factor column), the next 1 the repeater that the ECO adds on the core_clk port's net, then 1 the tree's root buffer, unmoved, whose input the repeater now drives, and the other 2 cells were moved by the timing repair on extracted wires beside cells that it added or resized"
except = [
  "u_sequencer.order_weak\\[0\\]$_DFF_PP0_",
  "u_sequencer.order_weak\\[1\\]$_DFF_PP0_",
  "u_sequencer.order_weak\\[2\\]$_DFF_PP0_",
  "u_sequencer.order_weak\\[3\\]$_DFF_PP0_",
  "u_sequencer.recip_column\\[0\\]$_DFF_PP0_",
  "u_sequencer.recip_column\\[1\\]$_DFF_PP0_",
  "eco4_clock_root",
  "clkbuf_0_core_clk",
  "remap21018",
  "remap21655",
]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/scale_step.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
