# Timing repair of ECO 4 on extracted wires

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow eco4_parasitics.tcl]

set ::clock_tree_built 1
set rules $platform_dir/rcx_patterns.rules
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
source $::env(ROUTE_HOOKS)
open_corners 6_eco_route
restore_via_resistance
set block [ord::get_db_block]

# Note each cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup and hold on extracted wires
# The repair rounds time the router's own extraction, which read setup up to 0.24 ns above
# sign-off on release 1.3's worst endpoints, with the cut layers at the LEF's resistance.
# Setup is repaired to 0.36 + 0.24 ns. Hold is repaired to 0.05 ns as in the released stages:
# at 0.08 the repair put 198 buffers on scan paths that sign-off already reads at 0.085 ns or
# more, and the stage's last reading, on sign-off's extraction, shows the hold that is left.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_on_extracted_wires $rules 0.60 0.05
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
set left [mend_route]
puts "eco: $left violations left after the repair on extracted wires"
if {$left != 0} {
  error "eco: the route is not clean after the repair"
}

# List the cells that the repair added, resized or moved
set changes [open $build_dir/6_eco_repair_cells.txt w]
set counts [dict create added 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts $changes "added $name [[$inst getMaster] getName]"
    dict incr counts added
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    puts $changes "resized $name $master [[$inst getMaster] getName]"
    dict incr counts resized
  }
  if {$location ne [$inst getLocation]} {
    puts $changes "moved $name"
    dict incr counts moved
  }
}
close $changes
puts "eco: repair added [dict get $counts added], resized [dict get $counts resized] and moved [dict get $counts moved] cells"

# Write the database, DEF and netlist
check_placement -verbose
global_connect
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
puts "eco: wrote $build_dir/6_final.odb, .def and .v"

# Extract for the layout's own checks, then report timing on sign-off's extraction
extract_parasitics -ext_model_file $rules
write_spef $build_dir/6_final.spef
read_signoff_parasitics $build_dir/eco4_parasitics $build_dir/6_final.def
report_corners 6_final
check_antennas
puts "eco: wrote $build_dir/6_final.spef"
