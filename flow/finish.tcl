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

# Extract the wires for the own power and clock-slew checks
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
puts "finish: wrote $build_dir/6_final.spef"
