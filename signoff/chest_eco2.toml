# Sign-off configuration of chest_eco2, functional ECO 2 on the routed database of ECO 1

include = "signoff/chest.limits.toml"
design = "eco2/chest_eco2.json"

# The build folder can be given on the command line (-D build=FOLDER)
[vars]
build = "build/chest_eco2"
start = "build/chest_eco1"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# The extra rules run on one core and take over an hour on a die of 3.2 mm2, so the
# decks run the rule set of a release of over 10,000 cells
[decks]
extra_rules = false

# The ECO changes cells on the routed release database and nothing else
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the first 7 cells under except are the old logic that the ECO removes because nothing reads it any more (the eco_remove lines of eco2/eco2_gates.tcl); the last 40 were moved by the timing repair on extracted wires, which added or resized cells beside them"
except = [
  "u_sequencer._1069_",
  "u_sequencer.u_array.u_reciprocal._3644_",
  "u_sequencer.u_array.u_reciprocal._3645_",
  "u_sequencer.u_array.u_reciprocal._3646_",
  "u_sequencer.u_array.u_reciprocal._3647_",
  "u_sequencer.u_array.u_reciprocal._3648_",
  "u_sequencer.u_array.u_reciprocal._3649_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10690_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10725_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10728_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10743_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13228_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13252_",
  "u_sequencer.u_array.u_reciprocal._3769_",
  "u_sequencer.u_array.u_reciprocal._3770_",
  "u_sequencer.u_array.u_reciprocal._3781_",
  "u_sequencer.u_array.u_reciprocal._3898_",
  "u_sequencer.u_array.u_reciprocal._6798_",
  "u_sequencer.u_array.u_reciprocal._6804_",
  "u_sequencer.u_array.u_reciprocal._6809_",
  "u_sequencer.u_array.u_reciprocal._6810_",
  "u_sequencer.u_array.u_reciprocal._6968_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.term_im\\[33\\]$_DFF_P__2027",
  "u_sequencer.u_array.u_reciprocal.lz_largest\\[2\\]$_DFFE_PP__5311",
  "u_sequencer.u_array.u_reciprocal.lz_largest\\[3\\]$_DFFE_PP__5312",
  "u_sequencer.u_array.u_reciprocal.lz_store\\[1\\]\\[2\\]$_DFFE_PP__5323",
  "u_sequencer.u_array.u_reciprocal.lz_store\\[1\\]\\[3\\]$_DFFE_PP__5324",
  "u_sequencer.u_array.u_reciprocal.lz_store\\[2\\]\\[3\\]$_DFFE_PP__5328",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.term_im\\[13\\]$_DFF_P_",
  "u_sequencer.u_array.u_reciprocal.lz_largest\\[2\\]$_DFFE_PP_",
  "u_sequencer.u_array.u_reciprocal.lz_store\\[1\\]\\[2\\]$_DFFE_PP_",
  "rebuffer13713",
  "rebuffer14200",
  "rebuffer14204",
  "rebuffer14211",
  "rebuffer14215",
  "rebuffer16661",
  "scan_enable_tree_0_614",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.eco1_97",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.eco1_98",
  "u_sequencer.u_array.eco1_105",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.eco1_112",
  "u_sequencer.u_array.eco1_160",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.eco1_161",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.eco1_237",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.eco1_308",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.eco1_941",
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
