# Placement congestion

source [file join [file dirname [info script]] stage.tcl]

open_stage 3_place

# Route globally to judge congestion
# The routes are not kept, because the clock tree comes first.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/3_place_congestion.rpt
puts "congestion: overflow markers in $build_dir/3_place_congestion.rpt"
