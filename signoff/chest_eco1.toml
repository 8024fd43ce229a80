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
reason = "the first 224 cells under except are the old logic of the changed registers, which the ECO removes because nothing reads it any more (the eco_remove lines of eco/eco1_gates.tcl); the last 187 were moved by at most 5.28 um when the timing repair on extracted wires resized or added cells beside them or resized them"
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
  "fanout18555",
  "fanout18889",
  "rebuffer10890",
  "rebuffer12183",
  "rebuffer15077",
  "rebuffer17340",
  "rebuffer20773",
  "rebuffer20829",
  "rebuffer23063",
  "rebuffer25746",
  "rebuffer25748",
  "rebuffer25749",
  "rebuffer25751",
  "rebuffer25996",
  "rebuffer25997",
  "remap21391",
  "remap21392",
  "remap21402",
  "remap21514",
  "remap21788",
  "remap21830",
  "remap25309",
  "remap25877",
  "remap26032",
  "u_corr_bank0._2128_",
  "u_corr_bank2._1834_",
  "u_corr_bank3._2255_",
  "u_sequencer.u_array._07580_",
  "u_sequencer.u_array._07587_",
  "u_sequencer.u_array._10655_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._09521_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._09522_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._09549_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._09551_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._09552_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._09558_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._09788_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._09798_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._09799_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._09800_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._09801_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._09950_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._09951_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._09961_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._09962_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10023_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10038_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10050_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10082_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10385_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10386_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10404_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10405_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10438_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10439_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10440_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10442_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10446_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10460_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10472_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10476_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10482_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10483_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10487_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10491_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10494_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10496_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10503_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10508_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10510_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10513_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10514_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10515_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10519_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10533_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10536_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10542_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10544_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10546_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10591_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10644_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10648_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10674_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10675_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10680_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10690_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10695_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10700_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10733_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10738_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10748_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10759_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10852_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10868_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10872_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10873_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10986_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10987_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._10993_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11012_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11013_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11109_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11133_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11135_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11136_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11292_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11294_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11296_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11303_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._11304_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._12053_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._12089_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane._12718_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.high\\[2\\]\\[10\\]$_DFF_P_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.high\\[2\\]\\[10\\]$_DFF_P__1773",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.high\\[2\\]\\[9\\]$_DFF_P_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.high\\[2\\]\\[9\\]$_DFF_P__1795",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.low\\[2\\]\\[1\\]$_DFF_P_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.low\\[2\\]\\[23\\]$_DFF_P_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.low\\[3\\]\\[1\\]$_DFF_P__1903",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.low\\[3\\]\\[22\\]$_DFF_P__1906",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.opcode2\\[3\\]$_DFF_PP0_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.term_im\\[5\\]$_DFF_P_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.term_im\\[5\\]$_DFF_P__2030",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.term_re\\[15\\]$_DFF_P__2041",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.term_re\\[16\\]$_DFF_P_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.term_re\\[1\\]$_DFF_P_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.term_re\\[22\\]$_DFF_P_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.term_re\\[22\\]$_DFF_P__2049",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.term_re\\[23\\]$_DFF_P_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.term_re\\[27\\]$_DFF_P_",
  "u_sequencer.u_array.g_lane\\[0\\].u_lane.term_re\\[27\\]$_DFF_P__2054",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._07949_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08001_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08007_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08009_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08010_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08011_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08012_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08052_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08274_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08285_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._08292_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._10505_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._10506_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._10511_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._10512_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._10527_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._10528_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._10534_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._11063_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._11065_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._11067_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._11075_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._11076_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._11077_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._11080_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._11081_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._11087_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._11093_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._11106_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._11153_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._11157_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._11160_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._11161_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._13269_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._13279_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane._13280_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane.carried_a\\[12\\]$_DFF_P_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane.carried_a\\[15\\]$_DFF_P_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane.carried_a\\[15\\]$_DFF_P__2139",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane.high\\[3\\]\\[9\\]$_DFF_P__2260",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane.low\\[3\\]\\[14\\]$_DFF_P__2338",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane.low\\[3\\]\\[21\\]$_DFF_P__2346",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane.low\\[3\\]\\[22\\]$_DFF_P_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane.result_shift\\[2\\]$_DFFE_PP_",
  "u_sequencer.u_array.g_lane\\[1\\].u_lane.term_im\\[30\\]$_DFF_P__2465",
  "u_sequencer.u_array.u_normalizer._3580_",
  "u_sequencer.u_array.u_normalizer._3582_",
  "u_sequencer.u_array.u_normalizer._3583_",
  "u_sequencer.u_array.u_normalizer._5035_",
  "u_sequencer.u_array.u_normalizer._5037_",
  "u_sequencer.u_array.u_normalizer.g_buffer\\[11\\].value\\[44\\]$_DFF_P__3781",
  "u_sequencer.u_array.u_reciprocal._5531_",
  "u_sequencer.u_array.u_reciprocal._7227_",
  "u_sequencer.u_array.u_reciprocal.lz\\[2\\]\\[3\\]$_DFF_P_",
  "u_sequencer.u_array.u_regfile.factor_exponent\\[4\\]$_DFF_P__5573",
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
