# Detailed route

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_corners 5_1_grt

# Route the signals up to Metal5
# A time limit stops a route that does not converge with its violations written out.
set time_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 0}]
set route_options [list -output_drc $build_dir/5_route_drc.rpt -top_routing_layer Metal5 -verbose 1]
if {$time_limit > 0} {
  lappend route_options -droute_time_limit $time_limit
}
detailed_route {*}$route_options

# Save before extraction, which drops the router's patches
save_stage 5_route 1

# Report timing on extracted wires
# Extraction refuses a layout with shorts. With ALLOW_CONGESTION=1 the stage then
# reports on global-route estimates, so a route that did not close still gets figures.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  if {!([info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION))} {
    error "route: no extraction, $message"
  }
  puts "route: no extraction ($message), timing on global-route estimates"
  estimate_parasitics -global_routing
}
report_corners 5_route
check_antennas
