# Functional mode of chest

set core_period 7.14
set ring_period 40.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock network slew
# One figure holds at every corner, so it is the slow corner's equal of 150 ps at typical.
set_max_transition -clock_path 0.24 [all_clocks]

# Data slew
# Nets that detour round the weight channel mouths reached 2.36 ns on the flow's
# extraction and 2.64 ns on sign-off's, against the library's 2.51 ns. A design limit
# of 1.5 ns keeps repair well inside the library's tables.
set_max_transition 1.5 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode off: the reset synchronizers are in use and scan_mode is static in this mode
set_case_analysis 0 [get_ports scan_mode]

# Mission mode holds scan enable low, so functional timing has no path through it. The layout stages lift
# this before their hold repair, so that the scan inputs' short paths are repaired too.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set clock_ports [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# FFT input
set fft_inputs [get_ports {fft_valid fft_block_start fft_data[*] fft_bin[*] fft_symbol[*]}]
set_input_delay {*}$core -max 2.9 $fft_inputs
set_input_delay {*}$core -min 0.0 $fft_inputs

# Detector port
set detector_inputs [get_ports {det_req_valid det_req_bin[*]}]
set detector_outputs [get_ports {det_req_ready det_rsp_valid det_rsp_last det_rsp_data[*] det_rsp_exponent[*] det_pass_done}]
set_input_delay {*}$core -max 3.2 $detector_inputs
set_input_delay {*}$core -min 0.0 $detector_inputs
set_output_delay {*}$core -max 3.2 $detector_outputs
set_output_delay {*}$core -min 0.0 $detector_outputs

# Ring port
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Scan ports at half the period of their chain's clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$ring -max [expr {0.5 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max [expr {0.5 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# Scan enable and test mode, timed to core_clk
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $scan_controls
set_input_delay {*}$core -min 0.0 $scan_controls

# Reset inputs
# Asynchronous assert: the raw resets reach only their synchronizers here, bounded like a crossing
set_max_delay 7.14 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Asynchronous reset inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Clock domain crossings
source constraints/crossings.sdc
