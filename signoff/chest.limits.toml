# frogmouth-chest: the specification's limits for the level chest

kind = "block"
kit = "ihp-sg13g2"

# planned size: a ceiling at twice the 31,000-cell estimate
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 7.14

# core clock, 140 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.21]

# ring clock, 25 MHz, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# any other clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.21]

# FFT input from the abutted neighbour
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

# detector port
[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# ring ports
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# scan ports, half the period of their clock
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# functional ports while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# clock drivers
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "sg13g2_buf_8"

# every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# throughput: 128 bins at 288 lane-cycles each, whatever LANES is
[[goal]]
figure = "inversion_lane_cycles"
value = "bench_inversion_cycles * bench_lanes"
max = 36864

# outline, fixed at RTL freeze: die 3,432.00 x 858.06 um, 4:1, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2944862
