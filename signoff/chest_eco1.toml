# Sign-off configuration of chest_eco1, functional ECO 1 on the release database

include = "signoff/chest.limits.toml"
design = "eco/chest_eco1.json"

# The build folder can be given on the command line (-D build=FOLDER)
[vars]
build = "build/chest_eco1"
start = "build/chest"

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
reason = "the first 224 cells under except are the old logic of the changed registers, which the ECO removes because nothing reads it any more (the eco_remove lines of eco/eco1_gates.tcl); the last 28 were moved by at most 1.5 um when the timing repair on extracted wires resized cells beside them or resized them (build/chest_eco1/6_eco_repair_cells.txt lists the repair's changes)"
except = [
  "rebuffer10469",
  "rebuffer10981",
  "rebuffer12971",
  "rebuffer12972",
  "rebuffer16660",
  "rebuffer16662",
  "rebuffer16710",
  "remap25392",
  "remap26161",
  "remap26162",
  "u_sequencer.u_array._13114_",
  "u_sequencer.u_array._13115_",
  "u_sequencer.u_array._13116_",
  "u_sequencer.u_array._13117_",
  "u_sequencer.u_array._13118_",
  "u_sequencer.u_array._13119_",
  "u_sequencer.u_array._13120_",
  "u_sequencer.u_array._13121_",
  "u_sequencer.u_array._13122_",
  "u_sequencer.u_array._13123_",
  "u_sequencer.u_array._13124_",
  "u_sequencer.u_array._13125_",
  "u_sequencer.u_array._13126_",
  "u_sequencer.u_array._13127_",
  "u_sequencer.u_array._13128_",
  "u_sequencer.u_array._13129_",
  "u_sequencer.u_array._13130_",
  "u_sequencer.u_array._13132_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13231_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13234_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13235_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13236_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13237_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13238_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13240_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13242_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13243_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13244_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13245_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13246_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13247_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13248_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13249_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13250_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13251_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13253_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13254_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13255_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13256_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13257_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13258_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13259_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13260_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13261_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13262_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13263_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13264_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13265_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13266_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13267_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13268_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13269_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13270_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13271_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13272_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13273_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13274_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13275_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13277_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13278_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._13279_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08948_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08951_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08952_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08953_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08954_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08955_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08957_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08959_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08960_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08961_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08962_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08963_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08964_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08965_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08966_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08967_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08968_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08970_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08971_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08972_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08973_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08974_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08975_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08976_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08977_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08978_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08979_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08980_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08981_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08982_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08983_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08984_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08985_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08986_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08987_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08988_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08989_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08990_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08991_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08992_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08994_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08995_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08996_",
  "u_sequencer.u_array.u_normalizer._3599_",
  "u_sequencer.u_array.u_normalizer._3600_",
  "u_sequencer.u_array.u_normalizer._3602_",
  "u_sequencer.u_array.u_normalizer._3604_",
  "u_sequencer.u_array.u_normalizer._3606_",
  "u_sequencer.u_array.u_normalizer._3607_",
  "u_sequencer.u_array.u_normalizer._3622_",
  "u_sequencer.u_array.u_normalizer._3623_",
  "u_sequencer.u_array.u_normalizer._3624_",
  "u_sequencer.u_array.u_normalizer._3625_",
  "u_sequencer.u_array.u_normalizer._3626_",
  "u_sequencer.u_array.u_normalizer._3627_",
  "u_sequencer.u_array.u_normalizer._3633_",
  "u_sequencer.u_array.u_normalizer._3634_",
  "u_sequencer.u_array.u_normalizer._3637_",
  "u_sequencer.u_array.u_normalizer._3638_",
  "u_sequencer.u_array.u_normalizer._3639_",
  "u_sequencer.u_array.u_normalizer._3640_",
  "u_sequencer.u_array.u_normalizer._3647_",
  "u_sequencer.u_array.u_normalizer._3650_",
  "u_sequencer.u_array.u_normalizer._3651_",
  "u_sequencer.u_array.u_normalizer._3652_",
  "u_sequencer.u_array.u_normalizer._3653_",
  "u_sequencer.u_array.u_normalizer._3654_",
  "u_sequencer.u_array.u_normalizer._3655_",
  "u_sequencer.u_array.u_normalizer._3656_",
  "u_sequencer.u_array.u_normalizer._3657_",
  "u_sequencer.u_array.u_normalizer._3658_",
  "u_sequencer.u_array.u_normalizer._3659_",
  "u_sequencer.u_array.u_normalizer._3660_",
  "u_sequencer.u_array.u_normalizer._3661_",
  "u_sequencer.u_array.u_normalizer._3662_",
  "u_sequencer.u_array.u_normalizer._3663_",
  "u_sequencer.u_array.u_normalizer._3664_",
  "u_sequencer.u_array.u_normalizer._3665_",
  "u_sequencer.u_array.u_normalizer._3666_",
  "u_sequencer.u_array.u_normalizer._3667_",
  "u_sequencer.u_array.u_normalizer._3668_",
  "u_sequencer.u_array.u_normalizer._3669_",
  "u_sequencer.u_array.u_normalizer._3670_",
  "u_sequencer.u_array.u_normalizer._3671_",
  "u_sequencer.u_array.u_normalizer._3672_",
  "u_sequencer.u_array.u_normalizer._3681_",
  "u_sequencer.u_array.u_normalizer._3682_",
  "u_sequencer.u_array.u_normalizer._3683_",
  "u_sequencer.u_array.u_normalizer._3685_",
  "u_sequencer.u_array.u_normalizer._3686_",
  "u_sequencer.u_array.u_normalizer._3687_",
  "u_sequencer.u_array.u_normalizer._3688_",
  "u_sequencer.u_array.u_normalizer._3697_",
  "u_sequencer.u_array.u_normalizer._3698_",
  "u_sequencer.u_array.u_normalizer._3699_",
  "u_sequencer.u_array.u_normalizer._3700_",
  "u_sequencer.u_array.u_normalizer._3701_",
  "u_sequencer.u_array.u_normalizer._3702_",
  "u_sequencer.u_array.u_normalizer._3703_",
  "u_sequencer.u_array.u_normalizer._3704_",
  "u_sequencer.u_array.u_normalizer._3705_",
  "u_sequencer.u_array.u_normalizer._3706_",
  "u_sequencer.u_array.u_normalizer._3707_",
  "u_sequencer.u_array.u_normalizer._3708_",
  "u_sequencer.u_array.u_normalizer._3709_",
  "u_sequencer.u_array.u_normalizer._3710_",
  "u_sequencer.u_array.u_normalizer._3711_",
  "u_sequencer.u_array.u_normalizer._3712_",
  "u_sequencer.u_array.u_normalizer._3716_",
  "u_sequencer.u_array.u_normalizer._3717_",
  "u_sequencer.u_array.u_normalizer._3718_",
  "u_sequencer.u_array.u_normalizer._3719_",
  "u_sequencer.u_array.u_normalizer._3720_",
  "u_sequencer.u_array.u_normalizer._3722_",
  "u_sequencer.u_array.u_normalizer._3723_",
  "u_sequencer.u_array.u_normalizer._3724_",
  "u_sequencer.u_array.u_normalizer._3725_",
  "u_sequencer.u_array.u_normalizer._3726_",
  "u_sequencer.u_array.u_normalizer._3727_",
  "u_sequencer.u_array.u_normalizer._3728_",
  "u_sequencer.u_array.u_normalizer._3729_",
  "u_sequencer.u_array.u_normalizer._3730_",
  "u_sequencer.u_array.u_normalizer._3731_",
  "u_sequencer.u_array.u_normalizer._3961_",
  "u_sequencer.u_array.u_normalizer._3962_",
  "u_sequencer.u_array.u_normalizer._3963_",
  "u_sequencer.u_array.u_normalizer._3964_",
  "u_sequencer.u_array.u_normalizer._3965_",
  "u_sequencer.u_array.u_normalizer._3966_",
  "u_sequencer.u_array.u_normalizer._4468_",
  "u_sequencer.u_array.u_normalizer._4469_",
  "u_sequencer.u_array.u_normalizer._4470_",
  "u_sequencer.u_array.u_normalizer._4471_",
  "u_sequencer.u_array.u_normalizer._4472_",
  "u_sequencer.u_array.u_normalizer._4473_",
  "u_sequencer.u_array.u_normalizer._4474_",
  "u_sequencer.u_array.u_normalizer._4475_",
  "u_sequencer.u_array.u_normalizer._5057_",
  "u_sequencer.u_array.u_normalizer._5058_",
  "u_sequencer.u_array.u_normalizer._5059_",
  "u_sequencer.u_array.u_normalizer._5060_",
  "u_sequencer.u_array.u_normalizer._5061_",
  "u_sequencer.u_array.u_normalizer._5062_",
  "u_sequencer.u_array.u_normalizer._5063_",
  "u_sequencer.u_array.u_normalizer._5064_",
  "u_sequencer.u_array.u_normalizer._5065_",
  "u_sequencer.u_array.u_normalizer._5066_",
  "u_sequencer.u_array.u_normalizer._5067_",
  "u_sequencer.u_array.u_normalizer._5068_",
  "u_sequencer.u_array.u_normalizer._5069_",
  "u_sequencer.u_array.u_normalizer._5072_",
  "u_sequencer.u_array.u_normalizer._5215_",
  "u_sequencer.u_array.u_normalizer._5216_",
  "fanout19061",
  "rebuffer14238",
  "rebuffer16641",
  "rebuffer23034",
  "u_corr_bank2._1834_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10050_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10695_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10733_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10852_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10868_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10872_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10873_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11292_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11294_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11296_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11303_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11304_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08610_",
  "u_sequencer.u_array.u_normalizer._3580_",
  "u_sequencer.u_array.u_normalizer._3594_",
  "u_sequencer.u_array.u_normalizer._3603_",
  "u_sequencer.u_array.u_normalizer._3618_",
  "u_sequencer.u_array.u_normalizer._5035_",
  "u_sequencer.u_array.u_normalizer._5037_",
  "u_sequencer.u_array.u_normalizer.exponent_held\\[1\\]$_DFFE_PP_",
  "u_sequencer.u_array.u_normalizer.g_buffer\\[11\\].value\\[44\\]$_DFF_P__3781",
  "u_sequencer.u_array.u_normalizer.magnitude_held\\[29\\]$_DFFE_PP__5176",
  "u_sequencer.u_array.u_regfile.factor_exponent\\[3\\]$_DFF_P_",
]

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
