# Global route

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_corners 4_cts

# Set the layer adjustments
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the guides
# ALLOW_CONGESTION=1 lets a congested route go on to repair and detailed routing, to
# measure how far it is from closing.
set congestion_report $build_dir/5_1_congestion.rpt
set route_options [list -congestion_report_file $congestion_report -verbose]
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
  lappend route_options -allow_congestion
}
global_route {*}$route_options
estimate_parasitics -global_routing
puts "route: global route done, timing before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the global routes
# The second round repairs on the routes that the first round's cells changed, because
# the channels' clock wires detour there and their registers then miss hold again.
# The fences are down during repair, so that new cells stand beside the pins they serve
# and are timed where they stay. Setup is repaired to the settings' margin (0.35 ns) and hold
# to 0.13 ns.
# Without a setup margin the worst slack lay wherever the unrepaired paths landed (0.31
# to 0.51 ns), and the SRAM data inputs lose up to 0.04 ns of hold from these estimates
# to the extracted wires. Clock drivers are sized on the routed detours first.
proc repair_round {} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  size_clock_drivers global-route
  set fences [lift_fences]
  repair_design
  repair_timing -setup -setup_margin $::global_route_setup_margin
  # Lift the functional hold on scan enable, so hold repair also covers the shift paths
  # Its own setup paths are left out meanwhile, because they are timed at 40 ns in shift,
  # and their misses at the functional period made hold repair take back every cell that
  # cost setup.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  # Time the removal of the reset ports at their synchronizers as the shift mode does
  # The functional constraints give the reset ports no hold relation, so these checks,
  # sign-off's worst hold in shift mode, were never repaired.
  set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports core_rst_n]
  set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 [get_ports ring_rst_n]
  unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]
  repair_timing -hold -hold_margin 0.13
  set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  restore_fences $fences
  adopt_channel_buffers
  prune_channel_groups
  pull_channel_cells
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "route: repair round done"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
repair_round
repair_round

# Repair antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas

# Report timing on the repaired guides
estimate_parasitics -global_routing
report_corners 5_1_grt

# Fill the rows
# Only plain filler cells go in, because the decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage 5_1_grt
