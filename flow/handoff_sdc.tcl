# Written constraints of one mode

source [file join [file dirname [info script]] stage.tcl]

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set mode $::env(MODE)
file mkdir $handoff_dir

# Open the final database with this mode's constraints
set ::clock_tree_built 1
open_stage $stage
puts "handoff: $mode mode from $sdc_file"

# Write the constraints as the top reads them
# The port budgets name this layout's register at the mean clock arrival, which only a
# propagated tree gives, so the constraints are written out here rather than copied.
set written $handoff_dir/${design_name}_$mode.sdc
write_sdc -no_timestamp $written
puts "handoff: wrote $written"
