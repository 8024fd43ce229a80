# Scan shift mode of chest2

set core_period 40.0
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

# Test mode: the tester drives every reset pin directly
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set clock_ports [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Scan chains at half the shift period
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

# Scan enable and test mode
# The tester drives both clocks from one 40 ns edge and switches scan_en between load and
# capture, so scan_en is timed against core_clk into the SE pins of both clocks' registers.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $scan_controls
set_input_delay {*}$core -min 0.0 $scan_controls

# Ring port
set ring_inputs [get_ports {ring_in ring_shift ring_update ring_rst_n}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Core ports, the reset among them because the bypass takes it straight to the registers
set core_inputs [get_ports {core_rst_n fft_valid fft_block_start fft_data[*] fft_bin[*] fft_symbol[*] det_req_valid det_req_bin[*]}]
set core_outputs [get_ports {det_req_ready det_rsp_valid det_rsp_last det_rsp_data[*] det_rsp_exponent[*] det_pass_done}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Crossings between core_clk and ring_clk
# The tester drives both clocks from one edge, so a capture can launch on one clock and
# be taken by the other at the same edge. Each crossing therefore keeps its hold check at
# every corner, while its setup stays bounded by one functional core period as in func.
set crossing_delay 7.14

# Find the register data pins of one clock that a start point reaches
proc captured_by {starts clock} {
  set captures {}
  foreach pin [all_registers -clock $clock -data_pins] {
    lappend captures [get_full_name $pin]
  }
  set ends {}
  foreach pin [get_fanout -from $starts -endpoints_only] {
    if {[get_full_name $pin] in $captures} {
      lappend ends $pin
    }
  }
  return $ends
}

foreach {from_clock to_clock} {ring_clk core_clk core_clk ring_clk} {
  set ends [captured_by [all_registers -clock $from_clock -output_pins] $to_clock]
  if {[llength $ends]} {
    # Bound the crossing's setup as in func and keep its hold check
    set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks $from_clock] -to $ends
  }
}
