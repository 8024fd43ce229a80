# Final database

source [file join [file dirname [info script]] stage.tcl]

set ::clock_tree_built 1
open_stage 5_route

# Check the rows and supplies
check_placement -verbose
global_connect

# Write the final database, DEF and netlist
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v
puts "finish: wrote $build_dir/6_final.odb, .def and .v"

# Extract the wires with the stage's own model
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
puts "finish: wrote $build_dir/6_final.spef"

# Write each corner's SPEF as sign-off extracts it, at every level
# The own power and clock-slew checks read the slow, typical and fast wires with sign-off's
# cut resistance and capacitance factors, whatever wire model the stages used. Both files
# are written after the final DEF and do not change it.
source [file join [file dirname [info script]] eco4_parasitics.tcl]
write_signoff_parasitics $build_dir/6_final_spef $build_dir/6_final.def
foreach {corner file} {slow slow typical nominal fast fast} {
  file copy -force $build_dir/6_final_spef/$file.spef $build_dir/6_final_$corner.spef
}
puts "finish: wrote $build_dir/6_final_slow.spef, _typical.spef and _fast.spef"
