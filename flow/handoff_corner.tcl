# Timing and parasitic views of one corner

source [file join [file dirname [info script]] stage.tcl]

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
file mkdir $handoff_dir

# Load this corner's libraries alone
# With several corners in one session the fast view takes the slow clock-to-output.
source [file join [file dirname [info script]] handoff_libraries.tcl]
set slow_libs [corner_liberty_files $corner]

# Open the final database with the view constraints
# The view SDC has no set_driving_cell, because a driver on the clock port would be
# counted into every arc of the model.
set sdc_file $::env(VIEW_SDC)
set ::clock_tree_built 1
open_stage $stage

# Extract the routed wires
# Extraction refuses a route with shorts. With ALLOW_CONGESTION=1 the faults are kept,
# so a route that does not close still gets views, which the manifest marks as open.
set rules $platform_dir/rcx_patterns.rules
set extraction clean
set corner_spef $build_dir/${stage}_[dict get {slow slow typ typical fast fast} $corner].spef
if {[file exists $corner_spef]} {
  # Take the corner's SPEF that the finish stage wrote as sign-off extracts it
  set spef $handoff_dir/${design_name}_$corner.spef
  file copy -force $corner_spef $spef
  read_spef $spef
  puts "handoff: wrote $spef (clean)"
  puts "handoff: $spef is the finish stage's $corner_spef, sign-off's extraction of the corner"
} elseif {[catch {extract_parasitics -ext_model_file $rules} message]} {
  if {!([info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION))} {
    error "handoff: no extraction, $message"
  }
  puts "handoff: extraction refused ($message), extracting again with the faults kept"
  extract_parasitics -ext_model_file $rules -allow_connection_faults
  set extraction faults_kept
}
if {![file exists $corner_spef]} {
  set spef $handoff_dir/${design_name}_$corner.spef
  write_spef $spef
  read_spef $spef
  puts "handoff: wrote $spef ($extraction)"
}

# Report the clock arrivals and slack that the model carries
foreach clock {core_clk ring_clk} {
  puts [format "handoff: %s corner, %s mean arrival %.3f ns" $corner $clock [mean_clock_arrival $clock]]
}
puts [format "handoff: %s corner, setup %.3f ns, hold %.3f ns" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the timing model
set liberty $handoff_dir/${design_name}_$corner.lib
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $liberty
puts "handoff: wrote $liberty"

# Record the database and extraction of this corner
set manifest [open $handoff_dir/${design_name}_$corner.status w]
puts $manifest "corner $corner database $build_dir/$stage.odb extraction $extraction"
close $manifest
